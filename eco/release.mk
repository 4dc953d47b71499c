# =============================================================================
# release.mk : release 1.2 sources, synthesis, ECO and sign-off
# =============================================================================

# Release 1.1's RTL, bench and cases stay as they are. Release 1.2 is the
# copy under R12_SRC with every patch of eco/ applied, and the ECO is a
# script on release 1.1's sign-off database.
R12          := build/release_1_2
R12_SRC      := $(R12)/src
R12_JSON     := $(R12_SRC)/design.json
R12_KEYS     := $(R12)/keys
R12_PATCHES  := $(sort $(wildcard eco/*.patch))
R12_CASES    := $(sort $(wildcard eco/cases/*.hex))
R12_SIGNOFF  := signoff/coloane_red_release.toml
R12_OUT      := build/signoff/coloane_red_release

R12_SYNTH    := $(WORK_HOME)/results/asap7/coloane_red/release_synth
R12_RESULTS  := $(WORK_HOME)/results/asap7/coloane_red/release

.PHONY: release-src release-synth release-eco release-signoff release-bench check-release-eco

# =============================================================================
# Sources
# =============================================================================

R12_SRC_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) $(wildcard tests/cases/*.hex) \
                 $(R12_PATCHES) $(R12_CASES) eco/release.mk

$(R12_KEYS)/src.key: FORCE
	$(call write_key,$(R12_SRC_INPUTS))

# Paths in the copy's design.json point into the copy, so that the bench,
# sign-off and the flow read the patched files from the project's root.
$(R12_KEYS)/src.done: $(R12_KEYS)/src.key
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)
	cp -r $(DESIGN_JSON) rtl tb tests $(R12_SRC)/
	for patch in $(R12_PATCHES); do patch -s -p1 -d $(R12_SRC) < $$patch || exit 1; done
	$(if $(R12_CASES),cp $(R12_CASES) $(R12_SRC)/tests/cases/)
	python3 -c 'import json, sys; \
	  path = sys.argv[1]; prefix = sys.argv[2] + "/"; design = json.load(open(path)); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	  json.dump(design, open(path, "w"), indent=2)' $(R12_JSON) $(R12_SRC)
	touch $@

release-src: $(R12_KEYS)/src.done

# =============================================================================
# Synthesis of the patched RTL, the equivalence reference
# =============================================================================

$(R12_KEYS)/synth.key: $(R12_KEYS)/src.done FORCE
	$(call write_key,$(R12_KEYS)/src.key flow/config.mk flow/flow.sdc constraints/func.sdc,$(DONT_USE))

$(R12_KEYS)/synth.done: $(R12_KEYS)/synth.key
	$(ORFS) FLOW_VARIANT=release_synth DESIGN_JSON=$(CURDIR)/$(R12_JSON) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

release-synth: $(R12_KEYS)/synth.done

# =============================================================================
# ECO on release 1.1's sign-off database
# =============================================================================

R12_LIBS     = $(foreach group,SIMPLE AO OA INVBUF,$(R12)/lib/$(group)_RVT_SS.lib)
R12_PATCH    = $(R12)/patch

R12_ECO_INPUTS = flow/backend.mk flow/set_rc.tcl flow/release_eco.tcl flow/cut_nets.tcl flow/release_patch.v \
                 flow/release_patch.py constraints/func.sdc

# The ECO starts from whatever release 1.1 database is there, so that working
# runs need no release 1.1 rebuild. make signoff builds that database first.
R12_START    = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc

$(R12_KEYS)/eco.key: FORCE
	@test -s $(ECO_RESULTS)/6_final.odb || { echo "release.mk: no release 1.1 database in $(ECO_RESULTS)"; exit 1; }
	$(call write_key,$(R12_START) $(R12_ECO_INPUTS),$(DONT_USE))

# The patch logic is mapped for area on RVT cells at the slow corner, as
# its own module, then added cell by cell. The ECO sizes what its timing
# needs.
$(R12_KEYS)/eco.done: $(R12_KEYS)/eco.key
	mkdir -p $(R12)/lib $(R12_PATCH)
	for group in SIMPLE AO OA INVBUF; do \
	  zcat $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$${group}_RVT_SS_nldm_*.lib.gz > $(R12)/lib/$${group}_RVT_SS.lib || exit 1; \
	done
	yosys -q -l $(R12_PATCH)/yosys.log -p "read_verilog -sv flow/release_patch.v; \
	  synth -top release_patch -flatten; \
	  abc $(addprefix -liberty ,$(R12_LIBS)) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* \
	    -script +strash;&get,-n;&fraig,-x;&put;dc2;strash;&get,-n;&dch,-f;&nf,-R,1000;&put; \
	  opt_clean -purge; tee -o $(R12_PATCH)/stat.txt stat; write_json $(R12_PATCH)/release_patch.json"
	python3 flow/release_patch.py $(R12_PATCH)/release_patch.json $(R12_PATCH)/release_patch.tcl
	rm -f $(WORK_HOME)/reports/asap7/coloane_red/release/7_release_eco.rpt
	$(ORFS_BACKEND) FLOW_VARIANT=release run RUN_SCRIPT=$(CURDIR)/flow/release_eco.tcl RUN_LOG_NAME_STEM=7_release \
	  ECO_SOURCE=$(CURDIR)/$(ECO_RESULTS) RELEASE_PATCH_TCL=$(CURDIR)/$(R12_PATCH)/release_patch.tcl \
	  ECO_FUNC_SDC=$(CURDIR)/constraints/func.sdc
	test -s $(WORK_HOME)/reports/asap7/coloane_red/release/7_release_eco.rpt
	$(ORFS_BACKEND) FLOW_VARIANT=release do-gds
	touch $@

release-eco: $(R12_KEYS)/eco.done

# =============================================================================
# Sign-off of the ECO
# =============================================================================

# Own checks of the ECO database, with the patched RTL for the four-state
# reset run, in a folder of their own
R12_CHECKS = CHECKS_RESULTS=$(R12_RESULTS) CHECKS_WORK=build/checks/release CHECKS_DESIGN=$(R12_JSON)

# The ECO's wall time, from its own report, against its target
R12_ECO_MINUTES := 60

check-release-eco:
	@awk -v limit=$(R12_ECO_MINUTES) '/^wall time/ { found = 1; minutes = $$3 } \
	  END { if (!found) { print "check-release-eco: no wall time in the ECO report"; exit 1 } \
	        printf "check-release-eco: ECO wall time %.1f min, target %d min\n", minutes, limit; exit minutes > limit }' \
	  $(WORK_HOME)/reports/asap7/coloane_red/release/7_release_eco.rpt

release-bench: release-src
	signoff run $(R12_SIGNOFF) --only design,bench --out build/signoff/release_bench

# The ECO and its sign-off alone, from an existing release 1.1 database
release-signoff: release-src release-synth release-eco
	@status=0; \
	signoff run $(R12_SIGNOFF) --out $(R12_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(R12_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-release-eco || status=1; \
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(R12_RESULTS) || status=1; \
	exit $$status
