# =============================================================================
# flow.sdc : functional constraints with scan_en free, for ORFS
# =============================================================================

source $::env(FUNC_SDC)

# Leave scan_en free in the flow, so that the shift paths into SI and the
# clock gates' SE pins are timed and get hold repair. Sign-off holds it in
# each mode by case analysis.
unset_case_analysis [get_ports scan_en]
