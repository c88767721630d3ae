#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# reclock.sh    Second clock stage: the clock stage's routing on the fix
#               stage's layout
# ------------------------------------------------------------------------------
#
# Usage: reclock.sh "OPENROAD COMMAND"   (SCHED_BUILD, THREADS, FUNC_SDC set as
# for every stage)
#
# The fix stage's routing of its new cells' nets also moves wires of nets it
# did not free: in run R11 it left 30 clock nets above the leaf level with 75
# shapes (53.8 um) on M1 to M4 outside the pin access bound, where the clock
# stage had left none. This stage runs the clock stage's own scripts
# (clock_route.sh and clock_route.tcl, unchanged) on the fix stage's
# database, in a build folder of its own, so that their database and report
# names do not overwrite the clock stage's: there 8_fix.odb stands as the
# input 8_eco.odb, and the result 8_clock.odb is moved out as 8_reclock.odb.
# Every net other than the chosen clock nets and their freed neighbours is
# held, as in the clock stage.

set -euo pipefail
openroad=$1
build=${SCHED_BUILD:?SCHED_BUILD is not set}
work=$build/reclock

rm -rf "$work"
mkdir -p "$work/reports"
ln -s ../8_fix.odb "$work/8_eco.odb"
SCHED_BUILD=$work bash flow/sched/clock_route.sh "$openroad"
test -f "$work/8_clock.odb" || { echo "reclock: no 8_clock.odb written"; exit 1; }
mv "$work/8_clock.odb" "$build/8_reclock.odb"
cp "$work/reports/clock_route.txt" "$build/reports/reclock_route.txt"
