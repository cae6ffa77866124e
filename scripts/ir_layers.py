#!/usr/bin/env python3
# ==========================================================================
# ir_layers.py  Worst drop per tile, split by layer
# ==========================================================================

"""Usage: ir_layers.py IR_FOLDER NETWORK_FOLDER SUPPLY_VOLTS OUT_RST

IR_FOLDER is the ir folder of a signoff run (OUT/ir), with VDD and VSS
.voltage.csv and .current.csv. NETWORK_FOLDER holds VDD.sp and VSS.sp,
the resistor networks that scripts/ir_network.tcl writes from the same run.
Every resistor drops its current times its resistance, and a node's drop is
the smallest sum of those over any path from a feed point. That path is
split by layer for the worst node of each tile, and its sum must match the
drop that sign-off reports for the node.
"""

import csv
import heapq
import itertools
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_tiles  # noqa: E402
from ir_tiles import BANDS, COLUMNS, DIE_WIDTH, read_nodes  # noqa: E402

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
NODE = re.compile(r"^(Node|ITermNode|BPinNode)_(M\d)_(-?\d+)_(-?\d+)$")
LAYERS = ["M9", "M8", "M7", "M6", "M5", "M4", "M1-M3"]

# Largest difference allowed between a node's summed path drop and the
# voltage that sign-off reports for it
AGREE_VOLTS = 0.5e-3


def fail(message):
    print(f"IR LAYERS FAIL: {message}")
    sys.exit(1)


# Faults of the voltage files, which read_nodes finds, under this name
ir_tiles.fail = fail


def layer_of(first, second):
    """Column of a resistor: a via goes to its lower layer."""
    lower = min(int(first[1:]), int(second[1:]))
    return "M1-M3" if lower <= 3 else f"M{lower}"


def read_network(path):
    edges = {}
    sources = []
    terminals = {}
    seen_sinks = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("* Sinks"):
                seen_sinks = True
                break
            if not line.startswith("R"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[3].startswith("R="):
                fail(f"{path} has an unparsed resistor: {line.strip()}")
            first, second = NODE.match(fields[1]), NODE.match(fields[2])
            if not first or not second:
                fail(f"{path} has an unknown node: {line.strip()}")
            try:
                ohms = float(fields[3][2:])
            except ValueError:
                fail(f"{path} has an unparsed resistor: {line.strip()}")
            kinds = (first.group(1), second.group(1))
            if "BPinNode" in kinds:
                node = first if kinds[1] == "BPinNode" else second
                sources.append((node.group(2), int(node.group(3)), int(node.group(4))))
                continue
            if "ITermNode" in kinds:
                term, node = (first, second) if kinds[0] == "ITermNode" else (second, first)
                key = (int(term.group(3)), int(term.group(4)))
                terminals.setdefault(key, []).append((node.group(2), int(node.group(3)), int(node.group(4))))
                continue
            a = (first.group(2), int(first.group(3)), int(first.group(4)))
            b = (second.group(2), int(second.group(3)), int(second.group(4)))
            pair = (a, b) if a < b else (b, a)
            # Parallel resistors between two nodes add as conductances
            edges[pair] = 1.0 / (1.0 / edges[pair] + 1.0 / ohms) if pair in edges else ohms
    if not seen_sinks:
        fail(f"{path} ends before its sink list: the resistor network is incomplete")
    if not sources:
        fail(f"{path} has no feed point")
    return edges, sources, terminals


def read_currents(path):
    currents = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        rows = csv.reader(handle)
        title = next(rows, None)
        if title is None or [name.strip() for name in title] != CURRENT_HEADER:
            fail(f"{path} does not start with the header {','.join(CURRENT_HEADER)}")
        for number, row in enumerate(rows, 2):
            if len(row) != 7:
                fail(f"{path} line {number} has {len(row)} fields, not 7: {row}")
            try:
                a = (row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000))
                b = (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000))
                amps = float(row[6])
            except ValueError:
                fail(f"{path} line {number} is not numeric: {row}")
            if not math.isfinite(amps) or amps < 0:
                fail(f"{path} line {number} has a current of {row[6]}")
            currents[(a, b) if a < b else (b, a)] = amps
    return currents


