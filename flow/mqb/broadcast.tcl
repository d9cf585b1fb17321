# ============================================================================
# broadcast.tcl : planned repeaters of the engines' broadcast buses
# ============================================================================

# Each bit of a broadcast bus reaches the same pin of every engine. The
# engines face each other across the spine, so a bit's pins stand in pairs,
# one over the other, at the same offset in each column. Each bit gets one
# repeater for the west half of the engines and one for the east half, at
# the centre of their four pins in the middle of the spine, and a trunk
# repeater midway between them that the source drives. The repeaters stand
# fixed before the cells are placed for timing, and their nets and cells
# are kept from repair.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Engines and their pins
# ============================================================================

set engines [get_cells -filter "ref_name == $engine_master_name" *]
if {![llength $engines]} {
  error "broadcast: no instance of $engine_master_name"
}

# Halves of the engines, split at the mean of their centres
set centre_sum 0.0
foreach engine $engines {
  set box [[sta::sta_to_db_inst $engine] getBBox]
  dict set engine_centre [get_full_name $engine] [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_sum [expr {$centre_sum + ([$box xMin] + [$box xMax]) / 2.0}]
}
set centre_mean [expr {$centre_sum / [llength $engines]}]

# Pins of each bus bit by half, with their places
set pins_of {}
set bits {}
foreach engine $engines {
  set half [expr {[dict get $engine_centre [get_full_name $engine]] < $centre_mean ? "west" : "east"}]
  foreach pin [get_pins -of_objects $engine] {
    set name [get_property $pin lib_pin_name]
    if {![regexp {^([a-z0-9_]+)\[([0-9]+)\]$} $name -> bus bit] || $bus ni $broadcast_buses} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    dict lappend pins_of [list $bus $bit $half] [list $pin $x $y]
    dict set bits [list $bus $bit] 1
  }
}

# ============================================================================
# Repeaters
# ============================================================================

# Centre of a list of pins with their places
proc broadcast_centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $pins {
    lassign $entry pin x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

proc broadcast_microns {value} {
  ord::dbu_to_microns [expr {round($value)}]
}

# Repeaters in order of insertion, with their role and target in database
# units
set repeaters {}
set first_cell [lindex $broadcast_cells 0]
foreach key [dict keys $bits] {
  lassign $key bus bit
  set name broadcast_${bus}_$bit
  foreach half {west east} {
    if {![dict exists $pins_of [list $bus $bit $half]]} {
      error "broadcast: $bus\[$bit\] reaches no engine of the $half half"
    }
  }

  # One repeater a half, at the centre of its pins
  set inputs {}
  set targets {}
  foreach half {west east} {
    set pins [dict get $pins_of [list $bus $bit $half]]
    lassign [broadcast_centre $pins] x y
    set repeater [insert_buffer -load_pins [lmap entry $pins { lindex $entry 0 }] \
      -buffer_cell $first_cell -location [list [broadcast_microns $x] [broadcast_microns $y]] \
      -buffer_name ${name}_$half -net_name ${name}_$half]
    lappend repeaters [list $repeater $half $x $y]
    lappend inputs [get_pins -of_objects [get_cells [$repeater getName]] -filter "direction == input"]
    lappend targets $x $y
  }

  # Trunk midway between the halves. Placed nearest the source instead, at
  # the east end of the spine, it drove 160 um of wire to the west half,
  # with 234 ps of slew there at the slow corner.
  lassign $targets west_x west_y east_x east_y
  set x [expr {($west_x + $east_x) / 2.0}]
  set y [expr {($west_y + $east_y) / 2.0}]
  set repeater [insert_buffer -load_pins $inputs -buffer_cell $first_cell \
    -location [list [broadcast_microns $x] [broadcast_microns $y]] \
    -buffer_name ${name}_trunk -net_name ${name}_trunk]
  lappend repeaters [list $repeater trunk $x $y]
}
puts "broadcast: [llength $repeaters] repeaters on [dict size $bits] bits of $broadcast_buses"

# ============================================================================
# Sizes
# ============================================================================

# Each repeater takes the smallest cell of the list under which the slew at
# its loads stays within broadcast_max_slew at the slow corner. Where the
# wire alone passes that, it takes the smallest cell within a tenth of the
# best slew, since larger ones only load its driver more. The halves are
# sized first, since their inputs load the trunks.
proc broadcast_worst_slew {inst} {
  set worst 0.0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $load] slew_max])}]
      }
    }
  }
  return $worst
}

