#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# route.sh    ECO 1 detailed routing with restarts on DRT-1231
# ------------------------------------------------------------------------------

# Release 1.0's routing step (flow/sched/eco_route.tcl, run alone) routes
# 8_eco_placed into 8_eco. When the router stops on a pin without access, the
# step names the pins in eco_free_pins.txt and exits with 3, and it is run
# again in a new process with those pins' nets freed, at most twice.

set -u
openroad=$1
build=${SCHED_BUILD:?SCHED_BUILD is not set}
log=$build/logs/8_eco_route.log
rm -f "$build/eco_free_pins.txt"

ECO_ROUTE_ONLY=1 ECO_LOG=$log $openroad flow/sched/eco_route.tcl 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
for retry in 1 2; do
    [ "$status" -eq 3 ] || break
    pins=$(cat "$build/eco_free_pins.txt") || exit 1
    echo "eco1 route: routing again in a new process ($retry of 2), pins freed: $pins"
    ECO_ROUTE_ONLY=1 ECO_FREE_PINS="$pins" ECO_LOG=$log.$retry $openroad flow/sched/eco_route.tcl 2>&1 | tee "$log.$retry"
    status=${PIPESTATUS[0]}
done
exit "$status"
