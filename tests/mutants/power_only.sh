#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK_DIR:-$root/build/mutants/power_only}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell=$root/tb/cells/sg13g2_slgcp_1.v

rm -rf "$work"
mkdir -p "$work"
failed=0

# MUTANT COPIES
# Each copy of rtl/ carries one survivor of sign-off's draws that changes only
# the macros' pins, made as sign-off describes it. The memory unit bench must
# pass on the RTL as written and fail on every copy.
make_copy() {
  local name=$1
  mkdir -p "$work/$name/rtl"
  cp "$root"/rtl/*.sv "$work/$name/rtl/"
}

changed() {
  local name=$1
  local file=$2
  local lines
  lines=$(diff "$root/rtl/$file" "$work/$name/rtl/$file" | grep -c '^>')
  if [ "$lines" -eq 0 ]; then
    echo "$name: the text of $file has moved, so the mutant was not made"
    failed=$((failed + 1))
    return 1
  fi
}

make_copy written

# Mutant 8 at both counts: the phase wrapper's launch gate enabled in every cycle
make_copy phase_launch_gate
sed -i 's/^    \.enable  (write_req | read_req),$/    .enable  (1'"'"'b1 | read_req),/' "$work/phase_launch_gate/rtl/trk_sram_256x16.sv"
changed phase_launch_gate trk_sram_256x16.sv

# Mutant 24 at 24 taps, 30 at 32: macro 4 read with every snapshot read
make_copy macro4_read
sed -i 's/^    assign read_this = rd_en & (rd_macro == 3'"'"'(m));$/    assign read_this = rd_en \& (m == 4 ? 1'"'"'b1 : rd_macro == 3'"'"'(m));/' \
  "$work/macro4_read/rtl/trk_snap_mem.sv"
changed macro4_read trk_snap_mem.sv

# Mutant 104 at 32 taps: the launch gate of snapshot macro 7 enabled in every
# cycle. The wrapper is shared by all macros, so the copy takes a parameter
# that only macro 7 sets, and keeps the instance names that the bench reaches.
make_copy macro7_launch_gate
sed -i -e 's/^module trk_sram_512x64 ($/module trk_sram_512x64 #(parameter bit STUCK = 1'"'"'b0) (/' \
    -e 's/^    \.enable  (write_req | read_req),$/    .enable  ((STUCK | write_req) | read_req),/' \
    "$work/macro7_launch_gate/rtl/trk_sram_512x64.sv"
changed macro7_launch_gate trk_sram_512x64.sv
sed -i 's/^    trk_sram_512x64 u_sram ($/    trk_sram_512x64 #(.STUCK(m == 7)) u_sram (/' "$work/macro7_launch_gate/rtl/trk_snap_mem.sv"
changed macro7_launch_gate trk_snap_mem.sv

# MEMORY UNIT BENCH ON EACH COPY
for taps in 24 32; do
  for name in written phase_launch_gate macro4_read macro7_launch_gate; do
    if [ "$name" = macro7_launch_gate ] && [ "$taps" = 24 ]; then
      continue
    fi
    folder=$work/$name/taps$taps
    mkdir -p "$folder"
    rtl=$work/$name/rtl
    if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 -y "$rtl" \
        --top-module mem_tb -GTAPS="$taps" --Mdir "$folder/obj" \
        "$rtl/havel_trk_pkg.sv" "$rtl/trk_clock_gate.sv" "$rtl/trk_sram_512x64.sv" \
        "$rtl/trk_sram_256x16.sv" "$rtl/trk_snap_mem.sv" "$rtl/trk_phase_mem.sv" \
        "$cell" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$root/tests/unit/corr/mem_tb.sv" > "$folder/build.log" 2>&1; then
      echo "$name at $taps taps: FAIL, the bench was not built, see $folder/build.log"
      failed=$((failed + 1))
      continue
    fi
    "$folder/obj/Vmem_tb" > "$folder/run.log" 2>&1
    if grep -q "^PASS memories at $taps taps\$" "$folder/run.log"; then
      verdict=pass
    else
      verdict=fail
    fi
    first=$(grep -m 1 "^FAIL" "$folder/run.log")
    if [ "$name" = written ] && [ $verdict = pass ]; then
      echo "$name at $taps taps: passes, as expected"
    elif [ "$name" != written ] && [ $verdict = fail ]; then
      echo "$name at $taps taps: caught, $first"
    else
      echo "$name at $taps taps: FAIL, the bench gives $verdict, see $folder/run.log"
      failed=$((failed + 1))
    fi
  done
done
[ $failed -eq 0 ]
