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

# =============================================================================
# Metal-only ECO on release 1.3's final database
# =============================================================================

R14_WORK     := $(R14)/eco
R14_START    := $(ECO_RESULTS)
R14_SPARES   := $(WORK_HOME)/reports/asap7/coloane_red/base/spare_cells.rpt

R14_ECO_INPUTS = flow/status_eco.sh flow/status_patch.v flow/status_boundary.tsv flow/status_map.py \
                 flow/status_bind.py flow/status_paths.tcl flow/status_report.py \
                 $(wildcard flow/status_route*.py) scripts/prove_nets.py $(wildcard eco/proofs/*.v) scripts/compare_wires.py \
                 constraints/func.sdc constraints/shift.sdc flow/backend.mk

# The ECO starts from whatever release 1.3 database is there, so that working
# runs need no release 1.3 rebuild. make signoff builds that database first.
$(R14_KEYS)/eco.key: FORCE
	@test -s $(R14_START)/6_final.odb || { echo "status.mk: no release 1.3 database in $(R14_START)"; exit 1; }
	$(call write_key,$(R14_START)/6_final.odb $(R14_START)/6_final.sdc $(R14_SPARES) $(R14_ECO_INPUTS),$(DONT_USE))

$(R14_KEYS)/eco.done: $(R14_KEYS)/eco.key
	rm -rf $(R14_WORK) $(R14_RESULTS) $(R14_REPORTS)
	ORFS="$(ORFS_BACKEND)" START=$(R14_START) WORK=$(R14_WORK) RESULTS=$(R14_RESULTS) REPORTS=$(R14_REPORTS) \
	  SPARE_REPORT=$(R14_SPARES) TMPDIR=/tmp bash flow/status_eco.sh
	touch $@

status-eco: $(R14_KEYS)/eco.done

# =============================================================================
# Sign-off of the ECO
# =============================================================================

# Own checks of the ECO database in a folder of their own. The four-state
# reset runs on its netlist, where the status flip-flops must be known after
# reset. Power reads the ECO's own extraction, since the variant's results
# hold no 6_final.spef; without it the check fell back to placement
# parasitics in run signoff-1.4 (22.131 mW against 23.571 mW).
R14_CHECKS = CHECKS_RESULTS=$(R14_RESULTS) CHECKS_WORK=build/checks/status CHECKS_DESIGN=$(R14_JSON) \
             CHECKS_SPARE_USED=$(R14_REPORTS)/7_status_spares.tsv \
             CHECKS_RESET_DB=$(R14_RESULTS)/6_final.odb CHECKS_RESET_KNOWN=$(R14_REPORTS)/7_status_flops.txt \
             CHECKS_SPEF=$(R14_WORK)/status.spef

# The ECO's wall time, from its own report, against its target, and the
# spares it uses. The count is the first mapped patch's: 18 gates and the two
# status flip-flops, with the upper address decode, the READ-qualified read
# bits, write_strobe and a reset net taken from release 1.3's netlist.
R14_ECO_MINUTES := 30
R14_SPARES_USED := 20

.PHONY: check-status-eco check-status-gds check-status-lef

check-status-eco:
	@awk -v limit=$(R14_ECO_MINUTES) '/^wall time/ { found = 1; minutes = $$3 } /^status_eco: PASS/ { pass = 1 } \
	  END { if (!found || !pass) { print "check-status-eco: no passing ECO report"; exit 1 } \
	        printf "check-status-eco: ECO wall time %.1f min, target %d min\n", minutes, limit; exit minutes > limit }' \
	  $(R14_REPORTS)/7_status_eco.rpt
	@grep -q "^RESULT compare_wires .* PASS$$" $(R14_REPORTS)/7_status_wires.rpt || { echo "check-status-eco: wiring comparison did not pass"; exit 1; }
	@used=$$(grep -v '^#' $(R14_REPORTS)/7_status_spares.tsv | cut -f1 | sort -u | wc -l); \
	echo "check-status-eco: $$used spares used, target $(R14_SPARES_USED)"; test $$used -eq $(R14_SPARES_USED)

# Layers of release 1.4's GDS that differ from release 1.3's: metal and via
# layers only, listed as the change's mask set
R14_VIEWS   := build/views
R13_VIEWS   := build/views_1_3
R14_COMPARE := $(R14)/compare
R14_PYTHON   = timeout 600 $(or $(PYTHON_EXE),python3)

check-status-gds:
	@mkdir -p $(R14_COMPARE)
	@$(R14_PYTHON) scripts/compare_gds.py $(R14_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	  --report $(R14_COMPARE)/gds.rpt --threads 4 > $(R14_COMPARE)/gds.log 2>&1; status=$$?; \
	grep -E '^compare_gds: (differing|mask|FAIL)|^RESULT' $(R14_COMPARE)/gds.log; \
	test $$status -eq 0 || echo "check-status-gds: failed ($$status), see $(R14_COMPARE)/gds.log"; exit $$status

# Release 1.3's abstract is written again from its database, because
# build/views holds whichever release last ran the views.
check-status-lef:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(R14_VIEWS)/coloane_red.lef \
	  VIEWS_RESULTS=$(R14_RESULTS) VIEWS_OUT=$(R14_VIEWS)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(R13_VIEWS)/coloane_red.lef \
	  VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_OUT=$(R13_VIEWS)
	@mkdir -p $(R14_COMPARE)
	@$(R14_PYTHON) scripts/compare_lef.py $(R14_VIEWS)/coloane_red.lef $(R13_VIEWS)/coloane_red.lef \
	  > $(R14_COMPARE)/lef.rpt 2>&1; status=$$?; \
	grep -E '^compare_lef: (DIFF|FAIL)|^RESULT' $(R14_COMPARE)/lef.rpt; \
	test $$status -eq 0 || echo "check-status-lef: failed ($$status), see $(R14_COMPARE)/lef.rpt"; exit $$status

# The ECO and its sign-off alone, from an existing release 1.3 database
status-signoff: status-src status-synth status-eco
	@status=0; \
	signoff run $(R14_SIGNOFF) --out $(R14_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(R14_CHECKS) || status=1; \
	for check in check-status-eco check-status-gds check-status-lef; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status
