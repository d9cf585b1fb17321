# ============================================================================
# pnr_hook.tcl : laypnr settings that OpenROAD has no command for
# ============================================================================

# Effort pinned with the thread count, so that every run repeats exactly.
# It is not kept in the database, so each stage sets it again.
set_effort normal

# Wire estimates from the kit's extraction rules, so that timing before
# routing foretells the extracted wires
set_extraction_rules_file $::env(FLOW_RCX)

# ============================================================================
# Options and steps of laypnr's own
# ============================================================================

# The flow's stage scripts call these procedures for what OpenROAD's
# commands do not offer, so that the layout scripts keep to OpenROAD's
# commands and the tool's own stand here.

# Tree builder: a bound on all skew, and on the slew at register clock pins
proc pnr_skew_option {skew} {
  return [list -max_skew $skew]
}

proc pnr_sink_slew_option {slew} {
  return [list -max_sink_slew $slew]
}

# Evens out a built tree against a bound on all skew, by skew alone
proc pnr_even_tree {max_skew rounds} {
  repair_clock_tree -max_skew $max_skew -no_timing -rounds $rounds
}

# Tree builder: integrated clock gates may be copied too
proc pnr_gate_clone_option {} {
  return [list -clone_clock_gates]
}

# Slew repair: the nets of ports under case analysis are buffered too
proc pnr_case_port_option {} {
  return [list -case_ports]
}

# Evens out the routed clock tree against a slew at the register clock
# pins, routing and extracting each round
proc pnr_even_routed_tree {max_slew rcx iterations} {
  repair_clock_tree -max_slew $max_slew \
    -extract_args [list -ext_model_file $rcx] \
    -route_args [list -droute_end_iter $iterations]
}

# Repairs slew, load, setup and hold on the routed and extracted design,
# routing each round's changes
proc pnr_repair_routed {setup_margin hold_margin design_options rcx iterations} {
  repair_routed_timing \
    -extract_args [list -ext_model_file $rcx] \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -design_args $design_options \
    -route_args [list -droute_end_iter $iterations]
}

# Mends the router's remaining markers and returns their count
proc pnr_mend_markers {} {
  return [finish_route]
}
