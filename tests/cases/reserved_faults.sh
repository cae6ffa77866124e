#!/bin/sh
# ==========================================================================
# reserved_faults.sh  Reserved-form bench against damaged decoders
# ==========================================================================

# Usage: tests/cases/reserved_faults.sh [source], from the repository root.
# Each damaged copy of the sources must fail, with the finding that its
# damage gives. The damage is made to a copy, never to the sources.
set -u

source=${1:-.}
folder=build/reserved/faults

[ -f "$source/rtl/vdu_predecode.sv" ] || { echo "no sources in $source"; exit 1; }

# patch name and the line that the bench must print
faults="rtl_vcompress:^ERROR vcompress_vm0: .*RTL accepted with 1 micro-ops, model illegal
model_vmv_x_s:^ERROR vmv_x_s_vm0: .*RTL illegal with 1 micro-ops, model accepted
no_credits:^ERROR whole_move_vm0: .*RTL decode not observed (none"

failures=0
echo "$faults" | while IFS=: read -r name finding; do
  work=$folder/$name
  rm -rf "$work"
  mkdir -p "$work/src"
  cp -r "$source/rtl" "$source/model" "$source/tb" "$work/src/"
  patch -s -p1 -d "$work/src" < tests/cases/reserved_$name.patch || { echo "reserved_$name.patch does not apply"; exit 1; }

  if python3 tb/reserved/reserved_forms.py run "$work/src" "$work" > "$work/run.log" 2>&1; then
    echo "reserved-form bench passed the $name copy"
    exit 1
  elif ! grep -q "$finding" "$work/run.log"; then
    echo "reserved-form bench failed the $name copy, but without the expected finding"
    tail -5 "$work/run.log"
    exit 1
  else
    echo "reserved-form bench caught $name: $(grep -m 1 "$finding" "$work/run.log")"
  fi
done || failures=1

[ $failures -eq 0 ]
