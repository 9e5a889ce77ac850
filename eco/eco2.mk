# METAL-ONLY ECO 2: release 1.4 on the routed release 1.3 database
# make applies eco/patches to a copy of the released RTL, bench and model
# under build/eco2/src, synthesizes the patched RTL with the release's script,
# applies the gate-level list of pin moves on spares to a copy of the routed
# release database, which is never written, routes the list's nets with every
# other net held, and signs the result off as havel_trk_eco2.
ifndef ECO_VIEWS_ONLY
ECO_DIR = $(BUILD)/eco2
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_ROUTE = $(ECO_DIR)/route
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_CONFIG = signoff/havel_trk_eco2.toml
ECO_SOURCES = $(sort $(wildcard rtl/*.sv rtl/files.f tb/*.sv tb/*.sh tb/cells/*.v model/*.py tests/unit/*/*) design.json)
ECO_CHANGE = eco/changes/bad_unlocked.tcl
ECO_REGISTERS = eco/changes/registers.txt
ECO_ENV = FLOW_RESULTS=$(abspath $(ECO_ROUTE)) FLOW_THREADS=4 FLOW_SDC=$(abspath $(FUNC_SDC))
ECO_WORDS = $(PLACE_AND_ROUTE) FLOW_THREADS=4 $(TOOL_VERSIONS)
RELEASE_DEF_SUM = eco/release_1_3_final_def.sha256

include tools/eco.mk

.PHONY: frozen-base eco-src eco-units eco-bench eco-ci eco-synth eco-xprop eco-layout eco-paths eco-final \
  eco-views eco-scan eco-spares eco-picture eco-signoff eco-signoff-record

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

# CI runs the ECO configuration's lock, design and bench checks on the patched copy.
eco-ci: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_WORK)/eco_ci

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

# FOUR-STATE RESET
# The patched RTL, its synthesized netlist and the ECO layout's netlist
eco-xprop: $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_ROUTE)/final.odb
	WORK_DIR=$(ECO_DIR)/verif/xprop/rtl SIMULATE='$(SIMULATE)' bash tests/xprop/run.sh rtl $(ECO_SRC)/rtl
	WORK_DIR=$(ECO_DIR)/verif/xprop/netlist SIMULATE_NETLIST='$(SIMULATE_NETLIST)' \
	  bash tests/xprop/run.sh netlist $(ECO_SYNTH_DIR)/$(TOP).v
	WORK_DIR=$(ECO_DIR)/verif/xprop/layout SIMULATE_NETLIST='$(SIMULATE_NETLIST)' \
	  bash tests/xprop/run.sh netlist $(ECO_ROUTE)/final.v

# METAL-ONLY CHANGE
# The list is applied to a copy of the release's final database, the list's
# nets are routed in a scratch session from its DEF with every other net held
# as special wiring, and their wires are spliced into the edited DEF, which is
# read back as the ECO's last routing stage.
$(ECO_ROUTE)/start.sha: $(ROUTE_DIR)/final.odb FORCE
	@$(STAMP) $@ $< $(RELEASE_DEF_SUM)

$(ECO_ROUTE)/start.odb: $(ECO_ROUTE)/start.sha
	sha256sum --check --strict $(RELEASE_DEF_SUM)
	cp $(ROUTE_DIR)/final.odb $@

$(ECO_ROUTE)/5_0_edit.sha: $(ECO_ROUTE)/start.odb FORCE
	@$(STAMP) $@ eco/metal_edit.tcl $(ECO_CHANGE) $(ROUTE_COMMON) $< -- $(ECO_WORDS)

$(ECO_ROUTE)/5_0_edit.odb: $(ECO_ROUTE)/5_0_edit.sha
	$(call eco_stage,eco/metal_edit.tcl,5_0_edit,ECO_CHANGE=$(abspath $(ECO_CHANGE)))
	@tail -3 $(ECO_ROUTE)/reports/metal_edit.rpt

$(ECO_ROUTE)/5_1_held_route.sha: $(ECO_ROUTE)/5_0_edit.odb FORCE
	@$(STAMP) $@ eco/metal_route.tcl $(ROUTE_COMMON) $(ECO_ROUTE)/5_0_edit.def $(ECO_ROUTE)/reports/metal_edit.rpt -- $(ECO_WORDS)

$(ECO_ROUTE)/5_1_held_route.def: $(ECO_ROUTE)/5_1_held_route.sha
	$(call eco_stage,eco/metal_route.tcl,5_1_held_route)

$(ECO_ROUTE)/5_2_splice.sha: $(ECO_ROUTE)/5_1_held_route.def FORCE
	@$(STAMP) $@ eco/splice_def.py eco/metal_load.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/final.def \
	  $(ECO_ROUTE)/5_0_edit.def $(ECO_ROUTE)/5_1_held_route.def -- $(ECO_WORDS)

$(ECO_ROUTE)/5_3_shift_hold.odb: $(ECO_ROUTE)/5_2_splice.sha
	python3 eco/splice_def.py --start $(ROUTE_DIR)/final.def --edited $(ECO_ROUTE)/5_0_edit.def \
	  --routed $(ECO_ROUTE)/5_1_held_route.def --touched $(ECO_ROUTE)/reports/metal_edit.rpt \
	  --out $(ECO_ROUTE)/5_2_splice.def --report $(ECO_ROUTE)/reports/splice.rpt
	$(call eco_stage,eco/metal_load.tcl,5_2_load)
	@cat $(ECO_ROUTE)/reports/splice.rpt

eco-layout: $(ECO_ROUTE)/5_3_shift_hold.odb

# FINAL STAGE
$(ECO_ROUTE)/final.sha: $(ECO_ROUTE)/5_3_shift_hold.odb FORCE
	@$(STAMP) $@ flow/6_1_final.tcl scripts/clock_report.tcl $(ROUTE_COMMON) $< -- $(ECO_WORDS)

