#!/bin/sh
# ==========================================================================
# layout.sh  Spare clusters on the release 1.1 database
# ==========================================================================

# Usage: eco/r12/layout.sh START.odb START.spef OUTPUT.odb, from the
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
  script=$1
  shift
  env "$@" $openroad -threads 8 -no_init -no_splash -exit "$script" > "$logs/r12_$label.log" 2>&1 || {
    tail -20 "$logs/r12_$label.log"
    echo "r12: step $label failed"
    exit 1
  }
  grep -E '^(spares|eco1|r12):' "$logs/r12_$label.log" || true
}

# Congestion map of the start
label=congestion
step eco/r12/congestion.tcl VDU_INPUT="$start" CONGESTION_MAP="${work}_congestion.txt"

# Clusters, placement and guides
label=spares
step eco/r12/spares.tcl VDU_INPUT="$start" VDU_OUTPUT="${work}_placed.odb" SPARE_SPEF="$spef" \
  CONGESTION_MAP="${work}_congestion.txt"

# Routing rounds of ECO 1 (eco/r12/route.tcl runs eco/eco1/route.tcl, whose
# lines start with eco1:, with the router's iterations capped at 10) until
# the router's check finds no marker on the tie nets
label=route1
step eco/r12/route.tcl R12_ROUTE_ITER=10 VDU_INPUT="${work}_placed.odb" VDU_OUTPUT="${work}_route1.odb" \
  ECO_NETS="${work}_placed_nets.txt" ECO_ROUND=1 ECO_MARKERS=
round=1
markers=""
while :; do
  label=check$round
  step eco/r12/check.tcl VDU_INPUT="${work}_route$round.odb" ECO_NETS="${work}_placed_nets.txt" \
    ECO_ROUND=$round ECO_MARKERS="${work}_markers$round.txt"
  [ -s "${work}_markers$round.txt" ] || break
  if [ $round -ge 8 ]; then
    echo "r12: markers left after $round routing rounds"
    exit 1
  fi
  next=$((round + 1))
  # From the second check on, a spare or tie under a marker that outlived
  # a round is moved (eco/r12/replace.tcl), and the next round also routes
  # its tie nets.
  input="${work}_route$round.odb"
  last="${work}_markers$round.txt"
  if [ $round -ge 2 ]; then
    label=replace$round
    step eco/r12/replace.tcl VDU_INPUT="$input" VDU_OUTPUT="${work}_replace$round.odb" \
      ECO_NETS="${work}_placed_nets.txt" ECO_LAST="$last" ECO_PREVIOUS="${work}_markers$((round - 1)).txt" \
      ECO_MOVED_MARKERS="${work}_moved$round.txt"
    input="${work}_replace$round.odb"
    last="${work}_moved$round.txt"
  fi
  markers="$markers $last"
  label=route$next
  step eco/r12/route.tcl R12_ROUTE_ITER=10 VDU_INPUT="$input" VDU_OUTPUT="${work}_route$next.odb" \
    ECO_NETS="${work}_placed_nets.txt" ECO_ROUND=$next ECO_MARKERS="$markers"
  round=$next
done

# Wire comparison, database and reports
label=finish
step eco/r12/finish.tcl VDU_INPUT="${work}_route$round.odb" VDU_OUTPUT="$output" \
  ECO_NETS="${work}_placed_nets.txt" ECO_WIRES="${work}_placed_wires.txt"
