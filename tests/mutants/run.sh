#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK_DIR:-$root/build/mutants}
here=$root/tests/mutants
rtl=$root/rtl
cell=$root/tb/cells/sg13g2_slgcp_1.v
taps=$(python3 "$root/scripts/design_defines.py" "${DESIGN_JSON:-$root/design.json}" | sed -n 's/^HAVEL_TRK_TAPS=//p')

rm -rf "$work"
mkdir -p "$work"
failed=0

# Sign-off's draw numbers two of the mutants differently at 32 taps
if [ "$taps" = 32 ]; then
  step_mutant=108
  owed_mutant=105
else
  step_mutant=107
  owed_mutant=104
fi

# Each proof must pass on its mutant and fail on a change that is not
# equivalent, so a proof that cannot see a difference is caught too.
expect() {
  local what=$1
  local log=$2
  local pattern=$3
  if grep -q -e "$pattern" "$log"; then
    echo "$what: as expected"
  else
    echo "$what: FAIL, see $log"
    failed=$((failed + 1))
  fi
}

# MUTANT 107 (108 AT 32 TAPS)
# P' is clipped into ppm_next in every active step of the tracker, not only in
# STEP_SUM. The tracker as written and the changed copy run side by side from
# registers at zero, with every input free.
tracker_miter() {
  local name=$1
  local condition=$2
  local folder=$work/$name
  mkdir -p "$folder"
  sed -e 's/^module trk_tracker$/module trk_tracker_mutant/' \
      -e "s/^      if (step == STEP_SUM) begin\$/      if ($condition) begin/" \
      "$rtl/trk_tracker.sv" > "$folder/trk_tracker_mutant.sv"
  if [ "$(diff "$rtl/trk_tracker.sv" "$folder/trk_tracker_mutant.sv" | grep -c '^>')" -ne 2 ]; then
    echo "$name: the tracker's text has moved, so the mutant was not made"
    failed=$((failed + 1))
    return 1
  fi
  cat > "$folder/miter.ys" <<EOF
read_slang -G TAPS=$taps -y $rtl --top trk_tracker --top trk_tracker_mutant $rtl/havel_trk_pkg.sv $rtl/trk_clock_gate.sv $cell $rtl/trk_cordic.sv $rtl/trk_tracker.sv $folder/trk_tracker_mutant.sv
read_verilog -formal -sv $here/tracker_miter.sv
hierarchy -top tracker_miter -chparam TAPS $taps
proc
memory
opt_clean
delete t:\$scopeinfo
flatten
clk2fflogic
opt -fast
setundef -init -zero
techmap
opt -fast
aigmap
opt_clean
setundef -init -zero
opt_clean
write_aiger -zinit $folder/miter.aig
EOF
  if ! yosys -q -l "$folder/miter.log" "$folder/miter.ys" > /dev/null 2>&1; then
    echo "$name: FAIL, the miter was not built, see $folder/miter.log"
    failed=$((failed + 1))
    return 1
  fi
}

if tracker_miter step_mutant "1'b1"; then
  timeout 1200 yosys-abc -c "read_aiger $work/step_mutant/miter.aig; print_stats; dprove -a -F 40 -T 600 -v" \
    > "$work/step_mutant/prove.log" 2>&1
  expect "mutant $step_mutant proved equivalent" "$work/step_mutant/prove.log" "^Networks are equivalent"
fi

# P' written in STEP_LOAD instead, from the correction of the update before
if tracker_miter wrong_step "step == STEP_LOAD"; then
  timeout 1200 yosys-abc -c "read_aiger $work/wrong_step/miter.aig; strash; scorr; bmc3 -F 140 -T 600" \
    > "$work/wrong_step/bmc.log" 2>&1
  expect "P' in the wrong step found different" "$work/wrong_step/bmc.log" "was asserted in frame"
fi

# MUTANT 104 (105 AT 32 TAPS)
# bytes_owed without its reset. The count is kept beside the correlator's own
# by a bound check, which holds the two equal whenever the count is read.
mkdir -p "$work/owed"
cat > "$work/owed/owed.sby" <<EOF
[tasks]
mutant
not_cleared

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
mutant: read_slang -G TAPS=$taps -y $rtl --top trk_correlator trk_clock_gate.sv sg13g2_slgcp_1.v trk_correlator.sv owed_check.sv
not_cleared: read_slang -DNOT_CLEARED -G TAPS=$taps -y $rtl --top trk_correlator trk_clock_gate.sv sg13g2_slgcp_1.v trk_correlator.sv owed_check.sv
chformal -remove trk_correlator/no_buffer_overflow
prep -top trk_correlator

[files]
$rtl/trk_clock_gate.sv
$cell
$rtl/trk_correlator.sv
$here/owed_check.sv
EOF
(cd "$work/owed" && timeout 1200 sby -f owed.sby > sby.log 2>&1)
expect "mutant $owed_mutant proved equivalent" "$work/owed/sby.log" "\[owed_mutant\] DONE (PASS"
expect "bytes_owed never cleared found different" "$work/owed/sby.log" "\[owed_not_cleared\] DONE (FAIL"

# MUTANT 5
# macro_sel_data without its reset. After a reset every capture register reads
# zero until a read, and a read loads the select first, so the read data are
# the same. The snapshot memory runs beside an unreset copy of its select, with
# the macros' read data free in every cycle.
mkdir -p "$work/select"
cat > "$work/select/select.sby" <<EOF
[tasks]
mutant
early

[options]
mode prove
multiclock on
aigsmt none

[engines]
abc pdr

[script]
read_verilog -formal sram_512x64_free.v
mutant: read_slang -G TAPS=$taps -y $rtl --top trk_snap_mem trk_clock_gate.sv sg13g2_slgcp_1.v trk_sram_512x64.sv trk_snap_mem.sv select_check.sv
early: read_slang -DEARLY_SELECT -G TAPS=$taps -y $rtl --top trk_snap_mem trk_clock_gate.sv sg13g2_slgcp_1.v trk_sram_512x64.sv trk_snap_mem.sv select_check.sv
chformal -remove trk_snap_mem/no_read_during_write
prep -top trk_snap_mem

[files]
$rtl/trk_clock_gate.sv
$cell
$rtl/trk_sram_512x64.sv
$rtl/trk_snap_mem.sv
$here/select_check.sv
$here/sram_512x64_free.v
EOF
(cd "$work/select" && timeout 1200 sby -f select.sby > sby.log 2>&1)
expect "mutant 5 proved equivalent" "$work/select/sby.log" "\[select_mutant\] DONE (PASS"
expect "select loaded a cycle early found different" "$work/select/sby.log" "\[select_early\] DONE (FAIL"

[ $failed -eq 0 ]
