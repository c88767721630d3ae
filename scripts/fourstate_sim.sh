#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# fourstate_sim.sh    Four-state reset simulation of the RTL in Icarus
# ------------------------------------------------------------------------------

# Usage: scripts/fourstate_sim.sh [PATCH]
# A patch is applied to the copy of the RTL, for the self-test.
# FOURSTATE_DESIGN names another design file, whose paths start at the project
# root (an ECO's patched copy), and FOURSTATE_WORK another work folder.

set -u -o pipefail

start=$(date +%s)
root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=${1:+$(realpath -m -s "$1")}
design_file=$(realpath -m -s "${FOURSTATE_DESIGN:-$root/design.json}")
if [ -n "${FOURSTATE_WORK:-}" ]; then
  work=$(realpath -m -s "$FOURSTATE_WORK")
elif [ -n "$patch_file" ]; then
  work=$root/build/sims/fourstate_$(basename "$patch_file" .patch)
else
  work=$root/build/sims/fourstate
fi

fail() {
  echo "FAIL fourstate: $*"
  exit 1
}

for tool in yosys iverilog vvp python3 patch; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# ==============================================================================
# Run-time copies
# ==============================================================================

rm -rf "$work"
mkdir -p "$work/rtl" "$work/kit"

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
  "$design_file") || fail "${design_file#$root/} unreadable"
[ -n "$files" ] || fail "${design_file#$root/} lists no files"
for file in $files; do
  cp "$root/$file" "$work/rtl/" || fail "$file missing"
done

if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "$patch_file missing"
  (cd "$work" && patch -s -p1 < "$patch_file") || fail "$patch_file does not apply"
fi

# The kit ships the ICG model only in its R flavour.
kit_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_model" ] || fail "$kit_model missing"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit_model" > "$work/kit/seq_L.v"
grep -q '^module ICGx1_ASAP7_75t_L\b' "$work/kit/seq_L.v" || fail "no ICGx1_ASAP7_75t_L in the kit model"

# ==============================================================================
# Elaboration
# ==============================================================================

# Icarus 13 cannot index an inner dimension of a packed array with a loop
# variable, which the RTL does throughout. Yosys therefore elaborates the RTL
# and writes it as plain Verilog, without optimisation. An if statement
# becomes a multiplexer, which gives an unknown wherever its two inputs differ
# under an unknown select, where the RTL would take the else branch.
# Concurrent assertions are left out, and the kit cell and the macro stay as
# instances.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
sources=()
for file in $files; do
  sources+=("$work/rtl/$(basename "$file")")
done
yosys -q -l "$work/elaborate.log" -p "
  read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
  read_liberty -lib $lib_dir/fakeram_256x64.lib
  read_slang --top sched --keep-hierarchy --ignore-assertions ${sources[*]}
  hierarchy -check -top sched
  proc
  setattr -unset init
  write_verilog -noattr $work/sched_elaborated.v
" > /dev/null 2>&1 || { tail -n 20 "$work/elaborate.log"; fail "Yosys elaboration failed, see $work/elaborate.log"; }
if grep -q '^ *initial' "$work/sched_elaborated.v"; then
  fail "the elaborated RTL sets initial values, which would hide unknowns"
fi

# ==============================================================================
# Simulation
# ==============================================================================

# The kit model's specify blocks give three "sorry" lines, which are harmless.
iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb \
  "$work/sched_elaborated.v" "$root/model/fakeram_256x64.sv" "$work/kit/seq_L.v" \
  "$root/scripts/fourstate_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; fail "Icarus build failed, see $work/build.log"; }

timeout 600 vvp -n "$work/fourstate.vvp" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -n 20 "$work/sim.log"; fail "vvp ended with status $status, see $work/sim.log"; }

# ==============================================================================
# Verdict
# ==============================================================================

verdicts=$(grep -E '^(PASS|FAIL) fourstate' "$work/sim.log")
[ "$(echo "$verdicts" | grep -c .)" -eq 1 ] || fail "no single verdict line in $work/sim.log"
echo "$verdicts, $(( $(date +%s) - start )) s"
echo "$verdicts" | grep -q '^PASS'
