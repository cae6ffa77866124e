#!/bin/sh
# ==========================================================================
# bank_slack_faults.sh  Read-path slack check against damaged banks
# ==========================================================================

# Usage: tests/cases/bank_slack_faults.sh [database], from the repository root.
set -u

input=${1:-build/vdu/place.odb}
work=build/bank_slack/faults
openroad=${OPENROAD:-openroad}
mkdir -p "$work"

# The three checks run side by side, one thread each.
for fault in macro rdata late; do
  (
    case $fault in
      late) damaged=$work/late.sdc ;;
      *)    damaged=$work/$fault.odb ;;
    esac
    FAULT=$fault FAULT_INPUT=$input FAULT_OUTPUT=$damaged \
      $openroad -no_init -no_splash -exit tests/cases/bank_slack_fault.tcl \
      > "$work/fault_$fault.log" 2>&1 || { echo "no damaged copy" > "$work/check_$fault.log"; exit; }
    if [ $fault = late ]; then
      database=$input
      sdc=$damaged
    else
      database=$damaged
      sdc=
    fi
    BANK_SLACK_DB=$database BANK_SLACK_SDC=$sdc BANK_SLACK_OUT=$work/$fault \
      $openroad -threads 1 -no_init -no_splash -exit scripts/bank_slack.tcl \
      > "$work/check_$fault.log" 2>&1
    echo $? > "$work/status_$fault"
  ) &
done
wait

failures=0
for fault in "macro:bank 6 has no macro" "rdata:bank 1 has no timed read-data path" \
             "late:bank 3 read-data setup slack -"; do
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
