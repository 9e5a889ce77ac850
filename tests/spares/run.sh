#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:?usage: run.sh DATABASE [TREE_BUILT]}
tree_built=${2:-0}
work=${WORK_DIR:-$root/build/verif/spare_probe}

if [ -z "${PLACE_AND_ROUTE:-}" ]; then
  echo "PLACE_AND_ROUTE is not set"
  exit 1
fi
if [ ! -s "$database" ]; then
  echo "missing $database"
  exit 1
fi
database=$(realpath "$database")
mkdir -p "$work"
work=$(realpath "$work")
rm -f "$work/untied.odb" "$work/spares.rpt"

# A copy with one spare gate input off its tie
if ! SPARE_PROBE_SOURCE="$database" SPARE_PROBE_COPY="$work/untied.odb" \
    $PLACE_AND_ROUTE "$root/tests/spares/untie.tcl" > "$work/untie.log" 2>&1; then
  tail -5 "$work/untie.log"
  exit 1
fi
pin=$(sed -n 's/^untied pin \([^ ]*\) .*/\1/p' "$work/untie.log")
if [ -z "$pin" ]; then
  echo "no untied pin named in $work/untie.log"
  exit 1
fi
grep "^untied pin" "$work/untie.log"

# The report on that copy must fail and name the pin
FLOW_RESULTS="$work" FLOW_THREADS=4 SPARE_REPORT_STAGE="$work/untied.odb" SPARE_REPORT_TREE="$tree_built" \
  SPARE_REPORT_USAGE=none SPARE_REPORT_FILE="$work/spares.rpt" \
  $PLACE_AND_ROUTE "$root/scripts/spare_report.tcl" > "$work/report.log" 2>&1
code=$?
grep -e "^RESULT" -e "^  untied input" "$work/report.log"
if [ $code -ne 0 ] && grep -q "^  untied input $pin: no net$" "$work/report.log"; then
  echo "SPARE PROBE PASS: the report exits $code on untied input $pin"
  exit 0
fi
echo "SPARE PROBE FAIL: the report exits $code without naming untied input $pin, log $work/report.log"
exit 1
