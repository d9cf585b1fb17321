# ============================================================================
# flat_timing.tcl : flat timing of the top with every engine copy
# ============================================================================

set script [file normalize [info script]]

set top_module         mqb
set engine_module      mqb_engine
set slow_corner        SS
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing}

# The engine's Montgomery iteration ends at the data pins of its loop
# group, which the engine's settings name, and is timed in the functional
# mode alone. In shift the scan enable holds every register on its scan
# input, so no loop path exists there.
set loop_group         loop
set loop_mode          func

# Clock arrival groups of each clock. The top's registers leave out the
# SRAM clock pins, whose masters the Makefile gives, and the engine copies.
# The engines' clock pins are no sinks in the flat design and stay out of
# the clock's whole spread.
set engine_clock       core_clk
set arrival_groups {
  core_clk   {top_registers sram_clock_pins engine_registers engine_clock_pins}
  fabric_clk {top_registers sram_clock_pins}
}

# Interfaces of the top, each with its path queries: a label, then the
# option, the kind of the objects and their patterns. The engine ports are
# the pins of every engine copy but the clock.
set interfaces {
  "table input"  {{in -from ports {table_tdata[*] table_tvalid table_tlast}} {out -to ports table_tready}}
  "write-back"   {{out -to ports {wback_tdata[*] wback_tvalid wback_tlast}} {in -from ports wback_tready}}
  "quotients"    {{out -to ports {quot_tdata[*] quot_tvalid quot_tlast}} {in -from ports quot_tready}}
  "AHB-Lite"     {{in -from ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}}
                  {out -to ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}}}
  "scan"         {{in -from ports {scan_in[*]}} {out -to ports {scan_out[*]}}}
  "reset pins"   {{in -from ports {core_rst_n fabric_rst_n}}}
  "crossings"    {{fabric-core -from clocks fabric_clk -to clocks core_clk}
                  {core-fabric -from clocks core_clk -to clocks fabric_clk}}
  "engine ports" {{in -through engine_pins inputs} {out -through engine_pins outputs}}
}

# Engine inputs whose minimum delay is the budget_min_broadcast of the
# engine's SDC
set broadcast_ports {op_a[*] mult_b[*] mult_b3[*]}

# ============================================================================
# Common procedures
# ============================================================================

# Setting from the environment, or an error naming it
proc setting {name} {
  if {![info exists ::env(FLAT_TIMING_$name)] || $::env(FLAT_TIMING_$name) eq ""} {
    error "setting FLAT_TIMING_$name is missing"
  }
  return $::env(FLAT_TIMING_$name)
}

# Engine count of the RTL package
proc engine_count {package} {
  set stream [open $package r]
  set text [read $stream]
  close $stream
  if {![regexp {localparam\s+int\s+ENGINES\s*=\s*(\d+)\s*;} $text -> count]} {
    error "no ENGINES in $package"
  }
  return $count
}

proc engine_name {k} {
  return "gen_engine\[$k\].u_engine"
}

# Pattern that matches the engine instance's name literally
proc engine_pattern {k} {
  return "gen_engine\\\[$k\\\].u_engine"
}

# Setting of one corner where it has its own, else the common one
proc corner_setting {name corner} {
  if {[info exists ::env(FLAT_TIMING_${name}_$corner)] && $::env(FLAT_TIMING_${name}_$corner) ne ""} {
    return $::env(FLAT_TIMING_${name}_$corner)
  }
  return [setting $name]
}

proc optional_setting {name} {
  if {[info exists ::env(FLAT_TIMING_$name)]} {
    return $::env(FLAT_TIMING_$name)
  }
  return ""
}

# Patterns of a report group in a level's settings
proc report_group {config group} {
  set reader [interp create]
  set status [catch {
    $reader eval [list source $config]
    dict get [$reader eval {set report_groups}] $group
  } patterns]
  interp delete $reader
  if {$status} {
    error "no report group $group in $config: $patterns"
  }
  return $patterns
}

# Pattern that matches one object's full name literally
proc exact {name} {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

proc ps {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

# Least, most and mean of a list of arrivals, and their spread
proc spread {values} {
  if {[llength $values] == 0} {
    return [dict create sinks 0 min "" max "" mean "" spread ""]
  }
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  return [dict create sinks [llength $values] min $least max $most \
    mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] spread [expr {$most - $least}]]
}

# ============================================================================
# One session: a mode at a corner
# ============================================================================

# Early and late rising clock arrival at a pin less the clock's edge, or
# empty where no rising clock edge reaches it
proc pin_arrival {pin edge} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e9 || abs($late) > 1e9} {
    return ""
  }
  return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

# Clock arrival at the sinks of each clock, by group and by engine copy.
# Each sink counts midway between its early and late arrival, as sign-off
# counts the mean arrival. A group that finds no sink, or a sink that no
# clock edge reaches, is an error.
proc clock_arrivals {engines} {
  global arrival_groups engine_clock

  # SRAM clock pins
  set sram_pins {}
  foreach master [setting SRAM_MASTERS] {
    set cells [get_cells -quiet -hierarchical -filter "ref_name=~$master" *]
    if {[llength $cells] == 0} {
      error "clock arrival: no SRAM of master $master"
    }
    foreach cell $cells {
      set pins [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
      if {[llength $pins] == 0} {
        error "clock arrival: SRAM [get_full_name $cell] has no clock pin"
      }
      foreach pin $pins {
        dict set sram_pins [get_full_name $pin] $pin
      }
    }
  }

  set prefixes {}
  for {set k 0} {$k < $engines} {incr k} {
    lappend prefixes "[engine_name $k]/"
  }

  set found {}
  dict for {name groups} $arrival_groups {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] != 1} {
      error "clock arrival: no clock $name"
    }
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set sinks [dict create top_registers {} sram_clock_pins {} engine_clock_pins {}]
    for {set k 0} {$k < $engines} {incr k} {
      dict set sinks engine_$k {}
    }

    # Registers of the top and of each engine copy
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set pin_name [get_full_name $pin]
      if {[dict exists $sram_pins $pin_name]} {
        continue
      }
      set group top_registers
      for {set k 0} {$k < $engines} {incr k} {
        if {[string first [lindex $prefixes $k] $pin_name] == 0} {
          set group engine_$k
          break
        }
      }
      dict lappend sinks $group $pin
    }

    # SRAM clock pins of this clock
    dict for {pin_name pin} $sram_pins {
      set clocks [lmap object [get_property $pin clocks] {get_name $object}]
      if {$name in $clocks} {
        dict lappend sinks sram_clock_pins $pin
      }
    }

    # The engine's clock pin is hierarchical and has no timing node, so its
    # arrival is read at the cells that it drives inside each copy
    if {"engine_clock_pins" in $groups} {
      for {set k 0} {$k < $engines} {incr k} {
        set net [get_nets -quiet "[engine_pattern $k]/$engine_clock"]
        set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction==input"] : {}}]
        if {[llength $loads] == 0} {
          error "clock arrival: no cell on the clock pin $engine_clock of [engine_name $k]"
        }
        dict set sinks engine_pin_$k $loads
      }
    }

    # Midway arrival of each sink
    set values {}
    set early_sum 0.0
    set late_sum 0.0
    dict for {group pins} $sinks {
      set list {}
      set missing 0
      foreach pin $pins {
        set arrival [pin_arrival $pin $edge]
        if {$arrival eq ""} {
          incr missing
          continue
        }
        lassign $arrival early late
        lappend list [expr {($early + $late) / 2}]
        if {$group eq "sram_clock_pins"} {
          dict set found $name sram [get_full_name $pin] [expr {($early + $late) / 2}]
        }
        if {$group eq "top_registers"} {
          set early_sum [expr {$early_sum + $early}]
          set late_sum [expr {$late_sum + $late}]
        }
      }
      if {$missing > 0} {
        error "clock arrival: no $name edge reaches $missing of the [llength $pins] sinks of $group"
      }
      dict set values $group $list
    }

    # Groups, the engine copies and the whole clock
    set engine_values {}
    set pin_values {}
    for {set k 0} {$k < $engines} {incr k} {
      set registers [dict get $values engine_$k]
      lappend engine_values {*}$registers
      if {[dict exists $values engine_pin_$k]} {
        set pin [dict get [spread [dict get $values engine_pin_$k]] mean]
        lappend pin_values $pin
        set copy [spread $registers]
        if {[dict get $copy sinks] == 0} {
          error "clock arrival: no register of [engine_name $k] on $name"
        }
        dict set copy pin $pin
        dict set copy insertion [expr {[dict get $copy mean] - $pin}]
        dict set found $name copies $k $copy
      }
    }
    dict set values engine_registers $engine_values
    dict set values engine_clock_pins $pin_values
    foreach group $groups {
      set figures [spread [dict get $values $group]]
      if {[dict get $figures sinks] == 0} {
        error "clock arrival: no sink of $name in group $group"
      }
      dict set found $name groups $group $figures
    }
    dict set found $name groups all_sinks [spread [concat \
      [dict get $values top_registers] [dict get $values sram_clock_pins] $engine_values]]

    # Mean at the top's registers, from which the port budgets count
    set count [llength [dict get $values top_registers]]
    dict set found $name top_mean [list [expr {$early_sum / $count}] [expr {$late_sum / $count}] \
      [dict get $found $name groups top_registers mean] $count]
  }
  return $found
}

