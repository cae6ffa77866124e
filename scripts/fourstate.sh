#!/bin/sh
# ==========================================================================
# fourstate.sh  Four-state reset simulation of the control outputs
# ==========================================================================

# Usage: scripts/fourstate.sh [damage.patch], from the repository root.
set -u

work=${FOURSTATE_WORK:-build/checks/fourstate}
damage=${1:-}

rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"

if [ -n "$damage" ]; then
  patch -s -p1 -d "$work" < "$damage" || { echo "FOURSTATE FAIL: $damage does not apply"; exit 1; }
fi

# RTL in the order of design.json
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))["files"]))' \
  | sed "s#rtl/#$work/rtl/#g")

iverilog -g2012 -s fourstate_tb -o "$work/fourstate.vvp" \
  $files tb/models/*.v tests/cases/icg_model.v tests/cases/fourstate_tb.sv \
  > "$work/compile.log" 2>&1 || {
  grep -v "sorry: constant selects" "$work/compile.log"
  echo "FOURSTATE FAIL: Icarus did not compile the design"
  exit 1
}

vvp -n "$work/fourstate.vvp" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
if [ $status -ne 0 ] || ! grep -qx "FOURSTATE PASS" "$work/sim.log"; then
  exit 1
fi
