#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# bench_selftest.sh    Bench cases against deliberately broken RTL
# ------------------------------------------------------------------------------

# Usage: tests/bench_selftest.sh [PATCH_NAME...]
# Each bad case is a patch in tests/cases that breaks a copy of the RTL. Only
# the run named for it is simulated, and its named case must print a fail.
# BENCH_SELFTEST_JOBS sets the cores given to signoff (2 when not set).

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
jobs=${BENCH_SELFTEST_JOBS:-2}

# Patch, run and case
cases=(
  "arbiter_reload_pointer_shared|+test=weights|reload_turns"
  "cfg_port_ack_after_core_reset|+test=resets|single_ack"
  "context_limit_write_clears_ready|+test=credit|limit_write"
  "issue_admit_reserves_grant|+test=backpressure|stall_end"
  "event_credit_two_stages|+test=credit|B2"
)

for tool in signoff verilator patch python3; do
  command -v $tool > /dev/null || { echo "FAIL bench_selftest: $tool not found"; exit 1; }
done

wanted=("$@")
problems=0
checked=0

for entry in "${cases[@]}"; do
  IFS='|' read -r name plusargs case_id <<< "$entry"
  if [ ${#wanted[@]} -ne 0 ] && [[ ! " ${wanted[*]} " =~ " $name " ]]; then
    continue
  fi
  checked=$((checked + 1))
  work=$root/build/selftest/bench/$name
  log=$work/selftest.log

  # Copy with the bad patch and only its own run
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$root/tb" "$root/model" "$root/signoff" "$root/design.json" "$work/"
  if ! (cd "$work" && patch -s -p1 < "$root/tests/cases/$name.patch") > "$log" 2>&1; then
    echo "$name: the patch does not apply"
    problems=$((problems + 1))
    continue
  fi
  python3 - "$work/design.json" "$plusargs" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
design["bench"]["plusargs"] = [sys.argv[2]]
json.dump(design, open(sys.argv[1], "w"), indent=2)
PY

  # The bench check fails on the bad copy, so its exit status is not read.
  # The verdict comes from the run log alone, which must show a run that
  # started and reached its end.
  (cd "$work" && signoff run signoff/sched.toml --only bench -j "$jobs" --out "$work/out") >> "$log" 2>&1
  run_log=$work/out/bench/run.${plusargs#+}.log
  line=""
  if [ ! -f "$run_log" ] || ! grep -q '^RUN ' "$run_log" || [ "$(grep -c '^BENCH \(PASS\|FAIL\)$' "$run_log")" -ne 1 ]; then
    echo "$name: run ${plusargs#+} did not start or did not finish (see ${log#$root/})"
    problems=$((problems + 1))
    continue
  fi
  line=$(grep -m1 "^CASE $case_id fail" "$run_log")

  if [ -n "$line" ]; then
    echo "$name: case $case_id failed as it must ($line)"
  else
    echo "$name: case $case_id did not fail on the bad copy (see ${run_log#$root/})"
    problems=$((problems + 1))
  fi
done

if [ $checked -eq 0 ] || [ $checked -lt ${#wanted[@]} ]; then
  echo "FAIL bench_selftest: no bad case named ${wanted[*]:-at all}"
  exit 1
fi
if [ $problems -ne 0 ]; then
  echo "FAIL bench_selftest: bad cases not caught: $problems"
  exit 1
fi
echo "PASS bench_selftest"
