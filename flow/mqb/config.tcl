# ============================================================================
# config.tcl : layout settings of the top level
# ============================================================================

# ============================================================================
# Outline
# ============================================================================

# The outline and pins are those of release 1.2, read from
# fixed_outline.tcl. The core is a 5:4 rectangle of 320.328 x 256.500 um,
# 2.16 um inside the die. The floorplan reports the utilization of the
# cells of every level and the SRAMs at that core against the target.
set target_utilization 0.62

# The engine's cells count by its synthesized netlist, flops as scan twins
set engine_master_name mqb_engine
set engine_netlist     build/mqb_engine/synth.v

# Strips beside the engine rows, for the table input registers at the
# west edge. The west strip is the table input region's depth and one
# halo, and the rows abut the east edge of the core, so that each row keeps
# the widest gap it can for the fold datapath, since the engines grew by
# 0.594 um when their pins moved onto every second track. With a gap of
# 4.75 um, 845 nets had to cross the lower row there on 833 tracks, and
# global routing failed.
set west_strip         6.48
set east_strip         0
set engine_gap_min     2.16

# Share of the height left beside the engine rows that each bank's driver
# band takes; the spine between the rows takes the rest. The spine carries
# the operand and multiple buses to every engine and gathers the products,
# which needs about twice the horizontal tracks of the bank drivers' bands,
# and those can also use M6 over their SRAMs.
set driver_share       0.15

# ============================================================================
# Layers
# ============================================================================

# M8 and M9 carry power alone
set signal_layers      M2-M7
set clock_layers       M4-M7

# ============================================================================
# Macros
# ============================================================================

# Rows stop this far from every macro, room for the SRAM pins' hold buffers
set macro_halo         1.08

# Least gap between the backs of neighbouring SRAMs, the spacing of wide
# metal on M4
set macro_back_gap     0.072

# M4 ring around each engine's clock pin, its gap over the spacing of wide
# metal
set engine_clock_pin   core_clk
set clock_ring_gap     0.096
set clock_ring_width   0.192

# Reach of the cut in the core's M5 straps around each engine's clock pin
set clock_strap_clearance 0.6

# ============================================================================
# Placement
# ============================================================================

set tap_distance       25

# The top's own cells fill about a quarter of the room that the macros
# leave, so a low target spreads the spine's logic. At 0.65 the first
# global route overflowed three times as much as at 0.4.
set place_density      0.4

# Depth of the table input region at the west edge
set table_region_depth 5.4

# Broadcast buses to every engine, buffered by plan (broadcast.tcl). Left to
# the repair in timing-driven placement, they took 5,151 buffers at their
# engine pins in run R1, up to 13 on one bit.
set broadcast_buses    {op_a mult_b mult_b3}
set broadcast_cells    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set broadcast_bands    8

# Slew at the slow corner on the placement's estimates, a quarter of the
# limit. No repair may mend these nets later, and routed on M2 and M3 a
# net in the spine reached up to 3.6 times its estimated slew.
set broadcast_max_slew 80

# ============================================================================
# Spare cells
# ============================================================================

# About 1% of the top's 41,584 placed cells, spares apart: 420 with their
# tie cells, in nine clusters along the data flow. The gates cover a fix of
# logic (the kit has no multiplexer, so an AO22x1 with a spare inverter on
# its select stands in for one), the flops a fix of state, the clock gate
# and the lockup latch that a new flop's branch and chain need, and the hold
# delay cells the 50 ps or so of hold that a fix at an SRAM input or a port
# register needs at every corner.
set spare_prefix       spare_
set spare_tie_cell     TIELOx1_ASAP7_75t_L
set spare_tie_loads    20
set spare_pitch        {1.62 0.54}
set spare_used_list    flow/mqb/spares_used.txt
set spare_mix {
  INVx2_ASAP7_75t_L    6
  BUFx2_ASAP7_75t_L    4
  NAND2x1_ASAP7_75t_L  5
  NOR2x1_ASAP7_75t_L   4
  AOI21x1_ASAP7_75t_L  2
  AOI22x1_ASAP7_75t_L  2
  OAI21x1_ASAP7_75t_L  2
  OAI22x1_ASAP7_75t_L  2
  AO22x1_ASAP7_75t_L   3
  SDFHx1_ASAP7_75t_L   5
  ICGx2_ASAP7_75t_L    1
}

# Name, cells whose centre the cluster stands at, hold delay cells. The
# spine's cluster stands among the broadcast repeaters, each bank's among
# the registers of its macros' controls.
set spare_clusters {
  spine         {broadcast_*}                                      0
  fold          {u_fold.*}                                         0
  sequencer     {u_seq.*}                                          0
  coordinate    {u_coord.*}                                        6
  quotients     {u_quot.*}                                         6
  stream_ports  {u_table_in.* u_wback.*}                           6
  register_port {u_ahb.*}                                          6
  bank_a        {u_bank.a_address* u_bank.a_select* u_bank.a_reading* u_bank.a_we* u_bank.a_read_valid*} 6
  bank_b        {u_bank.b_address* u_bank.b_select* u_bank.b_reading* u_bank.b_we* u_bank.b_read_valid*} 6
}

