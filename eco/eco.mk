# FUNCTIONAL ECO ON A ROUTED RELEASE DATABASE
# Kept as the project's tools for functional ECOs; the head's Makefile does not
# include this file, since the head has no patch. Release 1.2 (sticky
# LOCK_LOST on the release 1.1 database) was built with it: at that release's
# commit, make signoff applies eco/patches to a copy of the released RTL,
# bench and model under build/eco/src, synthesizes the patched RTL with the
# release's script, copies the changed registers' cones into the routed
# release database, which is never written, and signs the result off as
# havel_trk_eco1. The README says how to run it from a release's commit.
ifndef ECO_VIEWS_ONLY
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_ROUTE = $(ECO_DIR)/route
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_CONFIG = signoff/havel_trk_eco1.toml
ECO_SOURCES = $(sort $(wildcard rtl/*.sv rtl/files.f tb/*.sv tb/*.sh tb/cells/*.v model/*.py tests/unit/*/*) design.json)
ECO_ENV = FLOW_RESULTS=$(abspath $(ECO_ROUTE)) FLOW_THREADS=4 FLOW_SDC=$(abspath $(FUNC_SDC))
RELEASE_DEF_SUM = eco/release_1_1_final_def.sha256

include tools/eco.mk

.PHONY: eco-xprop frozen-base eco-src eco-units eco-bench eco-synth eco-layout eco-final eco-views eco-scan eco-signoff eco-signoff-record

define eco_stage
	@mkdir -p $(ECO_ROUTE)/logs $(ECO_ROUTE)/reports
	@echo "$(2): $(1) > $(ECO_ROUTE)/logs/$(2).log"
	@$(ECO_ENV) $(3) $(PLACE_AND_ROUTE) $(1) > $(ECO_ROUTE)/logs/$(2).log 2>&1 || (rm -f $@; tail -20 $(ECO_ROUTE)/logs/$(2).log; exit 1)
endef

# FROZEN BASE
# The rebuilt release database must be the release run's, byte for byte.
frozen-base: $(ROUTE_DIR)/final.odb
	sha256sum --check --strict $(RELEASE_DEF_SUM)

# PATCHED SOURCES
$(ECO_DIR)/src.sha: FORCE
	@$(STAMP) $@ eco/apply.py $(sort $(wildcard eco/patches/*.patch)) $(ECO_SOURCES) $(shell find tests/cases -type f | sort)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.sha
	python3 eco/apply.py $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

eco-units: eco-src
	python3 $(ECO_SRC)/model/test_model.py
	for script in $(ECO_SRC)/tests/unit/*/run.sh; do bash $$script || exit 1; done

eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants -j 4 --out $(SIGNOFF_WORK)/eco_bench

# SYNTHESIS OF THE PATCHED RTL
$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/design.json FORCE
	@$(STAMP) $@ $(ECO_RTL_FILES) $(SDC_FILES) $(SYNTH_TOOL_FILES) tools/eco.mk scripts/synth_report.py -- $(ECO_SYNTHESIZE) $(TOOL_VERSIONS)

$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SYNTH_DIR)/inputs.sha
	rm -f $@ $(ECO_SYNTH_DIR)/run.json
	mkdir -p $(ECO_SYNTH_DIR)
	$(ECO_SYNTHESIZE) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (grep -E "ERROR|Warning" $(ECO_SYNTH_DIR)/synth.log; false)
	$(ECO_SYNTH_SUMMARY) $(ECO_SYNTH_DIR)/synth.log
	python3 scripts/synth_report.py $@ $(CELL_LIB_SLOW) $(ECO_SYNTH_DIR)

eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

# PATCH OF THE ROUTED DATABASE
ECO_WORDS = $(PLACE_AND_ROUTE) FLOW_THREADS=4 $(TOOL_VERSIONS)

$(ECO_ROUTE)/start.sha: $(ROUTE_DIR)/final.odb FORCE
	@$(STAMP) $@ $<

$(ECO_ROUTE)/start.odb: $(ECO_ROUTE)/start.sha
	cp $(ROUTE_DIR)/final.odb $@

$(ECO_ROUTE)/cone.sha: $(ECO_SYNTH_DIR)/$(TOP).v $(ROUTE_DIR)/final.odb FORCE
	@$(STAMP) $@ eco/cone.py eco/registers.txt $(ECO_SYNTH_DIR)/$(TOP).v $(ROUTE_DIR)/final.v

$(ECO_ROUTE)/cone.tcl: $(ECO_ROUTE)/cone.sha
	python3 eco/cone.py $(ECO_SYNTH_DIR)/$(TOP).v $(ROUTE_DIR)/final.v $(CELL_LIB_SLOW) $@ eco/registers.txt

$(ECO_ROUTE)/1_patch.sha: $(ECO_ROUTE)/start.odb $(ECO_ROUTE)/cone.tcl FORCE
	@$(STAMP) $@ eco/1_patch.tcl $(ROUTE_COMMON) $(ECO_ROUTE)/start.odb $(ECO_ROUTE)/cone.tcl $(STITCH_REPORT) -- $(ECO_WORDS)

$(ECO_ROUTE)/1_patch.odb: $(ECO_ROUTE)/1_patch.sha
	$(call eco_stage,eco/1_patch.tcl,1_patch,ECO_STITCH_REPORT=$(abspath $(STITCH_REPORT)))
	@cat $(ECO_ROUTE)/reports/1_patch.rpt

# Each mode is timed in a session of its own; a new path or scan link that
# misses at either corner stops the build.
$(ECO_ROUTE)/2_timing.sha: $(ECO_ROUTE)/1_patch.odb FORCE
	@$(STAMP) $@ eco/2_timing.tcl $(ROUTE_COMMON) $(ECO_ROUTE)/1_patch.odb -- $(ECO_WORDS)

$(ECO_ROUTE)/5_3_shift_hold.odb: $(ECO_ROUTE)/2_timing.sha
	rm -f $@
	$(call eco_stage,eco/2_timing.tcl,2_timing_func,ECO_MODE=func)
	$(call eco_stage,eco/2_timing.tcl,2_timing_shift,ECO_MODE=shift FLOW_SDC=$(abspath constraints/havel_trk_shift.sdc))
	@cat $(ECO_ROUTE)/reports/2_timing.rpt
	cp $(ECO_ROUTE)/1_patch.odb $@

eco-layout: $(ECO_ROUTE)/5_3_shift_hold.odb

# FINAL STAGE, GDS, VIEWS AND REPORTS
# The release's final stage, GDS merge, views and reports, run on the ECO
# database in its own folder.
$(ECO_ROUTE)/final.sha: $(ECO_ROUTE)/5_3_shift_hold.odb FORCE
	@$(STAMP) $@ flow/6_1_final.tcl scripts/clock_report.tcl $(ROUTE_COMMON) $< -- $(ECO_WORDS)

$(ECO_ROUTE)/final.odb: $(ECO_ROUTE)/final.sha
	$(call eco_stage,flow/6_1_final.tcl,6_1_final)

# The changed registers' next states are proved equal to the patched
# netlist's, and every other register's is compared on random words.
eco-final: $(ECO_ROUTE)/final.odb
	python3 eco/prove_cones.py $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_ROUTE)/final.v $(CELL_LIB_SLOW) eco/registers.txt $(ECO_DIR)/prove
	python3 eco/check_cones.py $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_ROUTE)/final.v $(CELL_LIB_SLOW)
	$(MAKE) --no-print-directory ROUTE_DIR=$(ECO_ROUTE) ECO_VIEWS_ONLY=1 -o $(ECO_ROUTE)/final.odb $(ECO_ROUTE)/final.gds
	@cat $(ECO_ROUTE)/reports/final_slack.rpt $(ECO_ROUTE)/reports/final_clocks.rpt

