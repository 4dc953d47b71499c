# =============================================================================
# views.mk : hand-off views of the block for the switch top
# =============================================================================

# Inputs: release 1.4's final database, and its GDS.
VIEWS_RESULTS ?= build/flow/results/asap7/coloane_red/status
VIEWS_DB      ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_OUT     ?= build/views
VIEWS_WORK    ?= $(VIEWS_OUT)/work
VIEWS_LOGS    ?= $(VIEWS_OUT)/logs

VIEWS_CORNERS      ?= SS TT FF
VIEWS_MODES        ?= func shift
VIEWS_MODEL_MODE   ?= func
VIEWS_MACROS       ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' design.json)

# M8 and M9 carry the supply grid only, and the M9 straps are the pins.
VIEWS_GRID_LAYERS  ?= M8 M9
VIEWS_SUPPLY_LAYER ?= M9

# Mode whose SDC is read back at each corner, and the port path timed on the
# model and on the netlist
VIEWS_READ_MODE_SS ?= func
VIEWS_READ_MODE_TT ?= shift
VIEWS_READ_MODE_FF ?= func
VIEWS_PATH_PORT    ?= egr_ready
VIEWS_PATH_CORNER  ?= SS

VIEWS_THREADS  ?= 4
VIEWS_OPENROAD  = timeout 1200 openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA       = timeout 1200 sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_PYTHON    = timeout 600 $(or $(PYTHON_EXE),python3)

VIEWS_START := $(shell date +%s)

VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) VIEWS_WORK=$(VIEWS_WORK) \
            VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_MACROS='$(VIEWS_MACROS)' \
            VIEWS_GRID_LAYERS='$(VIEWS_GRID_LAYERS)' VIEWS_SUPPLY_LAYER=$(VIEWS_SUPPLY_LAYER)

VIEWS_SPEF  = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/coloane_red_$(corner).spef)
VIEWS_SDC   = $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/coloane_red_$(mode).sdc)
VIEWS_LIB   = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/coloane_red_$(corner).lib)
VIEWS_FILES = $(VIEWS_OUT)/coloane_red.gds $(VIEWS_OUT)/coloane_red.lef $(VIEWS_OUT)/coloane_red.v \
              $(VIEWS_OUT)/coloane_red_physical.v $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIB)
VIEWS_READS = $(VIEWS_WORK)/gds.ok $(VIEWS_WORK)/lef.ok $(VIEWS_WORK)/netlist.ok \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/timing_$(corner).ok $(VIEWS_WORK)/liberty_$(corner).ok) \
              $(VIEWS_WORK)/path_netlist_$(VIEWS_PATH_CORNER).txt

VIEWS_COMMON = scripts/views/common.tcl

.PHONY: views clean-views

# Each step writes its own log. Its summary lines are shown, and on failure
# the end of the log, with the target removed so that it is built again.
define views_step
	@mkdir -p $(VIEWS_OUT) $(VIEWS_WORK) $(VIEWS_LOGS)
	@echo "views: $(1)"
	@$(2) > $(VIEWS_LOGS)/$(1).log 2>&1 || { rm -f $@; tail -n 20 $(VIEWS_LOGS)/$(1).log; \
	  echo "views: $(1) failed, see $(VIEWS_LOGS)/$(1).log"; exit 1; }
	@grep -E '^[a-z_]+: ' $(VIEWS_LOGS)/$(1).log | sed 's/^/  /' || true
endef

# =============================================================================
# Views
# =============================================================================

$(VIEWS_OUT)/coloane_red.gds: $(VIEWS_GDS)
	$(call views_step,gds,cp -f $(VIEWS_GDS) $@)

$(VIEWS_WORK)/abstract.done: $(VIEWS_DB) scripts/views/abstract.tcl
	$(call views_step,abstract,env $(VIEWS_ENV) $(VIEWS_OPENROAD) scripts/views/abstract.tcl)
	@touch $@

$(VIEWS_WORK)/netlist.done: $(VIEWS_DB) scripts/views/netlist.tcl $(VIEWS_COMMON)
	$(call views_step,netlist,env $(VIEWS_ENV) $(VIEWS_OPENROAD) scripts/views/netlist.tcl)
	@touch $@

$(VIEWS_WORK)/spef.done: $(VIEWS_DB) scripts/views/extract.tcl
	$(call views_step,extract,env $(VIEWS_ENV) $(VIEWS_OPENROAD) scripts/views/extract.tcl)
	@touch $@

# Every corner in one session: the port budgets count from the register
# nearest the mean clock arrival at all of them.
$(VIEWS_OUT)/coloane_red_%.sdc: constraints/%.sdc $(VIEWS_WORK)/spef.done $(VIEWS_DB) scripts/views/sdc.tcl $(VIEWS_COMMON)
	$(call views_step,sdc_$*,env $(VIEWS_ENV) VIEWS_MODE=$* VIEWS_SDC=$< $(VIEWS_OPENROAD) scripts/views/sdc.tcl)

$(VIEWS_OUT)/coloane_red.lef: $(VIEWS_WORK)/abstract.done ;
$(VIEWS_OUT)/coloane_red.v $(VIEWS_OUT)/coloane_red_physical.v: $(VIEWS_WORK)/netlist.done ;
$(VIEWS_SPEF): $(VIEWS_WORK)/spef.done ;