estimate_parasitics -placement
foreach role {west east trunk} {
  foreach entry $repeaters {
    lassign $entry inst kind
    if {$kind ne $role} {
      continue
    }
    set slews {}
    foreach cell $broadcast_cells {
      replace_cell [get_cells [$inst getName]] $cell
      lappend slews [broadcast_worst_slew $inst]
    }
    set best [tcl::mathfunc::min {*}$slews]
    set bound [expr {max($broadcast_max_slew, 1.1 * $best)}]
    foreach cell $broadcast_cells slew $slews {
      if {$slew <= $bound} {
        replace_cell [get_cells [$inst getName]] $cell
        break
      }
    }
  }
}

# ============================================================================
# Places
# ============================================================================

# Spans of each row that fixed cells take, as sorted lists of {left right}
# in database units. Fixed cells here are one row high.
set broadcast_taken {}
set broadcast_rows {}
set broadcast_rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set broadcast_taken $row {}
  lappend broadcast_rows [list $row [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  dict lappend broadcast_rows_at [$box yMin] $row
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $broadcast_rows_at [$box yMin]]} {
    continue
  }
  foreach row [dict get $broadcast_rows_at [$box yMin]] {
    if {[$box xMin] < [[$row getBBox] xMax] && [$box xMax] > [[$row getBBox] xMin]} {
      dict lappend broadcast_taken $row [list [$box xMin] [$box xMax]]
    }
  }
}
dict for {row spans} $broadcast_taken {
  dict set broadcast_taken $row [lsort -integer -index 0 $spans]
}

# Legal place nearest to x and y, as {row left}, by the sum of the
# distances along x and y
proc broadcast_slot {x y width} {
  upvar #0 broadcast_taken taken broadcast_rows rows
  set best {}
  set best_cost inf
  foreach entry $rows {
    lassign $entry row bottom row_left row_right step
    set cost_y [expr {abs($bottom - $y)}]
    if {$cost_y >= $best_cost} {
      continue
    }
    set left $row_left
    foreach span [concat [dict get $taken $row] [list [list $row_right $row_right]]] {
      lassign $span span_left span_right
      set low  [expr {$row_left + (($left - $row_left + $step - 1) / $step) * $step}]
      set high [expr {$row_left + (($span_left - $width - $row_left) / $step) * $step}]
      if {$high >= $low} {
        set slot [expr {$row_left + ((round(min(max($x, $low), $high)) - $row_left) / $step) * $step}]
        set cost [expr {abs($slot - $x) + $cost_y}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row $slot]
        }
      }
      set left [expr {max($left, $span_right)}]
    }
  }
  return $best
}

# Trunks first, then the halves, each row's cells kept in order
set placed 0
set moved 0.0
foreach role {trunk west east} {
  foreach entry $repeaters {
    lassign $entry inst kind x y
    if {$kind ne $role} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set slot [broadcast_slot [expr {$x - $width / 2.0}] [expr {$y - $height / 2.0}] $width]
    if {$slot eq {}} {
      error "broadcast: no row has room for [$inst getName]"
    }
    lassign $slot row left
    set bottom [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    set spans [dict get $broadcast_taken $row]
    lappend spans [list $left [expr {$left + $width}]]
    dict set broadcast_taken $row [lsort -integer -index 0 $spans]
    set moved [expr {$moved + abs($left + $width / 2.0 - $x) + abs($bottom + $height / 2.0 - $y)}]
    incr placed
  }
}
puts [format "broadcast: %d repeaters placed, %.2f um from their targets on average" \
  $placed [expr {$moved / max($placed, 1) / $dbu}]]

# ============================================================================
# Kept from repair
# ============================================================================

# The repeaters and the nets that they drive stay as planned. The trunk's
# input net, which may also reach other logic, stays free.
estimate_parasitics -placement
set worst 0.0
set cells {}
foreach entry $repeaters {
  set inst [lindex $entry 0]
  set cell [get_cells [$inst getName]]
  set_dont_touch $cell
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set worst [expr {max($worst, [broadcast_worst_slew $inst])}]
  dict incr cells [[$inst getMaster] getName]
}
puts [format "broadcast: worst slew %.1f ps at the repeaters' loads, cells %s" $worst $cells]
