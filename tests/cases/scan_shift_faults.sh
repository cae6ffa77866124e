#!/bin/sh
# ==========================================================================
# scan_shift_faults.sh  Scan shift check against damaged netlists
# ==========================================================================

# Usage: tests/cases/scan_shift_faults.sh [netlist], from the repository root.
# Each damaged copy must fail, and for the reason that its damage gives.
set -u

netlist=${1:-build/vdu/final.v}
folder=${SCAN_SHIFT_WORK:-build/checks/scan_shift}_faults

[ -f "$netlist" ] || { echo "no netlist $netlist"; exit 1; }
rm -rf "$folder"
mkdir -p "$folder"

faults="unchain tie open read write spare"

# Damaged copies
for fault in $faults; do
  python3 tests/cases/scan_shift_damage.py $fault "$netlist" "$folder/$fault.v" > "$folder/$fault.damage" \
    || { echo "no $fault copy of $netlist"; exit 1; }
done

# At most four simulations side by side, one thread each
printf '%s\n' $faults | xargs -P 4 -I FAULT sh -c \
  'SCAN_SHIFT_WORK=$1/FAULT scripts/scan_shift.sh $1/FAULT.v > $1/FAULT.log 2>&1' sh "$folder"

failures=0
for fault in $faults; do
  case $fault in
    unchain) reason="chain lengths add up to" ;;
    tie)     reason="matches no length" ;;
    open)    reason="scan_out unknown" ;;
    read)    reason="macro enables in shift ([1-9][0-9]* high), first .*ren_in" ;;
    write)   reason="macro enables in shift ([1-9][0-9]* high), first .*wen_in" ;;
    spare)   reason="chain lengths add up to [0-9]*, the netlist has [0-9]* flops besides [0-9]* spare flops" ;;
  esac
  verdict=$(tail -1 "$folder/$fault.log")
  if [ "$verdict" = "SCAN SHIFT PASS" ]; then
    printf '%s\n' "scan shift passed the $fault copy ($(cat "$folder/$fault.damage"))"
    failures=$((failures + 1))
  elif ! printf '%s\n' "$verdict" | grep -q "^SCAN SHIFT FAIL: .*$reason"; then
    echo "scan shift failed the $fault copy, but not for its damage"
    tail -5 "$folder/$fault.log"
    failures=$((failures + 1))
  else
    printf '%s\n' "scan shift caught the $fault copy ($(cat "$folder/$fault.damage")): $verdict"
  fi
done

[ $failures -eq 0 ]
