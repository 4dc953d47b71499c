# =============================================================================
# final_pre.tcl : M8 and M9 resistance for the final report
# =============================================================================

# The platform leaves M8 and M9 without resistance, which stops the flow's
# own IR analysis (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
