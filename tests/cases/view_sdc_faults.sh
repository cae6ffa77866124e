#!/bin/sh
# ==========================================================================
# view_sdc_faults.sh  Hand-off SDC check against damaged SDCs
# ==========================================================================

# Usage: tests/cases/view_sdc_faults.sh SDC WORK, from the repository root,
# with PLATFORM_DIR, CHECK_CORNER, CHECK_NETLIST and CHECK_SPEF set.
set -u

sdc=$1
work=$2
mkdir -p "$work"

failures=0
run() {
  name=$1
  reason=$2
  if cmp -s "$sdc" "$work/$name.sdc"; then
    echo "no damage made for $name"
    failures=$((failures + 1))
    return
  fi
  CHECK_SDC=$work/$name.sdc sta -no_init -no_splash -exit flow/views/check_sdc.tcl > "$work/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "check_sdc passed the $name fault"
    failures=$((failures + 1))
  elif ! grep -q "^VIEW SDC FAIL: .*$reason" "$work/$name.log"; then
    echo "check_sdc failed the $name fault without '$reason':"
    tail -2 "$work/$name.log"
    failures=$((failures + 1))
  else
    echo "check_sdc caught the $name fault: $(grep -m1 "^VIEW SDC FAIL" "$work/$name.log" | cut -c1-160)"
  fi
}

# Budgets still placed by the sign-off helper
{ echo "source /opt/signoff/sdc.tcl"; cat "$sdc"; } > "$work/source.sdc"
run source "runs 'source /opt/signoff/sdc.tcl'"

# West outputs without their hold budget
awk '/^set_output_delay .* -min 0 \\$/ && !done { getline; done = 1; next } { print }' "$sdc" > "$work/budget.sdc"
run budget "unconstrained, first csr_drained hold"

# A request port misspelt, so its query matches nothing
sed 's/seq_req_valid/seq_req_valud/g' "$sdc" > "$work/name.sdc"
run name "port 'seq_req_valud' not found"

# A reference register that the netlist does not have
sed 's/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {u_front.missing_reg\/CLK}]/' "$sdc" > "$work/reference.sdc"
run reference "read_sdc: .*pin .*not found"

[ $failures -eq 0 ]
