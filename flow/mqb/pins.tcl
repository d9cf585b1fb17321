# ============================================================================
# pins.tcl : top-level pins by edge, interface and bit
# ============================================================================

# The pins are those of release 1.2, each at its recorded layer and
# rectangle. Their stretches follow the banks, the quotient pair and the
# spine that macros.tcl placed. The table input and the write-back lie on
# the west edge with bit 0 at the south end, the table input between the
# banks below the spine's middle, and the write-back beside bank B on M6
# alone. The quotient stream leaves on the east edge just above the
# quotient pair. Clocks, resets, test and the register port lie on the
# south edge between bank B and the quotient pair.
fixed_pins

# Stretch of the table input, beside which regions.tcl holds its first
# cells
set pin_gap     1.08
set west_bottom [expr {$bank_b_top + $pin_gap}]
set west_middle [expr {($spine_bottom + $spine_top) / 2.0}]

set counts {W 0 E 0 S 0}
foreach pin $fixed_pins {
  dict incr counts [lindex $pin 1]
}
puts [format "pins: west %d, east %d, south %d" [dict get $counts W] [dict get $counts E] [dict get $counts S]]
