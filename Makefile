# DESIGN
# make DESIGN=havel_trk32 builds the derivative from the same RTL. Each
# product has its own description, sign-off configuration, outline, spare
# plan and build folder, all named after it. The main product's description
# and documents keep their plain names, and the derivative's add its name.
DESIGN = havel_trk
TOP = $(DESIGN)
DESIGN_SUFFIX = $(if $(filter havel_trk,$(DESIGN)),,_$(DESIGN))
DESIGN_JSON = design$(DESIGN_SUFFIX).json
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
OUTLINE = flow/outline_$(DESIGN).tcl
SPARES = flow/spares_$(DESIGN).tcl
BUILD = build/$(DESIGN)
ifneq ($(words $(wildcard $(DESIGN_JSON) $(SIGNOFF_CONFIG))),2)
$(error DESIGN=$(DESIGN) has no $(DESIGN_JSON) or no $(SIGNOFF_CONFIG))
endif

# Every layout session takes the design's name and spare plan from here.
export FLOW_DESIGN = $(DESIGN)
export FLOW_SPARES = $(abspath $(SPARES))

DEFINES := $(shell python3 scripts/design_defines.py $(DESIGN_JSON))
CLOCKS = clk_core clk_lane_i clk_lane_q clk_host

# RTL in compile order, from the integration list once it exists
RTL_FILES = $(if $(wildcard rtl/files.f),$(shell sed -e 's/#.*//' rtl/files.f),\
  rtl/havel_trk_pkg.sv $(filter-out rtl/havel_trk_pkg.sv rtl/havel_trk.sv,$(sort $(wildcard rtl/*.sv))) rtl/havel_trk.sv)

FUNC_SDC = constraints/havel_trk_func.sdc
SDC_FILES = $(sort $(wildcard constraints/*.sdc))
SIGNOFF_FILES = $(SIGNOFF_CONFIG) signoff/$(DESIGN).limits.toml $(DESIGN_JSON) $(SDC_FILES)
SIGNOFF_WORK = $(BUILD)/signoff-work

SYNTH_DIR = $(BUILD)/synth
EQ_DIR = $(BUILD)/eq
LINT_DIR = $(BUILD)/lint
PNR_DIR = $(BUILD)/pnr
PLACED_NETLIST = $(PNR_DIR)/2_place.v
PLACED_DEF = $(PNR_DIR)/2_place.def

STAMP = python3 scripts/stamp.py

include tools/tools.mk

.PHONY: all ci ci-derivative lint units bench bench-taps28 select-faults synth place equivalence early check signoff signoff-product signoff-record FORCE

all: ci

ci: lint units bench synth xprop place scan equivalence early check spare-check spare-probe ci-derivative

# The 32-tap product's lint, bench, synthesis and placement with their checks.
# Its mutants run with make DESIGN=havel_trk32 bench and in its sign-off, and
# stay out of CI for time.
ci-derivative:
	$(MAKE) --no-print-directory DESIGN=havel_trk32 BENCH_CHECKS=lock,design,bench lint bench synth place equivalence early check

# LINT
# Kit models are copied with a final newline, without which the waivers of
# scripts/lint.vlt do not reach their last lines.
lint:
	@mkdir -p $(LINT_DIR)
	python3 scripts/check_design.py $(DESIGN_JSON)
	for model in $(SRAM_MODELS); do (cat $$model; echo) > $(LINT_DIR)/$$(basename $$model); done
	verilator --lint-only -Wall -Wno-SPECIFYIGN $(addprefix -D,$(DEFINES)) --top-module $(TOP) scripts/lint.vlt $(RTL_FILES) \
	  tb/cells/sg13g2_slgcp_1.v $(addprefix $(LINT_DIR)/,$(notdir $(SRAM_MODELS)))

# UNIT BENCHES AND MODEL
units:
	python3 model/test_model.py
	for script in tests/unit/*/run.sh; do DESIGN_JSON=$(abspath $(DESIGN_JSON)) bash $$script || exit 1; done

# BENCH
BENCH_CHECKS = lock,design,bench,mutants

# The sign-off bench holds twelve runs at most, so the runs past the twelfth
# go through the bench's own script.
BENCH_MORE = late_byte overflow_pair owed_bytes

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j 4 --out $(SIGNOFF_WORK)/bench
	WORK_DIR=$(abspath $(BUILD))/tb DESIGN_JSON=$(abspath $(DESIGN_JSON)) bash tb/run.sh $(BENCH_MORE)

# 28 TAPS
# The specification accepts 28 taps, which no product uses, so 28 is not a
# DESIGN: lint and every run of tb/run.sh at RTL only, with the top's defines
# set to 28 and cases that the model writes into the build folder.
TAPS28_DIR = build/taps28
TAPS28_DEFINES = HAVEL_TRK_TOP=havel_trk HAVEL_TRK_TAPS=28

bench-taps28:
	@mkdir -p $(TAPS28_DIR)
	python3 -c 'import json, sys; d = json.load(open("design.json")); d["defines"]["HAVEL_TRK_TAPS"] = "28"; json.dump(d, sys.stdout, indent=2)' \
	  > $(TAPS28_DIR)/design.json
	$(MAKE) --no-print-directory lint DEFINES='$(TAPS28_DEFINES)' LINT_DIR=$(TAPS28_DIR)/lint
	python3 model/generate_cases.py --taps 28 --out $(TAPS28_DIR)/tests/cases
	RUN_DIR=$(abspath $(TAPS28_DIR)) DESIGN_JSON=$(abspath $(TAPS28_DIR)/design.json) WORK_DIR=$(abspath $(TAPS28_DIR)/tb) bash tb/run.sh

# SELECT FAULTS
# The regs run on a copy of the RTL with one bit of one tap held at 0 where
# the tracker's select reads it, once for every bit of every tap: about 18
# minutes on 4 cores at 32 taps. Outside CI for time. FAULTS="26:0 26:17"
# runs only the listed bits.
select-faults:
	WORK_DIR=$(abspath $(BUILD))/select DESIGN_JSON=$(abspath $(DESIGN_JSON)) JOBS=4 bash tests/select/run.sh

# SYNTHESIS
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILES) $(SYNTH_TOOL_FILES) scripts/synth_report.py $(DESIGN_JSON) -- $(SYNTHESIZE) $(TOOL_VERSIONS)

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	rm -f $@ $(SYNTH_DIR)/run.json
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (grep -E "ERROR|Warning" $(SYNTH_DIR)/synth.log; false)
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	python3 scripts/synth_report.py $@ $(CELL_LIB_SLOW) $(SYNTH_DIR)

# PLACEMENT
PNR_MAKE = $(MAKE) -f flow/stages.mk PLACE_AND_ROUTE='$(PLACE_AND_ROUTE)' TOOL_VERSIONS='$(TOOL_VERSIONS)' \
  DESIGN=$(DESIGN) PNR_RESULTS=$(PNR_DIR) PNR_NETLIST=$(SYNTH_DIR)/$(TOP).v PNR_AREA=$(SYNTH_DIR)/area.txt \
  PNR_OUTLINE=$(OUTLINE) PNR_SPARES=$(SPARES)

place: synth
	$(PNR_MAKE) pnr-place

# EQUIVALENCE
# The placed netlist against the RTL, with shift off and the scan outputs
# taken off both sides, since the RTL ties them low.
equivalence: $(EQ_DIR)/pass

$(EQ_DIR)/inputs.sha: place FORCE
	@$(STAMP) $@ $(PLACED_NETLIST) $(SYNTH_DIR)/$(TOP).v $(RTL_FILES) $(EQ_TOOL_FILES) -- $(EQ_REFERENCE) $(EQ_JOB) $(TOOL_VERSIONS)

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha
	rm -rf $@ $(EQ_DIR)/ref $(EQ_DIR)/run
	mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/run
	$(EQ_REFERENCE) > $(EQ_DIR)/ref/ref.log 2>&1 || (tail -20 $(EQ_DIR)/ref/ref.log; false)
	$(EQ_JOB)
	cd "$$(realpath $(EQ_DIR)/run)" && $(EQUIVALENCE) > run.log 2>&1 || (tail -20 run.log; false)
	grep "Verdict" $(EQ_DIR)/run/run.log | tee $@

# EARLY SIGN-OFF
early: $(SIGNOFF_WORK)/early/pass

$(SIGNOFF_WORK)/early.sha: place FORCE
	@$(STAMP) $@ $(PLACED_DEF) $(SIGNOFF_FILES)

$(SIGNOFF_WORK)/early/pass: $(SIGNOFF_WORK)/early.sha
	rm -f $@
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j 4 --out $(SIGNOFF_WORK)/early
	touch $@

# FLOORPLAN AND SCAN TARGETS
check: place
	$(PNR_MAKE) pnr-check

# SIGN-OFF
# Everything from the placed design to the GDS and hand-off views, the own
# floorplan, scan, reset, clock and capture checks, then the whole sign-off
# run with the release bars, which holds the figures to runs/signoff.csv.
# A change that moves them is recorded first by signoff-record, in a run of
# its own, and the file is committed.
SIGNOFF_FLAGS = --release
SIGNOFF_CHECKS = place check route-views views-readback route-power route-reports spare-report xprop scan scan-final

# Both products unless DESIGN is given. Their layouts and own checks run side
# by side, then each product's sign-off in turn, so one runs at a time.
PRODUCTS = $(if $(filter command line,$(origin DESIGN)),$(DESIGN),havel_trk havel_trk32)

signoff:
	$(MAKE) --no-print-directory -j $(words $(PRODUCTS)) $(PRODUCTS:%=signoff-layout-%)
	set -e; for design in $(PRODUCTS); do \
	  $(MAKE) --no-print-directory DESIGN=$$design signoff-product; \
	done

signoff-layout-%:
	$(MAKE) --no-print-directory -j 1 DESIGN=$* $(SIGNOFF_CHECKS)

signoff-product: $(SIGNOFF_CHECKS)
	signoff run $(SIGNOFF_CONFIG) -j 12 $(SIGNOFF_FLAGS)

signoff-record: $(SIGNOFF_CHECKS)
	signoff run $(SIGNOFF_CONFIG) -j 12 --record

FORCE:
-include flow/route.mk
-include flow/reports.mk
-include flow/views.mk

# OWN CHECKS OF SCAN, RESET AND SPARES
-include tests/tests.mk
-include flow/spares.mk

