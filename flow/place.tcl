# ============================================================================
# place.tcl : placement, scan chains and setup repair
# ============================================================================

source flow/setup.tcl
source flow/scan.tcl

# ============================================================================
# First placement, for the chain order
# ============================================================================

global_placement -density $place_density

# A level may keep the flops of each clock gate together in its chains
set scan_by_gate [expr {[info exists scan_by_clock] ? $scan_by_clock : 0}]
set scan_ends_free [expr {[info exists scan_free_ends] ? $scan_free_ends : 0}]
scan_stitch $scan_chains scan_in scan_out $scan_last_not $scan_band $scan_by_gate $scan_ends_free

# ============================================================================
# Clock gate copies
# ============================================================================

# A level may give a gate whose registers spread wider than
# clock_gate_span copies of its own, each over one part of its registers,
# split in halves across the longer side until every part fits. Under one
# gate over 258 registers of the fold store, which cover the whole fold
# region, the tree builder left one leaf 100 ps behind another (layout T17).
# A copy takes the original's name behind clone_N_, with N from 101 up, and
# its pins' nets, so that the equivalence flow merges it back.
proc gate_parts {sinks span {most 0}} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {(max($width, $height) <= $span && ($most == 0 || [llength $sinks] <= $most))
      || [llength $sinks] < 16} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_parts [lrange $sorted 0 [expr {$half - 1}]] $span $most] \
    [gate_parts [lrange $sorted $half end] $span $most]]
}

if {[info exists clock_gate_span]} {
  set block [ord::get_db_block]
  set span  [ord::microns_to_dbu $clock_gate_span]
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [sram_gate $gate] ne {}} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach term [$output getITerms] {
      if {[$term isInputSignal]} {
        lassign [[$term getInst] getLocation] x y
        lappend sinks [list $term $x $y]
      }
    }
    set parts [gate_parts $sinks $span [expr {[info exists clock_gate_sinks] ? $clock_gate_sinks : 0}]]
    set base [regsub -all {\W} [string map {\\ {}} [$gate getName]] _]
    set number 100
    foreach part [lrange $parts 1 end] {
      incr number
      set copy [odb::dbInst_create $block [$gate getMaster] clone_${number}_$base]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block clone_${number}_${base}_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $part {
        set term [lindex $sink 0]
        $term disconnect
        $term connect $net
      }
      if {[$gate getGroup] ne "NULL"} {
        [$gate getGroup] addInst $copy
      }
      $copy setLocation {*}[$gate getLocation]
      $copy setPlacementStatus PLACED
      incr copies
    }
    if {[llength $parts] > 1} {
      puts "place: clock gate [$gate getName] over [llength $sinks] registers in [llength $parts] parts"
    }
  }
  global_connect
  puts "place: $copies clock gate copies"
}

# ============================================================================
# Clock gates
# ============================================================================

# Each clock gate stands at the centre of the registers that it drives, in
# the row nearest to it, and stays there while the cells are placed. The registers of one gate form a
# band across the bit slices, so its tree below reaches both ends alike.
set block [ord::get_db_block]
set site  [[[lindex [$block getRows] 0] getSite] getWidth]

# Rows by height. Beside macros one height holds several rows, cut where
# a macro and its halo stand.
set rows_at {}
foreach row [$block getRows] {
  dict lappend rows_at [lindex [$row getOrigin] 1] $row
}
set row_heights [lsort -integer [dict keys $rows_at]]

# Fixed cells by height, the taps and the gates placed so far
set fixed_at {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_at [$box yMin] [list [$box xMin] [$box xMax]]
}

