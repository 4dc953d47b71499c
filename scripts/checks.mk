# =============================================================================
# checks.mk : targets of the project's own checks
# =============================================================================

# The latest database of the flow is checked, the placed one at the least.
# Only the final one has a SPEF, and the clock report needs a tree.
CHECKS_RESULTS  ?= build/flow/results/asap7/coloane_red/base
CHECKS_LATEST    = $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb)))
CHECKS_DB       ?= $(or $(CHECKS_LATEST),$(CHECKS_RESULTS)/3_place.odb)
CHECKS_CLOCK_DB ?= $(or $(CHECKS_LATEST),$(CHECKS_RESULTS)/4_cts.odb)
CHECKS_SPEF     ?= $(if $(filter %/6_final.odb,$(CHECKS_DB)),$(wildcard $(CHECKS_RESULTS)/6_final.spef))
CHECKS_NETLIST  ?=
CHECKS_SDC      ?= constraints/func.sdc
CHECKS_THREADS  ?= 4
CHECKS_WORK     ?= build/checks
CHECKS_DESIGN   ?= design.json

CHECKS_OPENROAD    = timeout 1200 openroad -no_init -threads $(CHECKS_THREADS) -exit
CHECKS_NETLIST_ARG = $(if $(CHECKS_NETLIST),--netlist $(CHECKS_NETLIST))
CHECKS_SPEF_ARG    = $(if $(CHECKS_SPEF),--spef $(CHECKS_SPEF))

OWN_CHECKS = check-reset-x check-outline check-gated check-vt check-scan check-clock check-power check-spares

.PHONY: own-checks $(OWN_CHECKS) router-markers

# Every check runs, and the target fails if any of them failed.
own-checks:
	@status=0; for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; exit $$status

# The RTL, or the netlist of a database when one is given, with a list of
# flip-flops that must be known at the end of reset
CHECKS_RESET_DB    ?=
CHECKS_RESET_KNOWN ?=
CHECKS_RESET_ARGS   = $(if $(CHECKS_RESET_DB),--db $(CHECKS_RESET_DB)) $(if $(CHECKS_RESET_KNOWN),--known $(CHECKS_RESET_KNOWN))

check-reset-x:
	scripts/reset_x_sim --design $(CHECKS_DESIGN) --work $(CHECKS_WORK)/reset_x $(CHECKS_RESET_ARGS)

# Utilization of the L and the notch keep-outs on the checked database; the
# synthesis and floorplan databases come from the base variant.
check-outline:
	CHECK_DB=$(CHECKS_DB) CHECK_STAGE=final CHECK_STAGES_DIR=build/flow/results/asap7/coloane_red/base \
	  $(CHECKS_OPENROAD) scripts/check_floorplan.tcl

check-gated:
	CHECK_DB=$(CHECKS_DB) $(CHECKS_OPENROAD) scripts/gated_share.tcl

check-vt:
	CHECK_DB=$(CHECKS_DB) $(CHECKS_OPENROAD) scripts/vt_share.tcl

check-scan:
	scripts/scan_shift_sim --db $(CHECKS_DB) $(CHECKS_NETLIST_ARG) --work $(CHECKS_WORK)/scan

check-clock:
	@status=0; for corner in slow fast; do \
	  CHECK_DB=$(CHECKS_CLOCK_DB) CHECK_SDC=$(CHECKS_SDC) CHECK_SPEF=$(CHECKS_SPEF) CHECK_CORNER=$$corner \
	    $(CHECKS_OPENROAD) scripts/clock_report.tcl || status=1; \
	done; exit $$status

# Power by group on the same database and activity, after the ratios
check-power:
	scripts/power_ratio --db $(CHECKS_DB) --sdc $(CHECKS_SDC) $(CHECKS_NETLIST_ARG) $(CHECKS_SPEF_ARG) --work $(CHECKS_WORK)/power
	POWER_DB=$(CHECKS_DB) POWER_SDC=$(CHECKS_SDC) POWER_SPEF=$(CHECKS_SPEF) POWER_VCD_DIR=$(CHECKS_WORK)/power \
	  POWER_RUNS="workload idle load25" $(CHECKS_OPENROAD) scripts/power_groups.tcl > $(CHECKS_WORK)/power/groups.log
	grep '^POWER' $(CHECKS_WORK)/power/groups.log

# Spare cells of the checked database against the spare stage's report, and
# against the ECO's list of used spares when one is given
CHECKS_SPARE_REPORT   ?= build/flow/reports/asap7/coloane_red/base/spare_cells.rpt
CHECKS_SPARE_USED     ?=
CHECKS_SPARE_USED_ARG  = $(if $(CHECKS_SPARE_USED),--used $(CHECKS_SPARE_USED))

check-spares:
	timeout 1200 openroad -python -no_init -exit scripts/check_spares.py --db $(CHECKS_DB) --report $(CHECKS_SPARE_REPORT) \
	  $(CHECKS_SPARE_USED_ARG)

# Classes of the ECO router's last markers, each checked again on the written
# database by the router's own checker. Not part of own-checks: it takes
# about eight minutes and 7 GB.
MARKERS_DIR    := build/checks/markers
MARKERS_DB     := build/flow/results/asap7/coloane_red/eco/6_final.odb
MARKERS_REPORT := build/flow/reports/asap7/coloane_red/eco/7_eco_drc.rpt

router-markers:
	mkdir -p $(MARKERS_DIR)
	CHECK_DB=$(MARKERS_DB) MARKERS_LISTING=$(MARKERS_DIR)/listing.txt MARKERS_DRC=$(MARKERS_DIR)/final.rpt \
	  $(CHECKS_OPENROAD) scripts/router_markers.tcl > $(MARKERS_DIR)/listing.log
	python3 scripts/router_markers.py $(MARKERS_REPORT) $(MARKERS_DIR)/listing.txt --final $(MARKERS_DIR)/final.rpt
