# ============================================================================
# setup.tcl : reads the kit, the level's settings and the design
# ============================================================================

# Level settings
source $::env(FLOW_CONFIG)

# Timing corners, slow and fast for the stages, one for a timing view
set corners $::env(FLOW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(FLOW_[string toupper $corner]_LIBERTY) {
    read_liberty -corner $corner $library
  }
}

# Design, from the netlist at the floorplan and from a database later
if {$::env(FLOW_STAGE) eq "floorplan"} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_CELL_LEF) {
    read_lef $lef
  }
  read_verilog $::env(FLOW_INPUT)
  link_design $::env(FLOW_TOP)
} else {
  read_db $::env(FLOW_INPUT)
}

# Constraints
# Behind the clock tree the port budgets count from the registers' mean
# clock arrival, which the constraints find once this flag is set. A level
# may free ports of their case analysis for the flow alone, and each freed
# port then starts at the mean arrival of the level's main clock, so that
# every register pin behind it is timed.
proc flow_read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::flow_free_ports]} {
    foreach port $::flow_free_ports {
      unset_case_analysis [get_ports $port]
      set_input_delay 0 {*}[at_mean_arrival $::flow_free_port_clock] [get_ports $port]
    }
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
set ::clock_tree_built $::env(FLOW_TREE)
flow_read_constraints

# Wire estimates
# Clock wires are estimated on M5, where the tree is routed, in place of
# the kit's mean of all layers.
source $::env(FLOW_RC)
set_wire_rc -clock -layer M5

# Routing layers, once the floorplan has made the tracks
if {$::env(FLOW_STAGE) ne "floorplan"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Cells that the flow keeps as instantiated
if {[info exists keep_cells]} {
  foreach pattern $keep_cells {
    set kept [get_cells -hierarchical $pattern]
    if {![llength $kept]} {
      error "setup: no cell matches keep_cells pattern $pattern"
    }
    set_dont_touch $kept
  }
}

# Cells that no step may add
set_dont_use $::env(FLOW_DONT_USE)

# ============================================================================
# Region membership of new cells
# ============================================================================

# Cells that a step adds, such as clock and repair buffers, belong to no
# region, and the placer keeps them out of the regions' rows: a leaf of the
# clock tree then stood up to 100 um from its registers, and its routed
# wire gave the registers up to 106 ps of clock slew. After the tree, each
# free cell of the list joins the region group that holds most of its
# loads, if that group holds at least half of them, and moves to the
# centre of its loads, from where the placer legalizes it. The list goes
# from the loads back to the root, so a buffer follows the buffers that it
# drives. Timing repair's buffers stay as repair placed them: moved to
# their loads' centre, those that repair put near a driver outside the
# region cost 260 ps.
proc flow_join_groups {insts} {
  set joined 0
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] \
        || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set count {}
    set loads 0
    set sum_x 0
    set sum_y 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        incr loads
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        set group [[$load getInst] getGroup]
        if {$group ne "NULL"} {
          dict incr count $group
        }
      }
    }
    set best NULL
    set most 0
    dict for {group members} $count {
      if {$members > $most} {
        set best $group
        set most $members
      }
    }
    if {$best ne "NULL" && 2 * $most >= $loads} {
      $best addInst $inst
      $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
      incr joined
    }
  }
  if {$joined} {
    puts "setup: $joined new cells joined the region of their loads"
  }
  return $joined
}

# Clock gates of the SRAMs, one before each macro clock pin, which placement
# fixes beside the pin and no later step copies or moves. Returns the
# macro's clock pin, or nothing for any other gate.
proc sram_gate {gate} {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    return {}
  }
  foreach term [$output getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      return $term
    }
  }
  return {}
}

# Instances whose names match a pattern
proc flow_cells_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Buffers, inverters and delay cells of the tree that an input port drives,
# the deepest first, without the port's own buffer, which stays at the pin
proc flow_buffer_tree {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set level [list $net]
  set tree {}
  set depth 0
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set name [[$inst getMaster] getName]
        if {![$load isInputSignal] || ![regexp {^(BUF|INV|HB)} $name]} {
          continue
        }
        if {$depth > 0} {
          lappend tree $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set level $next
    incr depth
  }
  return [lreverse $tree]
}

# Settings of the layout tool beyond OpenROAD's
source $::env(FLOW_HOOK)

# Spare cells, which placement inserts and every later stage lists
source flow/spares.tcl

# Options of every slew and load repair. A level may buffer the nets of
# inputs under case analysis too, such as the scan enable, which repair
# otherwise leaves with all their loads, and may keep a share of each slew
# limit in hand for the wires that routing makes longer than estimated.
set design_repair_options {}
if {[info exists repair_case_ports] && $repair_case_ports} {
  lappend design_repair_options {*}[pnr_case_port_option]
}
if {[info exists repair_slew_margin]} {
  lappend design_repair_options -slew_margin $repair_slew_margin
}
