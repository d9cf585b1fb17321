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
