# HAND-OFF VIEWS
# Every view comes from the final database. Each rule depends on a stamp of
# its inputs' content, so a view is made again when an input changes, not
# when it is only touched.
.PHONY: route-views pin-table

VIEW_DIR = $(ROUTE_DIR)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift
VIEW_SCRIPTS = flow/6_2_views.tcl flow/config.tcl $(wildcard flow/settings_$(DESIGN).tcl) flow/common.tcl flow/3_0_settings.tcl

VIEW_LEF = $(VIEW_DIR)/$(DESIGN).lef
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).spef)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEW_FILES = $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)

# PARASITICS
# The kit has one calibrated extraction rule set, the nominal one, which the
# final stage uses. Its minimum and maximum sets, made with open tools, differ
# from their own nominal set by 11% in total wire resistance and capacitance
# on the final layout, so the slow and fast corners get the nominal parasitics
# scaled by that.
spef_scale_slow_1p08V_125C = 1.11
spef_scale_typ_1p20V_25C = 1
spef_scale_fast_1p32V_m40C = 0.89

$(VIEW_SPEFS:=.sha): $(VIEW_DIR)/$(DESIGN)_%.spef.sha: $(ROUTE_DIR)/final.odb FORCE
	@$(STAMP) $@ $(ROUTE_DIR)/final.spef scripts/scale_spef.py -- $(spef_scale_$*)

$(VIEW_SPEFS): $(VIEW_DIR)/$(DESIGN)_%.spef: $(VIEW_DIR)/$(DESIGN)_%.spef.sha
	python3 scripts/scale_spef.py $(ROUTE_DIR)/final.spef $@ --factor $(spef_scale_$*) --note "$* corner"

# ABSTRACT
$(VIEW_LEF).sha: $(ROUTE_DIR)/final.odb FORCE
	@$(STAMP) $@ $(ROUTE_DIR)/final.odb $(VIEW_SCRIPTS) -- $(ROUTE_WORDS)

$(VIEW_LEF): $(VIEW_LEF).sha
	$(call route_stage,flow/6_2_views.tcl,6_2_abstract,VIEW_KIND=abstract)

# TIMING MODELS
# A session a corner, from the functional constraints and that corner's parasitics
$(VIEW_LIBS:=.sha): $(VIEW_DIR)/$(DESIGN)_%.lib.sha: $(VIEW_DIR)/$(DESIGN)_%.spef $(ROUTE_DIR)/final.odb FORCE
	@$(STAMP) $@ $(ROUTE_DIR)/final.odb $(VIEW_DIR)/$(DESIGN)_$*.spef $(VIEW_SCRIPTS) $(SDC_FILES) -- $(ROUTE_WORDS)

$(VIEW_LIBS): $(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_DIR)/$(DESIGN)_%.lib.sha
	$(call route_stage,flow/6_2_views.tcl,6_2_timing_$*,VIEW_KIND=timing VIEW_CORNER=$(firstword $(subst _, ,$*)))

# CONSTRAINTS
# Each mode as timed after the tree, a file and a session for each corner,
# since each corner's port budgets count from its own mean-arrival register.
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))

$(VIEW_SDCS:=.sha): $(VIEW_DIR)/$(DESIGN)_%.sdc.sha: $(VIEW_SPEFS) $(ROUTE_DIR)/final.odb FORCE
	@$(STAMP) $@ $(ROUTE_DIR)/final.odb $(VIEW_DIR)/$(DESIGN)_$(call view_corner,$*).spef $(VIEW_SCRIPTS) $(SDC_FILES) -- $(ROUTE_WORDS)

$(VIEW_SDCS): $(VIEW_DIR)/$(DESIGN)_%.sdc: $(VIEW_DIR)/$(DESIGN)_%.sdc.sha
	$(call route_stage,flow/6_2_views.tcl,6_2_sdc_$*,VIEW_KIND=constraints VIEW_MODE=$(call view_mode,$*) \
	  VIEW_CORNER=$(firstword $(subst _, ,$(call view_corner,$*))) FLOW_SDC=$(abspath constraints/havel_trk_$(call view_mode,$*).sdc))

# CHECKS AND MANIFEST
# The abstract and the timing models are held to the final DEF, and the
# committed pin table to the pins of the final layout.
VIEW_MANIFEST = GDS:6_2_gds:$(ROUTE_DIR)/final.gds LEF:6_2_abstract:$(VIEW_LEF) \
  $(foreach corner,$(VIEW_CORNERS),Liberty:6_2_timing_$(corner):$(VIEW_DIR)/$(DESIGN)_$(corner).lib) \
  netlist:6_1_final:$(ROUTE_DIR)/final.v netlist_pg:6_1_final:$(ROUTE_DIR)/final_pg.v \
  $(foreach corner,$(VIEW_CORNERS),SPEF:6_2_spef_$(corner):$(VIEW_DIR)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),SDC:6_2_sdc_$(mode)_$(corner):$(VIEW_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))

