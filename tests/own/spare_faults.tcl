# ============================================================================
# spare_faults.tcl : one spare misused, then the stage check
# ============================================================================

source flow/setup.tcl

set block [ord::get_db_block]
set spare [$block findInst spare_loop_0]
set tie_net [$block findNet spare_loop_tie_0_low]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0

# untied: the spare's input left open. read: its output drives the input of
# another spare. loaded: a register's scan input on the spare tie net.
# listed: the spare named in a used list, though still tied and unread.
switch $::env(SPARE_FAULT) {
  untied {
    [$spare findITerm A] disconnect
  }
  read {
    set load [$block findInst spare_loop_1]
    $load setDoNotTouch 0
    set net [odb::dbNet_create $block bad_spare_output]
    [$spare findITerm Y] connect $net
    [$load findITerm A] disconnect
    [$load findITerm A] connect $net
  }
  loaded {
    foreach inst [$block getInsts] {
      if {[$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $tie_net
        puts "spare_faults: [$inst getName] pin SI on [$tie_net getName]"
        break
      }
    }
  }
  listed {
    set ::spare_used_list $::env(FLOW_BUILD)/used.txt
    set stream [open $::spare_used_list w]
    puts $stream "spare_loop_0"
    close $stream
  }
  default {
    error "spare_faults: no fault $::env(SPARE_FAULT)"
  }
}

spares_record $::env(FLOW_BUILD)/$::env(SPARE_FAULT).spares
