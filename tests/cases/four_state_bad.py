#!/usr/bin/env python3
# ----------------------------------------------------------------------
# four_state_bad.py : failing netlist for the four-state check
# ----------------------------------------------------------------------

import re
import sys

FLOATING = "four_state_unknown"

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.MULTILINE)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: four_state_bad.py NETLIST PORT OUT")
    source, port, target = sys.argv[1:]
    text = open(source).read()

    # Instances and their output pins
    drivers = {}
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append((match, pins))
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = len(instances) - 1
    aliases = {left.strip(): right.strip() for left, right in ASSIGN.findall(text)}

    # Back from the port through buffers to its flop
    net = port
    while True:
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            sys.exit(f"four_state_bad.py: no cell drives {net}")
        match, pins = instances[drivers[net]]
        cell = match.group(1)
        if "CLK" in pins and "D" in pins:
            break
        if re.match(r"sg13g2_(buf|inv)_\d+$", cell):
            net = pins["A"]
            continue
        sys.exit(f"four_state_bad.py: {port} reaches {cell} before a flop")

    # D left undriven, so the flop loads an unknown at every clock edge
    # once its reset ends.
    header = re.search(r"^module\b.*?\);\n", text, re.MULTILINE | re.DOTALL)
    broken = re.sub(r"\.D\s*\([^()]*\)", f".D({FLOATING})", match.group(0), count=1)
    with open(target, "w") as output:
        output.write(text[:header.end()])
        output.write(f"  wire {FLOATING};\n")
        output.write(text[header.end():match.start()])
        output.write(broken)
        output.write(text[match.end():])
    print(f"{port}: D of {match.group(2).strip()} ({cell}) left undriven in {target}")


if __name__ == "__main__":
    main()
