# ============================================================================
# scan.tcl : scan flip-flop swap and chain stitching by location
# ============================================================================

# The kit's scan flip-flop SDFHxN has the pins of DFFHQNxN plus SE and SI,
# and stores the inverse of the selected input as DFFHQNxN does. It has QN
# alone, so every stage of a chain inverts the shifted bit.

# ============================================================================
# Twins
# ============================================================================

# Scan twin of a plain flip-flop master, or NULL where it has none
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> size flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
}

# Whether a name matches one of a list of patterns
proc scan_matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Cell area in square microns, with each flip-flop counted as its scan twin
proc scan_cell_area {keep_plain} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne "NULL" && ![scan_matches $keep_plain [$inst getName]]} {
      set master $twin
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

# ============================================================================
# Swap
# ============================================================================

# Replaces every plain flip-flop by its scan twin under the same name, with
# SE on the scan enable port. Instances that match a pattern of keep_plain
# stay plain.
# odb cannot swap masters whose pin lists differ, so each twin is created
# anew and takes over the nets.
proc scan_swap {keep_plain enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[scan_matches $keep_plain $name]} {
      incr kept
      continue
    }

    # Nets of the plain flop
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    # Twin under the same name
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped, $kept kept plain"
  return $swapped
}

# ============================================================================
# Stitch
# ============================================================================

# Clock port that reaches a pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Serpentine order of a group of flops: bands of rows from the top down,
# alternately west to east and east to west. The band height is in microns.
proc scan_serpentine {flops band_height} {
  set band_dbu [expr {$band_height * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {-int($y / $band_dbu)}]
    lappend keyed [list $band $x $inst]
  }
  set ordered {}
  set band_list [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  set forward 1
  foreach band $band_list {
    set members [lsearch -all -inline -index 0 -integer $keyed $band]
    set members [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
    foreach item $members {
      lappend ordered [lindex $item 2]
    }
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Connects an output port to a new driver net. A buffer that drives the port
# keeps driving it, from the new net, so the port keeps its own cell.
proc scan_drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  foreach term [$old getITerms] {
    set driver [$term getInst]
    if {[$term isOutputSignal] && [string match BUFx* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set tie [$input getNet]
      $input disconnect
      $input connect $net
      scan_remove_idle_ties $tie
      return
    }
  }
  $bterm disconnect
  $bterm connect $net
  scan_remove_idle_ties $old
}

# Net on a pin, made where the pin has none
proc scan_net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Removes tie cells that drive nothing after the ports were reconnected
proc scan_remove_idle_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend ties [$term getInst]
    } elseif {[$term isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Serpentine order of a group of flops, kept together by the net on their
# clock pins, each net's flops in serpentine order and the nets in the
# order of their first flop
proc scan_by_clock_net {flops band_height} {
  set ordered [scan_serpentine $flops $band_height]
  set members {}
  foreach inst $ordered {
    dict lappend members [[$inst findITerm CLK] getNet] $inst
  }
  set result {}
  dict for {net group} $members {
    lappend result {*}[scan_serpentine $group $band_height]
  }
  return $result
}

# Whether a flop's clock comes from a clock gate
proc scan_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Flop of a list that stands nearest to a reference flop
proc scan_nearest {flops reference} {
  lassign [$reference getLocation] rx ry
  set best {}
  set best_distance {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $rx) + abs($y - $ry)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Chain order with flops of the free clock at both ends, each the one
# nearest the end that it replaces. The ends sit on port paths, whose
# registers the tree must clock near the mean arrival, and gated branches
# come later. The tail never matches last_not.
proc scan_free_ends {ordered last_not} {
  set free [lmap inst $ordered { expr {[scan_gated $inst] ? [continue] : $inst} }]
  if {[llength $free] < 2} {
    return $ordered
  }
  set head [lindex $ordered 0]
  if {[scan_gated $head]} {
    set head [scan_nearest $free $head]
  }
  set tail_free [lmap inst $free { expr {$inst eq $head || [string match $last_not [$inst getName]] ? [continue] : $inst} }]
  set tail [lindex $ordered end]
  if {$tail eq $head || [scan_gated $tail] || [string match $last_not [$tail getName]]} {
    if {![llength $tail_free]} {
      return $ordered
    }
    set tail [scan_nearest $tail_free $tail]
  }
  set middle [lmap inst $ordered { expr {$inst eq $head || $inst eq $tail ? [continue] : $inst} }]
  return [concat [list $head] $middle [list $tail]]
}

# Stitches the scan flops of each clock into the chains that chains_of_clock
# gives (clock port, then the bits of the scan ports), balanced and ordered
# by location. A chain never ends on a flop that matches last_not, the first
# stage of a synchronizer. With by_clock set, the flops of one clock gate
# follow each other in a chain. With free_ends set, flops of the free clock
# start and end each chain.
proc scan_stitch {chains_of_clock in_port out_port last_not band_height {by_clock 0} {free_ends 0}} {
  set block [ord::get_db_block]

  # Scan flops by clock
  set flops_of_clock {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    set clock [scan_clock_root [$inst findITerm CLK]]
    dict lappend flops_of_clock $clock $inst
  }
  foreach clock [dict keys $flops_of_clock] {
    if {![dict exists $chains_of_clock $clock]} {
      error "scan: [llength [dict get $flops_of_clock $clock]] flops on '$clock' have no chain"
    }
  }

  dict for {clock bits} $chains_of_clock {
    set flops [dict get $flops_of_clock $clock]
    set count [llength $bits]

    # Balanced groups in strips from west to east
    set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]]
    set total [llength $by_x]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set group [lmap item [lrange $by_x $first $last] {lindex $item 1}]
      if {$by_clock} {
        set ordered [scan_by_clock_net $group $band_height]
      } else {
        set ordered [scan_serpentine $group $band_height]
      }

      # Synchronizer stage moved off the end
      set tail [lindex $ordered end]
      if {[string match $last_not [$tail getName]]} {
        set ordered [linsert [lrange $ordered 0 end-1] 0 $tail]
      }
      if {$free_ends} {
        set ordered [scan_free_ends $ordered $last_not]
      }

      # Scan input, chain and scan output
      set bit [lindex $bits $chain]
      set input [$block findBTerm "$in_port\[$bit\]"]
      set previous [$input getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$input getName]]
        $input connect $previous
      }
      foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [scan_net_of [$inst findITerm QN]]
      }
      scan_drive_port "$out_port\[$bit\]" $previous
      puts "scan: chain $bit on $clock, [llength $ordered] flops, from [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
    }
  }
}

