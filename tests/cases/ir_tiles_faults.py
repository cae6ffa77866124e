#!/usr/bin/env python3
# ==========================================================================
# ir_tiles_faults.py  Per-tile drop table against damaged voltage files
# ==========================================================================

"""Usage: tests/cases/ir_tiles_faults.py [IR_FOLDER SUPPLY_VOLTS], from the repository root.

Damages copies of the voltage files of a signoff run's ir folder, or of a
small grid written here when none is given. The undamaged copy must pass,
and each damaged one must fail for the reason that its damage gives.
"""

import csv
import os
import re
import shutil
import subprocess
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
WORK = os.environ.get("IR_TILES_WORK", "build/checks/ir_tiles")


def write(path, rows):
    with open(path, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows)


def read(path):
    with open(path, newline="") as handle:
        return list(csv.reader(handle))


def grid(folder, supply):
    """A node every 4 um, with the drop growing towards the north edge."""
    for rail in ("VDD", "VSS"):
        rows = [HEADER]
        for i in range(35):
            for j in range(49):
                x, y = 2.0 + 4 * i, 2.0 + 4 * j
                drop = 0.002 + 0.0001 * j
                volts = supply - drop if rail == "VDD" else drop
                rows.append([f"cell{i}_{j}", rail, "M1", f"{x:g}", f"{y:g}", f"{volts:.6f}"])
        write(f"{folder}/{rail}.voltage.csv", rows)


# Damage of the VDD file: (name, reason, change of its rows)
def guessed(rows):
    return [["x", "y", "voltage"]] + [[row[3], row[4], row[5]] for row in rows[1:]]


def dbu(rows):
    return [rows[0]] + [row[:3] + [f"{float(row[3]) * 1000:g}", f"{float(row[4]) * 1000:g}", row[5]] for row in rows[1:]]


def short(rows):
    return rows[:5] + [rows[5][:5]] + rows[6:]


def text(rows):
    return rows[:5] + [rows[5][:5] + ["n/a"]] + rows[6:]


def nan(rows):
    return rows[:5] + [rows[5][:5] + ["nan"]] + rows[6:]


def empty(rows):
    return rows[:1]


def hole(rows):
    return [rows[0]] + [row for row in rows[1:] if not (float(row[3]) >= 7 * 141.21 / 8 and float(row[4]) < 30.2)]


FAULTS = [
    ("guessed", "does not start with the header", guessed),
    ("dbu", "lies outside the", dbu),
    ("short", "has 5 fields, not 6", short),
    ("text", "is not numeric", text),
    ("nan", "is not finite", nan),
    ("empty", "holds no node", empty),
    ("hole", "no VDD node in south row, column 7", hole),
]


def run(folder, supply):
    done = subprocess.run([sys.executable, "scripts/ir_tiles.py", folder, supply, f"{folder}/tiles.rst"],
                          capture_output=True, text=True)
    lines = done.stdout.strip().splitlines()
    return done.returncode, lines[-1] if lines else ""


def main():
    if len(sys.argv) not in (1, 3):
        print(__doc__)
        sys.exit(1)
    shutil.rmtree(WORK, ignore_errors=True)
    good = f"{WORK}/good"
    os.makedirs(good)
    if len(sys.argv) == 3:
        source, supply = sys.argv[1], sys.argv[2]
        for rail in ("VDD", "VSS"):
            shutil.copy(f"{source}/{rail}.voltage.csv", good)
    else:
        supply = "0.7"
        grid(good, float(supply))

    failures = 0
    status, verdict = run(good, supply)
    if status or verdict != "IR TILES DONE":
        print(f"ir_tiles failed the undamaged files: {verdict}")
        failures += 1
    else:
        print("ir_tiles passed the undamaged files")

    # Damaged VDD files, and a missing VSS file and a wrong supply
    cases = []
    for name, reason, damage in FAULTS:
        folder = f"{WORK}/{name}"
        os.makedirs(folder)
        write(f"{folder}/VDD.voltage.csv", damage(read(f"{good}/VDD.voltage.csv")))
        shutil.copy(f"{good}/VSS.voltage.csv", folder)
        cases.append((name, reason, folder, supply))
    folder = f"{WORK}/missing"
    os.makedirs(folder)
    shutil.copy(f"{good}/VDD.voltage.csv", folder)
    cases.append(("missing", "cannot read .*VSS.voltage.csv", folder, supply))
    cases.append(("supply", "beyond the rail", good, f"{float(supply) * 0.9:g}"))

    for name, reason, folder, volts in cases:
        status, verdict = run(folder, volts)
        if status == 0:
            print(f"ir_tiles passed the {name} fault")
            failures += 1
        elif not re.search(f"^IR TILES FAIL: .*{reason}", verdict):
            print(f"ir_tiles failed the {name} fault without '{reason}': {verdict}")
            failures += 1
        else:
            print(f"ir_tiles caught the {name} fault: {verdict[:150]}")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
