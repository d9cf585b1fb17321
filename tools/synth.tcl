# ============================================================================
# synth.tcl : gatesyn script that synthesizes one level
# ============================================================================

# Run by tools/flow.mk as 'gatesyn tools/synth.tcl'. Inputs come from the
# environment that make exports.
set top         $::env(SYNTH_TOP)
set netlist     $::env(SYNTH_NETLIST)
set reports     $::env(SYNTH_REPORTS)
set sdc_file    $::env(SYNTH_SDC)
set slvt_limit  $::env(SYNTH_SLVT_LIMIT)

set_thread_count $::env(SYNTH_THREADS)

# Slow corner, LVT first for the time unit
foreach library $::env(SYNTH_LIBERTY) {
  read_liberty $library
}

# Wires of the kit
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}
source $::env(SYNTH_RC)

# Only flip-flops with a scan twin, no latches, no half-size cells
set_dont_use $::env(SYNTH_DONT_USE)

# Sources, with hardened blocks taken by their views
foreach module $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_RTL)

# Registers as written
# The sign-off rtl check pairs registers by name, and cannot follow
# registers that are joined or dropped for being constant or equal.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints, which read the sign-off clock helper
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc_file

# Kit cells instantiated in the source stay as written: clock gates, also
# those held open, and the reset synchronizers' bypass gates
# Registers, which carry a tag such as $_DFF_P_, have no cell yet
set kit_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[string match {*$_*} [get_name $cell]]} {
    continue
  }
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    lappend kit_cells $cell
  }
}
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
}
puts "synthesis: [llength $kit_cells] instantiated kit cells kept"

synthesize -effort $::env(SYNTH_EFFORT)

write_netlist $netlist

# Reports
report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cells.rpt
report_checks -path_count 20 > $reports/paths.rpt

# SLVT share
set cells 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
set summary [open $reports/vt.rpt w]
puts $summary [format "cells %d slvt %d share %.1f%% limit %.1f%%" $cells $slvt $share $slvt_limit]
close $summary
if {$share > $slvt_limit} {
  flow_warning [format "SLVT share %.1f%% is over %.1f%%" $share $slvt_limit]
}
