#!/bin/sh
# ==========================================================================
# bank_slack_faults.sh  Read-path slack check against damaged banks
# ==========================================================================

# Usage: tests/cases/bank_slack_faults.sh [database], from the repository root.
# BANK_SLACK_WORK names another folder for the damaged copies.
set -u

input=${1:-build/vdu/place.odb}
work=${BANK_SLACK_WORK:-build/bank_slack/faults}
openroad=${OPENROAD:-openroad}
mkdir -p "$work"

# The checks run two at a time, one thread each.
running=0
for fault in macro rdata late spef; do
  (
    case $fault in
      late) damaged=$work/late.sdc ;;
      spef) damaged=$work/spef.spef ;;
      *)    damaged=$work/$fault.odb ;;
    esac
    FAULT=$fault FAULT_INPUT=$input FAULT_OUTPUT=$damaged \
      $openroad -threads 1 -no_init -no_splash -exit tests/cases/bank_slack_fault.tcl \
      > "$work/fault_$fault.log" 2>&1 || { echo "no damaged copy" > "$work/check_$fault.log"; exit; }
    database=$input
    sdc=
    spef=
    case $fault in
      late) sdc=$damaged ;;
      spef) spef=$damaged ;;
      *)    database=$damaged ;;
    esac
    BANK_SLACK_DB=$database BANK_SLACK_SDC=$sdc BANK_SLACK_SPEF_SLOW=$spef BANK_SLACK_OUT=$work/$fault \
      $openroad -threads 1 -no_init -no_splash -exit scripts/bank_slack.tcl \
      > "$work/check_$fault.log" 2>&1
    echo $? > "$work/status_$fault"
  ) &
  running=$((running + 1))
  if [ $running -eq 2 ]; then
    wait
    running=0
  fi
done
wait

# The estimate leaves the clock nets of the placed database without
# parasitics, so the damaged SPEF must add exactly the dropped net to the
# loaded nets that the undamaged one leaves out.
BANK_SLACK_DB=$input BANK_SLACK_SPEF_SLOW=$(ls "$work"/spef.spef.estimate/*slow*) BANK_SLACK_OUT=$work/spef_clean \
  $openroad -threads 1 -no_init -no_splash -exit scripts/bank_slack.tcl > "$work/check_spef_clean.log" 2>&1
driver=$(sed -n 's/^driver //p' "$work/fault_spef.log")
added=$(grep "^loaded " "$work/spef/unannotated.txt" 2>/dev/null | grep -v -x -F -f "$work/spef_clean/unannotated.txt")
if [ -z "$driver" ] || [ "$added" != "loaded    $driver" ]; then
  echo "bank_slack did not name the dropped net's driver '$driver' alone: '$added'"
  echo 0 > "$work/status_spef"
fi

failures=0
for fault in "macro:bank 6 has no macro" "rdata:bank 1 has no timed read-data path" \
             "late:bank 3 read-data setup slack -" "spef:SPEF leaves [0-9]* loaded nets unannotated"; do
  name=${fault%%:*}
  reason=${fault#*:}
  verdict=$(tail -1 "$work/check_$name.log")
  status=$(cat "$work/status_$name" 2>/dev/null || echo none)
  if [ "$status" = 0 ]; then
    echo "bank_slack passed the $name fault"
    failures=$((failures + 1))
  elif ! printf '%s\n' "$verdict" | grep -q "^BANK SLACK FAIL: .*$reason"; then
    echo "bank_slack failed the $name fault without '$reason': $verdict"
    failures=$((failures + 1))
  else
    echo "bank_slack caught the $name fault: $verdict"
  fi
done

[ $failures -eq 0 ]
