#!/bin/bash
# ------------------------------------------------------------------------------
# clock_route.sh    Clock stage: the steps of clock_route.tcl, each in its own
#                   OpenROAD process
# ------------------------------------------------------------------------------
#
# Usage: clock_route.sh "OPENROAD COMMAND"   (SCHED_BUILD, THREADS, FUNC_SDC
# set as for every stage)
#
# Each round routes the clock nets above the leaf level that have wires on M1
# to M4 away from their pins (step route, database 8_clock_Na) and then the
# nets freed at crowded pins (step freed, 8_clock_Nb), each step in a new
# process, since the detailed router reads the design only once in a
# session. The route step of the round after the last, or of a round that
# finds no such net, saves 8_clock. Any failed step fails the stage.

set -euo pipefail
openroad=$1
build=${SCHED_BUILD:?}
script=flow/sched/clock_route.tcl
status_file=$build/clock_route_status.txt
mkdir -p "$build/reports"
: > "$build/reports/clock_route.txt"

input=8_eco
round=1
while :; do
  rm -f "$status_file"
  echo "clock stage: round $round, route step on $input"
  CLOCK_ROUTE_STEP=route CLOCK_ROUTE_ROUND=$round CLOCK_ROUTE_IN=$input \
    CLOCK_ROUTE_OUT=8_clock_${round}a $openroad $script
  status=$(cat "$status_file")
  case $status in
    done|dry) break ;;
    0) input=8_clock_${round}a ;;
    [1-9]*)
      rm -f "$status_file"
      echo "clock stage: round $round, $status freed nets routed"
      CLOCK_ROUTE_STEP=freed CLOCK_ROUTE_ROUND=$round CLOCK_ROUTE_IN=8_clock_${round}a \
        CLOCK_ROUTE_OUT=8_clock_${round}b $openroad $script
      [ "$(cat "$status_file")" = 0 ] || { echo "clock stage: freed step gave no status"; exit 1; }
      input=8_clock_${round}b ;;
    *) echo "clock stage: unknown status '$status'"; exit 1 ;;
  esac
  round=$((round + 1))
  [ $round -le 10 ] || { echo "clock stage: no end after 10 rounds"; exit 1; }
done
cat "$build/reports/clock_route.txt"
