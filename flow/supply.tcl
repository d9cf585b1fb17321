# ============================================================================
# supply.tcl : supply grid and supply pins of every cell
# ============================================================================

# Reports go to the folder in $reports
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_$net.rpt
}

# Supply pins of every cell. The grid check passes a cell whose own supply
# pins are on no net, as the lockup latches of layout T18 were.
set floating {}
set supply_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      incr supply_pins
      if {[$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $floating]} {
  puts "supply: [llength $floating] supply pins unconnected, such as [lrange $floating 0 4]"
} else {
  puts "supply: all $supply_pins supply pins on a net"
}
