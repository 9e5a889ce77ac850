#!/bin/bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/corr/unit}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL=$ROOT/rtl
mkdir -p "$BUILD"

# MEMORIES
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
  --top-module mem_tb --Mdir "$BUILD/mem" \
  "$RTL/havel_trk_pkg.sv" "$RTL/trk_clock_gate.sv" "$RTL/trk_sram_512x64.sv" \
  "$RTL/trk_sram_256x16.sv" "$RTL/trk_snap_mem.sv" "$RTL/trk_phase_mem.sv" \
  "$ROOT/tb/cells/sg13g2_slgcp_1.v" \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$ROOT/tests/unit/corr/mem_tb.sv" > "$BUILD/mem_build.log" 2>&1
"$BUILD/mem/Vmem_tb" | tee "$BUILD/mem_run.log"
grep -q '^PASS memories$' "$BUILD/mem_run.log"

# CORRELATOR
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module corr_tb --Mdir "$BUILD/corr" \
  "$RTL/trk_clock_gate.sv" "$RTL/trk_correlator.sv" "$ROOT/tb/cells/sg13g2_slgcp_1.v" \
  "$ROOT/tests/unit/corr/corr_tb.sv" > "$BUILD/corr_build.log" 2>&1

failed=0
for case in spacing4 spacing8 spacing16; do
  python3 "$ROOT/tests/unit/corr/corr_case.py" write "$case" "$BUILD/$case.stim"
  rm -f "$BUILD/$case.out"
  "$BUILD/corr/Vcorr_tb" +stim="$BUILD/$case.stim" +out="$BUILD/$case.out" > "$BUILD/$case.log" 2>&1 || failed=1
  python3 "$ROOT/tests/unit/corr/corr_case.py" check "$case" "$BUILD/$case.out" || failed=1
done
exit $failed
