# ============================================================================
# fixed.tcl : outline and pins from a level's fixed data
# ============================================================================

# Each level's outline and pins are those of release 1.2, read from
# flow/LEVEL/fixed_outline.tcl, which scripts/freeze_outline.py wrote.
source flow/$::env(FLOW_LEVEL)/fixed_outline.tcl

proc fixed_floorplan {} {
  initialize_floorplan -site asap7sc7p5t -die_area $::fixed_die -core_area $::fixed_core
}

# Draws every signal pin at its recorded layer and rectangle, and fails on
# a port that the data does not hold or a pin whose port is gone
proc fixed_pins {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  foreach pin $::fixed_pins {
    lassign $pin port edge layer x0 y0 x1 y1
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "fixed pins: no port $port"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus FIRM
  }

  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced]} {
    error "fixed pins: ports without a pin: $unplaced"
  }
  puts "fixed pins: [llength $::fixed_pins] signal pins of release 1.2"
}