# Number that a report line gives after its label
proc report_value {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    error "could not read '$command': [string trim $text]"
  }
  return $value
}

# Slack, startpoint and endpoint of the worst path in a query, or empty
# values when it finds none
proc worst_path {path_delay arguments} {
  set ends [find_timing_paths {*}$arguments -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return [list slack "" startpoint "" endpoint ""]
  }
  set worst [lindex $ends 0]
  foreach path_end $ends {
    if {[$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  set path [$worst path]
  return [list slack [sta::time_sta_ui [$worst slack]] \
    startpoint [get_full_name [[$path start_path] pin]] \
    endpoint [get_full_name [$worst pin]]]
}

# Worst setup slack at each loop endpoint of one engine, with the worst
# path's details
proc loop_paths {pins prefix} {
  set slacks {}
  set worst ""
  set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $ends {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set pin [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    return [list slacks {} worst {}]
  }

  # A later report frees the path ends, so the worst one is read first
  set slack [sta::time_sta_ui [$worst slack]]
  set end_pin [$worst pin]
  set start_cell [get_cells -of_objects [[[$worst path] start_path] pin]]
  set end_cell [get_cells -of_objects $end_pin]

  # Delay from the launching clock pin to the endpoint, which is the data
  # arrival less the launching edge and the clock network delay
  with_output_to_variable text [list report_checks -from $start_cell -to $end_pin -path_delay max -format full -digits 3]
  if {![regexp -line {^\s*(\S+)\s+\S+\s+clock \S+ \((?:rise|fall) edge\)} $text -> edge]
      || ![regexp -line {^\s*(\S+)\s+\S+\s+clock network delay} $text -> latency]
      || ![regexp -line {^\s*(\S+)\s+data arrival time} $text -> arrival]} {
    error "could not read the loop path from [get_full_name $start_cell]"
  }
  set details [list \
    slack $slack \
    startpoint [string range [get_full_name $start_cell] [string length $prefix] end] \
    endpoint [string range [get_full_name $end_cell] [string length $prefix] end] \
    end_pin [get_full_name $end_pin] \
    delay [expr {$arrival - $edge - $latency}]]
  return [list slacks $slacks worst $details]
}

# Readable form of an exception's arguments
proc describe {arguments} {
  set words {}
  foreach argument $arguments {
    set names {}
    foreach item $argument {
      if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
        lappend names [expr {$type eq "Clock" ? [get_name $item] : [get_full_name $item]}]
      } else {
        lappend names $item
      }
    }
    if {[llength $names] > 4} {
      set names [concat [lrange $names 0 2] "... ([llength $names] objects)"]
    }
    lappend words [join $names " "]
  }
  return [join $words " "]
}

proc session {} {
  global script top_module engine_module loop_group loop_mode exception_commands broadcast_ports
  set mode    [setting MODE]
  set corner  [setting CORNER]
  set folder  [file join [setting DIR] $mode $corner]
  set started [clock milliseconds]
  set result  [dict create mode $mode corner $corner failures {} loop {}]
  file mkdir $folder

  # ==========================================================================
  # Libraries and netlists
  # ==========================================================================

  foreach library [setting LIBERTY_$corner] {
    read_liberty $library
  }

  # The engine's Liberty view is never read, so each copy links as the
  # engine's own netlist
  read_verilog [setting ENGINE_NETLIST]
  read_verilog [setting TOP_NETLIST]
  link_design $top_module
  dict set result time_read [expr {([clock milliseconds] - $started) / 1000}]

  # Engine copies
  set engines [engine_count [setting PACKAGE]]
  set copies [get_cells -quiet -filter "ref_name==$engine_module" *]
  if {[llength $copies] != $engines} {
    dict lappend result failures "the top holds [llength $copies] engines, the package $engines"
  }
  for {set k 0} {$k < $engines} {incr k} {
    set instance [get_cells -quiet [engine_pattern $k]]
    if {[llength $instance] != 1} {
      error "no instance [engine_name $k]"
    }
    if {![get_property $instance is_hierarchical]} {
      error "[engine_name $k] is linked as a leaf cell, not as the engine's netlist"
    }
  }
  dict set result engines $engines

  # ==========================================================================
  # Parasitics
  # ==========================================================================

  # The top's SPEF must come first. Each engine's SPEF then joins its
  # boundary nets to the top's networks at the engine pins, while a top SPEF
  # read later would replace those networks and drop the engines' part.
  set top_spef [corner_setting TOP_SPEF $corner]
  if {$top_spef ne "none"} {
    read_spef $top_spef
  }
  set engine_spef [corner_setting ENGINE_SPEF $corner]
  for {set k 0} {$k < $engines} {incr k} {
    read_spef -path [engine_name $k] $engine_spef
  }

  # Annotation
  set annotation [file join $folder annotation.rpt]
  report_parasitic_annotation -report_unannotated > $annotation
  set stream [open $annotation r]
  set text [read $stream]
  close $stream
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] \
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "could not read $annotation"
  }
  dict set result unannotated $unannotated
  dict set result partial $partial

  # Unannotated drivers that drive nothing, such as unused ports and open
  # outputs, are harmless. Any other is a net that the SPEF files miss.
  set loaded ""
  if {$top_spef ne "none"} {
    set loaded 0
    set listed [lindex [regexp -inline {Found \d+ unannotated drivers\.\n(.*?)(?:Found|$)} $text] 1]
    foreach name [split [string trim $listed] "\n"] {
      set name [string trim $name]
      # A top port's net carries the port's name
      set net ""
      if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } elseif {[set pin [get_pins -quiet $name]] ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      }
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
        incr loaded
      }
    }
    if {$loaded > 0} {
      dict lappend result failures "$loaded nets with loads have no parasitics ($annotation)"
    }
    if {$partial > 0} {
      dict lappend result failures "$partial nets have parasitics for only some of their pins ($annotation)"
    }
  }
  dict set result unannotated_loaded $loaded
  dict set result time_parasitics [expr {([clock milliseconds] - $started) / 1000}]

  # ==========================================================================
  # Constraints
  # ==========================================================================

  set ::clock_tree_built [setting CLOCK_TREE]
  set sdc [file join [setting SDC_DIR] $top_module.$mode.sdc]

  # The timer passes no clock edge through a clock gate whose scan enable
  # is held at 1, so in shift mode 21,407 of 22,717 register clock pins
  # were untimed and the port budgets counted from the mean of the rest. The
  # gates' scan enables are held at 0 in the timer alone: each gate then
  # passes its clock as it does in shift, where it is open.
  set open_gates {
    set gate_pins [get_pins -hierarchical */SE -filter "direction == input"]
    set gate_pins [lsearch -all -inline -glob [lmap pin $gate_pins {
      expr {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : ""}
    }] ?*]
    if {[llength $gate_pins]} {
      set_case_analysis 0 $gate_pins
    }
  }
  namespace eval ::handoff_sdc {}
  if {$mode eq "shift"} {
    set ::handoff_sdc::before_means $open_gates
    uplevel #0 $open_gates
  } elseif {[info exists ::handoff_sdc::before_means]} {
    unset ::handoff_sdc::before_means
  }

  # Flattened SDC for hand-off, which the session then reads in place of
  # the committed one
  set flattened [optional_setting SDC_OUT_${mode}_$corner]
  if {$flattened ne ""} {
    source [file join [file dirname $script] handoff_sdc.tcl]
    set engine_names {}
    for {set k 0} {$k < $engines} {incr k} {
      lappend engine_names [engine_name $k]
    }
    set means [handoff_sdc::flatten $sdc [setting SDC_HELPER] $engine_names]
    set header [list \
      "Generated by scripts/handoff_sdc.tcl from $sdc and the final layout at $corner" \
      "============================================================================" \
      "[file tail $flattened] : constraints of mode $mode at $corner" \
      "============================================================================" \
      "" \
      "Every port delay is a number. The budgets of $sdc count" \
      "from the mean clock arrival at the top's own registers, which the final" \
      "layout gives at $corner as below, in ps ([file tail [setting TOP_NETLIST]] and [file tail $top_spef], timed flat)." \
      "" ]
    lappend header [format "  %-12s %8s %8s  %s" clock early late registers]
    dict for {clock mean} $means {
      lappend header [format "  %-12s %8.1f %8.1f  %d" $clock {*}$mean]
    }
    lappend header "" \
      "An input delay holds its budget plus the mean arrival, and an output delay" \
      "its budget less it: the late mean in a -max delay and the early one in a" \
      "-min delay, as OpenSTA counts the latency of a reference register. The" \
      "registers inside the engine copies are left out, as where the top is" \
      "timed with the engine's views."
    handoff_sdc::write $flattened $header
    dict set result means $means
    set sdc $flattened
  }

  # Exceptions are held back while the SDC is read and applied afterwards,
  # so that the loop paths are timed both without and with them
  namespace eval ::flat_timing {}
  set ::flat_timing::held {}
  foreach command $exception_commands {
    rename ::$command ::flat_timing::$command
    proc ::$command {args} [format {lappend ::flat_timing::held [list %s $args]} $command]
  }
  set sdc_error [catch {read_sdc $sdc} message]
  foreach command $exception_commands {
    rename ::$command {}
    rename ::flat_timing::$command ::$command
  }
  if {$sdc_error} {
    error "could not read $sdc: $message"
  }
  if {$mode eq "shift"} {
    uplevel #0 $open_gates
  }

  # Period of the core clock for what-if runs and tests
  if {[info exists ::env(FLAT_TIMING_CORE_PERIOD)] && $::env(FLAT_TIMING_CORE_PERIOD) ne ""} {
    create_clock -name core_clk -period $::env(FLAT_TIMING_CORE_PERIOD) [get_ports core_clk]
    dict set result core_period $::env(FLAT_TIMING_CORE_PERIOD)
  }
  dict set result time_constraints [expr {([clock milliseconds] - $started) / 1000}]

  # ==========================================================================
  # Clock arrival
  # ==========================================================================

  dict set result arrival [clock_arrivals $engines]

  # ==========================================================================
  # Loop paths without exceptions
  # ==========================================================================

  set loop_pins {}
  if {$mode eq $loop_mode} {
    set loop_patterns [report_group [setting ENGINE_CONFIG] $loop_group]
    dict set result loop_patterns $loop_patterns
  }
  for {set k 0} {$k < $engines && $mode eq $loop_mode} {incr k} {
    set prefix "[engine_name $k]/"

    # A list of patterns loses the escapes of the engines' names, so each
    # pattern is matched alone
    set pins {}
    foreach pattern $loop_patterns {
      lappend pins {*}[get_pins -quiet "[engine_pattern $k]/$pattern"]
    }
    dict set result loop $k pins [llength $pins]
    lappend loop_pins $pins
    set paths [loop_paths $pins $prefix]
    set withheld($k) [dict get $paths slacks]
    dict set result loop $k withheld [dict get $paths worst]
  }

  # ==========================================================================
  # Exceptions
  # ==========================================================================

  set exceptions [open [file join $folder exceptions.rpt] w]
  puts $exceptions "# Generated by scripts/flat_timing.tcl from $sdc"
  foreach entry $::flat_timing::held {
    lassign $entry command arguments
    puts $exceptions "$command [describe $arguments]"
    # Evaluated as a plain command list, since OpenSTA reads back the text
    # of the command that calls it
    uplevel #0 [linsert $arguments 0 $command]
  }
  close $exceptions
  dict set result exceptions [llength $::flat_timing::held]

  # ==========================================================================
  # Loop paths as constrained
  # ==========================================================================

  # Every loop endpoint must keep the slack that it had without exceptions,
  # so no exception touches a loop path
  set loop_report [file join $folder loop.rpt]
  file delete $loop_report [file join $folder loop_worst.rpt]
  set worst_copy ""
  for {set k 0} {$k < $engines && $mode eq $loop_mode} {incr k} {
    set prefix "[engine_name $k]/"
    set pins [lindex $loop_pins $k]
    set paths [loop_paths $pins $prefix]
    set slacks [dict get $paths slacks]
    dict set result loop $k endpoints [dict size $slacks]
    dict set result loop $k worst [dict get $paths worst]
    set changed 0
    foreach pin [lsort -unique [concat [dict keys $slacks] [dict keys $withheld($k)]]] {
      if {![dict exists $slacks $pin] || ![dict exists $withheld($k) $pin]
          || abs([dict get $slacks $pin] - [dict get $withheld($k) $pin]) > 0.01} {
        incr changed
      }
    }
    dict set result loop $k changed $changed
    if {[llength $pins] > 0} {
      report_checks -to $pins -path_delay max -fields {slew cap fanout} -digits 1 >> $loop_report
    }
    set worst [dict get $paths worst]
    if {[dict size $worst] > 0 && ($worst_copy eq "" || [dict get $worst slack] < [dict get $result loop $worst_copy worst slack])} {
      set worst_copy $k
    }
  }

  # Whole path of the worst copy's worst loop path, the first copy among
  # equals
  if {$worst_copy ne ""} {
    set worst [dict get $result loop $worst_copy worst]
    set prefix "[engine_name $worst_copy]/"
    set start_cell [get_cells [exact "$prefix[dict get $worst startpoint]"]]
    report_checks -from $start_cell -to [get_pins [exact [dict get $worst end_pin]]] -path_delay max \
      -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 > [file join $folder loop_worst.rpt]
    dict set result loop_worst $worst_copy
  }
  dict set result time_loop [expr {([clock milliseconds] - $started) / 1000}]

  # ==========================================================================
  # Whole design
  # ==========================================================================

  dict set result setup_wns [report_value {report_worst_slack -max -digits 3} {worst slack max (\S+)}]
  dict set result setup_tns [report_value {report_tns -max -digits 3} {tns max (\S+)}]
  dict set result hold_wns  [report_value {report_worst_slack -min -digits 3} {worst slack min (\S+)}]
  dict set result hold_tns  [report_value {report_tns -min -digits 3} {tns min (\S+)}]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [file join $folder setup.rpt]
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [file join $folder hold.rpt]

  # Register clock pins that no rising clock edge reaches. In shift, OpenSTA
  # passes no rising edge through a clock gate whose scan enable is held at
  # 1, and the registers behind it go untimed.
  set unclocked 0
  set clock_pins [all_registers -clock_pins]
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr unclocked
    }
  }
  dict set result unclocked [list $unclocked [llength $clock_pins]]

  # ==========================================================================
  # Paths across and inside the engines
  # ==========================================================================

  set engine_cells {}
  for {set k 0} {$k < $engines} {incr k} {
    lappend engine_cells {*}[get_cells [engine_pattern $k]]
  }
  set inputs {}
  foreach pin [get_pins -quiet -of_objects $engine_cells -filter "direction==input"] {
    if {[get_name $pin] ne "core_clk"} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -quiet -of_objects $engine_cells -filter "direction==output"]
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "no engine pins found"
  }

  # ==========================================================================
  # Engine input budget
  # ==========================================================================

  # Earliest arrival at each broadcast input of each copy, counted from the
  # mean early clock arrival at the copy's flip-flops, as the engine's SDC
  # counts its minimum input delay. The pin is hierarchical and has no timing
  # node, so the arrival is read at the cells that it drives in the copy.
  set budget_sdc [file join [setting SDC_DIR] $engine_module.$mode.sdc]
  set stream [open $budget_sdc]
  set text [read $stream]
  close $stream
  if {![regexp -line {^set budget_min_broadcast\s+(\S+)} $text -> budget]} {
    error "no budget_min_broadcast in $budget_sdc"
  }
  set budget_file [file join $folder engine_inputs.rpt]
  set stream [open $budget_file w]
  puts $stream "# Generated by scripts/flat_timing.tcl"
  puts $stream "# copy pin load arrival_ps reference_ps from_mean_ps"
  set budget_worst {}
  set budget_failing 0
  set budget_pins 0
  for {set k 0} {$k < $engines} {incr k} {
    set early {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {[string first "[engine_name $k]/" [get_full_name $pin]] == 0} {
        set arrival [get_property $pin arrival_min_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
          lappend early $arrival
        }
      }
    }
    if {[llength $early] == 0} {
      error "engine input budget: no clocked register in [engine_name $k]"
    }
    set reference [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    foreach port $broadcast_ports {
      foreach net [get_nets -quiet "[engine_pattern $k]/$port"] {
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {[llength $loads] == 0} {
          error "engine input budget: nothing inside [engine_name $k] on [get_full_name $net]"
        }
        set first {}
        set first_load {}
        foreach load $loads {
          foreach property {arrival_min_rise arrival_min_fall} {
            set arrival [get_property $load $property]
            if {[string is double -strict $arrival] && abs($arrival) < 1e9
                && ($first eq {} || $arrival < $first)} {
              set first $arrival
              set first_load [get_full_name $load]
            }
          }
        }
        if {$first eq {}} {
          error "engine input budget: no data arrival at [get_full_name $net]"
        }
        set from_mean [expr {$first - $reference}]
        puts $stream [format "%d %s %s %.1f %.1f %.1f" $k [get_full_name $net] $first_load \
          [ps $first] [ps $reference] [ps $from_mean]]
        incr budget_pins
        if {[ps $from_mean] < $budget} {
          incr budget_failing
        }
        if {$budget_worst eq {} || $from_mean < [lindex $budget_worst 0]} {
          set budget_worst [list $from_mean [get_full_name $net]]
        }
      }
    }
  }
  close $stream
  if {$budget_pins == 0} {
    error "engine input budget: no broadcast input found"
  }
  dict set result budget [list budget $budget pins $budget_pins failing $budget_failing \
    earliest [ps [lindex $budget_worst 0]] pin [lindex $budget_worst 1]]

  set across [file join $folder across_engines.rpt]
  set inside [file join $folder inside_engines.rpt]
  file delete $across $inside
  foreach {side path_delay} {setup max hold min} {
    dict set result into $side [worst_path $path_delay [list -through $inputs]]
    dict set result out $side [worst_path $path_delay [list -through $outputs]]
    report_checks -through $inputs -path_delay $path_delay -fields {slew cap fanout} -digits 1 >> $across
    report_checks -through $outputs -path_delay $path_delay -fields {slew cap fanout} -digits 1 >> $across
    for {set k 0} {$k < $engines} {incr k} {
      set cells [get_cells "[engine_pattern $k]/*"]
      dict set result inside $k $side [worst_path $path_delay [list -from $cells -to $cells]]
      report_checks -from $cells -to $cells -path_delay $path_delay -fields {slew cap fanout} -digits 1 >> $inside
    }
  }

  # ==========================================================================
  # Path groups and interfaces
  # ==========================================================================

  # Worst and total negative slack of each path group, and the endpoints
  # that fail
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    foreach {side path_delay} {setup max hold min} {
      set ends [find_timing_paths -path_group [list $group] -path_delay $path_delay -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path_end $ends {
        set tns [expr {$tns + [sta::time_sta_ui [$path_end slack]]}]
      }
      set worst [worst_path $path_delay [list -path_group [list $group]]]
      dict set result groups $group $side [list wns [dict get $worst slack] tns $tns failing [llength $ends]]
    }
  }

  # Worst path of each interface query on each side
  set paths [file join $folder interfaces.rpt]
  set stream [open $paths w]
  close $stream
  set found {}
  foreach {name queries} $::interfaces {
    foreach query $queries {
      set arguments {}
      set words {}
      foreach {option kind patterns} [lrange $query 1 end] {
        switch $kind {
          ports       { lappend arguments $option [get_ports $patterns] }
          clocks      { lappend arguments $option [get_clocks $patterns] }
          engine_pins { lappend arguments $option [expr {$patterns eq "inputs" ? $inputs : $outputs}] }
        }
        lappend words $option $kind $patterns
      }
      foreach {side path_delay} {setup max hold min} {
        set worst [worst_path $path_delay $arguments]
        dict set worst query $words
        dict set worst label [lindex $query 0]
        dict lappend found $name [list $side $worst]
        set stream [open $paths a]
        puts $stream "\n$name, [lindex $query 0], $side: [join $words " "]\n"
        close $stream
        report_checks {*}$arguments -path_delay $path_delay -format full_clock_expanded \
          -fields {slew cap fanout} -digits 1 >> $paths
      }
    }
  }
  dict set result interfaces $found
  dict set result time_total [expr {([clock milliseconds] - $started) / 1000}]

  # ==========================================================================
  # Result
  # ==========================================================================

  set stream [open [file join $folder result.tcl] w]
  puts $stream "# Generated by scripts/flat_timing.tcl"
  puts $stream $result
  close $stream
}