route-views: $(ROUTE_DIR)/final.gds $(VIEW_FILES)
	python3 -B scripts/check_views.py --design $(DESIGN) --def $(ROUTE_DIR)/final.def --lef $(VIEW_LEF) $(addprefix --lib ,$(VIEW_LIBS))
	python3 scripts/pin_table.py $(ROUTE_DIR)/final.def $(VIEW_DIR)/pins.rst
	@cmp -s $(VIEW_DIR)/pins.rst $(PIN_TABLE) || (echo "$(PIN_TABLE) differs from the final layout's pins, see make pin-table"; false)
	python3 scripts/view_manifest.py --design $(DESIGN) $(VIEW_DIR)/MANIFEST.txt $(VIEW_MANIFEST)

# PIN TABLE
PIN_TABLE = doc/pins$(DESIGN_SUFFIX).rst

pin-table: $(ROUTE_DIR)/final.odb
	python3 scripts/pin_table.py $(ROUTE_DIR)/final.def $(PIN_TABLE)

# CONSTRAINTS READ BACK
# Each mode's constraints are timed again from the views alone, in a session
# a corner with the netlist, the kit's Liberty and that corner's parasitics,
# and held to the final stage's own slack. The runs are the figures that the
# final stage reports: its slack report times the functional mode at both
# corners, and its worst-path reports give setup at the slow and hold at the
# fast corner in each mode. Recovery and removal count in setup and hold
# there, and so they do here.
.PHONY: views-readback

READBACK_RUNS = func_slow func_fast shift_slow shift_fast
readback_checks_func_slow = setup hold
readback_checks_func_fast = setup hold
readback_checks_shift_slow = setup
readback_checks_shift_fast = hold
READBACK_REPORTS = $(foreach run,$(READBACK_RUNS),$(REPORT_DIR)/views_readback_$(run).rpt)

# The final stage's worst-path figures are rounded to 1 ps. Its slack report
# is not compared, since it times both corners in one session, where the port
# budgets name a register chosen over both corners (30 ps of slow hold on
# release 1.5's layout). The fast parasitics read as the slow view moved slow
# setup by 140 ps, far outside either tolerance.
READBACK_TOLERANCE = 0.004 fast=0.008

readback_mode = $(word 1,$(subst _, ,$(1)))
readback_corner = $(word 2,$(subst _, ,$(1)))
readback_views = $(VIEW_DIR)/$(DESIGN)_$(call readback_mode,$(1))_$(filter $(call readback_corner,$(1))_%,$(VIEW_CORNERS)).sdc \
  $(VIEW_DIR)/$(DESIGN)_$(filter $(call readback_corner,$(1))_%,$(VIEW_CORNERS)).spef
readback_env = READBACK_MODE=$(call readback_mode,$(1)) READBACK_CORNER=$(call readback_corner,$(1)) \
  READBACK_CHECKS="$(readback_checks_$(1))"

.SECONDARY: $(READBACK_RUNS:%=$(REPORT_DIR)/views_readback_%.sha)

$(REPORT_DIR)/views_readback_%.sha: $(ROUTE_DIR)/final.odb $(VIEW_SPEFS) $(VIEW_SDCS) FORCE
	@$(STAMP) $@ scripts/sdc_readback.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/final.v $(call readback_views,$*) \
	  -- $(ROUTE_WORDS) $(call readback_env,$*)

$(REPORT_DIR)/views_readback_%.rpt: $(REPORT_DIR)/views_readback_%.sha
	$(call route_stage,scripts/sdc_readback.tcl,views_readback_$*,$(call readback_env,$*))

$(REPORT_DIR)/views_readback.sha: $(READBACK_REPORTS) $(WORST_PATH_REPORTS) $(ROUTE_DIR)/final.odb FORCE
	@$(STAMP) $@ scripts/sdc_readback.py $(READBACK_REPORTS) $(WORST_PATH_REPORTS) -- $(READBACK_TOLERANCE)

$(REPORT_DIR)/views_readback.rpt: $(REPORT_DIR)/views_readback.sha
	python3 scripts/sdc_readback.py $(addprefix --tolerance ,$(READBACK_TOLERANCE)) \
	  $(addprefix --worst ,$(WORST_PATH_REPORTS)) --out $@ $(READBACK_REPORTS)

views-readback: $(REPORT_DIR)/views_readback.rpt
	@cat $<
