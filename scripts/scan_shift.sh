#!/bin/sh
# ==========================================================================
# scan_shift.sh  Scan shift simulation of the gate-level netlist
# ==========================================================================

# Usage: scripts/scan_shift.sh [netlist], from the repository root.
set -u

netlist=${1:-build/vdu/final.v}
work=${SCAN_SHIFT_WORK:-build/checks/scan_shift}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done

rm -rf "$work"
mkdir -p "$work"

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

awk 'NF >= 3 && $1 != "module" && $1 ~ /^[A-Za-z]/ && $3 ~ /^\(/ { print $1 }' "$netlist" \
  | sort | uniq -c > "$work/masters.txt"
flops=$(awk '$2 ~ /^SDFH/ { n += $1 } END { print n + 0 }' "$work/masters.txt")
macros=$(awk '$2 ~ /^fakeregfile_/ { n += $1 } END { print n + 0 }' "$work/masters.txt")
[ "$flops" -gt 0 ] || fail "no SDFH flops in $netlist"

# Spare flops are tied off and on no chain, so the chains must hold the rest.
spares=$(awk 'NF >= 3 && $1 ~ /^SDFH/ && $2 ~ /^\\?spare_/ && $3 ~ /^\(/ { n++ } END { print n + 0 }' "$netlist")
chained=$((flops - spares))
[ "$chained" -gt 0 ] || fail "only spare flops in $netlist"
echo "flops     $flops SDFH in $netlist, $spares of them spare flops (spare_*) counted apart"

grep -qE '^ *input +\[15:0\] +scan_in;' "$netlist" || fail "no 16-bit scan_in port"
grep -qE '^ *output +\[15:0\] +scan_out;' "$netlist" || fail "no 16-bit scan_out port"

# Every functional input tied low, every output left open
awk -v tie="'0" '
  /^ *wire / { exit }
  /^ *(input|output) / {
    name = $NF
    sub(/;$/, "", name)
    if (name ~ /^(clk|rst_n|scan_en|scan_in|scan_out)$/) next
    printf "    .%s (%s),\n", name, ($1 == "input") ? tie : ""
  }' "$netlist" > "$work/ports.vh"

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

# The kit has combinational models for RVT only. The LVT and SLVT copies differ
# in the cell name alone.
for file in AO INVBUF OA SIMPLE; do
  source=$kit/asap7sc7p5t_${file}_RVT_TT_201020.v
  [ -f "$source" ] || fail "no kit model $source"
  for vt in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$source" > "$work/cells_${file}_$vt.v"
  done
done

# Own flop and clock gate models under every name that the netlist uses. The
# kit's flops change QN in the time step of the clock edge, where a flop
# behind a much deeper clock branch takes its neighbour's new value.
for master in $(awk '$2 ~ /^SDFH/ { print $2 }' "$work/masters.txt"); do
  sed "s/SDFHx1_ASAP7_75t_L/$master/" tests/cases/scan_shift_flop.v
done > "$work/flops.v"
for master in $(awk '$2 ~ /^ICG/ { print $2 }' "$work/masters.txt"); do
  sed "s/ICGx1_ASAP7_75t_L/$master/" tests/cases/icg_model.v
done > "$work/gates.v"

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

iverilog -g2012 -s scan_shift_tb -I "$work" -o "$work/scan_shift.vvp" \
  tests/cases/scan_shift_tb.sv tests/cases/scan_shift_macros.v \
  "$work/flops.v" "$work/gates.v" "$work"/cells_*.v "$netlist" \
  > "$work/compile.log" 2>&1 || {
  head -20 "$work/compile.log"
  fail "Icarus did not compile $netlist"
}

# A width mismatch at a port is only a warning in Icarus
if grep -qi "warning" "$work/compile.log"; then
  grep -i "warning" "$work/compile.log" | head -20
  fail "Icarus warned while compiling $netlist"
fi

timeout 3600 vvp -n "$work/scan_shift.vvp" +flops=$chained +spares=$spares +macros=$macros > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "vvp exited with status $status"
[ "$(tail -1 "$work/sim.log")" = "SCAN SHIFT PASS" ] || exit 1