# ============================================================================
# Driver: every mode and corner, then the summary
# ============================================================================

proc launch {mode corner} {
  global script sessions running
  set folder [file join [setting DIR] $mode $corner]
  file delete -force $folder
  file mkdir $folder
  set log [open [file join $folder session.log] w]
  set ::env(FLAT_TIMING_MODE) $mode
  set ::env(FLAT_TIMING_CORNER) $corner
  set command [list | timeout [setting SESSION_TIMEOUT] [info nameofexecutable] -no_init -no_splash -threads 1 -exit $script 2>@1]
  set channel [open $command r]
  unset ::env(FLAT_TIMING_MODE) ::env(FLAT_TIMING_CORNER)
  fconfigure $channel -blocking 0
  fileevent $channel readable [list finished $channel $log $mode $corner]
  dict set sessions $mode,$corner start [clock milliseconds]
  incr running
}

# Copies a session's output to its log, and counts it done at the end
proc finished {channel log mode corner} {
  global sessions running
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  close $log
  fconfigure $channel -blocking 1
  set status [catch {close $channel}]
  dict set sessions $mode,$corner status $status
  dict set sessions $mode,$corner seconds [expr {([clock milliseconds] - [dict get $sessions $mode,$corner start]) / 1000}]
  incr running -1
}

