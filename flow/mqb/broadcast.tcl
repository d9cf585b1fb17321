# ============================================================================
# broadcast.tcl : planned repeaters of the engines' broadcast buses
# ============================================================================

# Each bit of a broadcast bus reaches the same pin of every engine. The
# engines face each other across the spine, so a bit's pins stand in pairs,
# one over the other, at the same offset in each column. Each pair gets one
# repeater in the middle of the spine between its pins, and the repeaters
# of a bit form a chain along the spine from the end nearer the source, so
# that each drives its pair and the next repeater. The repeaters stand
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

# Pins of each bus bit, with their places
set pins_of {}
foreach engine $engines {
  foreach pin [get_pins -of_objects $engine] {
    set name [get_property $pin lib_pin_name]
    if {![regexp {^([a-z0-9_]+)\[([0-9]+)\]$} $name -> bus bit] || $bus ni $broadcast_buses} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    dict lappend pins_of [list $bus $bit] [list $pin $x $y]
  }
}

# ============================================================================
# Repeaters
# ============================================================================

proc broadcast_microns {value} {
  ord::dbu_to_microns [expr {round($value)}]
}

# New repeater before the given load pins, at x and y in database units
proc broadcast_insert {name loads x y} {
  insert_buffer -load_pins $loads -buffer_cell [lindex $::broadcast_cells 0] \
    -location [list [broadcast_microns $x] [broadcast_microns $y]] \
    -buffer_name $name -net_name $name
}

# Heights of the chains. A repeater may stand anywhere between its pair's
# pins at no cost in wire, so the chains of neighbouring bits take
# different bands of the spine and their wires spread over its height.
# With all repeaters in the middle of the spine, the paths from the scan
# enable's port to the engines missed setup by 86 ps after the clock tree.
set offsets {}
dict for {key pins} $pins_of {
  dict set offsets $key [tcl::mathfunc::min {*}[lmap entry $pins { lindex $entry 1 }]]
}
set band_of {}
set rank 0
foreach {key offset} [lsort -stride 2 -index 1 -real $offsets] {
  dict set band_of $key [expr {$rank % $broadcast_bands}]
  incr rank
}

# Repeaters in order of insertion, with their place in the chain (0 next
# to the source) and target in database units
set repeaters {}
set chain_end 0
dict for {key pins} $pins_of {
  lassign $key bus bit
  set name broadcast_${bus}_$bit

  # Source of the bit, the driver of the net at its engine pins
  set driver [[sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0 0]]] getFirstOutput]
  if {$driver eq "NULL"} {
    error "broadcast: $bus\[$bit\] has no driver"
  }
  lassign [$driver getAvgXY] found source_x source_y

  # Pairs by column, from the end of the spine nearer the source
  set pairs {}
  foreach entry $pins {
    dict lappend pairs [lindex $entry 1] $entry
  }
  set columns [lsort -real [dict keys $pairs]]
  if {abs($source_x - [lindex $columns end]) < abs($source_x - [lindex $columns 0])} {
    set columns [lreverse $columns]
  }

  # Chain from its far end, each repeater between its pair's pins. A
  # repeater at the centre of each half, driving four pins 76 um apart,
  # stood over the slew limit after routing wherever global routing had
  # put the net on M2 and M3, since the spine's horizontal tracks on M4
  # and M6 do not carry every bus.
  set chain_end [expr {max($chain_end, [llength $columns] - 1)}]
  set loads {}
  for {set place [expr {[llength $columns] - 1}]} {$place >= 0} {incr place -1} {
    set column [lindex $columns $place]
    set pair [dict get $pairs $column]
    set ys [lmap entry $pair { lindex $entry 2 }]
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set x $column
    set y [expr {$low + ([dict get $band_of $key] + 0.5) * ($high - $low) / $broadcast_bands}]
    lappend loads {*}[lmap entry $pair { lindex $entry 0 }]
    set repeater [broadcast_insert ${name}_chain${place}_ $loads $x $y]
    lappend repeaters [list $repeater $place $x $y]
    set loads [list [get_pins -of_objects [get_cells [$repeater getName]] -filter "direction == input"]]
  }
}
puts "broadcast: [llength $repeaters] repeaters on [dict size $pins_of] bits of $broadcast_buses"

# ============================================================================
# Sizes
# ============================================================================

# Each repeater takes the smallest cell of the list under which the slew at
# its loads stays within broadcast_max_slew at the slow corner. Where the
# wire alone passes that, it takes the smallest cell within a tenth of the
# best slew, since larger ones only load its driver more. Each chain is
# sized from its far end, since each repeater's input loads the one before.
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
for {set position $chain_end} {$position >= 0} {incr position -1} {
  foreach entry $repeaters {
    lassign $entry inst place
    if {$place != $position} {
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

# Chains from the source end
set placed 0
set moved 0.0
for {set position 0} {$position <= $chain_end} {incr position} {
  foreach entry $repeaters {
    lassign $entry inst place x y
    if {$place != $position} {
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

# The repeaters and the nets that they drive stay as planned. The first
# repeater's input net, which may also reach other logic, stays free.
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