# ============================================================================
# Clock tree
# ============================================================================

set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# No skew on purpose. Left free, the tree clocked the gated registers of
# the SRAM read data, the store and the fold adder up to 180 ps after the
# rest to win setup, and the scan and other short paths out of them then
# took 7,400 hold buffers. The register port's registers must also stand
# within 30 ps of their clock's mean arrival.
set clock_max_skew     0

# Clock pin slew is held to 60 ps at the typical corner. In the first whole
# sign-off run it reached 105.9 ps there, on 2,285 of 10,086 clock pins:
# every leaf whose wire spanned 60 um or more. Those leaves' buffers stood
# up to 100 um from their registers, since the placer kept the tree's new
# buffers out of the regions' rows. The flow now puts each leaf buffer into
# its registers' region (flow_join_groups in setup.tcl), the tree aims
# under this slew, and clusters of ten registers at most keep each leaf's
# wire short. The route stage evens the tree out again on its wires.
set clock_max_sink_slew 60
set clock_cluster_size  10

# A gate over 256 registers that span the fold datapath's region left its
# branch up to 270 ps behind the rest. Free to move and copy the gates, the
# tree builder kept the branches within 100 ps, with a quarter of the
# hold misses.
set clock_gates_free   1

# The tree is evened out against this bound after it is built. After the
# gates were split, branches still lay 357 to 428 ps from the clock port at
# the slow corner; four rounds brought the tree's skew from 89 to 66 ps.
set clock_even_skew    30
set clock_even_rounds  4

# Gated branches no wider than this, in microns. The fold store's gates
# each reach 258 registers over the whole fold region, about 65 by 85 um,
# and their leaves lay up to 100 ps apart (layout T17).
set clock_gate_span    45
set clock_gate_sinks   40

# Each SRAM's clock gate drives its macro's clock pin, 25 fF, from beside
# it. An ICGx2 gave 119 ps of slew there at the slow corner and the tree
# builder put a buffer behind it, 50 um away (layout T20); an ICGx5 gives
# 53 ps alone.
set sram_gate_cell     ICGx5_ASAP7_75t_L

# Each SRAM gate may move this many levels up the tree from the net that
# the tree builder gave it, to bring its macro's clock pin this many ps
# before the earliest register that drives the macro's inputs. The SRAMs'
# input pins need about 50 ps of hold, and their inputs and read data had
# 155 and 76 ps of setup to spare at the slow corner (layout T20). Aimed
# at 15 and 35 ps before the registers' mean, the write data still took
# 927 and 843 hold delay cells (layouts T21 and T22), since the write data
# registers of bank B and the quotient buffer come up to 40 ps before it.
set sram_clock_levels  2
set sram_clock_lead    10

# ============================================================================
# Scan
# ============================================================================