# Lines that name the inputs of the run
proc input_lines {{modes ""} {corners ""}} {
  if {$modes eq ""} {
    set modes [setting MODES]
  }
  if {$corners eq ""} {
    set corners [setting CORNERS]
  }
  set lines {}
  lappend lines [format "  %-18s %s" "top stage" [setting TOP_STAGE]]
  lappend lines [format "  %-18s %s" "top netlist" "[setting TOP_NETLIST], from [setting TOP_SOURCE]"]
  lappend lines [format "  %-18s %s" "engine netlist" "[setting ENGINE_NETLIST], from [setting ENGINE_SOURCE]"]
  foreach {label name suffix} {"top parasitics" TOP_SPEF "" "engine parasitics" ENGINE_SPEF ", one read for each copy"} {
    set files [lsort -unique [lmap corner $corners {corner_setting $name $corner}]]
    if {[llength $files] == 1} {
      lappend lines [format "  %-18s %s" $label "[lindex $files 0]$suffix"]
    } else {
      foreach corner $corners {
        lappend lines [format "  %-18s %s" $label "[corner_setting $name $corner] at $corner$suffix"]
        set label ""
      }
    }
  }
  set label constraints
  foreach mode $modes {
    set sdc [file join [setting SDC_DIR] $::top_module.$mode.sdc]
    set flattened [lmap corner $corners {optional_setting SDC_OUT_${mode}_$corner}]
    if {[lsearch -not -exact $flattened ""] < 0} {
      lappend lines [format "  %-18s %s" $label $sdc]
    } else {
      lappend lines [format "  %-18s %s" $label "$sdc, flattened"]
      foreach file $flattened {
        lappend lines [format "  %-18s   into %s" "" $file]
      }
    }
    set label ""
  }
  lappend lines [format "  %-18s %s" "clocks" [expr {[setting CLOCK_TREE] ? "propagated" : "ideal, no clock tree yet"}]]
  if {[optional_setting CORE_PERIOD] ne ""} {
    lappend lines [format "  %-18s %s" "core clock period" "[setting CORE_PERIOD] ps, set in place of the SDC's"]
  }
  return $lines
}

