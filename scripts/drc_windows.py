#!/usr/bin/env python3
# ==========================================================================
# drc_windows.py  Sign-off DRC windows drawn, and those that hold a changed object
# ==========================================================================
"""Usage: drc_windows.py BOXES DRC_FOLDER [DRC_FOLDER ...]

BOXES comes from scripts/changed_area.tcl, or holds only the die line for a
count of the windows drawn, and each DRC_FOLDER is the drc/ folder of one
`signoff run --only drc` draw. Run with $PYTHON_EXE.
"""
import glob
import math
import os
import re
import sys

import klayout.db as kdb

HALO_UM = 1.5        # clip halo allowed around a grid window
BOUNDARY = (235, 0)  # the die's boundary layer, not clipped


def read_boxes(path):
    die = None
    objects = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die" and len(fields) == 5:
                die = tuple(float(v) for v in fields[1:])
            elif fields[0] in ("cell", "gone", "wire") and len(fields) == 7:
                objects.append((fields[0], fields[1], tuple(float(v) for v in fields[3:])))
            else:
                sys.exit(f"drc_windows: {path}:{number}: not understood: {line.strip()}")
    if die is None:
        sys.exit(f"drc_windows: {path} gives no die")
    return die, objects


class Grid:
    def __init__(self, die):
        self.x0, self.y0, x1, y1 = die
        self.columns = math.ceil((x1 - self.x0) / 10.0)
        self.rows = math.ceil((y1 - self.y0) / 10.0)
        self.width = (x1 - self.x0) / self.columns
        self.height = (y1 - self.y0) / self.rows

    def box(self, column, row):
        return (self.x0 + column * self.width, self.y0 + row * self.height,
                self.x0 + (column + 1) * self.width, self.y0 + (row + 1) * self.height)

    def windows_of(self, box):
        c0 = max(0, int((box[0] - self.x0) // self.width))
        c1 = min(self.columns - 1, int((box[2] - self.x0) // self.width))
        r0 = max(0, int((box[1] - self.y0) // self.height))
        r1 = min(self.rows - 1, int((box[3] - self.y0) // self.height))
        return {(c, r) for c in range(c0, c1 + 1) for r in range(r0, r1 + 1)}


# Sign-off cuts the die into ceil(size / 10) equal windows each way and
# streams each drawn window, with a small halo, as windowN.gds. A window
# that does not fit that grid stops the script, so that a change in the
# cutting cannot pass unseen.
def window_place(path, grid):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    clipped = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        box = top.bbox_per_layer(index).to_dtype(layout.dbu)
        if box.empty():
            continue
        # The window's clip: the tightest layer box that still spans most of
        # a grid window. Cells and long wires that cross the clip are kept
        # whole on some layers, whose boxes are larger.
        if box.width() < 0.8 * grid.width or box.height() < 0.8 * grid.height:
            continue
        if clipped is None or box.area() < clipped.area():
            clipped = box
    if clipped is None:
        sys.exit(f"drc_windows: {path}: no clipped layer")
    centre = ((clipped.left + clipped.right) / 2, (clipped.bottom + clipped.top) / 2)
    column = int((centre[0] - grid.x0) // grid.width)
    row = int((centre[1] - grid.y0) // grid.height)
    x0, y0, x1, y1 = grid.box(column, row)
    if clipped.left < x0 - HALO_UM or clipped.right > x1 + HALO_UM or \
            clipped.bottom < y0 - HALO_UM or clipped.top > y1 + HALO_UM:
        sys.exit(f"drc_windows: {path}: clip box {clipped} is not grid window "
                 f"({column}, {row}) {grid.box(column, row)}")
    return column, row


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    die, objects = read_boxes(sys.argv[1])
    grid = Grid(die)
    changed = {}
    for kind, name, box in objects:
        for window in grid.windows_of(box):
            changed.setdefault(window, []).append(f"{kind} {name}")
    print(f"grid: {grid.columns} x {grid.rows} = {grid.columns * grid.rows} windows of "
          f"{grid.width:.3f} x {grid.height:.3f} um")
    print(f"changed: {len(objects)} objects in {len(changed)} windows")
    union = set()
    drawn_all = set()
    for folder in sys.argv[2:]:
        files = glob.glob(os.path.join(folder, "window*.gds"))
        if not files:
            sys.exit(f"drc_windows: {folder}: no window*.gds")
        drawn = set()
        for path in sorted(files, key=lambda p: int(re.findall(r"window(\d+)", p)[-1])):
            drawn.add(window_place(path, grid))
        hit = sorted(drawn & set(changed))
        union |= set(hit)
        drawn_all |= drawn
        print(f"draw {folder}: {len(drawn)} windows, {len(hit)} of them changed: "
              + " ".join(f"({c},{r})" for c, r in hit))
    print(f"drawn: {len(drawn_all)} of {grid.columns * grid.rows} windows in all draws")
    never = sorted({(c, r) for c in range(grid.columns) for r in range(grid.rows)} - drawn_all)
    print("never drawn: " + (" ".join(f"({c},{r})" for c, r in never) or "none"))
    print(f"checked: {len(union)} of {len(changed)} changed windows")
    missed = sorted(set(changed) - union)
    print("not checked: " + (" ".join(f"({c},{r})" for c, r in missed) or "none"))


if __name__ == "__main__":
    main()
