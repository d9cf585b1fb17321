# ============================================================================
# supply_check.tcl : supply grid and supply pins of a stage
# ============================================================================

source flow/setup.tcl

set reports $::env(FLOW_BUILD)/reports/$::env(FLOW_CHECK_STAGE)
file mkdir $reports
source flow/supply.tcl
