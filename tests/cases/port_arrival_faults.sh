#!/bin/sh
# ==========================================================================
# port_arrival_faults.sh  port_arrival.tcl on damaged arrival tables
# ==========================================================================

# Usage: tests/cases/port_arrival_faults.sh DB SS.tsv FF.tsv WORK, from the
# repository root, with VDU_BUILD and PLATFORM_DIR set. The script must
# pass the tables as written and stop on a table without its mean line and
# on one that lacks a port register.
set -u

db=$1
ss=$2
ff=$3
work=$4
openroad=${OPENROAD:-openroad}
rm -rf "$work"
mkdir -p "$work"
status=0

run() {
  VDU_INPUT="$db" VIEW_ARRIVAL_SS="$1" VIEW_ARRIVAL_FF="$ff" PORT_ARRIVAL="$work/$2.txt" \
    $openroad -threads 1 -no_init -no_splash -exit flow/views/port_arrival.tcl > "$work/$2.log" 2>&1
}

if run "$ss" good; then
  echo "port_arrival_faults: the undamaged tables pass"
else
  echo "port_arrival_faults: the undamaged tables failed"; tail -5 "$work/good.log"; status=1
fi

# A table without its mean line
tail -n +2 "$ss" > "$work/no_mean.tsv"
# A table without one port register of the west edge: the first line of a
# dispatch port register (u_front.u_input.port_entry) is dropped, and the
# mean line's count follows, so that only the missing register is wrong.
awk 'BEGIN { gone = 0 } /u_front\.u_input\.port_entry/ && !gone { gone = 1; next } { print }' "$ss" > "$work/no_port.tsv"
sed -i "1s/\t[0-9]*$/\t$(($(wc -l < "$work/no_port.tsv") - 1))/" "$work/no_port.tsv"

for case in no_mean:"no mean line" no_port:"is not in"; do
  label=${case%%:*}
  message=${case#*:}
  if run "$work/$label.tsv" "$label"; then
    echo "port_arrival_faults: $label passed"; status=1
  elif grep -q "$message" "$work/$label.log"; then
    echo "port_arrival_faults: $label failed as expected: $(grep -m1 "$message" "$work/$label.log")"
  else
    echo "port_arrival_faults: $label stopped without the expected finding"; tail -5 "$work/$label.log"; status=1
  fi
done
exit $status
