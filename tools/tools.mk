# KIT VIEWS
PDK_ROOT ?= /opt/pdk
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS_SLOW = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                 $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Versions go into every stamp, so a new tool redoes its stage
TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; poppy --version; eqcheck --version)

# SYNTHESIS
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(TOP) $(addprefix +define+,$(DEFINES)) $(RTL_FILES)
SYNTH_TOOL_FILES = tools/synth.tcl tools/tools.mk

# PLACE AND ROUTE
# One stage script a call, in a session of its own
PLACE_AND_ROUTE = laypnr -no_init -no_splash -threads 4 -exit

# SIMULATION
# Four-state runs of the RTL or a netlist, with the kit's cell models for netlists
SIMULATE = poppy sim --threads 4 --build-threads 4
SIMULATE_NETLIST = poppy sim -nospecify --threads 4 --build-threads 4
SIMULATE_TWO_STATE = poppy verilate

# Workload activity of a netlist: a four-state run that writes the toggle count
# and high time of every net to the SAIF file given after the command
SIMULATE_ACTIVITY = poppy sim -nospecify --threads 4 --build-threads 4 --timescale 1ns/1ps --activity

# EQUIVALENCE
EQ_LIBS = $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
EQ_REFERENCE = gatesyn --run-record $(EQ_DIR)/ref/run.json ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) \
               --remove-port scan_out --threads 4 --findings $(EQ_DIR)/ref/findings.txt -o $(EQ_DIR)/ref/ref.v \
               $(addprefix -D ,$(DEFINES)) $(RTL_FILES)
EQ_JOB = python3 tools/eq_job.py --run $(EQ_DIR)/run --top $(TOP) --reference $(EQ_DIR)/ref/ref.v \
         --netlist $(PLACED_NETLIST) --stages $(SYNTH_DIR)/stages $(addprefix --lib ,$(EQ_LIBS)) \
         $(addprefix --clock ,$(CLOCKS)) --constant scan_en=0 --remove-port scan_out --wall 1800
EQUIVALENCE = eqcheck --config job.yaml
EQ_TOOL_FILES = tools/eq_job.py tools/tools.mk
