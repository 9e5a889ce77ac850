#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BACK_UNIT_DIR:-$root/build/back/unit}
seed=${SEED:-1}
mkdir -p "$work"

python3 "$here/gen_vectors.py" "$work" --seed "$seed"

# BENCHES
bench() {
  name=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "tb_$name" --Mdir "$work/obj_$name" -o "tb_$name" \
    "$root/rtl/havel_trk_pkg.sv" "$root/tb/cells/sg13g2_slgcp_1.v" "$root/rtl/trk_clock_gate.sv" \
    "$@" "$here/tb_$name.sv" > "$work/build_$name.log" 2>&1 || {
      tail -20 "$work/build_$name.log"
      echo "FAIL $name: bench did not build"
      exit 1
    }
  "$work/obj_$name/tb_$name" "+vectors=$work/$name.txt" > "$work/run_$name.log" 2>&1 || {
      tail -25 "$work/run_$name.log"
      echo "FAIL $name"
      exit 1
    }
  grep "mismatches" "$work/run_$name.log"
  grep -q " 0 mismatches" "$work/run_$name.log" || { echo "FAIL $name: no result line"; exit 1; }
}

bench cordic "$root/rtl/trk_cordic.sv"
bench tracker "$root/rtl/trk_cordic.sv" "$root/rtl/trk_tracker.sv"
bench combiner "$root/rtl/trk_sine_table.sv" "$root/rtl/trk_combiner.sv"

echo "PASS back units (seed $seed)"
