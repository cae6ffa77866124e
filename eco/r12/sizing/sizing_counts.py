#!/usr/bin/env python3
# ==========================================================================
# sizing_counts.py  Spare cells by type for each change
# ==========================================================================

"""Usage: sizing_counts.py SIZING_DIR SPARE_LIST [STUDY_CSV KILLS]
       sizing_counts.py --encodings STUDY_CSV OUT_HEX

Reads the stat and netlist that map.tcl wrote for each module in SIZING_DIR
and writes counts.csv and summary.txt there. STUDY_CSV and KILLS, when
given, are the bench study's results and the kill of both detection modules
for its encodings (sizing_encodings_tb.sv). The second form writes the
study's encodings for that testbench.
"""

import csv
import json
import re
import sys

# One copy of each module per dispatch slot (u_predecode0 and u_predecode1)
SLOTS = 2

CHANGES = [
    ("eco1", "sizing_eco1_class",
     "ECO 1, vm=0 forms of vmv.x.s, vfmv.f.s, vmv.s.x, vfmv.s.f and vcompress.vm"),
    ("reserved_all", "sizing_reserved_all",
     "every encoding that RVV 1.0 reserves by the listed fields (upper bound)"),
    ("reserved_accepted", "sizing_reserved_accepted",
     "the reserved encodings that release 1.1 still accepts"),
]

# ECO 1 as built by eco/eco1/eco1.tcl, both slots: two kill terms of 14
# cells and a gate on each of the 8 class nets. The starred types are not
# in the spare mix.
ECO1_HAND = {"INVx1": 10, "AND4x1*": 2, "AND3x1*": 6, "NOR3x1": 2, "AOI22x1": 2, "NAND2x1": 2,
             "AND2x2": 7, "OR2x2": 3, "OA21x2*": 2}

SUFFIX = re.compile(r"_ASAP7_75t_R$")


def fail(message):
    sys.exit(f"sizing_counts: {message}")


def spare_types(path):
    with open(path) as handle:
        names = [line.split("#")[0].strip() for line in handle]
    return [name for name in names if name]


# --------------------------------------------------------------------------
# Counts of one mapped module
# --------------------------------------------------------------------------

def module_counts(folder, module, allowed):
    try:
        with open(f"{folder}/{module}.stat.json") as handle:
            stat = json.load(handle)
        with open(f"{folder}/{module}.v") as handle:
            netlist = handle.read()
    except OSError as error:
        fail(f"{module}: {error}")
    entry = stat["modules"].get("\\" + module)
    if entry is None:
        fail(f"{module}: not in its stat file")
    counts = {}
    for cell, count in entry["num_cells_by_type"].items():
        name = SUFFIX.sub("", cell)
        if name not in allowed:
            fail(f"{module}: {cell} is not a spare type")
        counts[name] = count
    if not counts or sum(counts.values()) != entry["num_cells"]:
        fail(f"{module}: {entry['num_cells']} cells, {sum(counts.values())} by type")

    # An output tied to a constant or to an input maps to no cell and would
    # make the module look smaller than the change.
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+);", netlist, re.M):
        ports[name] = direction
    if "output" not in ports.values():
        fail(f"{module}: no output in the netlist")
    for target, source in re.findall(r"^\s*assign\s+([^=]+?)\s*=\s*(.+?)\s*;", netlist, re.M):
        base = target.split("[")[0].strip()
        if ports.get(base) != "output":
            continue
        driver = source.split("[")[0].strip()
        if re.match(r"^\d*'[hbd]", source) or ports.get(driver) == "input":
            fail(f"{module}: output {target} is driven by no cell ({source})")
    return counts, entry["area"]


# --------------------------------------------------------------------------
# Bench study against the two detection modules
# --------------------------------------------------------------------------

