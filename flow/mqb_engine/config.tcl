# ============================================================================
# config.tcl : layout settings of the engine
# ============================================================================

# ============================================================================
# Outline
# ============================================================================

# The outline and pins are those of release 1.2, read from
# fixed_outline.tcl. The engines sit in two rows beside the top's spine, in
# the band between the banks that also holds the spine and the bank
# drivers. The die is 88 rows of 0.27 um and the margins high (25.92 um),
# and its width of 76.464 um lies on the top's 0.432 um engine step. The
# synthesized cells with their scan twins fill 59.5% of the core.

# ============================================================================
# Layers
# ============================================================================

# M1 holds the cells' pins and rails, and M2 to M4 the engine's wires.
# M5 between the engine's own power straps, M6 and M7 are left to the top,
# whose buses cross the engine rows north to south on M5 and M7.
set signal_layers      M2-M4
set clock_layers       M3-M4

# ============================================================================
# Pins
# ============================================================================

# Every signal pin on M3, on every second track (0.072 um), in a band
# under the north edge that holds no other engine metal. The band takes the
# margin above the top row's rail, and the top may route M2 and M4 across
# it. The clock pin is on M4, one of the top's clock layers, so the top's
# clock lands on it by a via from M5.
set pin_pitch          0.072
set pin_track_offset   0.009
set pin_wire_width     0.018
set pin_spacing        0.018
set pin_end_spacing    0.036
set pin_band           0.972
set clock_pin_port     core_clk
set clock_pin_window   0.264
set clock_via_window   0.108

# ============================================================================
# Power grid
# ============================================================================

# Rails on every row, M5 straps across them and M6 straps that are the
# supply pins. The M5 pairs stand on the pin tracks, VSS 0.297 um from the
# core's west edge and VDD three tracks further east, so each strap takes
# only the pin track under its centre. At 6.84 um (95 pin pitches) the
# eleven pairs leave the pins a die 76.464 um wide, on the top's engine
# step, and more of M5 to the top's buses over the engine rows. The rails'
# longer runs raised the static drop from 0.27% to 0.38% in the whole
# sign-off run of layout T14, within the engine's share of 0.5%.
set rail_width         0.018
set strap_m5_width     0.12
set strap_m5_pair      0.216
set strap_m5_offset    0.297
set strap_m5_pitch     6.84
set strap_m6_width     0.288
set strap_m6_pitch     5.4

# ============================================================================
# Placement
# ============================================================================

# Taps 25 um apart keep every cell within 12.5 um of one
set tap_distance       25
set place_density      0.65

# ============================================================================
# Spare cells
# ============================================================================

# About 1% of the engine's 7,312 placed cells, spares apart: 70 with their
# tie cells, beside the operand, loop and result registers. The gates cover
# a fix of logic (the kit has no multiplexer, so an AO22x1 with a spare
# inverter on its select stands in for one), the flops a fix of state, the
# clock gate and the lockup latch that a new flop's branch and chain need,
# and hold delay cells beside the port registers.
set spare_prefix       spare_
set spare_tie_cell     TIELOx1_ASAP7_75t_L
set spare_tie_loads    20
set spare_pitch        {1.62 0.54}
set spare_used_list    flow/mqb_engine/spares_used.txt
set spare_mix {
  INVx2_ASAP7_75t_L    3
  BUFx2_ASAP7_75t_L    2
  NAND2x1_ASAP7_75t_L  3
  NOR2x1_ASAP7_75t_L   2
  AOI21x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  AO22x1_ASAP7_75t_L   2
  SDFHx1_ASAP7_75t_L   3
  ICGx2_ASAP7_75t_L    1
}

# Name, cells whose centre the cluster stands at, hold delay cells
set spare_clusters {
  operand {u_loop.operand* u_loop.multiple*}                          2
  loop    {u_loop.sum* u_loop.carry* u_loop.quotient* u_loop.digit*}  0
  result  {u_post.*}                                                  2
}

# ============================================================================
# Clock tree
# ============================================================================

# Buffers of the clock tree
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# ============================================================================
# Scan
# ============================================================================

# One clock, three chains on scan_in[2:0] and scan_out[2:0]
set scan_enable        scan_en
set scan_keep_plain    *rst_sync*
set scan_last_not      {*sync*.stage\[0\]*}
set scan_chains        {core_clk {0 1 2}}
set scan_band          0.54

# Behind the clock tree each chain is stitched again, branch by branch of
# the clock gates and leaf by leaf, and a lockup latch joins two branches.
# The latch takes the clock of the flop before it and passes the bit on
# half a cycle later, so the skew between branches no longer needs hold
# delay cells on the scan inputs.
set scan_lockup_cell   DLLx1_ASAP7_75t_L

# ============================================================================
# Reports
# ============================================================================

# Data pins of the Montgomery loop, which sets the clock, and of the final
# addition
set report_groups {
  loop {u_loop.sum*/D u_loop.carry*/D u_loop.quotient*/D}
  post {u_post.*/D}
}

# ============================================================================
# Timing repair
# ============================================================================

# Delay cells for hold repair alone, freed from the kit's bar on its small
# cells. Every input may change at the mean clock arrival, so the 770
# broadcast inputs need about 25 ps each at the fast corner, which these
# give in fewer and smaller cells than buffers.
set delay_cells        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Hold inside a block reads a few ps worse in flat timing across the top
set hold_margin        10
set setup_margin       0

# The engine keeps the faster flop size throughout. With 1,180 flops made
# SDFHx3 for hold, each engine took 3.90 mW on the workload; with none, 3.73
# mW, with hold at the fast corner 0.5 ps better and 10 hold delay cells
# against 49 (record PW1).

# ============================================================================
# Routing
# ============================================================================

# Share of each layer's tracks that global routing keeps back
set route_adjustments  {M2 0.5 M3 0.3 M4 0.3}
set route_iterations   64

# ============================================================================
# Fillers
# ============================================================================

# Fillers and decoupling cells of both flavours in use
set filler_cells       {}
foreach flavour {L SL} {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${filler}_ASAP7_75t_$flavour
  }
}