# The reset synchronizers and the engine chains' port registers stay plain
# flops. Twelve core chains on scan_in[12:1] and the fabric's chain on
# scan_in[0]. The engines' chains are their own, one port register at each
# end. No chain ends on a synchronizer's first stage, whose database name
# keeps the escape before its bracket.
set scan_enable        scan_en
set scan_keep_plain    {*rst_sync* scan_pipe_*}
set scan_last_not      {*_sync.stage*\[0*}
set scan_chains        {core_clk {1 2 3 4 5 6 7 8 9 10 11 12} fabric_clk {0}}
set scan_band          0.54

# The tree reaches the registers of one clock gate at nearly one time, and
# those of different gates up to 160 ps apart. Chains that keep each gate's
# registers together need hold buffers only where they pass between gates;
# ordered by location alone, their shift paths took 4,700 of them.
set scan_by_clock      1

# Each chain's first and last flops are port registers, which must stand
# within 41.7 ps of the mean clock arrival. Gated branches come later: in
# the first whole sign-off run the chain ending on the gated
# u_bank.b_read_data[43] stood 50.7 ps after the mean. Flops of the free
# clock, nearest to the ends, take their places.
set scan_free_ends     1

# Behind the clock tree each chain is stitched again, branch by branch of
# the clock gates and leaf by leaf, and a lockup latch joins two branches.
# The latch takes the clock of the flop before it and passes the bit on
# half a cycle later, so the skew between branches no longer needs hold
# delay cells on the scan inputs.
set scan_lockup_cell   DLLx1_ASAP7_75t_L

# Within a branch the chain goes from the leaves that the clock reaches late
# to those it reaches early, and within a leaf from the latest flop to the
# earliest. A leaf reached later than the last flop counts as this many
# microns further away for each picosecond. Ordered by location alone, 1,657
# scan inputs took hold delay cells after routing, 1,123 of them behind a
# flop of their own leaf, where a fast launch misses the routed hold margin
# by about 10 ps at FF. The engine's chains need no such order.
set scan_lateness_weight 10

# ============================================================================
# Reports
# ============================================================================

# Table input registers, with a third of a cycle from their pins, the
# crossings' synchronizers and the units along the spine
set report_groups {
  table_input {u_table_in.*/D}
  crossings   {u_seq.u_req_sync.*/D u_ahb.u_ack_sync.*/D u_ahb.u_core_reset_sync.*/D}
  fold        {u_fold.*/D}
  banks       {u_bank.*/D}
  quotients   {u_quot.*/D}
}

# ============================================================================
# Timing repair
# ============================================================================

# Delay cells for hold repair alone, freed from the kit's bar on its small
# cells. The engines' broadcast inputs and the SRAM pins take most of them.
set delay_cells        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set hold_margin        10

# Flops whose outputs hold by less than hold_launch_below ps become the
# slower size where their loads' pins take at most hold_launch_load fF and
# their setup slack is at least hold_launch_setup ps
set hold_launch_cells  {SDFHx1_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set hold_launch_below  20
set hold_launch_load   4
set hold_launch_setup  60

set setup_margin       0

# Inputs count from the register that stands at the mean clock arrival,
# which sign-off finds on its own extraction. In one run that register's
# clock came 13 ps earlier at FF than the flow's, and 58 table input
# registers missed hold by up to 9.5 ps. The repair on the routed wires
# keeps more hold in hand.
set routed_hold_margin 18

# The finish stage's extraction, after the fillers, read 3.5 ps less setup
# at the slow corner than the repair on the routed wires saw (layout T15:
# +3.3 ps there, -0.2 ps at the finish, on a scan output behind a delay
# cell), so that repair keeps some setup in hand too.
set routed_setup_margin 10

# After routing, 459 pins stood over the 0.32 ns slew limit at the slow
# corner in the first whole sign-off run, most of them on the scan enable's
# nets (0.44 ns at the SE pins). The repairs keep 15% of each limit in hand,
# buffer the nets of ports under case analysis too, and repair once more on
# the extracted wires.
set repair_case_ports  1
set repair_slew_margin 15
set routed_repair      1

# The reset synchronizers' test bypass stays the kit cell written in the
# source, so that the functional mode's case analysis blocks the pin
set keep_cells         {*u_bypass *u_bypass_inv}

# Buffer of each input that reaches a kept cell. test_mode, held by case
# analysis, gets no later repair, and its net runs from the west edge's
# core reset synchronizer to the fabric's; behind a BUFx2 it reached
# 0.35 ns of slew at the slow corner.
set port_buffer        BUFx12f_ASAP7_75t_L

# The table input's port buffers stay as placed. With hold repair free to
# turn them into delay cells, an HB1xp67 drove 7 fF of wire to its register
# at 136 ps of slew, and the table input missed setup by 5.4 ps at the slow
# corner after routing.
set keep_port_buffers  {table_*}

# The scan enable is left free of its case analysis in the flow, so that
# every step times and repairs its tree like any other net, and the shift
# paths from it get setup and hold repair. Held at 0, repair left the nets
# behind the enable's port as they were, and after routing 11 pins of the
# tree stood over the slew limit at the slow corner.
set flow_free_ports    {scan_en}
set flow_free_port_clock core_clk

# The reset pins' first stages are timed for hold in shift mode alone,
# where the pins are test inputs; the functional constraints, which the
# flow repairs, leave them without a hold check. A delay cell before each
# first stage holds them: without it they missed by 0.2 ps (core) and
# 29.5 ps (fabric, then without a port buffer) at the slow corner.
set hold_guard_cells   {u_core_rst_sync.stage[0]* u_fabric_rst_sync.stage[0]*}
set hold_guard_cell    HB2xp67_ASAP7_75t_L

# ============================================================================
# Routing
# ============================================================================

# Share of each layer's tracks that global routing keeps back. M6 and M7
# carry the long buses across the spine and over the macros, and keep back
# little. Cells fill about a fifth of the rows outside the fold datapath's
# region, so pin access takes less of M2 than in the engine, which keeps
# back half.
set route_adjustments  {M2 0.3 M3 0.2 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
set route_iterations   64

# Kept nets over the kit's 320 ps slew limit less the 15% repair margin on
# the global routes get one buffer halfway to their worst load
set kept_split_cell    BUFx12_ASAP7_75t_L
set kept_split_slew    272

# ============================================================================
# Fillers
# ============================================================================

set filler_cells       {}
foreach flavour {L SL} {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${filler}_ASAP7_75t_$flavour
  }
}
