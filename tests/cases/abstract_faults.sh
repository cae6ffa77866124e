#!/bin/sh
# ==========================================================================
# abstract_faults.sh  Abstract check against damaged abstracts
# ==========================================================================

# Usage: tests/cases/abstract_faults.sh DATABASE LEF WORK, from the repository root.
set -u

database=$1
lef=$2
work=$3
openroad=${OPENROAD:-openroad}
mkdir -p "$work"

check() {
  ABSTRACT_DB=$database ABSTRACT_LEF=$1 PIN_ORDER=$2 \
    $openroad -threads 1 -no_init -no_splash -exit scripts/check_abstract.tcl > "$3" 2>&1
}

# The clean abstract's pin order becomes the table that the order fault
# damages. Each fault must then bring its own finding, which the clean
# abstract does not show.
PIN_ORDER_OUT=$work/order.txt check "$lef" "$work/order.txt.none" "$work/clean.log"
echo "clean abstract: $(tail -1 "$work/clean.log")"
if [ ! -s "$work/order.txt" ]; then
  echo "check_abstract wrote no pin order for the clean abstract"
  exit 1
fi

# Damaged copies, each named as the view so that its library name holds,
# checked two at a time
running=0
for fault in keepout position layer edge supply header order; do
  mkdir -p "$work/$fault"
  damaged=$work/$fault/vdu.lef
  order=$work/order.txt
  case $fault in
    keepout)
      # M3 obstructed over the whole die, the keep-out included
      awk '/^    LAYER M3 ;/ { print; print "        RECT 0 0 141.21 196.02 ;"; skip = 1; next }
           skip && /^ *RECT / { next } { skip = 0; print }' "$lef" > "$damaged" ;;
    position)
      # disp_valid[0] one track up
      awk '/^  PIN disp_valid\[0\]$/ { pin = 1 }
           pin && /^ *RECT / { $3 += 0.048; $5 += 0.048; pin = 0; print "        " $0; next } { print }' "$lef" > "$damaged" ;;
    layer)
      # csr_valid on M5 instead of M4
      awk '/^  PIN csr_valid$/ { pin = 1 }
           pin && /LAYER M4/ { sub(/M4/, "M5"); pin = 0 } { print }' "$lef" > "$damaged" ;;
    edge)
      # uop_valid[0] drawn on the west edge
      awk '/^  PIN uop_valid\[0\]$/ { pin = 1 }
           pin && /^ *RECT / { $2 = 0; $4 = 0.084; pin = 0; print "        " $0; next } { print }' "$lef" > "$damaged" ;;
    supply)
      # VDD without its M8 straps
      awk '/^  PIN VDD$/ { pin = 1 } pin && /LAYER M8/ { skip = 1; next }
           skip && /^ *RECT / { next } { skip = 0 } /^  END VDD$/ { pin = 0 } { print }' "$lef" > "$damaged" ;;
    header)
      # No comment naming the generator
      sed 1d "$lef" > "$damaged" ;;
    order)
      # The first two pins of the west edge swapped in the table
      cp "$lef" "$damaged"
      order=$work/order/pin_order.txt
      awk '$1 == "west" && $2 == 1 { first = $3 } $1 == "west" && $2 == 2 { second = $3 }
           { lines[NR] = $0 }
           END { for (i = 1; i <= NR; i++) { $0 = lines[i]
                   if ($1 == "west" && $2 == 1) $3 = second
                   else if ($1 == "west" && $2 == 2) $3 = first
                   print } }' "$work/order.txt" > "$order" ;;
  esac
  if cmp -s "$lef" "$damaged" && [ "$fault" != order ]; then
    echo "no damage made for $fault"
    exit 1
  fi
  (check "$damaged" "$order" "$work/$fault.log"; echo $? > "$work/status_$fault") &
  running=$((running + 1))
  if [ $running -eq 2 ]; then
    wait
    running=0
  fi
done
wait

failures=0
for fault in "keepout:M3 is obstructed inside the keep-out" \
             "position:pin disp_valid\[0\] is M4" \
             "layer:pin csr_valid is M5" \
             "edge:pin uop_valid\[0\] lies on west, the specification puts it east" \
             "supply:supply pin VDD holds [0-9]* shapes, the database [0-9]* M8 and M9 straps" \
             "header:does not begin with a comment naming its generator" \
             "order:west edge departs from the table at position 0"; do
  name=${fault%%:*}
  reason=${fault#*:}
  status=$(cat "$work/status_$name" 2>/dev/null || echo none)
  if [ "$status" = 0 ]; then
    echo "check_abstract passed the $name fault"
    failures=$((failures + 1))
  elif grep -q "^FAIL  .*$reason" "$work/clean.log"; then
    echo "the clean abstract already shows '$reason'"
    failures=$((failures + 1))
  elif ! grep -q "^FAIL  .*$reason" "$work/$name.log"; then
    echo "check_abstract failed the $name fault without '$reason':"
    grep -E "^FAIL|ABSTRACT FAIL" "$work/$name.log" | head -3
    failures=$((failures + 1))
  else
    echo "check_abstract caught the $name fault: $(grep -m1 "^FAIL  .*$reason" "$work/$name.log")"
  fi
done

[ $failures -eq 0 ]
