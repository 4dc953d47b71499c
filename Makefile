# =============================================================================
# Makefile : coloane_red flow, sign-off and model targets
# =============================================================================

NUM_CORES   := 4
DESIGN_JSON := design.json
WORK_HOME   := build/flow
RESULTS     := $(WORK_HOME)/results/asap7/coloane_red/base
KEYS        := $(WORK_HOME)/keys
SIGNOFF     := signoff/coloane_red.toml

export NUM_CORES

read_json   = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(DESIGN_JSON)
RTL_FILES  := $(shell $(read_json) files)

# The platform sets DONT_USE_CELLS itself, so the list must come from make's
# command line. DFFHQx4 has no scan twin. The platform's *xp* pattern also
# bars the HB hold cells. Freed from the clock tree on, they halved the hold
# buffers, but repair_design took them as wire repeaters too: in the first
# run of release 1.1 an HB1xp67 drove 105 um at 375 ps of slew, over the
# 320 ps limit. The stock list stays.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(WORK_HOME) DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE)'

# Clock tree and routing run on twelve threads, one such run at a time.
BACKEND_CORES := 12
ORFS_BACKEND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/backend.mk \
       WORK_HOME=$(WORK_HOME) DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(BACKEND_CORES) \
       DONT_USE_CELLS='$(DONT_USE)'

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: all synth floorplan gp place cts grt route final eco signoff check-floorplan check-flow timing early \
        bench model cases clean-flow FORCE

all: place

# =============================================================================
# Flow stages
# =============================================================================

# Each stage has a key file holding the hash of its inputs, rewritten only
# when that hash changes. Stages depend on keys, so they rerun when content
# changes and never for a date alone. ORFS's own date checks are bypassed
# through its do- targets.
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

SYNTH_INPUTS     = $(DESIGN_JSON) $(RTL_FILES) constraints/func.sdc flow/flow.sdc flow/config.mk
FLOORPLAN_INPUTS = $(KEYS)/synth.key $(RESULTS)/1_2_yosys.v flow/config.mk flow/outline.tcl \
                   flow/floorplan.tcl flow/macro_place.tcl flow/pdn.tcl flow/scan_swap.tcl
GP_INPUTS        = $(KEYS)/floorplan.key flow/config.mk flow/global_place_post.tcl flow/spare_cells.tcl \
                   flow/scan_stitch.tcl flow/scan_chains.tcl
PLACE_INPUTS     = $(KEYS)/gp.key flow/config.mk flow/detail_place_post.tcl
CTS_INPUTS       = $(KEYS)/place.key flow/backend.mk flow/set_rc.tcl flow/cts_pre.tcl flow/cts_post.tcl \
                   flow/scan_chains.tcl flow/clock_balance.tcl
GRT_INPUTS       = $(KEYS)/cts.key flow/backend.mk flow/set_rc.tcl flow/grt_post.tcl
ROUTE_INPUTS     = $(KEYS)/grt.key flow/backend.mk
FINAL_INPUTS     = $(KEYS)/route.key flow/backend.mk flow/final_pre.tcl
ECO_INPUTS       = $(KEYS)/final.key flow/backend.mk flow/set_rc.tcl flow/eco.tcl flow/eco_vt.tcl constraints/func.sdc

$(KEYS)/synth.key: FORCE
	$(call write_key,$(SYNTH_INPUTS),$(DONT_USE))

$(KEYS)/floorplan.key: $(KEYS)/synth.done FORCE
	$(call write_key,$(FLOORPLAN_INPUTS))

$(KEYS)/gp.key: $(KEYS)/floorplan.done FORCE
	$(call write_key,$(GP_INPUTS))

$(KEYS)/place.key: $(KEYS)/gp.done FORCE
	$(call write_key,$(PLACE_INPUTS))

$(KEYS)/cts.key: $(KEYS)/place.done FORCE
	$(call write_key,$(CTS_INPUTS))

$(KEYS)/grt.key: $(KEYS)/cts.done FORCE
	$(call write_key,$(GRT_INPUTS))

$(KEYS)/route.key: $(KEYS)/grt.done FORCE
	$(call write_key,$(ROUTE_INPUTS))

$(KEYS)/final.key: $(KEYS)/route.done FORCE
	$(call write_key,$(FINAL_INPUTS))

$(KEYS)/eco.key: $(KEYS)/final.done FORCE
	$(call write_key,$(ECO_INPUTS))

$(KEYS)/synth.done: $(KEYS)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# The outline is sized from the synthesized netlist before ORFS reads it.
$(KEYS)/floorplan.done: $(KEYS)/floorplan.key
	SYNTH_ODB=$(RESULTS)/1_synth.odb OUTLINE_FILE=$(WORK_HOME)/outline.mk $(OPENROAD) flow/outline.tcl
	$(ORFS) do-floorplan
	touch $@

$(KEYS)/gp.done: $(KEYS)/gp.key
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(KEYS)/place.done: $(KEYS)/place.key
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(KEYS)/cts.done: $(KEYS)/cts.key
	$(ORFS_BACKEND) do-4_1_cts do-4_cts
	touch $@

