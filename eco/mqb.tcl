# ============================================================================
# mqb.tcl : register port repair in metal on release 1.3
# ============================================================================

# Every cell of release 1.3 keeps its master and place, and only wires
# change: the gates of eco/mqb_rtl.patch come from the spares of the
# register port's cluster.

source flow/setup.tcl

set block [ord::get_db_block]
set ::spare_used_list $::env(ECO_SPARES_USED)
set touched {}

# ============================================================================
# Queries
# ============================================================================

# Instance of a name, which must exist
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Net on a pin of an instance, which must be connected
proc eco_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is on no net"
  }
  return $net
}

# The one input of a net on a master that matches a pattern, as its
# instance and pin, optionally only on a given pin
proc eco_load {net pattern {pin *}} {
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match $pattern [[$inst getMaster] getName]]
        && [string match $pin [[$term getMTerm] getName]]} {
      lappend found $term
    }
  }
  if {[llength $found] != 1} {
    error "eco: net [$net getName] has [llength $found] loads on $pattern/$pin"
  }
  return [lindex $found 0]
}

# Output net of an instance
proc eco_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  error "eco: [$inst getName] has no output"
}

# Free spare of a master in a cluster, nearest a point in microns
proc eco_spare {cluster master x y} {
  set best NULL
  set best_distance 0
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$::spare_prefix${cluster}_*" [$inst getName]] || [[$inst getMaster] getName] ne $master
        || [dict exists $::eco_used [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free $master in cluster $cluster"
  }
  dict set ::eco_used [$best getName] 1
  $best setDoNotTouch 0
  return $best
}
set eco_used {}

# Polarity of a net against a root net, through buffers and inverters: 1
# where it equals the root, 0 where it is the complement
proc eco_reset_polarity {net root} {
  set polarity 1
  while {$net ne $root} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      error "eco: [$net getName] is driven by $master, off the tree of [$root getName]"
    }
    if {[string match INV* $master]} {
      set polarity [expr {1 - $polarity}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return $polarity
}

# A pin that must be on a given net before the repair moves it
proc eco_expect {inst pin net} {
  if {[eco_net $inst $pin] ne $net} {
    error "eco: [$inst getName]/$pin is on [[eco_net $inst $pin] getName], not [$net getName]"
  }
}

# Moves a pin to a net, and notes both nets for rerouting
proc eco_connect {inst pin net} {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  set kept_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term connect $net
  $net setDoNotTouch $kept
  $inst setDoNotTouch $kept_inst
  dict set ::touched [$net getName] $net
  puts "eco: [$inst getName]/$pin from [expr {$old eq {NULL} ? {no net} : [$old getName]}] to [$net getName]"
}

# A new net on the output of a spare
proc eco_drive {inst name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  dict set ::touched $name $net
  return $net
}

# ============================================================================
# Design nets
# ============================================================================

global_route -start_incremental

# Register port inputs and the internal fabric reset
set address_in_reset [eco_inst {u_ahb.address_in_reset_q$_DFF_P_}]
set reset_bypass     [eco_inst u_fabric_rst_sync.u_bypass]
set not_in_reset     [eco_net $address_in_reset QN]
set reset_n          [eco_output $reset_bypass]
set reset_inverted   [eco_output [[eco_load $reset_n INV*] getInst]]

# The gate that accepts a transfer of word size outside the reset
set accept_gate      [[eco_load $not_in_reset AND4* D] getInst]

# Job control flops
set ack_last         [eco_inst {u_ahb.ack_last_q$_SDFF_PP1_}]
set job              [eco_inst {u_ahb.job_q$_SDFFE_PP0P_}]
set reset_state      [eco_inst {u_ahb.u_core_reset_sync.stage[1]$_SDFF_PP1_}]
set request          [eco_inst {u_ahb.req_q$_SDFFE_PP0P_}]
set write_enable     [eco_inst {u_ahb.coord_wen_q$_SDFF_PP0_}]

set ack_sync         [eco_inst {u_ahb.u_ack_sync.stage[1]$_SDFF_PP1_}]
set filled           [eco_inst {u_ahb.fill_q[2]$_SDFF_PP0_}]
set ack_sync_inverted [eco_net $ack_sync QN]
set fill_inverted    [eco_net $filled QN]

set ack_last_high    [eco_output [[eco_load [eco_net $ack_last QN] INV*] getInst]]
set job_inverted     [eco_net $job QN]
set job_high         [eco_output [[eco_load $job_inverted INV*] getInst]]
set fill_high        [eco_output [[eco_load $fill_inverted INV*] getInst]]

# The gate of a normal end, the busy gate and the gate of an aborted end,
# each the one of its master on the previous acknowledge
set end_gate         [[eco_load $ack_last_high AND4*] getInst]
set busy_gate        [[eco_load $ack_last_high OR2*] getInst]
set aborted_gate     [[eco_load $ack_last_high AO32* B2] getInst]
foreach {gate pin net} [list $end_gate A [eco_net $reset_state QN] $end_gate B $ack_sync_inverted \
                             $end_gate C $ack_last_high $end_gate D $fill_high \
                             $busy_gate A $ack_last_high $busy_gate B $job_high \
                             $aborted_gate B1 $fill_high $aborted_gate B2 $ack_last_high] {
  eco_expect $gate $pin $net
}

# The reset terms of the request's and the write enable's next state: the
# request's gate takes ~rst_n on A1, the write enable's gate rst_n on A,
# each through the buffers of the port's reset
set request_inverter [[[eco_net $request D] getFirstOutput] getInst]
set request_gate     [[[eco_net $request_inverter A] getFirstOutput] getInst]
set write_gate       [[[eco_net $write_enable D] getFirstOutput] getInst]
foreach {gate pin pattern polarity} [list $request_gate A1 OA33* 1 $write_gate A AND2* 0] {
  if {![string match $pattern [[$gate getMaster] getName]]} {
    error "eco: [$gate getName] is [[$gate getMaster] getName], not $pattern"
  }
  if {[eco_reset_polarity [eco_net $gate $pin] $reset_inverted] != $polarity} {
    error "eco: [$gate getName]/$pin is not the reset of polarity $polarity"
  }
}

# Register port centre, where the gates of the repair take their spares
lassign [$end_gate getLocation] centre_x centre_y
set centre_x [ord::dbu_to_microns $centre_x]
set centre_y [ord::dbu_to_microns $centre_y]

# ============================================================================
# Refusal once the internal reset is active
# ============================================================================

# in_reset = address_in_reset_q | ~rst_n, and the accept gate takes its
# complement where it took ~address_in_reset_q
set in_reset_gate [eco_spare register_port NAND2x1_ASAP7_75t_L $centre_x $centre_y]
eco_connect $in_reset_gate A $not_in_reset
eco_connect $in_reset_gate B $reset_n
set in_reset_net [eco_drive $in_reset_gate eco_in_reset]

set not_in_reset_gate [eco_spare register_port INVx2_ASAP7_75t_L $centre_x $centre_y]
eco_connect $not_in_reset_gate A $in_reset_net
set not_in_reset_net [eco_drive $not_in_reset_gate eco_not_in_reset]

eco_connect $accept_gate D $not_in_reset_net

# ============================================================================
# Late reset of the request and the coordinate write enable
# ============================================================================

# rst_held_q, clocked beside job_q and stitched into the chain after req_q
set held_flop [eco_spare register_port SDFHx1_ASAP7_75t_L $centre_x $centre_y]
eco_connect $held_flop D $reset_n
eco_connect $held_flop CLK [eco_net $job CLK]
eco_connect $held_flop SE [eco_net $job SE]
eco_connect $held_flop SI [eco_net $job SI]
set held_inverted [eco_drive $held_flop eco_rst_held_q_n]

# late_rst_n = rst_n | rst_held_q, and its complement
set late_gate [eco_spare register_port NAND2x1_ASAP7_75t_L $centre_x $centre_y]
eco_connect $late_gate A $reset_inverted
eco_connect $late_gate B $held_inverted
set late_net [eco_drive $late_gate eco_late_rst_n]

set late_inverter [eco_spare register_port INVx2_ASAP7_75t_L $centre_x $centre_y]
eco_connect $late_inverter A $late_net
set late_inverted [eco_drive $late_inverter eco_late_rst]

eco_connect $write_gate A $late_net
eco_connect $request_gate A1 $late_inverted

# ============================================================================
# End judged one fabric cycle after it is seen
# ============================================================================

# end_seen = filled & ack_last_q & ~ack_sync, from the flops' inverted
# outputs
set seen_part [eco_spare register_port NOR2x1_ASAP7_75t_L $centre_x $centre_y]
eco_connect $seen_part A $fill_inverted
eco_connect $seen_part B [eco_net $ack_last QN]
set seen_part_net [eco_drive $seen_part eco_end_seen_part]

set seen_gate [eco_spare register_port NAND2x1_ASAP7_75t_L $centre_x $centre_y]
eco_connect $seen_gate A $seen_part_net
eco_connect $seen_gate B $ack_sync_inverted
set end_seen_inverted_now [eco_drive $seen_gate eco_end_seen_n]

set seen_inverter [eco_spare register_port INVx2_ASAP7_75t_L $centre_x $centre_y]
eco_connect $seen_inverter A $end_seen_inverted_now
set end_seen [eco_drive $seen_inverter eco_end_seen]

# end_seen_q, clocked beside job_q and stitched into the chain after
# rst_held_q
set end_flop [eco_spare register_port SDFHx1_ASAP7_75t_L $centre_x $centre_y]
eco_connect $end_flop D $end_seen
eco_connect $end_flop CLK [eco_net $job CLK]
eco_connect $end_flop SE [eco_net $job SE]
eco_connect $end_flop SI $held_inverted
set end_seen_inverted [eco_drive $end_flop eco_end_seen_q_n]
eco_connect $job SI $end_seen_inverted

set end_seen_buffer [eco_spare register_port INVx2_ASAP7_75t_L $centre_x $centre_y]
eco_connect $end_seen_buffer A $end_seen_inverted
set end_seen_high [eco_drive $end_seen_buffer eco_end_seen_q]

# end_normal = end_seen_q & ~ack_sync & ~core_reset_sync: the normal end
# gate takes end_seen_q where it took the previous acknowledge and the
# refill count
eco_connect $end_gate C $end_seen_high
eco_connect $end_gate D $end_seen_high

# The aborted end's seen term becomes end_seen_q
eco_connect $aborted_gate B1 $end_seen_high
eco_connect $aborted_gate B2 $end_seen_high

# busy = job_q | ack_last_q | end_seen_q, on the busy gate's job input
set busy_part [eco_spare register_port NAND2x1_ASAP7_75t_L $centre_x $centre_y]
eco_connect $busy_part A $job_inverted
eco_connect $busy_part B $end_seen_inverted
set busy_part_net [eco_drive $busy_part eco_busy_part]
eco_connect $busy_gate B $busy_part_net

# ============================================================================
# Routing of the touched nets
# ============================================================================

# Every spare that the repair took must be on the committed list
set listed {}
set stream [open $::spare_used_list r]
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] && ![string match #* [lindex $words 0]]} {
    dict set listed [lindex $words 0] 1
  }
}
close $stream
if {[lsort [dict keys $listed]] ne [lsort [dict keys $eco_used]]} {
  error "eco: the repair took [lsort [dict keys $eco_used]], and $::spare_used_list lists [lsort [dict keys $listed]]"
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

set reports $::env(FLOW_BUILD)/reports/finish
file mkdir $reports
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route_iterations
set markers [pnr_mend_markers]
puts "eco: $markers router markers remain"

# ============================================================================
# Supplies, extraction and reports
# ============================================================================

source flow/supply.tcl

extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $::env(FLOW_BUILD)/finish.spef
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_BUILD)/finish.spef
}
flow_read_constraints

source flow/save.tcl
