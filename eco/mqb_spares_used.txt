# ============================================================================
# mqb_spares_used.txt : spare cells that the register port repair uses
# ============================================================================

# One spare a line, by its name in the spare list
spare_register_port_12
spare_register_port_19
spare_register_port_32
spare_register_port_17
spare_register_port_4
spare_register_port_13
