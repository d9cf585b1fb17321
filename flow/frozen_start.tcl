# ============================================================================
# frozen_start.tcl : start layout of the frozen outline and pins
# ============================================================================

# The synthesized netlist on the outline and pins of release 1.2, with no
# cell placed, which sign-off compares the finished layout with
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEF) {
  read_lef $lef
}
read_verilog $::env(FLOW_INPUT)
link_design $::env(FLOW_TOP)

source flow/fixed.tcl
fixed_floorplan
fixed_pins

write_def $::env(FLOW_START_DEF)
