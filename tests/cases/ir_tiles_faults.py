#!/usr/bin/env python3
# ==========================================================================
# ir_tiles_faults.py  Per-tile drop table against damaged voltage files
# ==========================================================================

"""Usage: tests/cases/ir_tiles_faults.py [IR_FOLDER SUPPLY_VOLTS], from the repository root.

Damages copies of the voltage files of a signoff run's ir folder, or of a
small grid written here when none is given, for ir_tiles.py. For
ir_layers.py it damages a small supply network written here, a chain from
one feed point down to one cell in every tile. The undamaged copies must
pass, and each damaged one must fail for the reason that its damage gives.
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


# Supply network of ir_layers.py: per tile, M9 to M1 with a wire on each
# layer and a via between layers, in database units
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE_CENTRES = [(x, y) for y in (15.0, 98.0, 181.0) for x in (8.8 + 17.65 * col for col in range(8))]
WIRE_OHMS = 0.5
VIA_OHMS = 1.0


def network(folder, supply):
    for rail in ("VDD", "VSS"):
        resistors, currents, nodes = [], [CURRENT_HEADER], [HEADER]
        for index, (x, y) in enumerate(TILE_CENTRES):
            amps = 0.001 * (1 + index / len(TILE_CENTRES))
            x0, y0 = round(x * 1000), round(y * 1000)
            points = [x0 + 100 * step for step in range(10)]
            resistors.append((f"BPinNode_M9_{points[0]}_{y0}", f"Node_M9_{points[0]}_{y0}", 0.001, None))
            drop = 0.0
            for level in range(9, 0, -1):
                here, there = points[9 - level], points[10 - level]
                resistors.append((f"Node_M{level}_{here}_{y0}", f"Node_M{level}_{there}_{y0}", WIRE_OHMS, amps))
                if level > 1:
                    resistors.append((f"Node_M{level}_{there}_{y0}", f"Node_M{level - 1}_{there}_{y0}", VIA_OHMS, amps))
                drop += amps * (WIRE_OHMS + (VIA_OHMS if level > 1 else 0.0))
            resistors.append((f"ITermNode_M1_{points[9]}_{y0}", f"Node_M1_{points[9]}_{y0}", 0.001, None))
            volts = drop if rail == "VSS" else supply - drop
            nodes.append([f"cell{index}", rail, "M1", f"{points[9] / 1000:g}", f"{y:g}", f"{volts:.6f}"])
        lines = [f"* Netlist for {rail} on default", "", "* Resistive network"]
        for number, (first, second, ohms, amps) in enumerate(resistors):
            lines.append(f"R{number} {first} {second} R={ohms:.6e}")
            if amps is not None:
                ends = [name.split("_") for name in (first, second)]
                currents.append([ends[0][1], f"{int(ends[0][2]) / 1000:.4f}", f"{int(ends[0][3]) / 1000:.4f}",
                                 ends[1][1], f"{int(ends[1][2]) / 1000:.4f}", f"{int(ends[1][3]) / 1000:.4f}",
                                 f"{amps:.3e}"])
        lines += ["", "* Sinks"]
        with open(f"{folder}/{rail}.sp", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        write(f"{folder}/{rail}.current.csv", currents)
        write(f"{folder}/{rail}.voltage.csv", nodes)


# Damage of the VDD network: (name, reason, change of its SPICE lines)
def unfinished(lines):
    return [line for line in lines if not line.startswith("* Sinks")]


def unknown(lines):
    return [line.replace("Node_M5_", "Node_Metal5_", 1) if line.startswith("R") else line for line in lines]


def unvalued(lines):
    return [line.replace(" R=", " ", 1) if line.startswith("R12 ") else line for line in lines]


def unfed(lines):
    return [line for line in lines if "BPinNode" not in line]


NETWORK_FAULTS = [
    ("unfinished", "ends before its sink list", unfinished),
    ("unknown", "has an unknown node", unknown),
    ("unvalued", "has an unparsed resistor", unvalued),
    ("unfed", "has no feed point", unfed),
]


# Damage of the VDD currents: (name, reason, change of its rows)
def dropped(rows):
    return rows[:4] + rows[5:]


def extra(rows):
    return rows + [["M4", "1.0000", "1.0000", "M4", "1.1000", "1.0000", "1.000e-03"]]


def titled(rows):
    return [["from", "to", "amps"]] + rows[1:]


def negative(rows):
    return rows[:3] + [rows[3][:6] + ["-" + rows[3][6]]] + rows[4:]


def doubled(rows):
    return rows[:2] + [rows[2][:6] + [f"{2 * float(rows[2][6]):.3e}"]] + rows[3:]


CURRENT_FAULTS = [
    ("dropped", "has no current for the resistor", dropped),
    ("extra", "lists 409 resistors, and the network in .* has 408", extra),
    ("titled", "does not start with the header", titled),
    ("negative", "has a current of", negative),
    ("doubled", "differs from sign-off's", doubled),
]


def layers(folder, supply):
    done = subprocess.run([sys.executable, "scripts/ir_layers.py", folder, folder, supply, f"{folder}/layers.rst"],
                          capture_output=True, text=True)
    lines = done.stdout.strip().splitlines()
    return done.returncode, lines[-1] if lines else "", lines


def layer_cases(supply):
    failures = 0
    good = f"{WORK}/layers_good"
    os.makedirs(good)
    network(good, float(supply))
    # The first tile's chain at 1 mA: a wire of 0.5 mV on every layer, and a
    # via of 1 mV into every layer below M9
    status, verdict, lines = layers(good, supply)
    expected = ["0.5", "1.5", "1.5", "1.5", "1.5", "1.5", "4.5", "12.5", "12.5"]
    split = [line.split()[4:13] for line in lines if line.split()[:4] == ["south", "row", "VDD", "0"]]
    if status or verdict != "IR LAYERS DONE":
        print(f"ir_layers failed the undamaged network: {verdict}")
        failures += 1
    elif split != [expected]:
        print(f"ir_layers split the first tile's chain as {split}, not {expected}")
        failures += 1
    else:
        print("ir_layers passed the undamaged network and split its first chain by layer")

    cases = []
    for name, reason, damage in NETWORK_FAULTS:
        folder = f"{WORK}/layers_{name}"
        shutil.copytree(good, folder)
        with open(f"{good}/VDD.sp") as handle:
            lines = handle.read().splitlines()
        with open(f"{folder}/VDD.sp", "w") as handle:
            handle.write("\n".join(damage(lines)) + "\n")
        cases.append((name, reason, folder))
    for name, reason, damage in CURRENT_FAULTS:
        folder = f"{WORK}/layers_{name}"
        shutil.copytree(good, folder)
        write(f"{folder}/VDD.current.csv", damage(read(f"{good}/VDD.current.csv")))
        cases.append((name, reason, folder))
    folder = f"{WORK}/layers_missing"
    shutil.copytree(good, folder)
    os.remove(f"{folder}/VSS.sp")
    cases.append(("missing", "cannot read .*VSS.sp", folder))

    for name, reason, folder in cases:
        status, verdict, _ = layers(folder, supply)
        if status == 0:
            print(f"ir_layers passed the {name} fault")
            failures += 1
        elif not re.search(f"^IR LAYERS FAIL: .*{reason}", verdict):
            print(f"ir_layers failed the {name} fault without '{reason}': {verdict}")
            failures += 1
        else:
            print(f"ir_layers caught the {name} fault: {verdict[:150]}")
    return failures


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

    failures += layer_cases(supply)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
