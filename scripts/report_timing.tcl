# =============================================================================
# report_timing.tcl : placed timing in one mode at both corners
# =============================================================================

# Run through ORFS's run target with CHECK_DB (database in the results folder)
# and TIMING_SDC (the mode's SDC). Wires are estimated from placement.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Slack over both corners. Setup binds at slow and hold at fast, as the paths
# below show.
report_wns -max
report_tns -max
report_wns -min
report_tns -min
puts "setup violations: [sta::endpoint_violation_count max]"

# =============================================================================
# Worst paths
# =============================================================================

# One line for each of the worst setup endpoints, then the full worst paths.
report_checks -corner slow -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -violators