proc top_spef_missing {} {
  foreach corner [setting CORNERS] {
    if {[corner_setting TOP_SPEF $corner] eq "none"} {
      return 1
    }
  }
  return 0
}

# Timing report of one mode and corner: slack by path group and by
# interface, then the worst paths of each interface
proc timing_report {folder result} {
  set mode [dict get $result mode]
  set corner [dict get $result corner]
  set stream [open [file join $folder timing.rpt] w]
  puts $stream "Timing of mode $mode at $corner, flat with every engine copy"
  puts $stream "Generated by scripts/flat_timing.tcl"
  puts $stream ""
  puts $stream [join [input_lines $mode $corner] "\n"]
  puts $stream ""

  lassign [dict get $result unclocked] unclocked registers
  puts $stream "No rising clock edge reaches $unclocked of the $registers register clock pins, so"
  puts $stream "those registers are untimed here."
  puts $stream ""
  puts $stream "Clock arrival in ps at the sinks of each clock, each midway between its early"
  puts $stream "and late rising arrival, by group, then at the registers and the clock pin of"
  puts $stream "each engine copy, with the copy's insertion delay from its pin."
  puts $stream ""
  set row "%-10s %-17s %6s %8s %8s %8s %8s"
  puts $stream [format $row clock group sinks min max mean spread]
  dict for {clock figures} [dict get $result arrival] {
    dict for {group values} [dict get $figures groups] {
      puts $stream [format $row $clock $group [dict get $values sinks] [ps [dict get $values min]] \
        [ps [dict get $values max]] [ps [dict get $values mean]] [ps [dict get $values spread]]]
    }
  }
  puts $stream ""
  set row "%-24s %9s %8s %8s %8s %8s %8s %9s"
  puts $stream [format $row engine registers min max mean spread pin insertion]
  dict for {clock figures} [dict get $result arrival] {
    if {![dict exists $figures copies]} {
      continue
    }
    dict for {k copy} [dict get $figures copies] {
      puts $stream [format $row [engine_name $k] [dict get $copy sinks] [ps [dict get $copy min]] \
        [ps [dict get $copy max]] [ps [dict get $copy mean]] [ps [dict get $copy spread]] \
        [ps [dict get $copy pin]] [ps [dict get $copy insertion]]]
    }
  }
  puts $stream ""

  puts $stream "Slack of each path group in ps. TNS adds the negative slack of the endpoints,"
  puts $stream "and failing counts them. The path groups are OpenSTA's: one for each capturing"
  puts $stream "clock, and path delay for the paths that set_max_delay bounds."
  puts $stream ""
  set row "%-14s %10s %10s %8s %10s %10s %8s"
  puts $stream [format $row group setup_wns setup_tns failing hold_wns hold_tns failing]
  dict for {group sides} [dict get $result groups] {
    set cells {}
    foreach side {setup hold} {
      set figures [dict get $sides $side]
      lappend cells [ps [dict get $figures wns]] [ps [dict get $figures tns]] [dict get $figures failing]
    }
    puts $stream [format $row $group {*}$cells]
  }
  puts $stream ""

  puts $stream "Worst slack of each interface in ps, for the paths into the block (in), out"
  puts $stream "of it (out) or between the clocks, on each side. The whole paths follow in the"
  puts $stream "same order."
  puts $stream ""
  set row "%-13s %-11s %-5s %8s  %-40s %s"
  puts $stream [format $row interface paths side slack startpoint endpoint]
  dict for {name entries} [dict get $result interfaces] {
    foreach entry $entries {
      lassign $entry side worst
      if {[dict get $worst slack] eq ""} {
        puts $stream [format $row $name [dict get $worst label] $side - "no path" ""]
      } else {
        puts $stream [format $row $name [dict get $worst label] $side [ps [dict get $worst slack]] \
          [dict get $worst startpoint] [dict get $worst endpoint]]
      }
    }
  }
  puts $stream ""

  set paths [open [file join $folder interfaces.rpt] r]
  fcopy $paths $stream
  close $paths
  close $stream
}

