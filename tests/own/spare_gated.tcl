# ============================================================================
# spare_gated.tcl : clock net check of a given spare list
# ============================================================================

source flow/setup.tcl

spares_check_list $::env(SPARE_LIST)
