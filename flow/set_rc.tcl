# =============================================================================
# set_rc.tcl : layer RC with clock wires on M5 and M6
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is a thin lower layer. The tree's
# trunk runs on M5 and M6, at 12 to 19 ohm/um.
set_wire_rc -clock -layers {M5 M6}