# One corner a session
$(VIEWS_OUT)/coloane_red_%.lib: $(VIEWS_WORK)/netlist.done $(VIEWS_WORK)/spef.done \
                                $(VIEWS_OUT)/coloane_red_$(VIEWS_MODEL_MODE).sdc scripts/views/liberty.tcl $(VIEWS_COMMON)
	$(call views_step,liberty_$*,env $(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_MODE=$(VIEWS_MODEL_MODE) \
	  $(VIEWS_STA) scripts/views/liberty.tcl)

# =============================================================================
# Read-back
# =============================================================================

$(VIEWS_WORK)/gds.ok: $(VIEWS_OUT)/coloane_red.gds $(VIEWS_WORK)/abstract.done scripts/views/check_gds.py
	$(call views_step,check_gds,$(VIEWS_PYTHON) scripts/views/check_gds.py $< $(VIEWS_WORK)/outline.txt '$(VIEWS_MACROS)')
	@touch $@

$(VIEWS_WORK)/lef.ok: $(VIEWS_WORK)/abstract.done scripts/views/check_lef.tcl
	$(call views_step,check_lef,env $(VIEWS_ENV) $(VIEWS_OPENROAD) scripts/views/check_lef.tcl)
	@touch $@

$(VIEWS_WORK)/netlist.ok: $(VIEWS_WORK)/netlist.done scripts/views/check_netlist.tcl $(VIEWS_COMMON)
	$(call views_step,check_netlist,env $(VIEWS_ENV) $(VIEWS_OPENROAD) scripts/views/check_netlist.tcl)
	@touch $@

$(VIEWS_WORK)/timing_%.ok: $(VIEWS_WORK)/netlist.done $(VIEWS_WORK)/spef.done $(VIEWS_SDC) \
                           scripts/views/check_timing.tcl $(VIEWS_COMMON)
	$(call views_step,check_timing_$*,env $(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_MODE=$(VIEWS_READ_MODE_$*) \
	  $(if $(filter $(VIEWS_PATH_CORNER),$*),VIEWS_PATH_PORT=$(VIEWS_PATH_PORT)) \
	  $(VIEWS_STA) scripts/views/check_timing.tcl)
	@touch $@

$(VIEWS_WORK)/liberty_%.ok: $(VIEWS_OUT)/coloane_red_%.lib $(VIEWS_WORK)/netlist.done \
                            scripts/views/check_liberty.tcl $(VIEWS_COMMON)
	$(call views_step,check_liberty_$*,env $(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_MODE=$(VIEWS_MODEL_MODE) \
	  $(if $(filter $(VIEWS_PATH_CORNER),$*),VIEWS_PATH_PORT=$(VIEWS_PATH_PORT)) \
	  $(VIEWS_STA) scripts/views/check_liberty.tcl)
	@touch $@

$(VIEWS_WORK)/path_netlist_%.txt: $(VIEWS_WORK)/netlist.done $(VIEWS_WORK)/spef.done \
                                  $(VIEWS_OUT)/coloane_red_$(VIEWS_MODEL_MODE).sdc scripts/views/check_path.tcl $(VIEWS_COMMON)
	$(call views_step,check_path_$*,env $(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_MODE=$(VIEWS_MODEL_MODE) \
	  VIEWS_PATH_PORT=$(VIEWS_PATH_PORT) $(VIEWS_STA) scripts/views/check_path.tcl)

# =============================================================================
# Summary
# =============================================================================

views: $(VIEWS_FILES) $(VIEWS_READS)
	@echo "views: in $(VIEWS_OUT), every one read back"
	@for file in $(VIEWS_FILES) $(VIEWS_OUT)/pins.rst; do \
	  printf '  %-36s %11d bytes\n' $$(basename $$file) $$(stat -c %s $$file); \
	done
	@awk -v port=$(VIEWS_PATH_PORT) -v corner=$(VIEWS_PATH_CORNER) ' \
	  { slack[$$1] = $$5; end[$$1] = $$7 } \
	  END { \
	    if (!("model" in slack) || !("netlist" in slack)) { print "views: comparison path missing"; exit 1 } \
	    printf "views: setup slack from %s at %s, same clock and input delay\n", port, corner; \
	    printf "  Liberty model      %9.3f ps  to %s\n", slack["model"], end["model"]; \
	    printf "  netlist and SPEF   %9.3f ps  to %s\n", slack["netlist"], end["netlist"]; \
	    printf "  difference         %9.3f ps\n", slack["model"] - slack["netlist"]; \
	    if ("handoff" in slack) printf "  hand-off SDC       %9.3f ps  with derates and the reference register\n", slack["handoff"] \
	  }' $(VIEWS_WORK)/path_model_$(VIEWS_PATH_CORNER).txt $(VIEWS_WORK)/path_netlist_$(VIEWS_PATH_CORNER).txt \
	     $$(ls $(VIEWS_WORK)/path_handoff_$(VIEWS_MODEL_MODE)_$(VIEWS_PATH_CORNER).txt 2>/dev/null)
	@echo "views: $$(( $$(date +%s) - $(VIEWS_START) )) s"

clean-views:
	rm -rf $(VIEWS_WORK) $(VIEWS_LOGS) $(VIEWS_FILES) $(VIEWS_OUT)/pins.rst
