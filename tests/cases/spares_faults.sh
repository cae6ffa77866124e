#!/bin/sh
# ==========================================================================
# spares_faults.sh  Spare check against damaged spare clusters
# ==========================================================================

# Usage: tests/cases/spares_faults.sh [database], from the repository root.
# The check must pass the undamaged database and fail each damaged copy for
# the reason that its damage gives, naming the damaged pin, cell or net.
set -u

input=${1:-build/r12/final.odb}
work=${SPARE_WORK:-build/checks-spares/faults}
openroad=${OPENROAD:-openroad}
fanout=$(sed -n 's/^set spare_tie_fanout *//p' eco/r12/plan.tcl)

[ -f "$input" ] || { echo "no database $input"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

faults="output open signal keepout cluster fanout none"

# Damaged copies, then the check on each, two at a time with one thread each
printf '%s\n' $faults | xargs -P 2 -I {} sh -c '
  FAULT={} FAULT_INPUT=$1 FAULT_OUTPUT=$2/{}.odb \
    $3 -threads 1 -no_init -no_splash -exit tests/cases/spares_fault.tcl > $2/fault_{}.log 2>&1 || exit 0
  SPARE_DB=$2/{}.odb $3 -threads 1 -no_init -no_splash -exit scripts/check_spares.tcl > $2/check_{}.log 2>&1
  echo $? > $2/status_{}' sh "$input" "$work" "$openroad"

failures=0

# Undamaged database
SPARE_DB=$input $openroad -threads 1 -no_init -no_splash -exit scripts/check_spares.tcl > "$work/check_clean.log" 2>&1
if [ $? -ne 0 ]; then
  echo "check_spares failed the undamaged $input:"
  grep "^FAIL" "$work/check_clean.log"
  failures=$((failures + 1))
else
  echo "check_spares passed the undamaged $input: $(tail -1 "$work/check_clean.log")"
fi

# A database that cannot be read
printf 'not a database\n' > "$work/unreadable.odb"
SPARE_DB=$work/unreadable.odb $openroad -threads 1 -no_init -no_splash -exit scripts/check_spares.tcl \
  > "$work/check_unreadable.log" 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q "^FAIL  cannot read $work/unreadable.odb" "$work/check_unreadable.log"; then
  echo "check_spares did not stop on an unreadable database: $(tail -1 "$work/check_unreadable.log")"
  failures=$((failures + 1))
else
  echo "check_spares stopped on an unreadable database: $(grep "^FAIL" "$work/check_unreadable.log" | head -1)"
fi

for fault in $faults; do
  case $fault in
    output)  reason="spare outputs on a net: 1, first" ;;
    open)    reason="spare inputs floating: 1, first" ;;
    signal)  reason="spare inputs not tied by their own cluster: 1, first" ;;
    keepout) reason="spares in the keep-out: 1, first" ;;
    cluster) reason="flops out of reach of every cluster:" ;;
    fanout)  reason="tie nets over the fanout limit of $fanout: 1, first" ;;
    none)    reason="no spare cell" ;;
  esac
  target=$(sed -n 's/^target //p' "$work/fault_$fault.log")
  status=$(cat "$work/status_$fault" 2>/dev/null || echo none)
  found=$(grep -F "FAIL  $reason" "$work/check_$fault.log" 2>/dev/null)
  if [ "$status" = none ] || [ -z "$target" ]; then
    echo "no $fault copy of $input:"
    tail -3 "$work/fault_$fault.log"
    failures=$((failures + 1))
  elif [ "$status" = 0 ]; then
    echo "check_spares passed the $fault copy ($(grep "^spare fault" "$work/fault_$fault.log"))"
    failures=$((failures + 1))
  elif [ -z "$found" ] || ! printf '%s\n' "$found" | grep -q -F -- "$target"; then
    echo "check_spares failed the $fault copy without '$reason' naming '$target':"
    grep "^FAIL" "$work/check_$fault.log"
    failures=$((failures + 1))
  elif [ "$(grep -c "^FAIL" "$work/check_$fault.log")" -ne 1 ]; then
    echo "check_spares failed the $fault copy for more than its damage:"
    grep "^FAIL" "$work/check_$fault.log"
    failures=$((failures + 1))
  else
    echo "check_spares caught the $fault copy: $found"
  fi
done

[ $failures -eq 0 ]
