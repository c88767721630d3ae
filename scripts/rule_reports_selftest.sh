#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# rule_reports_selftest.sh    Bad cases that the rule reports must fail
# ------------------------------------------------------------------------------

# Usage: scripts/rule_reports_selftest.sh [database]
#
# Each case must fail its own figure with more misses than the unbroken
# database shows.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${SCHED_BUILD:-build/sched}
database=${1:-${RULE_DB:-$build/9_final.odb}}
work=${RULE_SELFTEST_DIR:-$build/selftest/rules}
threads=${THREADS:-4}
time_limit=${RULE_TIME_LIMIT:-1800}

# Case script and the figure that it must fail
cases=(
  rule_reserved_track:reserved_tracks
  rule_clock_layer:clock_layers
  rule_padding_abut:padding
  rule_slvt_swap:slvt_share
)

openroad_run() {
  timeout "$time_limit" openroad -no_init -no_splash -exit -threads "$threads" "$@"
}

# Figure of a verdict line: the miss count, or the SLVT percentage
figure_value() {
  local line=$1
  if [[ $line =~ \(([0-9.]+)%\) ]]; then
    echo "${BASH_REMATCH[1]}"
  elif [[ $line =~ misses\ ([0-9]+) ]]; then
    echo "${BASH_REMATCH[1]}"
  else
    echo ""
  fi
}

command -v openroad > /dev/null || { echo "openroad not found"; exit 1; }
[ -f "$database" ] || { echo "no database $database"; exit 1; }
rm -rf "$work"
mkdir -p "$work/base"

# ------------------------------------------------------------------------------
# Unbroken database
# ------------------------------------------------------------------------------

RULE_DB=$database RULE_REPORT_DIR=$work/base \
  openroad_run scripts/rule_reports.tcl > "$work/base/report.log" 2>&1
echo "unbroken $database:"
grep -E '^(PASS|FAIL)  ' "$work/base/report.log" | sed 's/^/  /'

failed=0
for entry in "${cases[@]}"; do
  figure=${entry##*:}
  if ! grep -qE "^(PASS|FAIL)  $figure " "$work/base/report.log"; then
    echo "unbroken database gives no $figure line"
    failed=1
  fi
done
[ $failed -eq 0 ] || exit 1

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

for entry in "${cases[@]}"; do
  case_name=${entry%%:*}
  figure=${entry##*:}
  case_dir=$work/$case_name
  mkdir -p "$case_dir"

  if ! CASE_IN=$database CASE_OUT=$case_dir/case.odb \
      openroad_run "tests/cases/$case_name.tcl" > "$case_dir/case.log" 2>&1 \
      || [ ! -f "$case_dir/case.odb" ]; then
    echo "$case_name: case not built, see $case_dir/case.log"
    failed=1
    continue
  fi

  RULE_DB=$case_dir/case.odb RULE_REPORT_DIR=$case_dir \
    openroad_run scripts/rule_reports.tcl > "$case_dir/report.log" 2>&1
  status=$?

  line=$(grep -E "^FAIL  $figure " "$case_dir/report.log")
  base_line=$(grep -E "^(PASS|FAIL)  $figure " "$work/base/report.log")
  value=$(figure_value "$line")
  base_value=$(figure_value "$base_line")

  if [ $status -eq 0 ] || [ -z "$line" ] || [[ $line == *"cannot check"* ]] || [ -z "$value" ]; then
    echo "$case_name: $figure did not fail as it must (status $status)"
    grep -E "^(PASS|FAIL)  $figure " "$case_dir/report.log" | sed 's/^/  /'
    failed=1
  elif ! awk -v a="$value" -v b="${base_value:-0}" 'BEGIN { exit !(a > b) }'; then
    echo "$case_name: $figure failed, but no worse than the unbroken database ($value against ${base_value:-0})"
    failed=1
  else
    echo "$case_name: failed as it must"
    echo "  $line"
  fi
done

if [ $failed -ne 0 ]; then
  echo "rule report self-test: FAILED"
  exit 1
fi
echo "rule report self-test: every case failed as it must"
