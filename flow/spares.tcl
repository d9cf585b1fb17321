# ============================================================================
# spares.tcl : spare cell clusters and their list
# ============================================================================

# A spare takes the name spare_prefix, its cluster and a number. Its
# inputs stay on the cluster's tie cells and its outputs on no net, so a
# later change connects it in metal alone. The flip-flops have their
# clocks tied too and stay off the chains and the tree.

source flow/scan.tcl

# ============================================================================
# Rows, regions and places
# ============================================================================

# Row pieces by height, each as {x_left x_right} in database units
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $rows
}

# Regions of groups as {group x_left y_bottom x_right y_top}
proc spare_regions {} {
  set regions {}
  foreach group [[ord::get_db_block] getGroups] {
    if {[$group getRegion] eq "NULL"} {
      continue
    }
    foreach box [[$group getRegion] getBoundaries] {
      lappend regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $regions
}

# Group whose region holds a point, or NULL
proc spare_region_at {regions x y} {
  foreach region $regions {
    lassign $region group left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return $group
    }
  }
  return NULL
}

# Whether a slot of the given width starts at x on a row at height y, in
# the wanted group's region or outside every region
proc spare_slot_free {rows regions x y width group} {
  if {[spare_region_at $regions $x $y] ne $group || [spare_region_at $regions [expr {$x + $width - 1}] $y] ne $group} {
    return 0
  }
  if {![dict exists $rows $y]} {
    return 0
  }
  foreach piece [dict get $rows $y] {
    lassign $piece left right
    if {$x >= $left && $x + $width <= $right} {
      return 1
    }
  }
  return 0
}

# Centre of the cells whose names match the patterns, macros and blocks
# left out, as {x y count}
proc spare_centroid {patterns} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![scan_matches $patterns [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "spares: no cell matches $patterns"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# ============================================================================
# Clusters as the settings give them
# ============================================================================

# Masters of one cluster in placing order, with the level's lockup latch
# and its largest hold delay cell
proc spare_masters {delay_count} {
  set masters {}
  set gates 0
  foreach {master count} $::spare_mix {
    if {[string match ICG* $master]} {
      incr gates $count
    }
    lappend masters {*}[lrepeat $count $master]
  }
  if {$gates != 1} {
    error "spares: the mix holds $gates clock gates, not one"
  }
  lappend masters $::scan_lockup_cell
  if {$delay_count > 0} {
    lappend masters {*}[lrepeat $delay_count [lindex $::delay_cells end]]
  }
  return $masters
}

# Kind of a spare's master, as the list gives it
proc spare_kind {master} {
  set name [$master getName]
  if {$name eq $::spare_tie_cell} {
    return tie
  } elseif {[$master findMTerm SI] ne "NULL"} {
    return flop
  } elseif {$name eq $::scan_lockup_cell} {
    return latch
  } elseif {[string match ICG* $name]} {
    return gate
  } elseif {$name in $::delay_cells} {
    return delay
  }
  return logic
}

# Input and output pins of an instance, supplies left out
proc spare_pins {inst direction} {
  set pins {}
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $direction} {
      continue
    }
    lappend pins $term
  }
  return $pins
}

# ============================================================================
# Insertion
# ============================================================================

# Places every cluster of spare_clusters in a grid of slots spare_pitch
# apart around the centre of its named cells, on free rows of the region
# that holds that centre, or outside every region. A tie cell takes the
# next slot whenever the cluster's current tie drives spare_tie_loads
# inputs. Detailed placement legalizes the slots later.
proc spares_insert {} {
  if {![info exists ::spare_clusters]} {
    return
  }
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set rows    [spare_rows]
  set regions [spare_regions]
  lassign [lmap value $::spare_pitch {ord::microns_to_dbu $value}] pitch_x pitch_y
  set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
  set tie_master [$db findMaster $::spare_tie_cell]
  if {$tie_master eq "NULL"} {
    error "spares: no master $::spare_tie_cell"
  }
  set taken {}
  set total 0

  foreach {cluster patterns delay_count} $::spare_clusters {
    lassign [spare_centroid $patterns] centre_x centre_y members
    set masters [spare_masters $delay_count]

    # Anchor: the free slot nearest the centre, and its region
    set anchor {}
    dict for {y pieces} $rows {
      foreach piece $pieces {
        lassign $piece left right
        set x [expr {min(max(int($centre_x) - $pitch_x / 2, $left), $right - $pitch_x)}]
        set cost [expr {abs($x + $pitch_x / 2 - $centre_x) + abs($y + $row_step / 2 - $centre_y)}]
        if {$anchor eq {} || $cost < [lindex $anchor 2]} {
          set group [spare_region_at $regions $x $y]
          if {[spare_slot_free $rows $regions $x $y $pitch_x $group]} {
            set anchor [list $x $y $cost $group]
          }
        }
      }
    }
    if {$anchor eq {}} {
      error "spares: no free row near cluster $cluster"
    }
    lassign $anchor anchor_x anchor_y cost group

    # Slots by distance from the anchor, skipping those that another
    # cluster took, with room for the tie cells
    set reach [expr {int(ceil(sqrt(2.0 * [llength $masters]))) + 4}]
    set candidates {}
    for {set column -$reach} {$column <= $reach} {incr column} {
      for {set line -$reach} {$line <= $reach} {incr line} {
        set x [expr {$anchor_x + $column * $pitch_x}]
        set y [expr {$anchor_y + $line * $pitch_y}]
        lappend candidates [list [expr {hypot($column * $pitch_x, $line * $pitch_y)}] $x $y]
      }
    }
    set slots {}
    set wanted [expr {[llength $masters] + [llength $masters] / 2}]
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance x y
      if {[dict exists $taken "$x,$y"] || ![spare_slot_free $rows $regions $x $y $pitch_x $group]} {
        continue
      }
      lappend slots [list $x $y]
      dict set taken "$x,$y" 1
      if {[llength $slots] >= $wanted} {
        break
      }
    }
    if {[llength $slots] < $wanted} {
      error "spares: cluster $cluster finds [llength $slots] free slots of $wanted"
    }

    # Cells and tie cells, slot by slot
    set number 0
    set ties 0
    set tie_net NULL
    set tie_loads $::spare_tie_loads
    set slot 0
    foreach master_name $masters {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master "$::spare_prefix${cluster}_$number"]
      set inputs [spare_pins $inst INPUT]
      if {$tie_loads + [llength $inputs] > $::spare_tie_loads} {
        set tie [odb::dbInst_create $block $tie_master "$::spare_prefix${cluster}_tie_$ties"]
        set tie_net [odb::dbNet_create $block "$::spare_prefix${cluster}_tie_${ties}_low"]
        [lindex [spare_pins $tie OUTPUT] 0] connect $tie_net
        $tie_net setDoNotTouch 1
        lassign [lindex $slots $slot] x y
        incr slot
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        if {$group ne "NULL"} {
          $group addInst $tie
        }
        incr ties
        set tie_loads 0
      }
      $tie_net setDoNotTouch 0
      foreach term $inputs {
        $term connect $tie_net
      }
      $tie_net setDoNotTouch 1
      incr tie_loads [llength $inputs]
      lassign [lindex $slots $slot] x y
      incr slot
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $inst
      }

      # A kept flip-flop stops the tree builder, so flip-flops stay free
      if {[$master findMTerm SI] eq "NULL"} {
        $inst setDoNotTouch 1
      }
      incr number
    }
    incr total [expr {$number + $ties}]
    puts [format "spares: cluster %s of %d cells and %d tie cells at (%.2f, %.2f) um, by %d cells of %s%s" \
      $cluster $number $ties [ord::dbu_to_microns $anchor_x] [ord::dbu_to_microns $anchor_y] $members $patterns \
      [expr {$group ne "NULL" ? " in region [$group getName]" : ""}]]
  }
  global_connect
  puts "spares: $total cells"
}

