#!/bin/sh
# ==========================================================================
# drc_windows_faults.sh  drc_windows.py on damaged inputs
# ==========================================================================

# Usage: tests/cases/drc_windows_faults.sh WORK, from the repository root
set -u

work=$1
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work/good" "$work/shifted" "$work/empty"
status=0

# One drawn window on the grid and one shifted by half a window, on a die
# of 141.21 x 196.02 um (15 x 20 windows of 9.414 x 9.801 um)
$python - "$work" <<'PYTHON'
import sys
import klayout.db as kdb

def window(path, x0, y0):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("window")
    metal = layout.layer(19, 0)
    top.shapes(metal).insert(kdb.DBox(x0 - 0.5, y0 - 0.5, x0 + 9.414 + 0.5, y0 + 9.801 + 0.5))
    layout.write(path)

window(sys.argv[1] + "/good/window0.gds", 9.414, 9.801)
window(sys.argv[1] + "/shifted/window0.gds", 9.414 + 4.7, 9.801)
PYTHON

printf 'die 0 0 141.21 196.02\ncell spare_c00_g0 INVx1 10.0 10.0 10.5 10.3\n' > "$work/boxes.txt"
printf 'die 0 0 141.21 196.02\ncell spare_c00_g0 10.0 10.0\n' > "$work/bad_boxes.txt"

expect() {
  label=$1
  message=$2
  shift 2
  if $python scripts/drc_windows.py "$@" > "$work/$label.log" 2>&1; then
    echo "drc_windows_faults: $label passed, expected a failure"
    status=1
  elif grep -q "$message" "$work/$label.log"; then
    echo "drc_windows_faults: $label failed as expected: $(grep "$message" "$work/$label.log" | head -1)"
  else
    echo "drc_windows_faults: $label failed without '$message'"
    cat "$work/$label.log"
    status=1
  fi
}

# The undamaged inputs pass and find the changed window
if $python scripts/drc_windows.py "$work/boxes.txt" "$work/good" > "$work/good.log" 2>&1 &&
   grep -q "checked: 1 of 1 changed windows" "$work/good.log"; then
  echo "drc_windows_faults: undamaged inputs pass"
else
  echo "drc_windows_faults: undamaged inputs do not pass"
  cat "$work/good.log"
  status=1
fi

expect bad_line "not understood" "$work/bad_boxes.txt" "$work/good"
expect off_grid "is not grid window" "$work/boxes.txt" "$work/shifted"
expect no_window "no window" "$work/boxes.txt" "$work/empty"
exit $status
