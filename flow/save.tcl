# ============================================================================
# save.tcl : writes a stage's database, DEF and reports
# ============================================================================

set prefix $::env(FLOW_BUILD)/$::env(FLOW_STAGE)
set reports $::env(FLOW_BUILD)/reports/$::env(FLOW_STAGE)
file mkdir $reports

# Area and cells
report_design_area > $reports/area.rpt
report_cell_usage -verbose > $reports/cells.rpt

# SLVT share of the placed cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set vt_file [open $reports/vt.rpt w]
puts $vt_file [format "cells %d slvt %d share %.1f%% limit %s%%" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}] $::env(FLOW_SLVT_LIMIT)]
close $vt_file

# Timing at each corner
set summary [open $reports/timing.rpt w]
puts $summary [format "%-8s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} > $reports/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} > $reports/hold_$corner.rpt
  puts $summary [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/electrical.rpt
check_setup -verbose > $reports/constraints.rpt
if {$::clock_tree_built} {
  report_clock_skew > $reports/skew.rpt
}

# Worst paths into each group of register pins that the level names
dict for {group patterns} $report_groups {
  report_checks -path_delay max -corner [lindex $corners 0] -to [get_pins $patterns] \
    -group_path_count 5 -fields {slew cap fanout} > $reports/group_$group.rpt
}

# Spare cells, checked whole and listed
spares_record $prefix.spares

# Database and DEF
write_db $prefix.odb
write_def $prefix.def