# ============================================================================
# List and stage check
# ============================================================================

# Clock port over a net, through buffers, inverters and clock gates, and
# the clock gate on that path nearest the net, as {port gate}, memoized by
# net
proc spare_clock {net memo_name} {
  upvar $memo_name memo
  if {$net eq "NULL"} {
    return {{} {}}
  }
  set id [$net getId]
  if {[dict exists $memo $id]} {
    return [dict get $memo $id]
  }
  set root {}
  set gate {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$root eq {} && $driver ne "NULL"} {
    set inst [$driver getInst]
    set gated [string match ICG* [[$inst getMaster] getName]]
    set input [$inst findITerm [expr {$gated ? "CLK" : "A"}]]
    if {$input ne "NULL"} {
      lassign [spare_clock [$input getNet] memo] root gate
      if {$gated} {
        set gate [string map {\\ {}} [$inst getName]]
      }
    }
  }
  dict set memo $id [list $root $gate]
  return [list $root $gate]
}

# A buffer or inverter that a clock net drives, so that the net is no
# leaf of the tree, or an empty string
proc spare_not_leaf {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$term getInst] getMaster] getName]]} {
      return [string map {\\ {}} [[$term getInst] getName]]
    }
  }
  return ""
}

# Scan input port of the chain that a flip-flop stands on, found by
# following its output through scan inputs, lockup latches and buffers to
# a scan output, or an empty string
proc spare_chain_of {inst} {
  set stack [list [[$inst findITerm QN] getNet]]
  set seen {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
        return "scan_in\[$bit\]"
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set next [$term getInst]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SI"} {
        lappend stack [[$next findITerm QN] getNet]
      } elseif {$pin eq "D" && [string match scan_lockup* [$next getName]]} {
        lappend stack [[$next findITerm Q] getNet]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$next getMaster] getName]]} {
        lappend stack [[$next findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Faults of a spare that the used list names: an open input, no input off
# the spare tie cells, an output that drives nothing, a clock pin on no
# clock, or a flip-flop on no chain. An input may stay tied, such as one
# of a NAND2x1 that serves as an inverter.
proc spare_used_faults {inst spares memo_name} {
  upvar $memo_name memo
  set name [$inst getName]
  set faults {}
  set connected 0
  foreach term [spare_pins $inst INPUT] {
    set pin [[$term getMTerm] getName]
    set net [$term getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} {
      lappend faults "used spare $name pin $pin is open"
    } elseif {$driver eq "NULL" || ![dict exists $spares [[$driver getInst] getName]]
              || [[[$driver getInst] getMaster] getName] ne $::spare_tie_cell} {
      incr connected
    }
    if {$pin eq "CLK" && [lindex [spare_clock $net memo] 0] eq {}} {
      lappend faults "used spare $name pin CLK is on no clock"
    }
  }
  if {$connected == 0} {
    lappend faults "used spare $name has every input on a spare tie cell"
  }
  foreach term [spare_pins $inst OUTPUT] {
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      lappend faults "used spare $name pin [[$term getMTerm] getName] drives nothing"
    }
  }
  if {[$inst findITerm SI] ne "NULL" && [spare_chain_of $inst] eq ""} {
    lappend faults "used spare $name is on no chain"
  }
  return $faults
}

# Writes the list of clusters and spares to path, and stops the stage
# where a spare was removed, resized, untied or connected. Each cluster
# names the nearest leaf net of its clock with no clock gate between it
# and the clock port, which a spare flip-flop that must load every cycle
# and the spare clock gate's CLK pin take, and the chain of the nearest of
# its own registers, which a spare flip-flop joins with a lockup latch
# where the chain passes between branches. It also names the gated branch
# of the nearest of its own registers that a clock gate feeds, with that
# gate, for a flip-flop that may load only when the gate opens.
proc spares_record {path} {
  if {![info exists ::spare_clusters] || $::env(FLOW_STAGE) eq "floorplan"} {
    return
  }
  set block [ord::get_db_block]

  # Spares by cluster, the longest cluster name first
  set clusters [lsort -decreasing -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} \
    [lmap {cluster patterns delay_count} $::spare_clusters {set cluster}]]
  set spares {}
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $::spare_prefix* $name]} {
      continue
    }
    set found {}
    foreach cluster $clusters {
      if {[string match "$::spare_prefix${cluster}_*" $name]} {
        set found $cluster
        break
      }
    }
    if {$found eq {}} {
      error "spares: $name belongs to no cluster"
    }
    dict set spares $name $inst
    dict lappend members $found $inst
  }

  # Spares that a metal change has used, from the level's committed list
  set used {}
  set faults {}
  if {[info exists ::spare_used_list]} {
    set stream [open $::spare_used_list r]
    while {[gets $stream line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      if {![llength $words] || [string match #* [lindex $words 0]]} {
        continue
      }
      set name [lindex $words 0]
      if {![dict exists $spares $name]} {
        lappend faults "used spare $name of $::spare_used_list is not in the layout"
      }
      dict set used $name 1
    }
    close $stream
  }

  # Every cluster whole, its free spares tied and unread, its used ones
  # connected, clocked and on a chain
  set memo {}
  foreach {cluster patterns delay_count} $::spare_clusters {
    set wanted {}
    foreach master [spare_masters $delay_count] {
      dict incr wanted $master
    }
    set insts [expr {[dict exists $members $cluster] ? [dict get $members $cluster] : {}}]
    set held {}
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      if {$master eq $::spare_tie_cell} {
        if {[dict exists $used [$inst getName]]} {
          continue
        }
        foreach term [spare_pins $inst OUTPUT] {
          foreach load [[$term getNet] getITerms] {
            if {$load ne $term && ![dict exists $spares [[$load getInst] getName]]} {
              lappend faults "tie cell [$inst getName] drives [[$load getInst] getName]"
            }
          }
        }
        continue
      }
      dict incr held $master
      if {[dict exists $used [$inst getName]]} {
        lappend faults {*}[spare_used_faults $inst $spares memo]
        continue
      }
      foreach term [spare_pins $inst INPUT] {
        set net [$term getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::spare_tie_cell
            || ![dict exists $spares [[$driver getInst] getName]]} {
          lappend faults "[$inst getName] pin [[$term getMTerm] getName] is not on a spare tie cell"
        }
      }
      foreach term [spare_pins $inst OUTPUT] {
        set net [$term getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend faults "[$inst getName] pin [[$term getMTerm] getName] drives net [$net getName]"
        }
      }
    }
    foreach master [lsort -unique [concat [dict keys $held] [dict keys $wanted]]] {
      set found [expr {[dict exists $held $master] ? [dict get $held $master] : 0}]
      set mixed [expr {[dict exists $wanted $master] ? [dict get $wanted $master] : 0}]
      if {$found != $mixed} {
        lappend faults "cluster $cluster holds $found of $master, against $mixed in its mix"
      }
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "spares: $fault"
    }
    error "spares: [llength $faults] faults in the spare cells at stage $::env(FLOW_STAGE)"
  }

  # Registers on the chains, and every clock pin, with their clock ports
  # and gates
  set registers {}
  set sinks {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [dict exists $spares [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set sink [list $inst {*}[spare_clock [$clock_pin getNet] memo]]
    lappend sinks $sink
    if {[$inst findITerm SI] ne "NULL"} {
      lappend registers $sink
    }
  }

  # Each cluster's place, clock, leaf nets and chain
  set stage [file rootname [file tail $path]]
  set stream [open $path w]
  puts $stream "# Generated by flow/spares.tcl from the $stage database of $::env(FLOW_LEVEL); do not edit"
  puts $stream "# cluster name x_um y_um clock ungated=leaf_net chain gated=leaf_net gate=clock_gate"
  foreach {cluster patterns delay_count} $::spare_clusters {
    set insts [dict get $members $cluster]
    lassign [scan_centre $insts] centre_x centre_y
    set votes {}
    foreach register $registers {
      lassign $register inst root
      if {[scan_matches $patterns [string map {\\ {}} [$inst getName]]]} {
        dict incr votes $root
      }
    }
    set clock {}
    dict for {root count} $votes {
      if {$clock eq {} || $count > [dict get $votes $clock]} {
        set clock $root
      }
    }

    # A cluster of cells that are no registers, such as repeaters, takes
    # the clock of the nearest register
    if {$clock eq {}} {
      set best {}
      foreach register $registers {
        lassign $register inst root
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$root ne {} && ($best eq {} || $distance < $best)} {
          set best $distance
          set clock $root
        }
      }
    }

    # Nearest of the cluster's own registers, gated or not, for the chain,
    # and nearest of them behind a clock gate, or of any register of its
    # clock where it has none
    set own [expr {[dict size $votes] > 0}]
    set nearest {}
    set nearest_gated {}
    set best {}
    set best_gated {}
    foreach register $registers {
      lassign $register inst root gate
      if {$root ne $clock || ($own && ![scan_matches $patterns [string map {\\ {}} [$inst getName]]])} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq {} || $distance < $best} {
        set best $distance
        set nearest $inst
      }
      if {$gate ne {} && ($best_gated eq {} || $distance < $best_gated)} {
        set best_gated $distance
        set nearest_gated [list $inst $gate]
      }
    }
    if {$nearest eq {}} {
      error "spares: cluster $cluster has no register of clock '$clock' to name its chain"
    }
    set chain [spare_chain_of $nearest]
    if {$chain eq {}} {
      error "spares: register [$nearest getName] near cluster $cluster reaches no scan output"
    }

    # Nearest clock pin of any cell on an ungated leaf of the clock, a net
    # that drives no buffer or inverter
    set ungated {}
    set best {}
    foreach sink $sinks {
      lassign $sink inst root gate
      if {$root ne $clock || $gate ne {} || [spare_not_leaf [[$inst findITerm CLK] getNet]] ne ""} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq {} || $distance < $best} {
        set best $distance
        set ungated $inst
      }
    }
    if {$ungated eq {}} {
      error "spares: clock '$clock' of cluster $cluster has no ungated leaf"
    }
    set ungated_net [[[$ungated findITerm CLK] getNet] getName]
    set gated_net -
    set gate -
    if {$nearest_gated ne {}} {
      lassign $nearest_gated inst gate
      set gated_net [[[$inst findITerm CLK] getNet] getName]
    }

    set line [format "cluster %s %.2f %.2f %s ungated=%s %s gated=%s gate=%s" $cluster \
      [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] $clock $ungated_net $chain $gated_net $gate]
    puts $stream $line
    puts "spares: $line, [llength $insts] cells, beside [$ungated getName] and [$nearest getName]"
  }
  puts $stream "# spare name master kind cluster x_um y_um state"
  foreach {cluster patterns delay_count} $::spare_clusters {
    foreach inst [dict get $members $cluster] {
      lassign [$inst getLocation] x y
      puts $stream [format "spare %s %s %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [spare_kind [$inst getMaster]] $cluster [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [expr {[dict exists $used [$inst getName]] ? "used" : "free"}]]
    }
  }
  close $stream
  puts "spares: [dict size $spares] cells listed in $path"
  spares_check_list $path
}

