# =============================================================================
# status.mk : release 1.4 sources, synthesis, ECO and sign-off
# =============================================================================

# Release 1.3's RTL, bench and cases stay as they are. Release 1.4 is the
# copy under R14_SRC with every patch of eco/ applied, and its layout is a
# metal-only ECO on release 1.3's final database.
R14          := build/release_1_4
R14_SRC      := $(R14)/src
R14_JSON     := $(R14_SRC)/design.json
R14_KEYS     := $(R14)/keys
R14_PATCHES  := $(sort $(wildcard eco/*.patch))
R14_CASES    := $(sort $(wildcard eco/cases/*.hex))
R14_SIGNOFF  := signoff/coloane_red_status.toml
R14_OUT      := build/signoff/coloane_red_status

R14_SYNTH    := $(WORK_HOME)/results/asap7/coloane_red/status_synth
R14_RESULTS  := $(WORK_HOME)/results/asap7/coloane_red/status
R14_REPORTS  := $(WORK_HOME)/reports/asap7/coloane_red/status

.PHONY: status-src status-synth status-eco status-signoff status-bench

# =============================================================================
# Sources
# =============================================================================

R14_SRC_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) $(wildcard tests/cases/*.hex) \
                 $(wildcard model/reference/*.py) $(R14_PATCHES) $(R14_CASES) eco/status.mk

$(R14_KEYS)/src.key: FORCE
	$(call write_key,$(R14_SRC_INPUTS))

# Paths in the copy's design.json point into the copy, so that the bench,
# sign-off and the flow read the patched files from the project's root.
$(R14_KEYS)/src.done: $(R14_KEYS)/src.key
	rm -rf $(R14_SRC)
	mkdir -p $(R14_SRC)
	cp -r $(DESIGN_JSON) rtl tb tests model $(R14_SRC)/
	for patch in $(R14_PATCHES); do patch -s -p1 -d $(R14_SRC) < $$patch || exit 1; done
	$(if $(R14_CASES),cp $(R14_CASES) $(R14_SRC)/tests/cases/)
	python3 -c 'import json, sys; \
	  path = sys.argv[1]; prefix = sys.argv[2] + "/"; design = json.load(open(path)); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	  json.dump(design, open(path, "w"), indent=2)' $(R14_JSON) $(R14_SRC)
	touch $@

status-src: $(R14_KEYS)/src.done

status-bench: status-src
	signoff run $(R14_SIGNOFF) --only design,bench --out build/signoff/status_bench

# =============================================================================
# Synthesis of the patched RTL, the equivalence reference
# =============================================================================

$(R14_KEYS)/synth.key: $(R14_KEYS)/src.done FORCE
	$(call write_key,$(R14_KEYS)/src.key flow/config.mk flow/flow.sdc constraints/func.sdc,$(DONT_USE))

$(R14_KEYS)/synth.done: $(R14_KEYS)/synth.key
	$(ORFS) FLOW_VARIANT=status_synth DESIGN_JSON=$(CURDIR)/$(R14_JSON) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

status-synth: $(R14_KEYS)/synth.done
