#!/bin/sh
# ==========================================================================
# fourstate_faults.sh  Four-state check against registers without reset
# ==========================================================================

# Each damaged copy must fail, and must fail on the output that it damages.
set -u

failures=0
for fault in ready:disp_ready valid:uop_valid; do
  name=${fault%%:*}
  output=${fault#*:}
  log=build/checks/fourstate_$name.log
  mkdir -p build/checks
  if FOURSTATE_WORK=build/checks/fourstate_$name \
       scripts/fourstate.sh tests/cases/fourstate_${name}_noreset.patch > "$log" 2>&1; then
    echo "fourstate passed the copy without the $output reset"
    failures=$((failures + 1))
  elif ! grep -q "^unknown  $output " "$log"; then
    echo "fourstate failed the copy without the $output reset, but not on $output"
    tail -5 "$log"
    failures=$((failures + 1))
  else
    echo "fourstate caught the missing $output reset: $(grep "^unknown  $output " "$log")"
  fi
done

[ $failures -eq 0 ]
