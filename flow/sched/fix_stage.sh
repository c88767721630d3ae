#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# fix_stage.sh    The processes of the fix stage
# ------------------------------------------------------------------------------
#
# Usage: fix_stage.sh "OPENROAD COMMAND LINE"
#
# Extraction of the clock stage's layout in a process of its own
# (fix_extract.tcl), then the repair and routing (fix.tcl). Each time the
# router stops on DRT-1231, fix.tcl exits with status 3 and is run again in a
# new process with the named pins' nets freed, at most twice.

set -u
openroad=$1
build=${SCHED_BUILD:?SCHED_BUILD is not set}

$openroad flow/sched/fix_extract.tcl || exit 1
rm -f "$build/fix_free_pins.txt"
$openroad flow/sched/fix.tcl
status=$?
for retry in 1 2; do
    [ "$status" -eq 3 ] || break
    pins=$(cat "$build/fix_free_pins.txt") || exit 1
    echo "fix: the stage again in a new process ($retry of 2), pins freed: $pins"
    FIX_FREE_PINS="$pins" $openroad flow/sched/fix.tcl
    status=$?
done
if [ "$status" -eq 3 ]; then
    echo "fix: the router stopped on DRT-1231 a third time"
fi
exit "$status"
