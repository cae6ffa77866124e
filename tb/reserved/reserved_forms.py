#!/usr/bin/env python3
# ==========================================================================
# reserved_forms.py  Reserved-form bench run and its table
# ==========================================================================

"""Usage, from the repository root:

    reserved_forms.py run SOURCE OUT       bench on the sources in SOURCE,
                                           results in OUT/results.csv
    reserved_forms.py table RESULTS RST    table of the results
"""

import csv
import glob
import json
import os
import re
import subprocess
import sys

FORMS = "tb/reserved/forms.txt"
BENCH = "tb/reserved/reserved_tb.sv"
ICG_MODEL = "tests/cases/icg_model.v"
VTYPES = ["e32m1", "e64m8", "e8mf8"]
SLOTS = 2
THREADS = "2"


# --------------------------------------------------------------------------
# Forms
# --------------------------------------------------------------------------

def values(text):
    result = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            result.extend(range(int(low), int(high) + 1))
        else:
            result.append(int(part))
    return result


def expand(pattern, where):
    """Every encoding of a field pattern, as integers."""
    encodings = [(0, 0)]
    for field in pattern.split():
        sweep = re.fullmatch(r"(\d+)'\{([0-9,\-]+)\}", field)
        if sweep:
            width = int(sweep.group(1))
            choices = values(sweep.group(2))
        elif re.fullmatch(r"[01]+", field):
            width = len(field)
            choices = [int(field, 2)]
        else:
            sys.exit(f"{where}: field {field} is neither binary nor a sweep")
        for choice in choices:
            if choice >= 1 << width:
                sys.exit(f"{where}: value {choice} does not fit {width} bits")
        encodings = [((word << width) | choice, bits + width) for word, bits in encodings for choice in choices]
    for word, bits in encodings:
        if bits != 32:
            sys.exit(f"{where}: {bits} bits, not 32")
    return [word for word, bits in encodings]


def read_forms():
    sections = {}
    forms = []
    with open(FORMS) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            where = f"{FORMS}:{number}"
            cells = [cell.strip() for cell in line.split("|")]
            if cells[0] == "section" and len(cells) == 3:
                sections[cells[1]] = cells[2]
            elif cells[0] == "form" and len(cells) == 6:
                form = dict(zip(["id", "mnemonic", "rule", "section", "pattern"], cells[1:]))
                form["encodings"] = expand(form["pattern"], where)
                forms.append(form)
            else:
                sys.exit(f"{where}: unparsed line")
    ids = [form["id"] for form in forms]
    if len(set(ids)) != len(ids):
        sys.exit(f"{FORMS}: an id is used twice")
    for form in forms:
        if form["section"] not in sections:
            sys.exit(f"{FORMS}: form {form['id']} cites section {form['section']}, which is not listed")
    return sections, forms


# --------------------------------------------------------------------------
# Bench run
# --------------------------------------------------------------------------

def source_files(source):
    with open("design.json") as handle:
        rtl = json.load(handle)["files"]
    files = [os.path.join(source, name) for name in rtl]
    files += sorted(glob.glob(os.path.join(source, "tb/models/*.v")))
    files += [ICG_MODEL, os.path.join(source, "model/vdu_model.sv"), BENCH]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.exit("RESERVED FAIL: missing " + " ".join(missing))
    return files


def run(source, out):
    _, forms = read_forms()
    os.makedirs(out, exist_ok=True)
    for stale in ("results.csv", "probes.txt"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))

    # Encodings for the bench, numbered in the order of the forms
    owner = []
    with open(os.path.join(out, "encodings.txt"), "w") as handle:
        for form in forms:
            for word in form["encodings"]:
                handle.write(f"{len(owner)} {word:08x}\n")
                owner.append((form, word))

    build_log = os.path.join(out, "build.log")
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "reserved_tb",
               "--Mdir", os.path.join(out, "obj"), "-o", "reserved_tb"] + source_files(source)
    with open(build_log, "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            sys.exit(f"RESERVED FAIL: Verilator did not build the bench, see {build_log}")

    probes_path = os.path.join(out, "probes.txt")
    sim_log = os.path.join(out, "sim.log")
    with open(sim_log, "w") as log:
        status = subprocess.call([os.path.join(out, "obj", "reserved_tb"),
                                  "+forms=" + os.path.join(out, "encodings.txt"), "+results=" + probes_path],
                                 stdout=log, stderr=subprocess.STDOUT)
    with open(sim_log) as log:
        text = log.read()
    for line in text.splitlines():
        found = re.match(r"ERROR form (\d+) ", line)
        if found and int(found.group(1)) < len(owner):
            print(f"ERROR {owner[int(found.group(1))][0]['id']}: {line[6:]}")
        elif line.startswith("ERROR"):
            print(line)

    # Probe lines: index, encoding, vtype, slot, RTL outcome and count, model outcome and count
    probes = {}
    if os.path.exists(probes_path):
        with open(probes_path) as handle:
            for line in handle:
                cells = line.split()
                if len(cells) != 8:
                    sys.exit(f"RESERVED FAIL: unparsed probe line {line.strip()}")
                index = int(cells[0])
                if index >= len(owner) or int(cells[1], 16) != owner[index][1]:
                    sys.exit(f"RESERVED FAIL: probe line {line.strip()} does not match encoding {index}")
                probes.setdefault(index, []).append(cells[2:])

    expected = len(VTYPES) * SLOTS
    incomplete = [index for index in range(len(owner)) if len(probes.get(index, [])) != expected]
    write_results(os.path.join(out, "results.csv"), owner, probes)

    if incomplete:
        print(f"RESERVED FAIL: {len(incomplete)} of {len(owner)} encodings without their {expected} probes")
        sys.exit(1)
    if status != 0 or "RESERVED PASS" not in text.splitlines():
        print(f"RESERVED FAIL: the bench failed, see {sim_log}")
        sys.exit(1)
    accepted = sum(1 for index in range(len(owner)) if outcome(probes[index], 2) == "accepted")
    print(f"RESERVED PASS: {len(owner)} encodings of {len(forms)} forms, {accepted} accepted, "
          f"RTL and model agree")


def outcome(rows, column):
    """illegal when every probe was illegal, otherwise accepted."""
    return "illegal" if all(row[column] == "illegal" for row in rows) else "accepted"


def detail(rows):
    parts = []
    for vtype in VTYPES:
        seen = sorted({(row[2], int(row[3])) for row in rows if row[0] == vtype})
        words = []
        for kind, count in seen:
            if kind == "illegal":
                words.append("illegal")
            elif kind == "accepted":
                words.append(f"{count} uop" + ("s" if count != 1 else ""))
            else:
                words.append(f"{kind} {count} uops")
        parts.append(vtype + " " + "/".join(words))
    return "; ".join(parts)


def write_results(path, owner, probes):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["id", "mnemonic", "rule", "encoding", "rtl", "model", "detail"])
        for index, (form, word) in enumerate(owner):
            rows = probes.get(index, [])
            rtl = outcome(rows, 2) if rows else "none"
            model = outcome(rows, 4) if rows else "none"
            writer.writerow([form["id"], form["mnemonic"], f"{form['rule']} ({form['section']})",
                             f"{word:08x}", rtl, model, detail(rows)])


# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

def read_results(path):
    by_id = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["rtl"] not in ("illegal", "accepted") or row["rtl"] != row["model"]:
                sys.exit(f"{path}: encoding {row['encoding']} of {row['id']} is {row['rtl']} in the RTL "
                         f"and {row['model']} in the model")
            by_id.setdefault(row["id"], []).append(row["rtl"])
    return by_id


def decode_text(outcomes):
    accepted = outcomes.count("accepted")
    if accepted == 0:
        return "illegal"
    if accepted == len(outcomes):
        return "accepted"
    return f"accepted, {accepted} of {len(outcomes)}"


def rst_table(title, header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def table(results_path, out):
    sections, forms = read_forms()
    results = read_results(results_path)
    rows = []
    for form in forms:
        if len(results.get(form["id"], [])) != len(form["encodings"]):
            sys.exit(f"form {form['id']} has no complete results; run make reserved-forms")
        count = len(form["encodings"])
        name = f"``{form['mnemonic']}``, {form['rule']}"
        if " " in form["mnemonic"]:
            name = f"{form['mnemonic']}, {form['rule']}"
        if count > 1:
            name += f" ({count} encodings)"
        section = f"{form['section']} {sections[form['section']]}"
        rows.append([name, section, decode_text(results[form["id"]])])

    accepted = sum(1 for row in rows if row[2] != "illegal")
    lines = [
        ".. ==========================================================================",
        ".. reserved_forms.rst  Reserved RVV 1.0 encodings and their decode",
        ".. ==========================================================================",
        "",
        ".. Generated by make reserved-forms from tb/reserved/forms.txt and the",
        ".. reserved-form bench run on the tree. Edit the forms, not this file.",
        "",
        "=============================================",
        "VDU vector decode unit: reserved encodings",
        "=============================================",
        "",
        "RVV 1.0 reserves the encodings below through the instruction's own fields,",
        "so they are reserved under every vtype. Each encoding was dispatched to the",
        "RTL and to the reference model under the vtypes e32 m1, e64 m8 and e8 mf8,",
        "once in slot 0 behind a vset and once in slot 1 beside it, and the RTL and",
        "the model agreed on every one. An illegal encoding makes one micro-op with",
        "the illegal flag (interface specification, section 4.4). A form is listed",
        "as accepted when any of its encodings made micro-ops without that flag under",
        "any of the three vtypes, and the number of such encodings is given where",
        "only some of them were. Section numbers and titles refer to the RISC-V",
        "\"V\" Standard Extension for Vector Operations, version 1.0. That standard is",
        "not among the project's documents, so the numbers were not checked against",
        "its text and are an open item.",
        "",
        "``vmadc`` and ``vmsbc`` with vm=1 are the forms without carry-in and are",
        "not reserved. ``vmerge`` and ``vfmerge`` with vm=1 are ``vmv.v.*`` and",
        "``vfmv.v.f``, which are reserved only with vs2 other than v0 and are listed",
        "under those names.",
        "",
        f"The block accepts {accepted} of the {len(rows)} forms.",
        "The decode of each form is given in the following table.",
        "",
    ]
    lines += rst_table("Reserved encodings", ["form", "RVV 1.0 section", "decode"], rows)
    text = "\n".join(lines) + "\n"
    if os.path.exists(out) and open(out).read() == text:
        print(f"{out} unchanged: {len(rows)} forms, {accepted} accepted")
        return
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as handle:
        handle.write(text)
    print(f"{out}: {len(rows)} forms, {accepted} accepted")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "run":
        run(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "table":
        table(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
