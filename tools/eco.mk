# ECO: the patched RTL of a release built on a routed database (1.2 on 1.1,
# 1.4 on 1.3), synthesized with the release's script and settings.
ECO_SYNTHESIZE = gatesyn --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl $(ECO_SYNTH_DIR) $(FUNC_SDC) $(TOP) $(ECO_RTL_FILES)

# The synthesis log's lines on size, estimated slack and the self-check
ECO_SYNTH_SUMMARY = grep -E "FLOW-040|PROOF-001"
