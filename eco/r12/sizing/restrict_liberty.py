#!/usr/bin/env python3
# ==========================================================================
# restrict_liberty.py  Liberty of the spare cell types only
# ==========================================================================

"""Usage: restrict_liberty.py OUT_LIB CELL_LIST LIB_FILE...

CELL_LIST names one cell type a line (INVx1, SDFHx1 and so on) without the
library suffix. Each type must be found in exactly one of the LIB_FILEs,
which may be gzipped. The output holds the first file's library attributes,
every template of all files and the listed cells.
"""

import gzip
import re
import sys

SUFFIX = "_ASAP7_75t_R"


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# --------------------------------------------------------------------------
# Top-level groups of a library
# --------------------------------------------------------------------------

# Splits the library body into (kind, name, text) items. A kind of None
# marks a simple attribute or a comment. Braces inside strings and
# comments are skipped.
def library_items(text, path):
    start = re.search(r"\blibrary\s*\(([^)]*)\)\s*\{", text)
    if not start:
        sys.exit(f"restrict_liberty: no library group in {path}")
    items = []
    position = start.end()
    pending = position
    depth = 0
    group_start = None
    index = position
    while index < len(text):
        char = text[index]
        if text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                sys.exit(f"restrict_liberty: open comment in {path}")
            index = end + 2
            continue
        if char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                sys.exit(f"restrict_liberty: open string in {path}")
            index = end + 1
            continue
        if char == "{":
            if depth == 0:
                group_start = pending
            depth += 1
        elif char == "}":
            if depth == 0:
                return start.group(1).strip(), text[:start.start()], items
            depth -= 1
            if depth == 0:
                chunk = text[group_start:index + 1]
                head = re.match(r"\s*(\w+)\s*\(([^)]*)\)", chunk)
                if not head:
                    sys.exit(f"restrict_liberty: unnamed group in {path}: {chunk[:60]!r}")
                items.append((head.group(1), head.group(2).strip().strip('"'), chunk))
                pending = index + 1
        elif char == ";" and depth == 0:
            items.append((None, None, text[pending:index + 1]))
            pending = index + 1
        index += 1
    sys.exit(f"restrict_liberty: library group of {path} is not closed")


# --------------------------------------------------------------------------
# Merge
# --------------------------------------------------------------------------

def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    out_path, list_path = sys.argv[1], sys.argv[2]
    with open(list_path) as handle:
        wanted = [line.split("#")[0].strip() for line in handle]
    wanted = [name for name in wanted if name]
    if not wanted:
        sys.exit(f"restrict_liberty: no cell type in {list_path}")

    attributes = []
    templates = {}
    cells = {}
    preamble = ""
    for number, path in enumerate(sys.argv[3:]):
        name, before, items = library_items(read_text(path), path)
        for kind, group, chunk in items:
            if kind == "cell":
                cells.setdefault(group, []).append(chunk)
            elif kind is None or kind in ("operating_conditions",):
                if number == 0:
                    attributes.append(chunk)
            else:
                # Driver waveforms share one template name and differ by
                # their waveform name.
                waveform = re.search(r'driver_waveform_name\s*:\s*"([^"]*)"', chunk)
                key = (kind, group, waveform.group(1) if waveform else "")
                body = re.sub(r"\s+", " ", chunk).strip()
                if key in templates and templates[key][0] != body:
                    sys.exit(f"restrict_liberty: {kind} {group} differs between the files")
                templates.setdefault(key, (body, chunk))
        if number == 0:
            preamble = before

    chosen = []
    for type_name in wanted:
        found = cells.get(type_name + SUFFIX, [])
        if len(found) != 1:
            sys.exit(f"restrict_liberty: {type_name}{SUFFIX} found {len(found)} times")
        chosen.append(found[0])

    with open(out_path, "w") as out:
        out.write(preamble)
        out.write("library (spare_cells_RVT_SS) {")
        for chunk in attributes:
            out.write(chunk)
        for body, chunk in templates.values():
            out.write("\n" + chunk.strip("\n"))
        for chunk in chosen:
            out.write("\n" + chunk.strip("\n"))
        out.write("\n}\n")
    print(f"restrict_liberty: {len(chosen)} cell types, {len(templates)} templates in {out_path}")


if __name__ == "__main__":
    main()
