# ============================================================================
# mqb_eco.toml : sign-off configuration of the top after its repair
# ============================================================================

# The register port repair in metal on release 1.3's top (make mqb_eco).
# The design description, benches and faults are the repaired copies that
# make eco-sources writes in build/eco.
include  = ["signoff/mqb_eco.limits.toml", "signoff/mqb.bumps.toml"]
design   = "build/eco/design.json"
patience = 3

[files]
synth = "build/mqb_eco/synth.v"
def   = "build/mqb_eco/finish.def"
gds   = "build/mqb_eco/finish.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mqb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mqb.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Hardened engine, placed ENGINES times
[[macro]]
name = "mqb_engine"
lef  = "build/mqb_engine/views/mqb_engine.lef"
gds  = "build/mqb_engine/finish.gds"
lib  = { slow = "build/mqb_engine/views/mqb_engine_slow.lib", typical = "build/mqb_engine/views/mqb_engine_typical.lib", fast = "build/mqb_engine/views/mqb_engine_fast.lib" }

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "each reset pin enters a two-stage synchronizer on its own clock"

# The tester drives the reset pins straight to the registers in test mode
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds the resets while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req_q"]
reason = "start request, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_seq.ack", "u_core_rst_sync.*"]
reason = "job acknowledge and the core's reset state, seen by the fabric"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.job_levels_q", "u_ahb.job_base_q"]
reason = "configuration held while the request is high, copied by the core after its request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_seq.evaluation", "u_seq.job_errors"]
reason = "evaluation and error bits held from the job's end, sampled after the acknowledge synchronizer falls"

# ============================================================================
# Structure
# ============================================================================

# The register map decodes word addresses within 4 KiB, and ahb_hsel selects
# the block; NONSEQ and SEQ are served alike
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]",
             "ahb_haddr[1]",
             "ahb_haddr[12]",
             "ahb_haddr[13]",
             "ahb_haddr[14]",
             "ahb_haddr[15]",
             "ahb_haddr[16]",
             "ahb_haddr[17]",
             "ahb_haddr[18]",
             "ahb_haddr[19]",
             "ahb_haddr[20]",
             "ahb_haddr[21]",
             "ahb_haddr[22]",
             "ahb_haddr[23]",
             "ahb_haddr[24]",
             "ahb_haddr[25]",
             "ahb_haddr[26]",
             "ahb_haddr[27]",
             "ahb_haddr[28]",
             "ahb_haddr[29]",
             "ahb_haddr[30]",
             "ahb_haddr[31]",
             "ahb_htrans[0]"]
reason = "byte offset, the address above the block's 4 KiB window and the NONSEQ/SEQ bit are not needed by a word-only slave selected by ahb_hsel"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chained after placement"

# Lockup latches that the clock tree stage puts where a chain passes from
# one clock gate's branch to another
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches between clock gate branches, open while their clock is low, on shift paths alone"

# The spare lockup latch of each spare cell cluster, tied and unread until
# a metal-only change stitches a spare flip-flop into a chain
[[allow]]
what   = "latch"
names  = ["spare_*"]
reason = "one spare lockup latch in each spare cell cluster, every input tied low and its output on no net"

# ============================================================================
# Faults
# ============================================================================

# Each planted bug is a finding of the Pyay-MQB Design Review, undone

[[fault]]
name  = "store_overwritten"
patch = "build/eco/faults/store_overwritten.patch"
fails = "bench:run/test=workload"

[[fault]]
name  = "fold_rate"
patch = "build/eco/faults/fold_rate.patch"
fails = "bench:run/test=workload"

[[fault]]
name  = "level_start"
patch = "build/eco/faults/level_start.patch"
fails = "bench:run/test=small"

[[fault]]
name  = "restart_after_reset"
patch = "build/eco/faults/restart_after_reset.patch"
fails = "bench:run/test=reset_core,seed=1"

[[fault]]
name  = "busy_after_fabric_reset"
patch = "build/eco/faults/busy_after_fabric_reset.patch"
fails = "bench:run/test=reset_fabric,seed=1"