# Left edge nearest to x on the site grid of a row, clear of its fixed
# cells and within left and right, or an empty list where the row has no
# room
proc gate_slot {row x width fixed left right} {
  set box   [$row getBBox]
  set step  [[$row getSite] getWidth]
  set first [$box xMin]
  set last  [expr {[$box xMax] - $width}]
  set low   [expr {max($first, $left)}]
  set high  [expr {min($last, $right - $width)}]
  set low   [expr {$first + (($low - $first + $step - 1) / $step) * $step}]
  if {$high < $low} {
    return {}
  }
  set x [expr {min(max($x, $low), $high)}]
  set x [expr {$first + (($x - $first) / $step) * $step}]
  set first $low
  set last  $high
  set best {}
  foreach direction {1 -1} {
    set slot $x
    while {$slot >= $first && $slot <= $last} {
      set clear 1
      foreach span $fixed {
        if {$slot < [lindex $span 1] && $slot + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        if {$best eq {} || abs($slot - $x) < abs($best - $x)} {
          set best $slot
        }
        break
      }
      incr slot [expr {$direction * $step}]
    }
  }
  return $best
}

# Each SRAM's gate stands in the row nearest to its macro's clock pin, as
# close to the pin as the row allows, and is fixed there. Its output wire
# stays a few microns long, and the tree balances the macro's clock pin
# behind the gate with the registers. The gate takes a size that drives
# the pin alone within the tree's slew.
set reach_sram [ord::microns_to_dbu 5]
set sram_gate_master [expr {[info exists sram_gate_cell] ? [[ord::get_db] findMaster $sram_gate_cell] : {}}]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set pin [sram_gate $gate]
  if {$pin eq {}} {
    continue
  }
  if {[$gate getGroup] ne "NULL"} {
    [$gate getGroup] removeInst $gate
  }
  if {$sram_gate_master ne {}} {
    $gate swapMaster $sram_gate_master
  }
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  set best {}
  foreach height $row_heights {
    if {abs($height - $pin_y) > $reach_sram} {
      continue
    }
    set fixed [expr {[dict exists $fixed_at $height] ? [dict get $fixed_at $height] : {}}]
    foreach row [dict get $rows_at $height] {
      set slot [gate_slot $row [expr {$pin_x - $width / 2}] $width $fixed \
        [[$row getBBox] xMin] [[$row getBBox] xMax]]
      if {$slot eq {}} {
        continue
      }
      set cost [expr {abs($slot + $width / 2 - $pin_x) + abs($height - $pin_y)}]
      if {$best eq {} || $cost < [lindex $best 2]} {
        set best [list $row $slot $cost]
      }
    }
  }
  if {$best eq {}} {
    error "place: no row near the clock pin of [[$pin getInst] getName] for [$gate getName]"
  }
  lassign $best row slot cost
  set height [lindex [$row getOrigin] 1]
  dict lappend fixed_at $height [list $slot [expr {$slot + $width}]]
  $gate setOrient [$row getOrient]
  $gate setLocation $slot $height
  $gate setPlacementStatus LOCKED
  $gate setDoNotTouch 1
  puts "place: SRAM clock gate [$gate getName] at [ord::dbu_to_microns $cost] um from the clock pin of [[$pin getInst] getName]"
}

