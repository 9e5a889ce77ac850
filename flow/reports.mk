# FINAL LAYOUT REPORTS
# Each report loads the final layout with its extracted parasitics in a
# session of its own, at one corner, and is redone when the content of its
# scripts, settings or layout changes.
REPORT_DIR = $(ROUTE_DIR)/reports
FINAL_LAYOUT = $(ROUTE_DIR)/final.odb $(ROUTE_DIR)/final.spef

LANE_CORNERS = slow fast
LANE_CAPTURE_REPORTS = $(foreach corner,$(LANE_CORNERS),$(REPORT_DIR)/final_lane_capture_$(corner).rpt)

WORST_PATH_RUNS = func_setup func_hold shift_setup shift_hold func_setup_fast func_hold_slow
WORST_PATH_LISTS = $(foreach run,$(WORST_PATH_RUNS),$(REPORT_DIR)/final_worst_$(run).paths)
WORST_PATH_REPORTS = $(WORST_PATH_LISTS:.paths=.rpt)

# Stage layouts that date a path, earliest first. Placement's DEF stays with
# the placement results, since only its database is copied for routing.
DATED_STAGES = 3_1_cts 3_2_repair 4_1_groute 5_1_route 5_2_eco 5_3_shift_hold
STAGE_DEFS = $(PNR_DIR)/2_place.def $(foreach stage,$(DATED_STAGES),$(ROUTE_DIR)/$(stage).def)
STAGE_DATABASES = $(PNR_DIR)/2_place.odb $(foreach stage,$(DATED_STAGES),$(ROUTE_DIR)/$(stage).odb)

REPORT_STAMPS = $(foreach corner,$(LANE_CORNERS),$(REPORT_DIR)/lane_capture_$(corner).sha) \
  $(foreach run,$(WORST_PATH_RUNS),$(REPORT_DIR)/worst_paths_$(run).sha $(REPORT_DIR)/worst_table_$(run).sha)

.PHONY: route-reports lane-capture worst-paths route-picture power-breakdown
.SECONDARY: $(REPORT_STAMPS) $(WORST_PATH_LISTS)

# LANE CAPTURE
$(REPORT_DIR)/lane_capture_%.sha: $(ROUTE_DIR)/final.odb FORCE
	@$(STAMP) $@ scripts/lane_capture_report.tcl $(ROUTE_COMMON) $(FINAL_LAYOUT) -- $(ROUTE_WORDS) $*

$(REPORT_DIR)/final_lane_capture_%.rpt: $(REPORT_DIR)/lane_capture_%.sha
	$(call route_stage,scripts/lane_capture_report.tcl,lane_capture_$*,CAPTURE_REPORT_CORNER=$*)

lane-capture: $(LANE_CAPTURE_REPORTS)
	@cat $^

# WORST PATHS
# Setup at the slow corner and hold at the fast one, in each mode, and the
# functional mode's other two, each corner in a session of its own as
# sign-off times it
worst_paths_env = WORST_PATHS_MODE=$(word 1,$(subst _, ,$(1))) WORST_PATHS_CHECK=$(word 2,$(subst _, ,$(1))) \
  $(addprefix WORST_PATHS_CORNER=,$(word 3,$(subst _, ,$(1)))) \
  FLOW_SDC=$(abspath constraints/havel_trk_$(word 1,$(subst _, ,$(1))).sdc)

$(REPORT_DIR)/worst_paths_%.sha: $(ROUTE_DIR)/final.odb FORCE
	@$(STAMP) $@ scripts/worst_paths.tcl $(ROUTE_COMMON) $(FINAL_LAYOUT) -- $(ROUTE_WORDS) $(call worst_paths_env,$*)

$(REPORT_DIR)/final_worst_%.paths: $(REPORT_DIR)/worst_paths_%.sha
	$(call route_stage,scripts/worst_paths.tcl,worst_paths_$*,$(call worst_paths_env,$*))

$(REPORT_DIR)/worst_table_%.sha: $(REPORT_DIR)/final_worst_%.paths $(STAGE_DATABASES) FORCE
	@$(STAMP) $@ scripts/worst_paths.py $< $(STAGE_DEFS)

$(REPORT_DIR)/final_worst_%.rpt: $(REPORT_DIR)/worst_table_%.sha
	python3 scripts/worst_paths.py $(REPORT_DIR)/final_worst_$*.paths $(STAGE_DEFS) > $@.part || (rm -f $@.part; exit 1)
	mv $@.part $@

worst-paths: $(WORST_PATH_REPORTS)
	@cat $^

route-reports: lane-capture worst-paths

# PICTURE
# Placed cells by unit, macros, keep-out and pins, for the README
PICTURE_WIDTH = 680

$(ROUTE_DIR)/picture.sha: $(ROUTE_DIR)/final.odb FORCE
	@$(STAMP) $@ flow/picture.py $(ROUTE_DIR)/final.def $(ROUTE_DIR)/final_views.txt -- $(PICTURE_WIDTH)

$(ROUTE_DIR)/layout.png: $(ROUTE_DIR)/picture.sha
	python3 flow/picture.py --def $(ROUTE_DIR)/final.def --views $(ROUTE_DIR)/final_views.txt \
	  --width $(PICTURE_WIDTH) --out $@

route-picture: $(ROUTE_DIR)/layout.png
	cp $< doc/layout$(DESIGN_SUFFIX).png

# POWER BREAKDOWN
# Sign-off's instance power by unit and class, with the workload's register and
# clock-gate activity, read from the last sign-off or power run in SIGNOFF_RUN.
SIGNOFF_RUN ?= build/signoff/$(DESIGN)
POWER_RUN ?= local

power-breakdown:
	python3 scripts/power_breakdown.py --signoff $(SIGNOFF_RUN) --netlist $(ROUTE_DIR)/final.v \
	  --run "$(POWER_RUN)" > $(REPORT_DIR)/power_breakdown.txt || (rm -f $(REPORT_DIR)/power_breakdown.txt; exit 1)
	@sed -n 1,40p $(REPORT_DIR)/power_breakdown.txt
