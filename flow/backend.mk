# =============================================================================
# backend.mk : ORFS settings from clock tree to GDS
# =============================================================================

# Stages up to detailed placement read config.mk alone, so their databases
# stay valid when only these settings change.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock wires are estimated on M5 and M6 from the clock tree on.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/set_rc.tcl

# =============================================================================
# Clock tree
# =============================================================================

export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_post.tcl

# The port budgets follow the built tree, so the stock repair, which runs on
# the SDC as placed, is skipped and cts_post.tcl repairs after reading the
# SDC again. SDC_FILE is no longer set in that hook.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE           = $(SDC_FILE)

export MACRO_GATE_CELL        = ICGx4_ASAP7_75t_R
export MACRO_CLOCK_BUFFER     = BUFx12f_ASAP7_75t_L

# =============================================================================
# Global routing
# =============================================================================

export MIN_CLK_ROUTING_LAYER  = M4

# =============================================================================
# Detailed routing
# =============================================================================

export DETAILED_ROUTE_END_ITERATION = 64

# =============================================================================
# Final report
# =============================================================================

export PRE_FINAL_REPORT_TCL   = $(PROJECT_DIR)/flow/final_pre.tcl
