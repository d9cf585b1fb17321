# ============================================================================
# mqb_engine.toml : sign-off configuration of the engine partition
# ============================================================================

include = "signoff/mqb_engine.limits.toml"
design  = "designs/mqb_engine.json"

[files]
synth = "build/mqb_engine/synth.v"
def   = "build/mqb_engine/finish.def"
gds   = "build/mqb_engine/finish.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mqb_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mqb_engine.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# The engine's ports face the top's registers across the spine. Each side
# keeps 60% of the cycle for the top's wire and its register (Pyay-MQB
# Specification, engine port budgets). The broadcast buses op_a, mult_b and
# mult_b3 change no earlier than 40 ps after the mean arrival, which the
# top's planned repeaters give and flat timing checks; every other input
# keeps a minimum of 0.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.04, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["op_valid", "mult_load", "res_ready", "rst_n", "scan_en", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.04, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["op_valid", "mult_load", "res_ready", "rst_n", "scan_en", "scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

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

# A finding of the Pyay-MQB Design Review, undone at the engine
[[fault]]
name  = "engine_one_in_flight"
patch = "tests/faults/engine_one_in_flight.patch"
fails = "bench:run/test=workload"

# ============================================================================
# Frozen outline and pins
# ============================================================================

# The start holds the outline and pins of release 1.2 alone, on the
# unplaced synthesized netlist (make mqb_engine-frozen-start).
[frozen]
start  = "build/mqb_engine/frozen_start.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the outline and every pin's edge, layer, shape and order stay those of release 1.2 (commit 52c479b, layout T23), which the chip places and later metal-only changes keep"