# Synthesis of the repaired copy gives the netlist that the crossings are
# searched in, and it stands for the final one. Make takes the copy's
# sources as they are, so that the fault planted in them stays.
[[fault]]
name  = "status_synchronizers"
patch = "build/eco/faults/status_synchronizers.patch"
build = "make -o build/eco/sources.hash -o build/eco/design.json mqb_eco-frozen-start FLOW_THREADS=1 && cp build/mqb_eco/frozen_start.def build/mqb_eco/finish.def"
fails = "crossings"

[[fault]]
name  = "ready_in_reset"
patch = "build/eco/faults/ready_in_reset.patch"
fails = "bench:run/test=reset_core,seed=1"

[[fault]]
name  = "reset_assertion"
patch = "build/eco/faults/reset_assertion.patch"
fails = "bench:run/test=reset_core,seed=1"

[[fault]]
name  = "missing_tlast"
patch = "build/eco/faults/missing_tlast.patch"
fails = "bench:run/test=errors,seed=1"

# The top's bench addresses no transfer inside the fabric's internal reset,
# so the register port's unit testbench stands in
[[fault]]
name    = "transfer_in_reset"
patch   = "build/eco/faults/transfer_in_reset.patch"
command = "python3 tests/faults/register_port_bench.py --sources build/eco"
says    = "ERROR response to"

[[fault]]
name  = "evaluation_after_reset"
patch = "build/eco/faults/evaluation_after_reset.patch"
fails = "bench:run/test=reset_core,seed=1"

# Release 1.2 review, finding R12-1: a bank macro's clock gate enabled one
# cycle early. The access check of the SRAM wrappers stops every run.
[[fault]]
name  = "sram_gate_early"
patch = "build/eco/faults/sram_gate_early.patch"
fails = "bench:run/test=small"

# Release 1.2 review, finding R12-7: every SRAM clock gate held open, which
# changes power alone. The access check stops the run on an idle edge.
[[fault]]
name  = "sram_gate_open"
patch = "build/eco/faults/sram_gate_open.patch"
fails = "bench:run/test=small"

# Release 1.3 review, finding R13-2: the survivors of release 1.2's draw
# that change only power or the edge at which a register loads. Each stops
# every run through a simulation check at the top or in the bank.
[[fault]]
name  = "multiple_enable_inverted"
patch = "build/eco/faults/multiple_enable_inverted.patch"
fails = "bench:run/test=small"

[[fault]]
name  = "result_clock_inverted"
patch = "build/eco/faults/result_clock_inverted.patch"
fails = "bench:run/test=small"

[[fault]]
name  = "word_clock_inverted"
patch = "build/eco/faults/word_clock_inverted.patch"
fails = "bench:run/test=small"

[[fault]]
name  = "read_gate_open"
patch = "build/eco/faults/read_gate_open.patch"
fails = "bench:run/test=small"

# The repaired register port's refusal undone: the new run of the bench
# sees a coordinate write at the reset's second edge answered OKAY and lost
[[fault]]
name  = "transfer_at_reset_edges"
patch = "build/eco/faults/transfer_at_reset_edges.patch"
fails = "bench:run/test=reset_inflight,seed=1"

# The request entering reset with the internal reset: a START taken at the
# reset's first edge gets OKAY and never reaches the core
[[fault]]
name  = "request_reset_early"
patch = "build/eco/faults/request_reset_early.patch"
fails = "bench:run/test=reset_inflight,seed=1"

# A clock gate that the clock check does not list stops the run
[[fault]]
name  = "unlisted_clock_gate"
patch = "build/eco/faults/unlisted_clock_gate.patch"
fails = "bench:run/test=small"

# ============================================================================
# Frozen base
# ============================================================================

# The start is release 1.3's finished top (make mqb), which the repair
# reads. Every cell, fill cell included, keeps its master and place, the
# ports, outline and pins stay those of release 1.2, and the clock tree
# keeps its cells and sinks but for the two spare flip-flops that the
# repair clocks from a leaf net of the fabric clock.
[frozen]
start  = "build/mqb/finish.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_register_port_30", "spare_register_port_32"]
reason = "a metal-only change on release 1.3 (commit 30c3359, layout T30): the repair connects eleven spare cells of the register port's cluster and leaves every cell of the base layers, the ports, the outline and pins of release 1.2 and the clock tree as they are; the two spare flip-flops rst_held_q and end_seen_q become sinks of the tree's leaf net clknet_leaf_41_net4011"

# ============================================================================
# Targets of the repair
# ============================================================================

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