def study_rows(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{path} holds no row")
    for row in rows:
        if row.get("rtl") not in ("illegal", "accepted"):
            fail(f"{path}: row {row.get('id')} has rtl {row.get('rtl')!r}")
        row["value"] = int(row["encoding"].strip().lower().removeprefix("0x"), 16)
    return rows


def write_encodings(study_path, out_path):
    with open(out_path, "w") as out:
        for row in study_rows(study_path):
            out.write(f"{row['value']:08x}\n")


# Rows by rule: every rule that the upper bound covers must be killed by the
# accepted subset wherever release 1.1 accepts it.
def study_check(study_path, kills_path):
    kills = {}
    with open(kills_path) as handle:
        for line in handle:
            encoding, all_kill, accepted_kill = line.split()
            kills[int(encoding, 16)] = (all_kill == "1", accepted_kill == "1")
    rules = {}
    missed = []
    for row in study_rows(study_path):
        if row["value"] not in kills:
            fail(f"study row {row['id']}: encoding {row['value']:08x} was not simulated")
        all_kill, accepted_kill = kills[row["value"]]
        accepted = row["rtl"] == "accepted"
        entry = rules.setdefault((row["mnemonic"], row["rule"]), [0, 0, 0, 0])
        entry[0] += 1
        entry[1] += accepted
        entry[2] += all_kill
        entry[3] += accepted_kill
        if accepted and all_kill and not accepted_kill:
            missed.append(f"{row['id']} {row['value']:08x}")
    return rules, missed


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--encodings":
        write_encodings(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    folder = sys.argv[1]
    allowed = spare_types(sys.argv[2])

    results = {}
    for change, module, _ in CHANGES:
        results[change] = module_counts(folder, module, allowed)

    # Per type, the larger demand of ECO 1 and the upper bound
    largest = {}
    for change in ("eco1", "reserved_all"):
        for name, count in results[change][0].items():
            largest[name] = max(largest.get(name, 0), count)

    with open(f"{folder}/counts.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["change", "module", "cell", "per_slot", "slots", "total"])
        for change, module, _ in CHANGES:
            counts = results[change][0]
            for name in allowed:
                if name in counts:
                    writer.writerow([change, module, name, counts[name], SLOTS, SLOTS * counts[name]])
            total = sum(counts.values())
            writer.writerow([change, module, "total", total, SLOTS, SLOTS * total])
        for name in allowed:
            if name in largest:
                writer.writerow(["largest", "", name, largest[name], SLOTS, SLOTS * largest[name]])
        writer.writerow(["largest", "", "total", sum(largest.values()), SLOTS, SLOTS * sum(largest.values())])

    lines = [f"Spare-cell demand, mapped by Yosys and ABC to {len(allowed)} spare types (RVT, SS)",
             f"One copy per dispatch slot, {SLOTS} slots", ""]
    lines.append(f"{'change':<20} {'cells/slot':>10} {'total':>6} {'area/slot um2':>14}  cells per slot")
    for change, module, _ in CHANGES:
        counts, area = results[change]
        total = sum(counts.values())
        mix = ", ".join(f"{name} {counts[name]}" for name in allowed if name in counts)
        lines.append(f"{change:<20} {total:>10} {SLOTS * total:>6} {area:>14.3f}  {mix}")
    lines.append(f"{'largest':<20} {sum(largest.values()):>10} {SLOTS * sum(largest.values()):>6} {'':>14}  "
                 + ", ".join(f"{name} {largest[name]}" for name in allowed if name in largest))
    lines.append("")
    for change, module, text in CHANGES:
        lines.append(f"{change}: {module}, {text}")
    lines.append("largest: per type, the larger of eco1 and reserved_all")
    lines.append(f"ECO 1 as built: {sum(ECO1_HAND.values())} cells for both slots, "
                 + ", ".join(f"{name} {count}" for name, count in ECO1_HAND.items()) + " (* not a spare type)")

    try:
        with open(f"{folder}/reach.txt") as handle:
            database = handle.readline().strip()
        lines.append(f"Sources and loads: {folder}/reach.txt ({database})")
    except OSError:
        lines.append("Sources and loads: not listed, reach.txt is missing")

    missed = []
    if len(sys.argv) == 5:
        rules, missed = study_check(sys.argv[3], sys.argv[4])
        lines.append("")
        lines.append(f"Bench study {sys.argv[3]}, rows by rule: release 1.1 accepted, killed by reserved_all, "
                     "killed by reserved_accepted")
        lines.append(f"{'mnemonic':<20} {'rule':<32} {'rows':>5} {'accepted':>9} {'all':>5} {'subset':>7}")
        for (mnemonic, rule), (rows, accepted, all_kill, accepted_kill) in rules.items():
            lines.append(f"{mnemonic:<20} {rule:<32} {rows:>5} {accepted:>9} {all_kill:>5} {accepted_kill:>7}")
        if missed:
            lines.append(f"{len(missed)} accepted encodings of the sized forms that reserved_accepted misses: "
                         + ", ".join(missed[:8]))
    else:
        lines.append("")
        lines.append("Bench study: no results file, so the accepted subset rests on the decode tables alone")

    with open(f"{folder}/summary.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missed:
        fail(f"{len(missed)} accepted study encodings of the sized forms are not killed")


if __name__ == "__main__":
    main()