$(KEYS)/grt.done: $(KEYS)/grt.key
	$(ORFS_BACKEND) do-5_1_grt
	touch $@

$(KEYS)/route.done: $(KEYS)/route.key
	$(ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final database, netlist, SPEF and GDS
$(KEYS)/final.done: $(KEYS)/final.key
	$(ORFS_BACKEND) do-finish do-gds
	touch $@

# Sign-off ECO on the final database, written as the eco variant, then its
# GDS by the flow's own merge step. The ECO runs again in a new session after
# each cell that it lists with a pin the router could not reach, four at most.
# Functional setup that the extracted result still misses is then repaired
# by threshold-voltage swaps, which leave every wire as routed (eco_vt.tcl).
$(KEYS)/eco.done: $(KEYS)/eco.key
	rm -f $(ECO_RESULTS)/7_eco_no_access.txt
	for attempt in 1 2 3 4 5; do \
	  $(ORFS_BACKEND) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	    ECO_SOURCE=$(CURDIR)/$(RESULTS) ECO_SOURCE_REPORTS=$(CURDIR)/$(WORK_HOME)/reports/asap7/coloane_red/base \
	    ECO_FUNC_SDC=$(CURDIR)/constraints/func.sdc && break; \
	  grep -q "the ECO runs again" $(WORK_HOME)/logs/asap7/coloane_red/eco/7_eco.log || exit 1; \
	  test $$attempt -lt 5 || exit 1; \
	done
	$(ORFS_BACKEND) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=7_eco_vt \
	  ECO_FUNC_SDC=$(CURDIR)/constraints/func.sdc
	$(ORFS_BACKEND) FLOW_VARIANT=eco do-gds
	touch $@

synth:     $(KEYS)/synth.done
floorplan: $(KEYS)/floorplan.done
gp:        $(KEYS)/gp.done
place:     $(KEYS)/place.done
cts:       $(KEYS)/cts.done
grt:       $(KEYS)/grt.done
route:     $(KEYS)/route.done
final:     $(KEYS)/final.done
eco:       $(KEYS)/eco.done

clean-flow:
	rm -rf $(WORK_HOME)

# =============================================================================
# Checks
# =============================================================================

# Checks run on the database of STAGE: place by default, gp in CI.
STAGE ?= place
STAGE_DB_floorplan := $(RESULTS)/2_floorplan.odb
STAGE_DB_gp        := $(RESULTS)/3_3_place_gp.odb
STAGE_DB_place     := $(RESULTS)/3_place.odb
STAGE_DB_cts       := $(RESULTS)/4_cts.odb
STAGE_DB_grt       := $(RESULTS)/5_1_grt.odb
STAGE_DB_route     := $(RESULTS)/5_route.odb
STAGE_DB_final     := $(RESULTS)/6_final.odb
STAGE_DB           := $(STAGE_DB_$(STAGE))

check-floorplan: $(STAGE)
	CHECK_DB=$(STAGE_DB) CHECK_STAGE=$(STAGE) $(OPENROAD) scripts/check_floorplan.tcl

# ORFS's run target gives the script its corners and paths, and drops the exit
# status in a pipe, so the verdict is read from the log.
check-flow: $(STAGE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow CHECK_DB=$(notdir $(STAGE_DB))
	grep -q '^check_flow: all checks pass' $(WORK_HOME)/logs/asap7/coloane_red/base/check_flow.log

# Timing of one mode with placement parasitics: make timing MODE=shift
MODE ?= func
timing: $(STAGE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(MODE)_$(STAGE) \
	  CHECK_DB=$(notdir $(STAGE_DB)) TIMING_SDC=$(CURDIR)/constraints/$(MODE).sdc

early: $(STAGE)
	signoff run $(SIGNOFF) --early $(STAGE_DB) --out $(WORK_HOME)/early

bench:
	signoff run $(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# Targets that sign-off does not measure (own-checks)
-include scripts/checks.mk

# Hand-off views of the final database (views)
-include scripts/views.mk

# =============================================================================
# Sign-off
# =============================================================================

# Release 1.3's full run to its ECO database, its sign-off, own checks and
# views, then release 1.4's metal-only ECO on that database with its own
# sign-off, checks and the hand-off views (eco/status.mk). Every part runs;
# the target fails if any of them failed. SIGNOFF_ARGS=--record renews
# runs/signoff.csv after a change that moves the figures.
SIGNOFF_OUT  := build/signoff/coloane_red
SIGNOFF_ARGS ?=

ECO_RESULTS  := $(WORK_HOME)/results/asap7/coloane_red/eco

signoff: eco
	@status=0; \
	signoff run $(SIGNOFF) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECKS_RESULTS=$(ECO_RESULTS) || status=1; \
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_OUT=$(R13_VIEWS) || status=1; \
	$(MAKE) --no-print-directory status-signoff || status=1; \
	exit $$status

# =============================================================================
# Models
# =============================================================================

model:
	$(MAKE) -C model/protocol

cases:
	python3 model/reference/gen_cases.py

FORCE:

# Release 1.4, a metal-only ECO on release 1.3
include eco/status.mk

-include ci.mk

