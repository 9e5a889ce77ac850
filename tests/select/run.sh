#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK_DIR:-$root/build/select}
design=${DESIGN_JSON:-$root/design.json}
jobs=${JOBS:-4}
run=${RUN:-regs}
taps=$(python3 "$root/scripts/design_defines.py" "$design" | sed -n 's/^HAVEL_TRK_TAPS=//p')

rm -rf "$work"
mkdir -p "$work/root/rtl"

# BITS TO HOLD
# FAULTS="26:0 26:17" runs only the listed bits (tap:bit), for a recheck.
if [ -n "${FAULTS:-}" ]; then
  for fault in $FAULTS; do
    echo "$fault" | tr ':' ' '
  done > "$work/faults.txt"
  if ! awk -v taps="$taps" 'NF != 2 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $1 >= taps || $2 > 31 { bad = 1 } END { exit bad }' "$work/faults.txt"; then
    echo "FAIL: FAULTS must list tap:bit pairs within $taps taps and 32 bits"
    exit 1
  fi
else
  for tap in $(seq 0 $((taps - 1))); do
    for bit in $(seq 0 31); do
      echo "$tap $bit"
    done
  done > "$work/faults.txt"
fi

# SCRATCH COPY OF THE RTL
# The tracker's select reads the hold register through a mask, and the
# plusargs +select_tap and +select_bit hold one bit of one tap at 0 in it.
# The snapshot memory and the CIR keep the true taps.
cp "$root"/rtl/* "$work/root/rtl/"
for entry in tb tests scripts; do
  ln -s "$root/$entry" "$work/root/$entry"
done
tracker=$work/root/rtl/trk_tracker.sv
python3 - "$tracker" <<'EOF'
import sys

path = sys.argv[1]
text = open(path).read()
anchor = "  // TAP SELECT\n"
mask = """  // SELECT FAULT
  logic [TAPS*32-1:0] select_fault;
  logic [TAPS*32-1:0] snap_taps_seen;

  initial begin
    int fault_tap;
    int fault_bit;
    select_fault = '0;
    if ($value$plusargs("select_tap=%d", fault_tap) && $value$plusargs("select_bit=%d", fault_bit))
      select_fault[32 * fault_tap + fault_bit] = 1'b1;
  end

  assign snap_taps_seen = snap_taps & ~select_fault;

"""
reads = [".words (snap_taps[group*128 +: 128]),", "assign tap_word = snap_taps[32*tap_select +: 32];"]
if text.count(anchor) != 1 or any(text.count(read) != 1 for read in reads):
    sys.exit("the tracker's select has moved, so no fault copy was made")
text = text.replace(anchor, mask + anchor)
for read in reads:
    text = text.replace(read, read.replace("snap_taps[", "snap_taps_seen["))
open(path, "w").write(text)
EOF
if [ $? -ne 0 ]; then
  echo "FAIL: no fault copy of the tracker"
  exit 1
fi

# FAULT-FREE RUN
if ! DESIGN_JSON=$design WORK_DIR=$work/bench bash "$work/root/tb/run.sh" "$run" > "$work/clean.txt" 2>&1; then
  cat "$work/clean.txt"
  echo "FAIL: run $run fails on the copy with no fault"
  exit 1
fi
cat "$work/clean.txt"

# ONE RUN A FAULT
# A fault is caught when the run ends without BENCH PASS as its last bench line.
mkdir -p "$work/faults"
cd "$work/root"

xargs -P "$jobs" -n 2 sh -c '
  log=$0/faults/$1_$2.log
  "$0/bench/obj/bench" "+test='"$run"'" "+period_ns=8.0128" "+select_tap=$1" "+select_bit=$2" > "$log" 2>&1
  if [ "$(grep -e "^BENCH " "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "$1 $2 missed"
  else
    echo "$1 $2 caught"
  fi
' "$work" < "$work/faults.txt" > "$work/verdicts.txt"

# RESULT BY TAP
sort -n -k1 -k2 "$work/verdicts.txt" > "$work/verdicts_sorted.txt"
caught=$(grep -c " caught$" "$work/verdicts.txt")
total=$(wc -l < "$work/faults.txt")
awk '$3 == "missed" { missed[$1] = missed[$1] " " $2 } END { for (tap in missed) printf "tap %d: bits%s missed\n", tap, missed[tap] }' \
  "$work/verdicts_sorted.txt" | sort -n -k2
if [ -n "${FAULTS:-}" ]; then
  echo "$caught of $total select bits listed in FAULTS caught by run $run at $taps taps"
else
  echo "$caught of $total select bits caught by run $run at $taps taps"
fi
[ "$caught" -eq "$total" ]
