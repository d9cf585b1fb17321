# ============================================================================
# cts.tcl : clock tree, then setup and hold repair behind it
# ============================================================================

source flow/setup.tcl

# ============================================================================
# Clock tree
# ============================================================================

# A level may bound the skew, which the tree builder otherwise spends on
# timing at a price in hold buffers on short paths
set tree_options {}
if {[info exists clock_max_skew]} {
  lappend tree_options {*}[pnr_skew_option $clock_max_skew]
}

# A level may bound the slew at the register clock pins, which the tree
# builder then aims under with smaller clusters of sinks
if {[info exists clock_max_sink_slew]} {
  lappend tree_options {*}[pnr_sink_slew_option $clock_max_sink_slew]
}

# A level may also bound the number of sinks in each leaf's cluster
if {[info exists clock_cluster_size]} {
  lappend tree_options -sink_clustering_size $clock_cluster_size
}

# A level may also let the tree builder move and copy the clock gates that
# placement held at the centres of their registers. The SRAMs' gates stay
# fixed beside their macros' clock pins.
if {[info exists clock_gates_free] && $clock_gates_free} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [sram_gate $inst] eq {}} {
      $inst setPlacementStatus PLACED
    }
  }
  lappend tree_options {*}[pnr_gate_clone_option]
}

# SRAM gates and their places, which the tree must keep. The wire from
# each to its macro's clock pin is kept as it is, so that the tree balances
# the pin through the gate's own delay.
set sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [sram_gate $inst] ne {}} {
    dict set sram_gates $inst [$inst getLocation]
    [[$inst findITerm GCLK] getNet] setDoNotTouch 1
  }
}

# Both clocks enter at the middle of the south edge. LVT buffers only, so
# the tree's delay tracks the registers' flavour.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options
set_propagated_clock [all_clocks]
repair_clock_nets

