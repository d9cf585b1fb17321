# ============================================================================
# mqb_spares_used.txt : spare cells that the register port repair uses
# ============================================================================

# One spare a line, by its name in the spare list
spare_register_port_0
spare_register_port_2
spare_register_port_4
spare_register_port_5
spare_register_port_10
spare_register_port_12
spare_register_port_13
spare_register_port_14
spare_register_port_17
spare_register_port_30
spare_register_port_32
