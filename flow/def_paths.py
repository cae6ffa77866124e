#!/usr/bin/env python3
# ==========================================================================
# def_paths.py  DEF for streaming: a wire's last segment made a path of its own
# ==========================================================================
"""Usage: def_paths.py IN.def OUT.def

KLayout streams each routed chain of a DEF net as one path, with one end
extension for the whole chain. A chain can end with a short segment whose
last point carries an explicit extension, such as ( 80940 * ) ( 80937 * 0 ):
the database gives the segment before it the layer's usual extension at
80940, which reaches past 80937, and KLayout's one path stops at 80937. In
run 11's first ECO database, whose wires an extraction had reordered, that
left nine pieces of M2 wire, 6 nm long, out of the GDS; the final database
of run 11 has no such chain. Here every chain whose last point carries an
extension at a new point is split before its last segment, so that the
segment before keeps its own ends, as the database has it. Only the regular
NETS section is changed, and only the chains that end so.
"""

import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")
VIA = re.compile(r"^VIA(\d)(\d)$")
CHAIN_START = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}
STATEMENT_KEYS = {"+", ";"}


def fail(message):
    sys.exit(f"def_paths: {message}")


def read_point(tokens, at):
    """The point at tokens[at] == '(' as (x, y, ext, next index)."""
    end = tokens.index(")", at)
    values = tokens[at + 1:end]
    if len(values) not in (2, 3):
        fail(f"a point with {len(values)} values: {' '.join(tokens[at:end + 1])}")
    return values, end + 1


def split_chains(tokens):
    """Tokens of one net statement with its chains split; count of splits."""
    out = []
    splits = 0
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token not in CHAIN_START or token == "NOSHIELD":
            out.append(token)
            at += 1
            continue
        # A chain: keyword, layer, optional TAPER or TAPERRULE name, then
        # points and vias up to the next NEW, + or ;
        out.append(token)
        layer = tokens[at + 1]
        out.append(layer)
        at += 2
        if at < len(tokens) and tokens[at] == "TAPER":
            out.append(tokens[at])
            at += 1
        elif at < len(tokens) and tokens[at] == "TAPERRULE":
            out.extend(tokens[at:at + 2])
            at += 2
        items = []
        while at < len(tokens) and tokens[at] not in {"NEW", "+", ";"}:
            if tokens[at] == "(":
                values, at = read_point(tokens, at)
                items.append(("point", values))
            elif tokens[at] == "RECT":
                # A patch relative to the current point, which stays
                if tokens[at + 1] != "(" or tokens[at + 6] != ")":
                    fail(f"a RECT without four values: {' '.join(tokens[at:at + 7])}")
                items.append(("rect", tokens[at + 2:at + 6]))
                at += 7
            elif tokens[at] in {"MASK", "VIRTUAL"}:
                fail(f"{tokens[at]} in a routed chain is not handled")
            else:
                items.append(("via", tokens[at]))
                at += 1
        # Absolute coordinates and layer along the chain
        x = y = None
        current = layer
        resolved = []
        for kind, value in items:
            if kind == "point":
                px = x if value[0] == "*" else value[0]
                py = y if value[1] == "*" else value[1]
                if px is None or py is None:
                    fail(f"a '*' with no point before it on {layer}")
                x, y = px, py
                resolved.append((kind, value, (x, y), current))
            elif kind == "rect":
                resolved.append((kind, value, (x, y), current))
            else:
                match = VIA.match(value)
                if not match:
                    fail(f"via {value} is not one of the technology's VIAnm")
                low, high = f"M{match.group(1)}", f"M{match.group(2)}"
                if current == low:
                    current = high
                elif current == high:
                    current = low
                else:
                    fail(f"via {value} on {current}")
                resolved.append((kind, value, (x, y), current))
        split_at = None
        if len(resolved) >= 3 and resolved[-1][0] == "point" and len(resolved[-1][1]) == 3 \
                and resolved[-2][0] == "point" and resolved[-1][2] != resolved[-2][2]:
            # ( * * 0 ) at the same point only sets that point's extension,
            # which KLayout's path end gives as well.
            split_at = len(resolved) - 1
        for index, (kind, value, (px, py), on) in enumerate(resolved):
            if index == split_at:
                before = resolved[index - 1]
                out.extend(["NEW", before[3], "(", before[2][0], before[2][1], ")"])
                splits += 1
            if kind == "point":
                out.extend(["(", *value, ")"])
            elif kind == "rect":
                out.extend(["RECT", "(", *value, ")"])
            else:
                out.append(value)
    return out, splits


def main():
    if len(sys.argv) != 3:
        fail("usage: def_paths.py IN.def OUT.def")
    source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()
    output = []
    section = None
    statement = []
    splits = 0
    nets = 0
    for line in lines:
        stripped = line.strip()
        if section is None:
            output.append(line)
            if re.match(r"^NETS\s+\d+\s*;", stripped):
                section = "nets"
            continue
        if section == "done":
            output.append(line)
            continue
        if stripped.startswith("END NETS"):
            if statement:
                fail("the NETS section ends inside a statement")
            output.append(line)
            section = "done"
            continue
        statement.append(line)
        if not stripped.endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        nets += 1
        if "ROUTED" not in text:
            output.append(text)
            continue
        tokens = TOKEN.findall(text)
        new_tokens, count = split_chains(tokens)
        if count == 0:
            output.append(text)
            continue
        splits += count
        output.append("    " + " ".join(new_tokens) + "\n")
    if section != "done":
        fail("no complete NETS section")
    with open(target, "w") as handle:
        handle.writelines(output)
    print(f"def_paths: {nets} nets, {splits} chains split before their last segment")


if __name__ == "__main__":
    main()