# Worst loop path of every engine copy in the loop mode at the slow corner,
# with the whole path of the worst copy
proc loop_report {folder result verdict} {
  global loop_group
  set mode [dict get $result mode]
  set corner [dict get $result corner]
  set stream [open [file join $folder loop_report.txt] w]
  puts $stream "Worst loop path of each engine copy, mode $mode at $corner"
  puts $stream "Generated by scripts/flat_timing.tcl"
  puts $stream ""
  puts $stream [join [input_lines $mode $corner] "\n"]
  puts $stream ""
  puts $stream "The loop is the carry-save accumulate with its quotient-digit selection. Its"
  puts $stream "endpoints are the data pins of group $loop_group in [setting ENGINE_CONFIG],"
  puts $stream ""
  puts $stream "  [dict get $result loop_patterns]"
  puts $stream ""
  puts $stream "in each copy. Each row gives the worst path into them by its start and end"
  puts $stream "registers inside the copy, with its slack in ps as constrained and with the"
  puts $stream "SDC's [dict get $result exceptions] exceptions held back. An exception touches the loop where the"
  puts $stream "slack of any of the copy's [dict get $result loop 0 endpoints] loop endpoints differs between the two."
  puts $stream ""
  set row "%-24s %-26s %-28s %7s %9s  %s"
  puts $stream [format $row instance startpoint endpoint slack held_back exceptions]
  dict for {k loop} [dict get $result loop] {
    set worst [dict get $loop worst]
    set withheld [dict get $loop withheld]
    if {[dict size $worst] == 0 || [dict size $withheld] == 0} {
      puts $stream [format $row [engine_name $k] "no loop path" - - - -]
      continue
    }
    set changed [dict get $loop changed]
    set statement [expr {$changed == 0 ? "none touches it" : "touch it, $changed endpoints change"}]
    puts $stream [format $row [engine_name $k] [dict get $worst startpoint] [dict get $worst endpoint] \
      [ps [dict get $worst slack]] [ps [dict get $withheld slack]] $statement]
  }
  puts $stream ""
  puts $stream "loop paths: $verdict"
  if {[dict exists $result loop_worst]} {
    set k [dict get $result loop_worst]
    puts $stream ""
    puts $stream "Whole path of the worst copy, [engine_name $k], as constrained:"
    puts $stream ""
    set path [open [file join $folder $mode $corner loop_worst.rpt] r]
    fcopy $path $stream
    close $path
  }
  close $stream
}