$(ECO_ROUTE)/final.odb: $(ECO_ROUTE)/final.sha
	$(call eco_stage,flow/6_1_final.tcl,6_1_final)

# CHANGED PATHS
# Every register pin on a net of the list, scan pins and the new clear
# included, in each mode at each corner, a session each; a negative slack
# stops the build.
ECO_PATH_RUNS = func_slow func_fast shift_slow shift_fast
ECO_PATH_REPORTS = $(foreach run,$(ECO_PATH_RUNS),$(ECO_ROUTE)/reports/trial_paths_$(run).rpt)
eco_path_env = ECO_STAGE_REPORT=$(abspath $(ECO_ROUTE))/reports/metal_edit.rpt TRIAL_MODE=$(word 1,$(subst _, ,$(1))) \
  TRIAL_CORNER=$(word 2,$(subst _, ,$(1))) FLOW_SDC=$(abspath constraints/havel_trk_$(word 1,$(subst _, ,$(1))).sdc)

$(ECO_PATH_REPORTS): $(ECO_ROUTE)/reports/trial_paths_%.rpt: $(ECO_ROUTE)/final.odb eco/trial_paths.tcl
	$(call eco_stage,eco/trial_paths.tcl,paths_$*,$(call eco_path_env,$*))

eco-paths: $(ECO_PATH_REPORTS)
	@cat $^
	@! grep -E -h "(setup|hold) +-[0-9]" $^

# The changed registers' next states are proved equal to the patched
# netlist's, and every other register's is compared on random words.
eco-final: $(ECO_ROUTE)/final.odb $(ECO_SYNTH_DIR)/$(TOP).v eco-paths
	python3 eco/prove_cones.py $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_ROUTE)/final.v $(CELL_LIB_SLOW) $(ECO_REGISTERS) $(ECO_DIR)/prove
	python3 eco/check_cones.py $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_ROUTE)/final.v $(CELL_LIB_SLOW) $(ECO_REGISTERS)
	$(MAKE) --no-print-directory ROUTE_DIR=$(ECO_ROUTE) ECO_VIEWS_ONLY=1 -o $(ECO_ROUTE)/final.odb $(ECO_ROUTE)/final.gds
	@cat $(ECO_ROUTE)/reports/final_slack.rpt $(ECO_ROUTE)/reports/final_clocks.rpt

# VIEWS AND REPORTS
# The release's own rules run on the ECO folder. Paths are dated by the
# release's stages and the ECO's last one. The abstract's pins must be
# release 1.3's, shape for shape.
ECO_STAGE_DEFS = $(PNR_DIR)/2_place.def $(foreach stage,3_1_cts 3_2_repair 4_1_groute 5_1_route 5_2_eco,$(ROUTE_DIR)/$(stage).def) \
  $(ECO_ROUTE)/5_3_shift_hold.def
ECO_STAGE_DATABASES = $(ECO_STAGE_DEFS:.def=.odb)
ECO_VIEW_MAKE = $(MAKE) --no-print-directory ROUTE_DIR=$(ECO_ROUTE) ECO_VIEWS_ONLY=1 -o $(ECO_ROUTE)/final.odb -o $(ECO_ROUTE)/5_3_shift_hold.odb \
  STAGE_DEFS='$(ECO_STAGE_DEFS)' STAGE_DATABASES='$(ECO_STAGE_DATABASES)'

eco-views: eco-final route-views
	$(ECO_VIEW_MAKE) route-views lane-capture worst-paths views-readback
	python3 eco/lef_pins.py $(ROUTE_DIR)/views/havel_trk.lef > $(ECO_ROUTE)/views/release_1_3_pins.lef
	python3 eco/lef_pins.py $(ECO_ROUTE)/views/havel_trk.lef > $(ECO_ROUTE)/views/pins.lef
	cmp $(ECO_ROUTE)/views/release_1_3_pins.lef $(ECO_ROUTE)/views/pins.lef
	@echo "abstract pins equal to release 1.3's: $$(grep -c '^  PIN ' $(ECO_ROUTE)/views/pins.lef) pins"

# SCAN SHIFT OF THE ECO NETLIST
# Against the release's stitching report: the spare flop keeps its place in its chain.
eco-scan: $(ECO_ROUTE)/final.odb
	WORK_DIR=$(ECO_DIR)/verif/scan_final SIMULATE_NETLIST='$(SIMULATE_NETLIST)' \
	  bash tests/scan/run.sh $(ECO_ROUTE)/final.v $(STITCH_REPORT)

# SPARES USED AND LEFT
eco-spares: $(ECO_ROUTE)/final.odb
	$(ECO_VIEW_MAKE) SPARE_REPORT_USED=$(abspath $(ECO_ROUTE))/reports/metal_edit.rpt \
	  SPARE_USAGE=$(abspath $(SPARE_USAGE)) spare-report

# PICTURE
eco-picture: $(ECO_ROUTE)/final.odb
	python3 flow/picture.py --def $(ECO_ROUTE)/final.def --views $(ECO_ROUTE)/final_views.txt \
	  --width $(PICTURE_WIDTH) --used $(ECO_ROUTE)/reports/metal_edit.rpt --out $(ECO_ROUTE)/layout.png

# SIGN-OFF OF RELEASE 1.4
ECO_CHECKS = frozen-base eco-units eco-xprop eco-views eco-scan eco-spares

eco-signoff: $(ECO_CHECKS)
	signoff run $(ECO_CONFIG) -j 12 $(SIGNOFF_FLAGS)

eco-signoff-record: $(ECO_CHECKS)
	signoff run $(ECO_CONFIG) -j 12 --record
endif