def spread(edges, currents, sources, path, current_path):
    graph = {}
    for pair, ohms in edges.items():
        if pair not in currents:
            fail(f"{path} has no current for the resistor between {pair[0]} and {pair[1]}")
        volts = currents[pair] * ohms
        a, b = pair
        graph.setdefault(a, []).append((b, volts))
        graph.setdefault(b, []).append((a, volts))
    if len(currents) != len(edges):
        fail(f"{current_path} lists {len(currents)} resistors, and the network in {path} has {len(edges)}")

    # Every path from a feed point sums at least the node's drop, and the
    # path that follows the current back to its feed point sums exactly it.
    drop = {}
    previous = {}
    order = itertools.count()
    heap = [(0.0, next(order), node, None) for node in sources]
    heapq.heapify(heap)
    while heap:
        volts, _, node, before = heapq.heappop(heap)
        if node in drop:
            continue
        drop[node] = volts
        if before is not None:
            previous[node] = before
        for other, step in graph.get(node, ()):
            if other not in drop:
                heapq.heappush(heap, (volts + step, next(order), other, node))
    return drop, previous


def split(node, drop, previous):
    parts = dict.fromkeys(LAYERS, 0.0)
    while node in previous:
        before = previous[node]
        parts[layer_of(node[0], before[0])] += drop[node] - drop[before]
        node = before
    return parts


def worst_nodes(path, supply, ground):
    """The worst node of each tile, with its location in database units."""
    worst = {}
    for x, y, volts in read_nodes(path):
        drop = volts if ground else supply - volts
        col = min(COLUMNS - 1, int(x / (DIE_WIDTH / COLUMNS)))
        for band, low, high in BANDS:
            if low <= y < high and drop > worst.get((band, col), (-math.inf,))[0]:
                worst[(band, col)] = (drop, round(x * 1000), round(y * 1000))
    return worst


def main():
    if len(sys.argv) != 5:
        fail(__doc__)
    folder, networks, out = sys.argv[1], sys.argv[2], sys.argv[4]
    try:
        supply = float(sys.argv[3])
    except ValueError:
        fail(f"supply {sys.argv[3]} is not a number of volts")
    if not 0 < supply < 2:
        fail(f"supply {supply} V is not a supply in volts")

    lines = []
    header = "=============  ====  =====  " + "  ".join(["======"] * len(LAYERS)) + "  ======  ========"
    lines.append(header)
    lines.append("band           rail  x um   " + "  ".join(f"{name:>6}" for name in LAYERS) + "  sum     sign-off")
    lines.append(header)
    peaks = {}
    for rail, ground in (("VDD", False), ("VSS", True)):
        spice = f"{networks}/{rail}.sp"
        edges, sources, terminals = read_network(spice)
        current_path = f"{folder}/{rail}.current.csv"
        currents = read_currents(current_path)
        drop, previous = spread(edges, currents, sources, spice, current_path)
        worst = worst_nodes(f"{folder}/{rail}.voltage.csv", supply, ground)
        rows = []
        for band, _, _ in BANDS:
            for col in range(COLUMNS):
                if (band, col) not in worst:
                    fail(f"no {rail} node in {band}, column {col}")
                reported, x, y = worst[(band, col)]
                nodes = [node for node in terminals.get((x, y), []) if node in drop]
                if not nodes:
                    fail(f"{rail} node at ({x / 1000}, {y / 1000}) um is not in the network of {spice}")
                node = min(nodes, key=lambda item: drop[item])
                parts = split(node, drop, previous)
                total = sum(parts.values())
                if abs(total - reported) > AGREE_VOLTS:
                    fail(f"{rail} path drop {1000 * total:.2f} mV at ({x / 1000}, {y / 1000}) um differs from "
                         f"sign-off's {1000 * reported:.2f} mV: the network and the currents disagree")
                rows.append((band, col, parts, total, reported))
        peaks[rail] = max(row[4] for row in rows)
        for band, col, parts, total, reported in rows:
            cells = "  ".join(f"{1000 * parts[name]:6.1f}" for name in LAYERS)
            lines.append(f"{band:<13}  {rail:<4}  {col * DIE_WIDTH / COLUMNS:5.0f}  {cells}  "
                         f"{1000 * total:6.1f}  {1000 * reported:6.1f} mV")
    lines.append(header)

    with open(out, "w") as handle:
        handle.write(f".. table:: Worst static drop per tile in mV, split by layer, at {supply:g} V "
                     "(generated by scripts/ir_layers.py)\n\n")
        handle.write("\n".join("   " + line for line in lines) + "\n")
    print("\n".join(lines))
    for rail, peak in peaks.items():
        print(f"worst {rail} drop {1000 * peak:.1f} mV, {100 * peak / supply:.2f}% of {supply:g} V")
    print("IR LAYERS DONE")


if __name__ == "__main__":
    main()