# Gates stand one to a height within a tap distance of each other. The
# search goes up from the nearest height and then down, and takes the
# first height with a row that reaches the registers' centre within a
# tenth of the distance between two taps.
set reach [expr {[ord::microns_to_dbu $tap_distance] / 10}]
set apart [ord::microns_to_dbu $tap_distance]
set used_heights {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [sram_gate $gate] ne {}} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} {
      set box [[$term getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  set width [[$gate getMaster] getWidth]
  set x [expr {int(($sum_x / $sinks - $width / 2.0) / $site) * $site}]

  # A gate of a group stays within its region
  set bounds {}
  if {[$gate getGroup] ne "NULL" && [[$gate getGroup] getRegion] ne "NULL"} {
    foreach box [[[$gate getGroup] getRegion] getBoundaries] {
      lappend bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Nearest height
  set nearest 0
  foreach height $row_heights {
    if {abs($height - $sum_y / $sinks) < abs([lindex $row_heights $nearest] - $sum_y / $sinks)} {
      set nearest [lsearch -exact $row_heights $height]
    }
  }
  set order [concat \
    [lrange $row_heights $nearest end] \
    [lreverse [lrange $row_heights 0 [expr {$nearest - 1}]]]]

  # First free height with a row within reach, else the nearest slot
  set chosen {}
  set fallback {}
  foreach height $order {
    set taken 0
    foreach used [expr {[dict exists $used_heights $height] ? [dict get $used_heights $height] : {}}] {
      if {abs($used - $x) < $apart} {
        set taken 1
      }
    }
    if {$taken} {
      continue
    }
    set fixed [expr {[dict exists $fixed_at $height] ? [dict get $fixed_at $height] : {}}]
    foreach row [dict get $rows_at $height] {
      set spans {}
      if {[llength $bounds]} {
        set row_top [expr {$height + [[$row getSite] getHeight]}]
        foreach box $bounds {
          lassign $box left bottom right top
          if {$height >= $bottom && $row_top <= $top} {
            lappend spans [list $left $right]
          }
        }
      } else {
        lappend spans [list [[$row getBBox] xMin] [[$row getBBox] xMax]]
      }
      set slot {}
      foreach span $spans {
        set candidate [gate_slot $row $x $width $fixed {*}$span]
        if {$candidate ne {} && ($slot eq {} || abs($candidate - $x) < abs($slot - $x))} {
          set slot $candidate
        }
      }
      if {$slot eq {}} {
        continue
      }
      set cost [expr {abs($slot - $x) + abs($height - $sum_y / $sinks)}]
      if {$chosen eq {} || abs($slot - $x) < abs([lindex $chosen 1] - $x)} {
        set chosen [list $row $slot]
      }
      if {$fallback eq {} || $cost < [lindex $fallback 2]} {
        set fallback [list $row $slot $cost]
      }
    }
    if {$chosen ne {} && abs([lindex $chosen 1] - $x) <= $reach} {
      break
    }
    set chosen {}
  }
  if {$chosen eq {}} {
    if {$fallback eq {}} {
      error "place: no row has room for clock gate [$gate getName]"
    }
    set chosen $fallback
  }
  lassign $chosen row slot
  set height [lindex [$row getOrigin] 1]
  dict lappend used_heights $height $slot
  dict lappend fixed_at $height [list $slot [expr {$slot + $width}]]

  $gate setOrient [$row getOrient]
  $gate setLocation $slot $height
  $gate setPlacementStatus FIRM
  puts "place: clock gate [$gate getName] over $sinks registers in row [$row getName] at x [ord::dbu_to_microns $slot]"
}

# ============================================================================
# Broadcast repeaters
# ============================================================================

# A level may plan the repeaters of buses that reach several blocks
if {[info exists broadcast_buses]} {
  source flow/$::env(FLOW_LEVEL)/broadcast.tcl
}

# ============================================================================
# Port buffers and placement for timing, with the chains in place
# ============================================================================

# One buffer at each port, so the top sees a single small load on every
# input and a known driver on every output
buffer_ports -inputs -outputs

# Inputs that reach a cell kept as instantiated get no buffer from that
# command, and one input of the top then met the reset bypass and its
# synchronizer directly, which also lost it the delay that holds shift-mode
# hold. Each such input gets its own buffer.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set kept 0
  foreach load [$net getITerms] {
    if {[[$load getInst] isDoNotTouch]} {
      set kept 1
    }
  }
  if {$kept} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name input_[string map {[ _ ] _} [$bterm getName]]
    puts "place: buffer on input [$bterm getName], which reaches a kept cell"
  }
}

# A level may keep the buffers of some ports as they are. Hold repair
# otherwise turns a port buffer into a small delay cell, which then drives
# the whole wire to the register. They are kept only here, after the loop
# above, which would take them for kept cells and buffer them again.
if {[info exists keep_port_buffers]} {
  foreach pattern $keep_port_buffers {
    foreach port [get_ports $pattern] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
      foreach iterm [[$bterm getNet] getITerms] {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}

# A level may put a delay cell, which no step removes, before the data
# input of registers whose hold only a mode that the flow does not time
# checks
if {[info exists hold_guard_cells]} {
  foreach pattern $hold_guard_cells {
    foreach cell [get_cells $pattern] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} {
          set guard [insert_buffer -load_pins [list $pin] -buffer_cell $hold_guard_cell -buffer_name hold_guard]
          $guard setDoNotTouch 1
          puts "place: delay cell before [get_full_name $pin]"
        }
      }
    }
  }
}

global_placement -timing_driven -density $place_density
spares_insert

# ============================================================================
# Slew, capacitance and fanout
# ============================================================================

estimate_parasitics -placement
repair_design {*}$design_repair_options

# The scan enable's buffers join the regions of their loads, so that each
# drives registers near it
if {[info exists repair_case_ports] && $repair_case_ports} {
  flow_join_groups [flow_buffer_tree $scan_enable]
}
detailed_placement

# ============================================================================
# Setup, to the period at the slow corner
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
source flow/save.tcl
