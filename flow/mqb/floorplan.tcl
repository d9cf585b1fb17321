# ============================================================================
# floorplan.tcl : top outline, macros, taps, grid, pins and scan flops
# ============================================================================

source flow/setup.tcl
source flow/scan.tcl
source flow/fixed.tcl

# Scan twins first, so that the utilization counts their area. The swap makes
# new instances, so the constraints are read again to find them.
scan_swap $scan_keep_plain $scan_enable
read_sdc $::env(FLOW_SDC)

source flow/mqb/outline.tcl
source flow/mqb/macros.tcl

# ============================================================================
# Taps
# ============================================================================

# Rows are cut around the macros with the halo
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

source flow/mqb/pdn.tcl
source flow/mqb/pins.tcl
source flow/mqb/regions.tcl

source flow/save.tcl
