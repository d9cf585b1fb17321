# ============================================================================
# floorplan.tcl : engine outline, scan flops, taps, grid and pins
# ============================================================================

source flow/setup.tcl
source flow/scan.tcl
source flow/fixed.tcl

# ============================================================================
# Outline
# ============================================================================

fixed_floorplan
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [[ord::get_db_block] getCoreArea]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set cell_area   [scan_cell_area $scan_keep_plain]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# ============================================================================
# Scan flip-flops
# ============================================================================

scan_swap $scan_keep_plain $scan_enable

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# ============================================================================
# Power grid
# ============================================================================

# M1 and M2 rails on the rows, M5 straps across them, and M6 straps that are
# the engine's supply pins, which the top joins from above
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name engine -voltage_domains CORE -pins M6
add_pdn_stripe -grid engine -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid engine -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid engine -layer M5 -width $strap_m5_width -spacing [expr {$strap_m5_pair - $strap_m5_width}] \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid engine -layer M6 -width $strap_m6_width -spacing 0.096 -pitch $strap_m6_pitch -offset 0.513
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
pdngen

# ============================================================================
# Pins
# ============================================================================

# All ports lie on the north edge, which faces the spine, bit i of every bus
# over bit slice i of the datapath, with the control, clock and scan pins in
# the middle of the edge. The pins stand on every second M3 track, and the
# track under the centre of an M5 strap holds the strap's via stack, so it
# takes no pin. The clock pin is on M4, centred on an M5 track.
fixed_pins

# Every M5 strap on the pin tracks
set block [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch  [expr {round($pin_pitch * $dbu)}]
set offset [expr {round($pin_track_offset * $dbu)}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        set strap [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($strap - $offset) % $pitch != 0} {
          error "floorplan: M5 strap at [expr {double($strap) / $dbu}] um is off the pin tracks"
        }
      }
    }
  }
}

# Pin track of each port, west to east. The clock pin's is the pin track
# nearest its centre, which its M5 track lies within half an M5 pitch of.
set order {}
foreach pin $fixed_pins {
  lassign $pin port edge layer x0 y0 x1 y1
  set centre [expr {round(($x0 + $x1) / 2 * $dbu)}]
  dict set pin_x $port [expr {double($centre) / $dbu}]
  dict set slot_x $port [expr {double($offset + round(double($centre - $offset) / $pitch) * $pitch) / $dbu}]
  lappend order $port
}

# ============================================================================
# Pin access band
# ============================================================================

# Under the north edge the engine keeps M2 and M4 free, M3 free but for
# the pin wires, and M4 free but for the clock pin, whose window is one
# wide-metal spacing wider than the pin on either side. Its abstract can then give the
# band's M2 and M4 to the top and leave each pin open to the top's wire.
set die         [$block getDieArea]
set die_right   [$die xMax]
set die_height  [ord::dbu_to_microns [$die yMax]]
set band_bottom [expr {round(($die_height - $pin_band) * $dbu)}]
set band_top    [expr {round($die_height * $dbu)}]
set window      [expr {round(($pin_wire_width / 2 + $pin_spacing) * $dbu)}]
set clock_x     [expr {round([dict get $pin_x $clock_pin_port] * $dbu)}]
set clock_track [expr {round([dict get $slot_x $clock_pin_port] * $dbu)}]
set clock_window [expr {round($clock_pin_window / 2 * $dbu)}]
set tech [ord::get_db_tech]
odb::dbObstruction_create $block [$tech findLayer M2] 0 $band_bottom $die_right $band_top
odb::dbObstruction_create $block [$tech findLayer M4] 0 $band_bottom [expr {$clock_x - $clock_window}] $band_top
odb::dbObstruction_create $block [$tech findLayer M4] [expr {$clock_x + $clock_window}] $band_bottom $die_right $band_top

# Only the clock pin's own via may join M3 and M4 in the band, so that no
# other net reaches the clock pin's window
set via_window [expr {round($clock_via_window / 2 * $dbu)}]
odb::dbObstruction_create $block [$tech findLayer V3] 0 $band_bottom [expr {$clock_track - $via_window}] $band_top
odb::dbObstruction_create $block [$tech findLayer V3] [expr {$clock_track + $via_window}] $band_bottom $die_right $band_top

set left 0
foreach port $order {
  set x [expr {round([dict get $slot_x $port] * $dbu)}]
  if {$x - $window > $left} {
    odb::dbObstruction_create $block [$tech findLayer M3] $left $band_bottom [expr {$x - $window}] $band_top
  }
  set left [expr {$x + $window}]
}
odb::dbObstruction_create $block [$tech findLayer M3] $left $band_bottom $die_right $band_top

source flow/save.tcl
