#!/bin/sh
# ==========================================================================
# route_markers_faults.sh  Marker classifier against a damaged report
# ==========================================================================

# Usage: tests/cases/route_markers_faults.sh [database], from the repository root.
set -u

input=${1:-build/vdu/route.odb}
work=${ROUTE_MARKERS_OUT:-build/route_markers}/faults
openroad=${OPENROAD:-openroad}
mkdir -p "$work"

# The seventh marker's box line is cut short, as in a report written by a
# router that was stopped.
ROUTE_MARKERS_DB=$input ROUTE_MARKERS_REPORT=tests/cases/route_markers_damaged.rpt \
  $openroad -no_init -no_splash -exit scripts/route_markers.tcl > "$work/damaged.log" 2>&1
status=$?
verdict=$(tail -1 "$work/damaged.log")
reason="route_markers_damaged.rpt line 21: expected a bbox"

if [ $status -eq 0 ]; then
  echo "route_markers read the damaged report: $verdict"
  exit 1
elif ! printf '%s\n' "$verdict" | grep -q "^ROUTE MARKERS FAIL: .*$reason"; then
  echo "route_markers failed the damaged report without '$reason': $verdict"
  exit 1
fi
echo "route_markers caught the damaged report: $verdict"