# Balanced through its gate, each macro pin came up to 34 ps after the mean
# of the registers, and the SRAMs' write data took 885 hold delay cells
# (layout T20). Each gate moves up to sram_clock_levels levels up the tree
# from the net that the tree builder gave it, to the net that brings its
# macro pin nearest to sram_clock_lead ps before the earliest register that
# drives the macro's inputs, or before the registers' mean if that is
# earlier.
if {[dict size $sram_gates]} {
  estimate_parasitics -placement
  set register_sum {}
  set register_count {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set sta_pin [sta::db_to_sta_pin $pin]
    set arrival [get_property $sta_pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    foreach clock [get_property $sta_pin clocks] {
      set name [get_name $clock]
      if {![dict exists $register_sum $name]} {
        dict set register_sum $name 0.0
      }
      dict set register_sum $name [expr {[dict get $register_sum $name] + $arrival}]
      dict incr register_count $name
    }
  }

  dict for {gate location} $sram_gates {
    if {[$gate getLocation] ne $location} {
      error "cts: SRAM gate [$gate getName] moved"
    }
    set clock_pin [$gate findITerm CLK]
    set sta_clock_pin [sta::db_to_sta_pin $clock_pin]
    set macro_pin [sta::db_to_sta_pin [sram_gate $gate]]
    set clock [get_name [get_property $sta_clock_pin clocks]]

    # Earliest register of this clock that drives the macro's inputs
    set earliest {}
    foreach term [[[sram_gate $gate] getInst] getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach start [get_fanin -to [sta::db_to_sta_pin $term] -startpoints_only -only_cells] {
        foreach pin [get_pins -quiet -of_objects $start -filter "is_clock==1"] {
          set arrival [get_property $pin arrival_max_rise]
          if {[string is double -strict $arrival] && $clock in [lmap object [get_property $pin clocks] {get_name $object}]
              && ($earliest eq {} || $arrival < $earliest)} {
            set earliest $arrival
          }
        }
      }
    }
    set aim [expr {[dict get $register_sum $clock] / [dict get $register_count $clock]}]
    if {$earliest ne {} && $earliest < $aim} {
      set aim $earliest
    }
    set aim [expr {$aim - $sram_clock_lead}]
    set behind [expr {[get_property $macro_pin arrival_max_rise] - [get_property $sta_clock_pin arrival_max_rise]}]

    # The gate's net and those above it, with the arrival at each net's
    # driver, which stands for the arrival at the gate's clock pin
    set net [$clock_pin getNet]
    set levels {}
    for {set level 0} {$level <= $sram_clock_levels} {incr level} {
      set driver {}
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {$driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      lappend levels [list $net [get_property [sta::db_to_sta_pin $driver] arrival_max_rise]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {![llength $levels]} {
      continue
    }
    set offset [expr {[get_property $sta_clock_pin arrival_max_rise] - [lindex $levels 0 1]}]
    set best [lindex $levels 0]
    foreach candidate $levels {
      if {abs([lindex $candidate 1] + $offset + $behind - $aim) < abs([lindex $best 1] + $offset + $behind - $aim)} {
        set best $candidate
      }
    }
    puts [format "cts: SRAM gate %s aims at %.1f ps over %d levels of the tree" [$gate getName] $aim [llength $levels]]
    if {[lindex $best 0] ne [$clock_pin getNet]} {
      $gate setDoNotTouch 0
      $clock_pin disconnect
      $clock_pin connect [lindex $best 0]
      $gate setDoNotTouch 1
    }
  }
  estimate_parasitics -placement
  dict for {gate location} $sram_gates {
    set macro_pin [sta::db_to_sta_pin [sram_gate $gate]]
    puts [format "cts: SRAM gate %s on %s, its macro pin at %.1f ps" [$gate getName] \
      [[[$gate findITerm CLK] getNet] getName] [get_property $macro_pin arrival_max_rise]]
  }
}

# The repeaters that repair puts on long clock nets take the tree's largest
# buffer. A BUFx2 there drove 18 fF at 122 ps of slew, and two bank registers
# behind it were clocked 76 ps after the mean of the port registers, over
# the port skew limit (layout T16).
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match wire* [$inst getName]]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} {
    replace_cell [$inst getName] [lindex $clock_buffers end]
    puts "cts: clock repeater [$inst getName] is now [lindex $clock_buffers end]"
  }
}

flow_join_groups [flow_cells_matching clkbuf_leaf_*]
detailed_placement

# A level may even the tree out against a bound on skew. The tree builder
# balances gated branches against the free clock only coarsely.
if {[info exists clock_even_skew]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  pnr_even_tree $clock_even_skew $clock_even_rounds
  detailed_placement
}

# A level may order its chains behind the evened tree, with a lockup
# latch wherever a chain passes between the branches of two clock gates
if {[info exists scan_lockup_cell]} {
  source flow/scan.tcl
  scan_reorder $scan_chains scan_in scan_out $scan_last_not $scan_lockup_cell \
    [expr {[info exists scan_free_ends] ? $scan_free_ends : 0}] \
    [expr {[info exists scan_lateness_weight] ? $scan_lateness_weight : ""}]

  # The new latches' supply pins
  global_connect
}

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
flow_read_constraints

# ============================================================================
# Setup and hold
# ============================================================================

estimate_parasitics -placement

# A level may give a flop whose output meets hold by too little the kit's
# slower scan flop of the same function, where its output paths have setup
# to spare. From one scan flop to the next the shift path holds by 16 to
# 26 ps at the fast corner, so most needed a delay cell under the routed
# hold margin, though the two flops share a clock leaf. SDFHx3 takes 6.5
# ps longer than SDFHx1 from clock to output at 1.44 fF, and is the faster
# of the two above about 6 fF, so only flops whose loads' pins add up to
# hold_launch_load change. The swapped flops are kept from later sizing,
# which would shrink them again for area.
if {[info exists hold_launch_cells]} {
  lassign $hold_launch_cells fast_flop slow_flop
  set swapped 0
  foreach cell [get_cells * -filter "ref_name == $fast_flop"] {
    set output {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} {
        set output $pin
      }
    }
    if {$output eq {}} {
      continue
    }
    set hold  [get_property $output slack_min]
    set setup [get_property $output slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup]} {
      continue
    }

    # Above about 6 fF the larger flop is the faster one
    set load 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set port [string map {[ \\[ ] \\]} [get_property $pin lib_pin_name]]
      set lib_pin [lindex [get_lib_pins -quiet */$master/$port] 0]
      if {$lib_pin ne {}} {
        set load [expr {$load + [get_property $lib_pin capacitance]}]
      }
    }
    if {$hold < $hold_launch_below && $setup >= $hold_launch_setup && $load <= $hold_launch_load} {
      replace_cell $cell $slow_flop
      set_dont_touch $cell
      incr swapped
    }
  }
  puts "cts: $swapped flops of $fast_flop made $slow_flop for hold"
  detailed_placement
  estimate_parasitics -placement
}

repair_timing -setup -setup_margin $setup_margin

# Hold, with the level's delay cells freed for this repair alone
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
check_placement

estimate_parasitics -placement
source flow/save.tcl