# ============================================================================
# Order behind the clock tree
# ============================================================================

# Clock gate over a clock pin, through the tree's buffers and inverters, or
# an empty string for the ungated clock. A copy of a gate is a gate of its
# own, since the tree builder balances each copy's registers apart.
proc scan_branch {iterm memo_name} {
  upvar $memo_name memo
  set net [$iterm getNet]
  set path {}
  set branch ""
  while {$net ne "NULL"} {
    set id [$net getId]
    if {[dict exists $memo $id]} {
      set branch [dict get $memo $id]
      break
    }
    lappend path $id
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set branch [$driver getName]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  foreach id $path {
    dict set memo $id $branch
  }
  return $branch
}

# Centre of a list of instances
proc scan_centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Nearest-neighbour walk over items given as {x y payload}, from a point.
# Returns the payloads in order and the last point.
proc scan_walk {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] x y payload
    lappend order $payload
    set items [lreplace $items $best $best]
  }
  return [list $order $x $y]
}

# Net that reaches a flop's scan input from an input port, through the
# port's buffers and repair's inverter pairs, or NULL
proc scan_entry_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set next NULL
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      if {[[$term getMTerm] getName] eq "SI"} {
        return $net
      }
      set inst [$term getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return NULL
}

# Input pin that takes a flop's output towards an output port, through the
# port's buffers and inverters: the port itself or a buffer's input
proc scan_exit_pin {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set pin $bterm
  set net [$bterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver NULL
    set loads [llength [$net getBTerms]]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[$term isInputSignal]} {
        incr loads
      }
    }
    # A buffer that also drives other loads stays on its input
    if {$driver eq "NULL" || $loads != 1 || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return $pin
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

# Removes buffers whose output drives nothing any more, back towards the
# first cell that still has a load or a net of keep
proc scan_remove_idle_buffers {net {keep {}}} {
  while {$net ne "NULL" && $net ni $keep} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        return
      }
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {[llength [$net getBTerms]] || $driver eq "NULL" \
        || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Walk over the leaves of one branch, given as {x y first last flops} with
# the clock arrivals of their first and last flops, from a point and an
# arrival. Each step takes the nearest leaf, where a leaf that the clock
# reaches later than the last flop counts as that much further away, at
# lateness_weight microns a picosecond: a later capture clock costs hold
# delay cells on the scan input. Returns the flops and the last point and
# arrival.
proc scan_leaf_walk {items x y arrival lateness_weight} {
  set weight [ord::microns_to_dbu $lateness_weight]
  set order {}
  while {[llength $items]} {
    set best 0
    set best_cost -1
    set index 0
    foreach item $items {
      lassign $item leaf_x leaf_y first
      set cost [expr {abs($leaf_x - $x) + abs($leaf_y - $y) + $weight * max(0.0, $first - $arrival)}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    lassign [lindex $items $best] x y first arrival flops
    lappend order {*}$flops
    lassign [[lindex $flops end] getLocation] x y
    set items [lreplace $items $best $best]
  }
  return [list $order $x $y $arrival]
}

# Chain order of one clock's flops: the clock gates' branches one after
# the other, each entered at its leaf nearest the last flop, then the
# branch's leaves and each leaf's flops, every step to the nearest one
# left. With clock arrivals given, the leaves of a branch follow
# scan_leaf_walk and the flops of a leaf go from the latest arrival to the
# earliest, so that no capture clock comes later than its launch within a
# leaf. Returns the flops.
proc scan_tree_order {flops branch_of {arrival_of {}} {lateness_weight 0}} {
  set leaves_of {}
  foreach inst $flops {
    set branch [dict get $branch_of [$inst getName]]
    dict lappend leaves_of $branch [[[$inst findITerm CLK] getNet] getName] $inst
  }

  # Leaves of each branch as {x y flops}, or {x y first last flops} with
  # the arrivals of their first and last flops
  set branch_items {}
  dict for {branch leaves} $leaves_of {
    set members {}
    foreach {leaf inst} $leaves {
      dict lappend members $leaf $inst
    }
    set items {}
    dict for {leaf insts} $members {
      if {[dict size $arrival_of]} {
        set keyed [lsort -real -decreasing -index 0 [lmap inst $insts {list [dict get $arrival_of [$inst getName]] $inst}]]
        set insts [lmap item $keyed {lindex $item 1}]
        lappend items [list {*}[scan_centre $insts] [lindex $keyed 0 0] [lindex $keyed end 0] $insts]
      } else {
        lappend items [list {*}[scan_centre $insts] $insts]
      }
    }
    dict set branch_items $branch $items
  }

  # Branches from the south-west corner. A lockup latch stands before each
  # branch, so its first leaf may come at any arrival.
  set x 0
  set y 0
  set ordered {}
  while {[dict size $branch_items]} {
    set best {}
    set best_distance -1
    dict for {branch items} $branch_items {
      foreach item $items {
        set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $branch
          set best_distance $distance
        }
      }
    }
    if {[dict size $arrival_of]} {
      lassign [scan_leaf_walk [dict get $branch_items $best] $x $y 1e12 $lateness_weight] members x y
      lappend ordered {*}$members
    } else {
      lassign [scan_walk [dict get $branch_items $best] $x $y] leaves x y
      foreach insts $leaves {
        set items [lmap inst $insts {list {*}[$inst getLocation] $inst}]
        lassign [scan_walk $items $x $y] members x y
        lappend ordered {*}$members
      }
    }
    dict unset branch_items $best
  }
  return $ordered
}

# Re-stitches the chains of each clock once the tree is built, so that
# neighbouring flops of a chain share a clock gate's branch and a leaf,
# and puts a lockup latch wherever a chain passes from one branch to
# another. Arguments as scan_stitch's, with the latch's master and, for
# an order by clock arrival, the weight of scan_leaf_walk. The latch is
# open while its clock is low and takes the clock net of the flop before
# it, so the next flop sees the shifted bit half a cycle later.
proc scan_reorder {chains_of_clock in_port out_port last_not lockup_cell {free_ends 0} {lateness_weight {}}} {
  set block [ord::get_db_block]
  set lockup_master [[ord::get_db] findMaster $lockup_cell]
  if {$lockup_master eq "NULL"} {
    error "scan: no master $lockup_cell"
  }

  # Scan flops by clock, with their branches, and their earliest clock
  # arrivals where a weight is given
  if {$lateness_weight ne ""} {
    estimate_parasitics -placement
  }
  set flops_of_clock {}
  set branch_of {}
  set arrival_of {}
  set memo {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    dict lappend flops_of_clock [scan_clock_root $clock_pin] $inst
    dict set branch_of [$inst getName] [scan_branch $clock_pin memo]
    if {$lateness_weight ne ""} {
      dict set arrival_of [$inst getName] [get_property [sta::db_to_sta_pin $clock_pin] arrival_min_rise]
    }
  }

  set latches 0
  dict for {clock bits} $chains_of_clock {
    set flops [dict get $flops_of_clock $clock]
    set count [llength $bits]

    # Port ends of the chains as they stand
    set entries {}
    set exits {}
    foreach bit $bits {
      set entry [scan_entry_net "$in_port\[$bit\]"]
      if {$entry eq "NULL"} {
        error "scan: $in_port\[$bit\] reaches no scan input"
      }
      lappend entries $entry
      lappend exits [scan_exit_pin "$out_port\[$bit\]"]
    }

    # Scan inputs free
    foreach inst $flops {
      set input [$inst findITerm SI]
      set old [$input getNet]
      $input disconnect
      scan_remove_idle_buffers $old $entries
    }

    # One order over all flops, cut into balanced chains
    set ordered [scan_tree_order $flops $branch_of $arrival_of $lateness_weight]
    set total [llength $ordered]
    set groups {}
    for {set chain 0} {$chain < $count} {incr chain} {
      lappend groups [lrange $ordered [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    }

    # Ungated flops at the ends of each chain where the level asks, taken
    # from the ungated flops nearest each end
    if {$free_ends} {
      set free {}
      foreach inst $ordered {
        if {[dict get $branch_of [$inst getName]] eq ""} {
          lappend free $inst
        }
      }
      set taken {}
      for {set chain 0} {$chain < $count} {incr chain} {
        foreach end {0 end} {
          set group [lindex $groups $chain]
          set inst [lindex $group $end]
          set name [$inst getName]
          if {[dict get $branch_of $name] eq "" && ![dict exists $taken $name] \
              && !($end eq "end" && [string match $last_not $name])} {
            dict set taken $name 1
            continue
          }
          set candidates [lmap other $free {
            expr {[dict exists $taken [$other getName]] || ($end eq "end" && [string match $last_not [$other getName]]) ? [continue] : $other}
          }]
          if {![llength $candidates]} {
            continue
          }
          set chosen [scan_nearest $candidates $inst]
          dict set taken [$chosen getName] 1
          set groups [lmap members $groups {lsearch -all -inline -not -exact $members $chosen}]
          set group [lindex $groups $chain]
          if {$end eq "end"} {
            lappend group $chosen
          } else {
            set group [linsert $group 0 $chosen]
          }
          lset groups $chain $group
        }
      }
    }

    # Scan input, chain with its latches and scan output
    for {set chain 0} {$chain < $count} {incr chain} {
      set bit [lindex $bits $chain]
      set group [lindex $groups $chain]

      # Synchronizer stage off the end
      if {[string match $last_not [[lindex $group end] getName]] && [llength $group] > 1} {
        set group [concat [lrange $group 0 end-2] [lindex $group end] [lindex $group end-1]]
      }

      set previous [lindex $entries $chain]
      set last NULL
      set crossings 0
      foreach inst $group {
        if {$last ne "NULL" && [dict get $branch_of [$last getName]] ne [dict get $branch_of [$inst getName]]} {
          set name "scan_lockup_${bit}_$crossings"
          set latch [odb::dbInst_create $block $lockup_master $name]
          [$latch findITerm D] connect $previous
          [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
          set previous [odb::dbNet_create $block "${name}_q"]
          [$latch findITerm Q] connect $previous
          lassign [$last getLocation] x y
          $latch setOrient [$last getOrient]
          $latch setLocation [expr {$x + [[$last getMaster] getWidth]}] $y
          $latch setPlacementStatus PLACED
          if {[$last getGroup] ne "NULL"} {
            [$last getGroup] addInst $latch
          }
          $latch setDoNotTouch 1
          incr crossings
        }
        [$inst findITerm SI] connect $previous
        set previous [scan_net_of [$inst findITerm QN]]
        set last $inst
      }
      set exit [lindex $exits $chain]
      set old [$exit getNet]
      $exit disconnect
      $exit connect $previous
      scan_remove_idle_buffers $old
      incr latches $crossings
      set branches [llength [lsort -unique [lmap inst $group {dict get $branch_of [$inst getName]}]]]
      puts "scan: chain $bit on $clock, [llength $group] flops over $branches branches, $crossings lockup latches, from [[lindex $group 0] getName] to [[lindex $group end] getName]"
    }
  }
  puts "scan: $latches lockup latches"
  return $latches
}
