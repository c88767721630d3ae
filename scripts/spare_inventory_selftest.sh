#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# spare_inventory_selftest.sh    Bad cases that the spare inventory must fail
# ------------------------------------------------------------------------------

# Usage: scripts/spare_inventory_selftest.sh [database]
#
# Each case must fail its own item. Where the unbroken database already fails
# that item, which the self-test reports, the case must fail it by more.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${SCHED_BUILD:-build/eco2}
database=${1:-${SPARE_DB:-$build/9_final.odb}}
work=$build/selftest/spares
threads=${THREADS:-2}
time_limit=${SPARE_TIME_LIMIT:-1800}
items=(count content ties placement wire_budget named_points)

# Case script and the item that it must fail
cases=(
  spare_modules_near_issue:named_points
  spare_input_open:ties
  spare_cell_removed:content
  spare_count_low:count
  spare_overlap:placement
  spare_module_corner:wire_budget
)

openroad_run() {
  SCHED_BUILD=$build THREADS=$threads \
    timeout "$time_limit" openroad -no_init -no_splash -exit -threads "$threads" "$@"
}

# Figure of a verdict line, where a larger one is worse: the share of spare
# cells for count, the raster points over the budget for wire_budget, the
# fault count otherwise
figure_value() {
  local item=$1 line=$2
  case $item in
    count)       [[ $line =~ \(([0-9.]+)%, ]] && echo "-${BASH_REMATCH[1]}" ;;
    wire_budget) [[ $line =~ ,\ ([0-9]+)\ of\ [0-9]+\ points\ over ]] && echo "${BASH_REMATCH[1]}" ;;
    *)           [[ $line =~ faults\ ([0-9]+) ]] && echo "${BASH_REMATCH[1]}" ;;
  esac
}

verdict_line() {
  grep -E "^(PASS|FAIL)  $1 " "$2"
}

command -v openroad > /dev/null || { echo "openroad not found"; exit 1; }
[ -f "$database" ] || { echo "no database $database"; exit 1; }
case $(realpath -m "$database") in
  "$(realpath -m "$work")"/*) echo "database $database lies in the scratch folder $work"; exit 1 ;;
esac
rm -rf "$work"
mkdir -p "$work/base"

# ------------------------------------------------------------------------------
# Unbroken database
# ------------------------------------------------------------------------------

SPARE_DB=$database SPARE_INVENTORY_OUT=$work/base/spare_inventory.txt \
  openroad_run scripts/spare_inventory.tcl > "$work/base/inventory.log" 2>&1
base_status=$?
echo "unbroken $database (status $base_status):"
grep -E '^(PASS|FAIL)  ' "$work/base/inventory.log" | sed 's/^/  /'

failed=0
for item in "${items[@]}"; do
  if ! verdict_line "$item" "$work/base/inventory.log" > /dev/null; then
    echo "unbroken database gives no $item line"
    failed=1
  fi
done
[ $failed -eq 0 ] || exit 1

# An item that the unbroken database fails is a miss of the layout, listed
# where the layout's results are; its case must then fail it by more.
base_failed=0
for item in "${items[@]}"; do
  if ! verdict_line "$item" "$work/base/inventory.log" | grep -q '^PASS'; then
    echo "unbroken database fails $item (a miss of the layout; its case must fail it by more)"
    base_failed=1
  fi
done
if [ $base_status -ne 0 ] && [ $base_failed -eq 0 ]; then
  echo "unbroken database passes every item but exits with status $base_status"
  failed=1
fi
if [ $base_status -eq 0 ] && [ $base_failed -ne 0 ]; then
  echo "unbroken database fails an item but exits with status 0"
  failed=1
fi

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

for entry in "${cases[@]}"; do
  case_name=${entry%%:*}
  item=${entry##*:}
  case_dir=$work/$case_name
  mkdir -p "$case_dir"

  if ! CASE_IN=$database CASE_OUT=$case_dir/case.odb \
      openroad_run "tests/cases/$case_name.tcl" > "$case_dir/case.log" 2>&1 \
      || [ ! -f "$case_dir/case.odb" ]; then
    echo "$case_name: case not built, see $case_dir/case.log"
    failed=1
    continue
  fi

  SPARE_DB=$case_dir/case.odb SPARE_INVENTORY_OUT=$case_dir/spare_inventory.txt \
    openroad_run scripts/spare_inventory.tcl > "$case_dir/inventory.log" 2>&1
  status=$?

  line=$(verdict_line "$item" "$case_dir/inventory.log")
  base_line=$(verdict_line "$item" "$work/base/inventory.log")
  value=$(figure_value "$item" "$line")
  base_value=$(figure_value "$item" "$base_line")

  echo "$case_name: $(grep -m1 '^case: ' "$case_dir/case.log" | cut -c7-)"
  if [ $status -eq 0 ] || [[ $line != FAIL* ]] || [[ $line == *"cannot check"* ]] || [ -z "$value" ]; then
    echo "  $item did not fail as it must (status $status)"
    failed=1
  elif [[ $base_line == FAIL* ]] && ! awk -v a="$value" -v b="${base_value:-0}" 'BEGIN { exit !(a > b) }'; then
    echo "  $item failed, but no worse than the unbroken database"
    failed=1
  else
    echo "  failed $item as it must"
  fi
  grep -E '^(PASS|FAIL)  ' "$case_dir/inventory.log" | sed 's/^/    /'
done

if [ $failed -ne 0 ]; then
  echo "spare inventory self-test: FAILED"
  exit 1
fi
if [ $base_failed -ne 0 ]; then
  echo "spare inventory self-test: every case failed as it must; the unbroken database fails the items listed above"
else
  echo "spare inventory self-test: the unbroken database passed and every case failed as it must"
fi
