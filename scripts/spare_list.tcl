# ============================================================================
# spare_list.tcl : spare list of a finished database
# ============================================================================

source flow/setup.tcl

spares_record $::env(FLOW_BUILD)/[file rootname [file tail $::env(FLOW_INPUT)]].spares