# Stops where a list's cluster names a leaf net without its label, calls a
# gated net ungated, or gives a gated net another gate. An unlabelled net
# was the older form of the list, which named a gated net as the tree net.
proc spares_check_list {path} {
  set block [ord::get_db_block]
  set memo {}
  set faults {}
  set listed {}
  set stream [open $path r]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "cluster"} {
      continue
    }
    if {[llength $words] ni {7 9}} {
      lappend faults "unparsed line $number: $line"
      continue
    }
    lassign $words - cluster x y clock leaf chain branch gate_field
    dict set listed $cluster 1

    # Ungated leaf
    set label [expr {[string match ungated=* $leaf] ? "ungated" : ""}]
    set net_name [expr {$label eq "" ? $leaf : [string range $leaf 8 end]}]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend faults "cluster $cluster names net $net_name, which is not in the layout"
      continue
    }
    lassign [spare_clock $net memo] root gate
    if {$label eq "" && $gate ne {}} {
      lappend faults "cluster $cluster names gated net $net_name, behind clock gate $gate, without its label"
    } elseif {$label eq ""} {
      lappend faults "cluster $cluster names net $net_name without its label"
    } elseif {$gate ne {}} {
      lappend faults "cluster $cluster names net $net_name as ungated, but clock gate $gate feeds it"
    } elseif {$root ne $clock} {
      lappend faults "cluster $cluster names net $net_name of clock '$root', not $clock"
    } elseif {[spare_not_leaf $net] ne ""} {
      lappend faults "cluster $cluster names net $net_name, which drives [spare_not_leaf $net] and is no leaf"
    }

    # Gated branch and its gate
    if {[llength $words] == 9} {
      if {![string match gated=* $branch] || ![string match gate=* $gate_field]} {
        lappend faults "cluster $cluster gives its gated branch without the labels gated= and gate="
        continue
      }
      set branch [string range $branch 6 end]
      set listed_gate [string range $gate_field 5 end]
      if {$branch eq "-" && $listed_gate eq "-"} {
        continue
      }
      set net [$block findNet $branch]
      if {$net eq "NULL"} {
        lappend faults "cluster $cluster names gated net $branch, which is not in the layout"
        continue
      }
      lassign [spare_clock $net memo] root gate
      if {$gate ne $listed_gate || $root ne $clock} {
        lappend faults "cluster $cluster names net $branch behind gate $listed_gate of $clock, not [expr {$gate eq {} ? "ungated" : "behind $gate"}] of '$root'"
      }
    }
  }
  close $stream
  foreach {cluster patterns delay_count} $::spare_clusters {
    if {![dict exists $listed $cluster]} {
      lappend faults "cluster $cluster is not listed"
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "spares: $fault"
    }
    error "spares: [llength $faults] faults in the clock nets of $path"
  }
  puts "spares: clock nets of [dict size $listed] clusters checked in $path"
}
