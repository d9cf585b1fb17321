# ============================================================================
# finish.tcl : fillers, extraction and final reports
# ============================================================================

source flow/setup.tcl

set reports $::env(FLOW_BUILD)/reports/finish
file mkdir $reports

# ============================================================================
# Fillers
# ============================================================================

filler_placement $filler_cells
check_placement

# ============================================================================
# Supply nets
# ============================================================================

source flow/supply.tcl

# ============================================================================
# Extracted timing
# ============================================================================

# The kit has one set of rules, so both corners read the same SPEF
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $::env(FLOW_BUILD)/finish.spef
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_BUILD)/finish.spef
}

# Port budgets count from the registers' mean clock arrival, found again on
# the extracted wires as sign-off finds it. Read on the estimates, the
# reference register of one run stood 85 ps off the table input registers'
# arrival, and the report showed a -20.4 ps setup miss that sign-off, on the
# same layout, did not find (+6.0 ps).
flow_read_constraints

source flow/save.tcl