proc driver {} {
  global slow_corner loop_mode sessions running
  set started [clock milliseconds]
  set folder [setting DIR]
  file mkdir $folder
  set modes [setting MODES]
  set corners [setting CORNERS]
  set failures {}

  # ==========================================================================
  # Inputs
  # ==========================================================================

  set files [list [setting TOP_NETLIST] [setting ENGINE_NETLIST] [setting PACKAGE] [setting ENGINE_CONFIG]]
  foreach mode $modes {
    lappend files [file join [setting SDC_DIR] $::top_module.$mode.sdc]
    foreach corner $corners {
      if {[optional_setting SDC_OUT_${mode}_$corner] ne ""} {
        lappend files [setting SDC_HELPER]
      }
    }
  }
  foreach corner $corners {
    lappend files {*}[setting LIBERTY_$corner] [corner_setting ENGINE_SPEF $corner]
    if {[corner_setting TOP_SPEF $corner] ne "none"} {
      lappend files [corner_setting TOP_SPEF $corner]
    }
  }
  foreach file $files {
    if {![file isfile $file]} {
      lappend failures "missing file $file"
    }
  }
  if {[llength $failures] == 0} {
    set engines [engine_count [setting PACKAGE]]
  }

  # ==========================================================================
  # Sessions
  # ==========================================================================

  set sessions {}
  set running 0
  if {[llength $failures] == 0} {
    set queue {}
    foreach mode $modes {
      foreach corner $corners {
        lappend queue [list $mode $corner]
      }
    }
    while {[llength $queue] > 0 || $running > 0} {
      while {[llength $queue] > 0 && $running < [setting JOBS]} {
        launch {*}[lindex $queue 0]
        set queue [lrange $queue 1 end]
      }
      vwait running
    }
  }

  # Results
  set results {}
  foreach mode $modes {
    foreach corner $corners {
      if {![dict exists $sessions $mode,$corner]} {
        continue
      }
      set file [file join $folder $mode $corner result.tcl]
      set log [file join $folder $mode $corner session.log]
      if {![file isfile $file]} {
        set reason ""
        if {[file isfile $log]} {
          set stream [open $log r]
          regexp -line {^flat timing session: (.*)$} [read $stream] -> reason
          close $stream
        }
        lappend failures "$mode $corner: the session ended without a result, $reason (log $log)"
        continue
      }
      set stream [open $file r]
      set text [read $stream]
      close $stream
      set result [string range $text [string first "\n" $text] end]
      if {[catch {dict size $result}] || ![dict exists $result hold_tns] || ![dict exists $result inside]
          || ![dict exists $result arrival]} {
        lappend failures "$mode $corner: could not read $file"
        continue
      }
      dict set results $mode,$corner $result
      foreach failure [dict get $result failures] {
        lappend failures "$mode $corner: $failure"
      }
    }
  }

  # ==========================================================================
  # Checks
  # ==========================================================================

  dict for {key result} $results {
    lassign [split $key ,] mode corner
    foreach {name label} {setup_wns "setup slack" hold_wns "hold slack"} {
      if {[dict get $result $name] < 0} {
        lappend failures "$mode $corner: $label [ps [dict get $result $name]] ps"
      }
    }
    foreach side {setup hold} {
      foreach {category words} {into "into the engines" out "out of the engines"} {
        set slack [dict get $result $category $side slack]
        if {$slack ne "" && $slack < 0} {
          lappend failures "$mode $corner: $side slack [ps $slack] ps on a path $words"
        }
      }
      dict for {k sides} [dict get $result inside] {
        set slack [dict get $sides $side slack]
        if {$slack ne "" && $slack < 0} {
          lappend failures "$mode $corner: $side slack [ps $slack] ps inside engine $k"
        }
      }
    }
    if {![dict exists $result budget]} {
      lappend failures "$mode $corner: no engine input budget figure"
    } elseif {[dict get $result budget failing] > 0} {
      lappend failures "$mode $corner: [dict get $result budget failing] engine inputs arrive earlier than the\
        budget of [dict get $result budget budget] ps, the earliest at [dict get $result budget earliest] ps\
        ([dict get $result budget pin])"
    }
    dict for {k loop} [dict get $result loop] {
      if {[dict get $loop pins] == 0} {
        lappend failures "$mode $corner: engine $k has no loop endpoints"
      } elseif {[dict size [dict get $loop worst]] == 0} {
        lappend failures "$mode $corner: engine $k has no loop path"
      } else {
        set slack [dict get $loop worst slack]
        if {$slack < 0} {
          lappend failures "$mode $corner: engine $k loop path slack [ps $slack] ps is negative"
        }
      }
      if {[dict get $loop changed] > 0} {
        lappend failures "$mode $corner: an exception changes [dict get $loop changed] loop endpoints of engine $k"
      }
    }
  }

  # ==========================================================================
  # Summary
  # ==========================================================================

  set summary [open [file join $folder summary.txt] w]
  puts $summary "Flat timing of the top with every engine copy"
  puts $summary "Generated by scripts/flat_timing.tcl"
  puts $summary ""
  puts $summary [join [input_lines] "\n"]
  puts $summary ""

  # Tables, once any session has run
  if {[dict size $sessions] > 0} {
    # Slack table
    set row "%-6s %-6s %10s %10s %10s %10s %11s %11s %11s %11s %13s %13s"
    puts $summary "Slack in ps at each mode and corner. Into and out of count the paths through"
    puts $summary "the engines' pins, inside the worst path between two registers of one engine."
    puts $summary ""
    puts $summary [format $row mode corner setup_wns setup_tns hold_wns hold_tns \
      into_setup into_hold out_setup out_hold inside_setup inside_hold]
    dict for {key result} $results {
      lassign [split $key ,] mode corner
      set worst_inside {}
      foreach side {setup hold} {
        set slacks {}
        dict for {k sides} [dict get $result inside] {
          if {[dict get $sides $side slack] ne ""} {
            lappend slacks [dict get $sides $side slack]
          }
        }
        lappend worst_inside [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
      }
      puts $summary [format $row $mode $corner \
        [ps [dict get $result setup_wns]] [ps [dict get $result setup_tns]] \
        [ps [dict get $result hold_wns]] [ps [dict get $result hold_tns]] \
        [ps [dict get $result into setup slack]] [ps [dict get $result into hold slack]] \
        [ps [dict get $result out setup slack]] [ps [dict get $result out hold slack]] \
        [ps [lindex $worst_inside 0]] [ps [lindex $worst_inside 1]]]
    }
    puts $summary ""

    # Interface table, one for each mode
    foreach mode $modes {
      set keys [lmap corner $corners {expr {[dict exists $results $mode,$corner] ? "$mode,$corner" : [continue]}}]
      if {[llength $keys] == 0} {
        continue
      }
      puts $summary "Worst slack of each interface in mode $mode, in ps."
      puts $summary ""
      set row "%-13s[string repeat " %10s" [expr {2 * [llength $keys]}]]"
      set heads {}
      foreach key $keys {
        lappend heads "[lindex [split $key ,] 1]_setup" "[lindex [split $key ,] 1]_hold"
      }
      puts $summary [format $row interface {*}$heads]
      dict for {name entries} [dict get $results [lindex $keys 0] interfaces] {
        set cells {}
        foreach key $keys {
          foreach side {setup hold} {
            set slacks {}
            foreach entry [dict get $results $key interfaces $name] {
              if {[lindex $entry 0] eq $side && [dict get [lindex $entry 1] slack] ne ""} {
                lappend slacks [dict get [lindex $entry 1] slack]
              }
            }
            lappend cells [ps [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]]
          }
        }
        puts $summary [format $row $name {*}$cells]
      }
      puts $summary ""
    }

    # Engine input budget table
    puts $summary "Earliest data arrival at the engines' broadcast inputs (op_a, mult_b,"
    puts $summary "mult_b3) over every copy, in ps from the mean early clock"
    puts $summary "arrival at that copy's registers, against the minimum input delay that the"
    puts $summary "engine's SDC of the mode gives them. Each pin is listed in"
    puts $summary "MODE/CORNER/engine_inputs.rpt."
    puts $summary ""
    set row "%-6s %-7s %8s %8s %8s %8s  %s"
    puts $summary [format $row mode corner budget earliest pins below pin]
    dict for {key result} $results {
      lassign [split $key ,] mode corner
      if {[dict exists $result budget]} {
        set figures [dict get $result budget]
        puts $summary [format $row $mode $corner [dict get $figures budget] [dict get $figures earliest] \
          [dict get $figures pins] [dict get $figures failing] [dict get $figures pin]]
      }
    }
    puts $summary ""

    # Loop table
    set row "%-6s %8s %9s  %-28s %-28s %8s %9s %8s"
    set tables 0
    set loop_key ""
    dict for {key result} $results {
      lassign [split $key ,] mode corner
      if {$mode ne $loop_mode} {
        continue
      }
      if {[dict size [dict get $result loop]] != $engines} {
        lappend failures "$mode $corner: loop paths of [dict size [dict get $result loop]] engines, not $engines"
      }
      if {$corner ne $slow_corner} {
        continue
      }
      incr tables
      set loop_key $key
      puts $summary "Worst loop path of each engine in mode $mode at $corner, into the data pins"
      puts $summary "of the engine's loop group, in ps, as constrained and with the exceptions held"
      puts $summary "back. The delay counts from the startpoint's clock pin. The last column counts"
      puts $summary "the loop endpoints whose slack changes once the SDC's [dict get $result exceptions] exceptions,"
      puts $summary "held back at first, are applied. They are listed in $mode/$corner/exceptions.rpt."
      puts $summary ""
      puts $summary [format $row engine slack held_back startpoint endpoint delay endpoints changed]
      dict for {k loop} [dict get $result loop] {
        set worst [dict get $loop worst]
        if {[dict size $worst] == 0} {
          puts $summary [format $row $k - - "no loop path" - - 0 [dict get $loop changed]]
          continue
        }
        puts $summary [format $row $k [ps [dict get $worst slack]] [ps [dict get $loop withheld slack]] \
          [dict get $worst startpoint] [dict get $worst endpoint] [ps [dict get $worst delay]] \
          [dict get $loop endpoints] [dict get $loop changed]]
      }
      puts $summary ""
    }
    if {$tables == 0} {
      lappend failures "no loop table, since mode $loop_mode did not run at $slow_corner"
    }

    # Clock arrival tables
    puts $summary "Clock arrival in ps at the sinks of each clock, from its port through the"
    puts $summary "top's tree and, for the engines' registers, through each copy's own tree."
    puts $summary "Each sink counts midway between its early and late rising arrival. The top's"
    puts $summary "registers leave out the SRAM clock pins and the engine copies. all_sinks"
    puts $summary "joins the top's registers, the SRAM clock pins and the engines' registers,"
    puts $summary "and engine_clock_pins gives the arrival at each copy's clock pin."
    puts $summary ""
    set row "%-7s %-6s %-6s %-10s %-17s %6s %8s %8s %8s %8s"
    puts $summary [format $row arrival mode corner clock group sinks min max mean spread]
    dict for {key result} $results {
      lassign [split $key ,] mode corner
      dict for {clock figures} [dict get $result arrival] {
        dict for {group values} [dict get $figures groups] {
          puts $summary [format $row arrival $mode $corner $clock $group [dict get $values sinks] \
            [ps [dict get $values min]] [ps [dict get $values max]] [ps [dict get $values mean]] \
            [ps [dict get $values spread]]]
        }
      }
    }
    puts $summary ""

    puts $summary "Clock arrival in ps at each SRAM clock pin, midway between its early and"
    puts $summary "late rising arrival, and its distance from the mean of the top's registers."
    puts $summary ""
    set row "%-12s %-6s %-6s %-10s %-46s %8s %9s"
    puts $summary [format $row sram_arrival mode corner clock pin arrival from_mean]
    dict for {key result} $results {
      lassign [split $key ,] mode corner
      dict for {clock figures} [dict get $result arrival] {
        if {![dict exists $figures sram]} {
          continue
        }
        set mean [dict get $figures groups top_registers mean]
        dict for {pin value} [dict get $figures sram] {
          puts $summary [format $row sram_arrival $mode $corner $clock $pin [ps $value] [ps [expr {$value - $mean}]]]
        }
      }
    }
    puts $summary ""

    puts $summary "Mean clock arrival at the top's registers in ps, from which the port budgets"
    puts $summary "count: the mean of the early and of the late arrivals, and the mean of the"
    puts $summary "midway arrivals, as sign-off counts it. The flattened SDC's early and late"
    puts $summary "means follow, over the registers that scripts/handoff_sdc.tcl counts. The"
    puts $summary "engines' insertion delay is the mean arrival at a copy's registers less that"
    puts $summary "at its clock pin, least, mean and most over the copies."
    puts $summary ""
    set row "%-12s %-6s %-6s %-10s %9s %8s %8s %8s %9s %8s %9s %10s %11s %10s"
    puts $summary [format $row mean_arrival mode corner clock registers early late midway \
      sdc_early sdc_late sdc_count insert_min insert_mean insert_max]
    dict for {key result} $results {
      lassign [split $key ,] mode corner
      dict for {clock figures} [dict get $result arrival] {
        lassign [dict get $figures top_mean] early late midway count
        set sdc [list - - -]
        if {[dict exists $result means $clock]} {
          lassign [dict get $result means $clock] sdc_early sdc_late sdc_count
          set sdc [list [ps $sdc_early] [ps $sdc_late] $sdc_count]
        }
        set insertion [list - - -]
        if {[dict exists $figures copies]} {
          set delays [lmap {k copy} [dict get $figures copies] {dict get $copy insertion}]
          set insertion [list [ps [tcl::mathfunc::min {*}$delays]] \
            [ps [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]] [ps [tcl::mathfunc::max {*}$delays]]]
        }
        puts $summary [format $row mean_arrival $mode $corner $clock $count [ps $early] [ps $late] [ps $midway] \
          {*}$sdc {*}$insertion]
      }
    }
    puts $summary ""

    # Annotation and run times
    set row "%-6s %-6s %12s %8s %8s %10s %6s %6s %6s"
    puts $summary "Drivers without parasitics (all, those that drive a load, those annotated in"
    puts $summary "part), register clock pins that no rising clock edge reaches, whose registers"
    puts $summary "are untimed, and the seconds that each session took to read its inputs, to"
    puts $summary "time the loop paths and in all."
    puts $summary ""
    puts $summary [format $row mode corner unannotated driving partial unclocked read loop total]
    dict for {key session} $sessions {
      lassign [split $key ,] mode corner
      if {[dict exists $results $key]} {
        set result [dict get $results $key]
        set driving [dict get $result unannotated_loaded]
        puts $summary [format $row $mode $corner \
          [dict get $result unannotated] [expr {$driving eq "" ? "-" : $driving}] [dict get $result partial] \
          [lindex [dict get $result unclocked] 0] \
          [dict get $result time_read] [dict get $result time_loop] [dict get $session seconds]]
      } else {
        puts $summary [format $row $mode $corner - - - - - - [dict get $session seconds]]
      }
    }
    puts $summary ""
  }

  puts $summary "Wall time [expr {([clock milliseconds] - $started) / 1000}] s, [setting JOBS] sessions at once"
  puts $summary ""

  # Verdict
  if {[llength $failures] > 0} {
    foreach failure $failures {
      puts $summary "FAIL $failure"
    }
    puts $summary "flat timing: FAIL"
  } elseif {[setting TOP_STAGE] ne "finish" || [top_spef_missing]} {
    puts $summary "flat timing: DRAFT, no failure found on a top that is not finished"
  } else {
    puts $summary "flat timing: PASS"
  }
  close $summary

  # Reports of each session, and of the loop
  dict for {key result} $results {
    timing_report [file join $folder {*}[split $key ,]] $result
  }
  if {[info exists loop_key] && $loop_key ne ""} {
    set loop_failures [lsearch -all -inline -glob $failures "*loop*"]
    if {[llength $loop_failures] > 0} {
      set verdict "FAIL, [join $loop_failures {; }]"
    } elseif {[setting TOP_STAGE] ne "finish" || [top_spef_missing]} {
      set verdict "DRAFT, no failure found on a top that is not finished"
    } else {
      set verdict "PASS, every copy meets the clock with no exception on its loop"
    }
    loop_report $folder [dict get $results $loop_key] $verdict
  }

  # Console
  set stream [open [file join $folder summary.txt] r]
  puts [read $stream]
  close $stream
  if {[llength $failures] > 0} {
    exit 1
  }
}

# ============================================================================
# Start
# ============================================================================

# The script runs twice over. Started without a mode, it starts itself once
# for each mode and corner, since sign-off times each in a session of its
# own, and then judges their results.
if {[info exists ::env(FLAT_TIMING_MODE)]} {
  if {[catch session message]} {
    puts "flat timing session: $message"
    exit 1
  }
} elseif {[catch driver message]} {
  puts "flat timing: FAIL $message"
  exit 1
}
