# ============================================================================
# spare_resized.tcl : one spare inverter resized, then the stage check
# ============================================================================

source flow/setup.tcl

set spare [[ord::get_db_block] findInst spare_loop_0]
$spare setDoNotTouch 0
$spare swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
puts "spare_resized: [$spare getName] is now [[$spare getMaster] getName]"

spares_record $::env(FLOW_BUILD)/resized.spares
