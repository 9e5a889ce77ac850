# METAL-ONLY TRIAL
# A small real change made from spare islands with metal alone, on a copy of
# the final layout, which stays as it is. Sign-off then holds the base layers
# to the final layout and times the copy in both modes at both corners.
TRIAL_DIR = $(BUILD)/trial
TRIAL_CHANGE = eco/trials/metal_1.tcl
TRIAL_ENV = FLOW_RESULTS=$(abspath $(TRIAL_DIR)) FLOW_THREADS=4 FLOW_SDC=$(abspath $(FUNC_SDC))
TRIAL_CHECKS = frozen,placement,routing,antenna,parasitics,corners,slack,clocks,electrical,lvs,drc

# The GDS of the copy comes from a call of make on it, which must not see these rules.
ifneq ($(ROUTE_DIR),$(TRIAL_DIR))

.PHONY: metal-trial metal-trial-layout

define trial_stage
	@mkdir -p $(TRIAL_DIR)/logs $(TRIAL_DIR)/reports
	@echo "$(2): $(1) > $(TRIAL_DIR)/logs/$(2).log"
	@$(TRIAL_ENV) $(3) $(PLACE_AND_ROUTE) $(1) > $(TRIAL_DIR)/logs/$(2).log 2>&1 || (rm -f $@; tail -20 $(TRIAL_DIR)/logs/$(2).log; exit 1)
endef

$(TRIAL_DIR)/start.odb: $(ROUTE_DIR)/final.odb
	mkdir -p $(TRIAL_DIR)
	cp $< $@

$(TRIAL_DIR)/5_3_shift_hold.odb: $(TRIAL_DIR)/start.odb eco/metal_only.tcl $(TRIAL_CHANGE)
	$(call trial_stage,eco/metal_only.tcl,metal_only,ECO_CHANGE=$(abspath $(TRIAL_CHANGE)))
	@cat $(TRIAL_DIR)/reports/metal_only.rpt

$(TRIAL_DIR)/final.odb: $(TRIAL_DIR)/5_3_shift_hold.odb
	$(call trial_stage,flow/6_1_final.tcl,6_1_final)

metal-trial-layout: $(TRIAL_DIR)/final.odb
	$(MAKE) --no-print-directory ROUTE_DIR=$(TRIAL_DIR) -o $(TRIAL_DIR)/final.odb $(TRIAL_DIR)/final.gds
	$(call trial_stage,eco/trial_paths.tcl,trial_func_slow,TRIAL_MODE=func TRIAL_CORNER=slow)
	$(call trial_stage,eco/trial_paths.tcl,trial_func_fast,TRIAL_MODE=func TRIAL_CORNER=fast)
	$(call trial_stage,eco/trial_paths.tcl,trial_shift_slow,TRIAL_MODE=shift TRIAL_CORNER=slow FLOW_SDC=$(abspath constraints/havel_trk_shift.sdc))
	$(call trial_stage,eco/trial_paths.tcl,trial_shift_fast,TRIAL_MODE=shift TRIAL_CORNER=fast FLOW_SDC=$(abspath constraints/havel_trk_shift.sdc))
	@cat $(TRIAL_DIR)/reports/trial_paths_*.rpt
	WORK_DIR=$(TRIAL_DIR)/scan DESIGN_JSON=$(abspath $(DESIGN_JSON)) SIMULATE_NETLIST='$(SIMULATE_NETLIST)' bash tests/scan/run.sh $(TRIAL_DIR)/final.v $(STITCH_REPORT)
	@cat $(TRIAL_DIR)/reports/final_slack.rpt

# The configuration is the block's own with the copy's files and a frozen start.
metal-trial: metal-trial-layout
	sed -e 's,^\(def\|gds\) = "[^"]*/final\.,\1 = "$(TRIAL_DIR)/final.,' $(SIGNOFF_CONFIG) > $(TRIAL_DIR)/$(DESIGN).toml
	test "$$(grep -c '^[a-z]* = "$(TRIAL_DIR)/final\.' $(TRIAL_DIR)/$(DESIGN).toml)" = 2
	printf '%s\n' '' '[frozen]' 'start = "$(ROUTE_DIR)/final.def"' \
	  'keep = ["base_layers", "ports", "pins", "pin_order", "outline"]' \
	  'reason = "a metal-only change keeps every cell, fill included, where it is"' >> $(TRIAL_DIR)/$(DESIGN).toml
	signoff run $(TRIAL_DIR)/$(DESIGN).toml --only $(TRIAL_CHECKS) -j 8 --out $(SIGNOFF_WORK)/trial
endif
