#!/usr/bin/env python3
# ==========================================================================
# scan_shift_damage.py  Damaged netlist copies for the scan shift check
# ==========================================================================

"""Usage: scan_shift_damage.py FAULT NETLIST COPY

unchain  one flop taken off its chain, its successor's SI on its predecessor
tie      one flop's SI tied low
open     one flop's SI left unconnected
read     a 64x64 macro's ren_in on scan_en
write    a 32x46 macro's wen_in on the QN of a chain flop
spare    a chain flop renamed as a spare flop, left on its chain
"""

import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\S+ ?) *\((.*?)\);$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = {}
        for pin in PIN.finditer(match.group(3)):
            pins[pin.group(1)] = (pin.group(2), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
        yield match.group(1), match.group(2).strip(), pins


def rewire(text, pin, net):
    _, start, end = pin
    return text[:start] + net + text[end:]


def chain_links(text):
    flops = [(name, pins) for master, name, pins in instances(text)
             if master.startswith("SDFH") and not name.lstrip("\\").startswith("spare_")]
    by_input = {pins["SI"][0]: (name, pins) for name, pins in flops}
    for name, pins in flops:
        successor = by_input.get(pins["QN"][0])
        if successor is None:
            continue
        after = by_input.get(successor[1]["QN"][0])
        if after is not None:
            yield (name, pins), successor, after


def main():
    fault, source, copy = sys.argv[1:4]
    text = open(source).read()

    if fault == "unchain":
        predecessor, flop, successor = next(chain_links(text))
        text = rewire(text, successor[1]["SI"], predecessor[1]["QN"][0])
        print(f"{flop[0]} off its chain, {successor[0]} SI on {predecessor[1]['QN'][0]}")

    elif fault == "tie":
        _, flop, _ = next(chain_links(text))
        text = rewire(text, flop[1]["SI"], "1'b0")
        print(f"{flop[0]} SI tied low")

    elif fault == "open":
        _, flop, _ = next(chain_links(text))
        text = rewire(text, flop[1]["SI"], "")
        print(f"{flop[0]} SI unconnected")

    elif fault == "read":
        name, pins = next((name, pins) for master, name, pins in instances(text) if master == "fakeregfile_64x64")
        text = rewire(text, pins["ren_in"], "scan_en")
        print(f"{name} ren_in on scan_en")

    elif fault == "write":
        _, flop, _ = next(chain_links(text))
        name, pins = next((name, pins) for master, name, pins in instances(text) if master == "fakeregfile_32x46")
        text = rewire(text, pins["wen_in"], flop[1]["QN"][0])
        print(f"{name} wen_in on {flop[0]} QN")

    elif fault == "spare":
        _, flop, _ = next(chain_links(text))
        declaration = re.compile(r"^( \S+ )" + re.escape(flop[0]) + r" ?(?= *\()", re.M)
        text, count = declaration.subn(r"\1spare_c99_g0", text, count=1)
        if count != 1:
            sys.exit(f"no declaration of {flop[0]}")
        print(f"{flop[0]} renamed spare_c99_g0 on its chain")

    else:
        sys.exit(__doc__)

    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
