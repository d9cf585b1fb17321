# ============================================================================
# route.tcl : global routing, repair on its wires, detailed routing
# ============================================================================

source flow/setup.tcl

set reports $::env(FLOW_BUILD)/reports/route
file mkdir $reports

# ============================================================================
# Global routing
# ============================================================================

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# ============================================================================
# Repair on global routes
# ============================================================================

estimate_parasitics -global_routing
repair_design {*}$design_repair_options

# A level may split a net kept from repair whose slew on the global routes
# is over kept_split_slew, with one buffer halfway to its worst load. Two
# hops of the broadcast chains that global routing left on M2 and M3 reached
# 368 ps at the slow corner after routing (layout T18), over the kit's
# 320 ps limit, and repair leaves kept nets alone.
if {[info exists kept_split_cell]} {
  set split 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set worst {}
    set worst_slew $kept_split_slew
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      if {$pin eq {}} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst_slew} {
        set worst $iterm
        set worst_slew $slew
      }
    }
    if {$worst eq {}} {
      continue
    }
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] from_x from_y
    lassign [[$worst getInst] getLocation] to_x to_y
    set name [regsub -all {\W} [$net getName] _]_split
    set load [get_pins [string map {[ \\[ ] \\]} [[$worst getInst] getName]]/[[$worst getMTerm] getName]]

    # The net and its load are kept, which also bars the insertion
    set kept_load [[$worst getInst] isDoNotTouch]
    $net setDoNotTouch 0
    [$worst getInst] setDoNotTouch 0
    set buffer [insert_buffer -load_pins [list $load] -buffer_cell $kept_split_cell \
      -location [list [ord::dbu_to_microns [expr {($from_x + $to_x) / 2}]] [ord::dbu_to_microns [expr {($from_y + $to_y) / 2}]]] \
      -buffer_name $name -net_name $name]
    $net setDoNotTouch 1
    [$worst getInst] setDoNotTouch $kept_load
    set_dont_touch $buffer
    puts "route: [$net getName] split before [[$worst getInst] getName], [format %.1f $worst_slew] ps"
    incr split
  }
  puts "route: $split kept nets split"
  if {$split} {
    detailed_placement
    estimate_parasitics -global_routing
  }
}

repair_timing -setup -setup_margin $setup_margin

# Hold, with the level's delay cells freed for this repair alone
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route_iterations

# ============================================================================
# Repair on extracted wires
# ============================================================================

# A level may repair slew, load, setup and hold again on the routed and
# extracted design, routing each round's changes, and then mend the
# router's remaining markers
if {[info exists routed_repair] && $routed_repair} {
  # Port budgets count from the registers' mean clock arrival, which the
  # constraints find again on the extracted wires
  extract_parasitics -ext_model_file $::env(FLOW_RCX)
  flow_read_constraints
  # Clock slew at the registers on the routed wires, which the tree's
  # estimate undercounts
  if {[info exists clock_max_sink_slew]} {
    pnr_even_routed_tree $clock_max_sink_slew $::env(FLOW_RCX) $route_iterations
  }
  unset_dont_use $delay_cells
  pnr_repair_routed [expr {[info exists routed_setup_margin] ? $routed_setup_margin : $setup_margin}] \
    [expr {[info exists routed_hold_margin] ? $routed_hold_margin : $hold_margin}] \
    $design_repair_options $::env(FLOW_RCX) $route_iterations
  set_dont_use $delay_cells
  set markers [pnr_mend_markers]
  puts "route: $markers router markers remain"
}
check_placement

source flow/save.tcl
