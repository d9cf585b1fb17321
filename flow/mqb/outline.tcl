# ============================================================================
# outline.tcl : fixed outline of the top level and its utilization
# ============================================================================

fixed_floorplan
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The utilization counts the top's own cells, each engine copy by its
# synthesized cells rather than its outline, and the SRAMs, against the
# top's core. Flip-flops count as their scan twins at both levels.
set block [ord::get_db_block]
set db    [ord::get_db]

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# ============================================================================
# Areas in the top netlist
# ============================================================================

set top_cell_area 0.0
set sram_area     0.0
set engine_count  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $engine_master_name} {
    incr engine_count
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
  } else {
    set top_cell_area [expr {$top_cell_area + [master_area $master]}]
  }
}

# ============================================================================
# Engine cells from its synthesized netlist
# ============================================================================

# Each instance line starts with its master's name
set engine_cell_area 0.0
set engine_cells     0
set netlist [open $engine_netlist r]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S} $line -> name]} {
    continue
  }
  set master [$db findMaster $name]
  if {$master eq "NULL" || [$master isBlock]} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set engine_cell_area [expr {$engine_cell_area + [master_area $master]}]
  incr engine_cells
}
close $netlist

# ============================================================================
# Utilization and engine rows
# ============================================================================

set core        [$block getCoreArea]
set die         [$block getDieArea]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set all_levels_area [expr {$top_cell_area + $engine_count * $engine_cell_area + $sram_area}]

# Half of the engines and the one gap that a row leaves must fit between
# the strips
set engine_width    [ord::dbu_to_microns [[$db findMaster $engine_master_name] getWidth]]
set engines_per_row [expr {($engine_count + 1) / 2}]
set row_width [expr {$west_strip + $east_strip + $engines_per_row * $engine_width + $engine_gap_min}]
if {$core_width < $row_width} {
  error [format "outline: %d engines of %.3f um need a core %.3f um wide, %.3f um more than the fixed core" \
    $engines_per_row $engine_width $row_width [expr {$row_width - $core_width}]]
}

puts [format "outline: top cells %.1f um2, %d engines of %d cells and %.1f um2, SRAMs %.1f um2" \
  $top_cell_area $engine_count $engine_cells $engine_cell_area $sram_area]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%% (target %.0f%%)" \
  $core_width $core_height [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [expr {100.0 * $all_levels_area / ($core_width * $core_height)}] [expr {100 * $target_utilization}]]
