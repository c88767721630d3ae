#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# route.sh    ECO 1 routing, restarts on DRT-1231 and the routed repair
# ------------------------------------------------------------------------------

# Release 1.0's routing step (flow/sched/eco_route.tcl, run alone) routes
# 8_eco_placed into 8_eco. When the router stops on a pin without access, the
# step names the pins in eco_free_pins.txt and exits with 3, and it is run
# again in a new process with those pins' nets freed, at most twice. The
# routed layout is then kept as 8_eco_routed, extracted in a process of its
# own, and repaired on its own parasitics (fix.tcl, restarted on DRT-1231 in
# the same way), which saves 8_eco again for release 1.0's clock stage.
# ECO1_FIX_ONLY=1 starts from a saved 8_eco_routed.

set -u
openroad=$1
build=${SCHED_BUILD:?SCHED_BUILD is not set}
log=$build/logs/8_eco_route.log

if [ "${ECO1_FIX_ONLY:-0}" != 1 ]; then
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
    [ "$status" -eq 0 ] || exit "$status"
    mv "$build/8_eco.odb" "$build/8_eco_routed.odb"
    cp "$build/reports/eco_summary.txt" "$build/reports/eco1_route.txt"
fi

$openroad flow/eco1/extract.tcl || exit 1
rm -f "$build/eco_free_pins.txt"
ECO_LOG=$build/logs/8_eco_fix.log $openroad flow/eco1/fix.tcl 2>&1 | tee "$build/logs/8_eco_fix.log"
status=${PIPESTATUS[0]}
for retry in 1 2; do
    [ "$status" -eq 3 ] || break
    pins=$(cat "$build/eco_free_pins.txt") || exit 1
    echo "eco1 route: routed repair again in a new process ($retry of 2), pins freed: $pins"
    ECO_FREE_PINS="$pins" ECO_LOG=$build/logs/8_eco_fix.log.$retry $openroad flow/eco1/fix.tcl 2>&1 \
      | tee "$build/logs/8_eco_fix.log.$retry"
    status=${PIPESTATUS[0]}
done
exit "$status"