# The abstract's pins must be release 1.1's, shape for shape.
eco-views: eco-final route-views
	$(MAKE) --no-print-directory ROUTE_DIR=$(ECO_ROUTE) ECO_VIEWS_ONLY=1 -o $(ECO_ROUTE)/final.odb route-views lane-capture
	sed -n '/^  PIN /,/^  END /p' $(ROUTE_DIR)/views/havel_trk.lef > $(ECO_ROUTE)/views/release_1_1_pins.lef
	sed -n '/^  PIN /,/^  END /p' $(ECO_ROUTE)/views/havel_trk.lef > $(ECO_ROUTE)/views/pins.lef
	cmp $(ECO_ROUTE)/views/release_1_1_pins.lef $(ECO_ROUTE)/views/pins.lef
	@echo "abstract pins equal to release 1.1's: $$(grep -c '^  PIN ' $(ECO_ROUTE)/views/pins.lef) pins"

# SCAN SHIFT OF THE ECO NETLIST
# Against the ECO's own stitching report, in which one chain is a flop longer.
eco-scan: $(ECO_ROUTE)/final.odb
	WORK_DIR=$(ECO_DIR)/verif/scan_final SIMULATE_NETLIST='$(SIMULATE_NETLIST)' \
	  bash tests/scan/run.sh $(ECO_ROUTE)/final.v $(ECO_ROUTE)/reports/1_patch_stitch.rpt

# FOUR-STATE RESET
# The patched RTL, then its synthesized netlist
eco-xprop: $(ECO_SYNTH_DIR)/$(TOP).v
	WORK_DIR=$(ECO_DIR)/verif/xprop/rtl SIMULATE='$(SIMULATE)' bash tests/xprop/run.sh rtl $(ECO_SRC)/rtl
	WORK_DIR=$(ECO_DIR)/verif/xprop/netlist SIMULATE_NETLIST='$(SIMULATE_NETLIST)' \
	  bash tests/xprop/run.sh netlist $(ECO_SYNTH_DIR)/$(TOP).v

# SIGN-OFF OF RELEASE 1.2
ECO_CHECKS = frozen-base eco-units eco-xprop eco-views eco-scan

eco-signoff: $(ECO_CHECKS)
	signoff run $(ECO_CONFIG) -j 12 $(SIGNOFF_FLAGS)

eco-signoff-record: $(ECO_CHECKS)
	signoff run $(ECO_CONFIG) -j 12 --record
endif
