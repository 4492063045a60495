#!/usr/bin/env python3
# ======================================================================
# floor_cones.py : Fan-in cones of the release 1.1 registers
# ======================================================================
"""Writes the cells that the functional ECO copies into the database.

    floor_cones.py BASE_NETLIST PATCHED_NETLIST CHANGED_LIST OUT_JSON

Both netlists come from the same synthesis script. The registers that
the patch adds are found by name. The registers whose next state the
patch changes are listed in CHANGED_LIST, one name a line without the
suffix that synthesis appends. For each of them the combinational
fan-in of D is taken from the patched netlist back to register outputs,
macro outputs and ports, which keep their names in the database.
Buffers of the netlist are passed through. A new register's clock and
reset are given as the registers that share them in the netlist, so
that the database session can use a nearby branch of the same tree.
"""

import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "L_HI", "L_LO", "GCLK", "A_DOUT", "B_DOUT"}
SPECIAL_PINS = ("CLK", "RESET_B")


def parse(path):
    text = open(path).read()
    header_end = text.index(");")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    body = text[header_end:]
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if net.startswith("{") or not net:
                continue
            connections[pin] = normal(net)
        cells[normal(name)] = (master, connections)
    return ports, cells


def normal(name):
    """A Verilog identifier without its escape."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def register_key(name):
    """A register's name without the suffix that synthesis gives it."""
    return name.split("$")[0]


def is_register(master):
    return master.startswith("sg13g2_df") or master.startswith("sg13g2_sdf")


def is_buffer(master):
    return re.match(r"sg13g2_buf_\d+$", master) is not None


def main():
    base_path, patched_path, changed_path, out_path = sys.argv[1:5]
    _, base_cells = parse(base_path)
    ports, cells = parse(patched_path)

    base_registers = {register_key(n) for n, (m, _) in base_cells.items() if is_register(m)}
    registers = {register_key(n): n for n, (m, _) in cells.items() if is_register(m)}
    added = sorted(key for key in registers if key not in base_registers)
    removed = sorted(key for key in base_registers if key not in registers)
    if removed:
        sys.exit(f"registers of release 1.0 missing from the patched netlist: {removed[:5]}")
    changed = [line.strip() for line in open(changed_path) if line.strip() and not line.startswith("#")]
    for key in changed:
        if key not in registers:
            sys.exit(f"listed register {key} is not in the patched netlist")

    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    def source(net):
        """The net's driver after buffers, as (net, cell, pin)."""
        while net in drivers and is_buffer(cells[drivers[net][0]][0]):
            net = cells[drivers[net][0]][1]["A"]
        cell, pin = drivers.get(net, (None, None))
        return net, cell, pin

    copied = {}
    leaves = {}

    def walk(net):
        net, cell, pin = source(net)
        if net in leaves or (cell in copied):
            return net
        if cell is None:
            if ports.get(net) != "input":
                sys.exit(f"net {net} has no driver in the patched netlist")
            leaves[net] = {"kind": "port", "port": net}
            return net
        master, connections = cells[cell]
        if is_register(master) or master.startswith("RM_"):
            leaves[net] = {"kind": "cell", "cell": cell, "pin": pin}
            return net
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            leaves[net] = {"kind": "tie", "master": master}
            return net
        pins = {}
        copied[cell] = None
        for input_pin, input_net in connections.items():
            if input_pin in OUTPUT_PINS:
                pins[input_pin] = input_net
            else:
                pins[input_pin] = walk(input_net)
        copied[cell] = {"name": cell, "master": master, "pins": pins}
        return net

    targets = []
    for key in changed + added:
        name = registers[key]
        master, connections = cells[name]
        entry = {"register": name, "key": key, "master": master, "added": key in added,
                 "D": walk(connections["D"]), "Q": connections.get("Q")}
        if entry["added"]:
            for pin in SPECIAL_PINS:
                net = source(connections[pin])[0]
                entry[pin] = {"net": net, "shared_with": sorted(
                    other for other, (m, c) in cells.items()
                    if is_register(m) and register_key(other) not in added
                    and pin in c and source(c[pin])[0] == net)}
                if not entry[pin]["shared_with"]:
                    sys.exit(f"{pin} of {name} is shared with no register of release 1.0")
        targets.append(entry)

    result = {"added": added, "changed": changed, "targets": targets,
              "cells": [copied[name] for name in sorted(copied)], "leaves": leaves}
    with open(out_path, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    masters = {}
    for cell in result["cells"]:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"cones: {len(added)} registers added, {len(changed)} changed, "
          f"{len(result['cells'])} gates, {len(leaves)} leaf nets")
    print("gates by cell: " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())))


if __name__ == "__main__":
    main()
