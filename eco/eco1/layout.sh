#!/bin/sh
# ==========================================================================
# layout.sh  ECO 1 on the release 1.0 database, step by step
# ==========================================================================

# Usage: eco/eco1/layout.sh START.odb START.spef OUTPUT.odb, from the
# repository root, with VDU_BUILD and PLATFORM_DIR set. Each step is a
# session of its own, because the router keeps the design that it first
# read for the rest of a session.
set -eu

start=$1
spef=$2
output=$3
work=${output%.odb}
logs=$VDU_BUILD/logs
openroad=${OPENROAD:-openroad}
mkdir -p "$logs" "$VDU_BUILD/reports"

step() {
  name=$1
  shift
  env "$@" $openroad -threads 8 -no_init -no_splash -exit "eco/eco1/$name.tcl" > "$logs/eco1_$label.log" 2>&1 || {
    tail -20 "$logs/eco1_$label.log"
    echo "eco1: step $label failed"
    exit 1
  }
  grep '^eco1:' "$logs/eco1_$label.log" || true
}

# Change, placement and guides
label=change
step eco1 VDU_INPUT="$start" VDU_OUTPUT="${work}_placed.odb" ECO_SPEF="$spef"

# Routing rounds until the router's check finds no marker on the ECO's nets
label=route1
step route VDU_INPUT="${work}_placed.odb" VDU_OUTPUT="${work}_route1.odb" \
  ECO_NETS="${work}_placed_nets.txt" ECO_ROUND=1 ECO_MARKERS=
round=1
markers=""
while :; do
  label=check$round
  step check VDU_INPUT="${work}_route$round.odb" ECO_NETS="${work}_placed_nets.txt" \
    ECO_ROUND=$round ECO_MARKERS="${work}_markers$round.txt"
  [ -s "${work}_markers$round.txt" ] || break
  if [ $round -ge 4 ]; then
    echo "eco1: markers left after $round routing rounds"
    exit 1
  fi
  markers="$markers ${work}_markers$round.txt"
  next=$((round + 1))
  label=route$next
  step route VDU_INPUT="${work}_route$round.odb" VDU_OUTPUT="${work}_route$next.odb" \
    ECO_NETS="${work}_placed_nets.txt" ECO_ROUND=$next ECO_MARKERS="$markers"
  round=$next
done

# Wire comparison, database and reports
label=finish
step finish VDU_INPUT="${work}_route$round.odb" VDU_OUTPUT="$output" \
  ECO_NETS="${work}_placed_nets.txt" ECO_WIRES="${work}_placed_wires.txt"
