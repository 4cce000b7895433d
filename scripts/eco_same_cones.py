#!/usr/bin/env python3
"""Registers whose fan-in is release 1.0's, cell for cell, in the ECO netlist.

For each register named in the list (a file with one name a line, or lines
"undecided registers NAME" as the sign-off command's equivalence check
writes them), the fan-in cone of its data input in the ECO netlist and in
release 1.0's final netlist, up to registers, macros and ports and through
buffers, must hold the same cells of the same kind on the same nets. Such a
register computes what release 1.0 signed off, and the RTL comparison shows
whether the change touched it. Prints one line a register and a verdict;
exits 1 on a difference, a missing register or an unread file.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
STOP = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeregfile)")


def read_lef_directions(paths):
    direction = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    direction[(macro, pin)] = words[1]
    return direction


def read_netlist(path, direction):
    cells, driver = {}, {}
    with open(path) as handle:
        text = handle.read()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if direction.get((master, pin)) == "OUTPUT":
                driver[net] = (name, pin)
    if not cells:
        sys.exit(f"eco_same_cones: no cells read from {path}")
    return cells, driver


def cone(cells, driver, register):
    """Cells of the cone as (name, master, ((pin, source), ...)), sources named by their driving cell."""
    def source(net):
        while net in driver:
            name, pin = driver[net]
            master, pins = cells[name]
            if master.startswith(("BUF", "HB")):
                net = pins["A"]
                continue
            return f"{name}/{pin}"
        return f"port {net}"

    found = set()
    stack = [cells[register][1]["D"]]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            continue
        name, _ = driver[net]
        master, pins = cells[name]
        if STOP.match(master):
            continue
        if master.startswith(("BUF", "HB")):
            stack.append(pins["A"])
            continue
        inputs = tuple(sorted((pin, source(pin_net)) for pin, pin_net in pins.items()
                              if DIRECTION.get((master, pin)) == "INPUT"))
        found.add((name, master, inputs))
        stack.extend(pin_net for pin, pin_net in pins.items() if DIRECTION.get((master, pin)) == "INPUT")
    return found, source(cells[register][1]["D"])


parser = argparse.ArgumentParser()
parser.add_argument("--eco", required=True)
parser.add_argument("--release", required=True)
parser.add_argument("--registers", required=True)
parser.add_argument("--lef", nargs="+", required=True)
arguments = parser.parse_args()

DIRECTION = read_lef_directions(arguments.lef)
names = []
with open(arguments.registers) as handle:
    for line in handle:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("undecided registers "):
            line = line[len("undecided registers "):]
        elif " " in line:
            continue
        names.append(line)
if not names:
    print(f"PASS: {arguments.registers} lists no undecided register, so nothing stands in")
    sys.exit(0)

eco = read_netlist(arguments.eco, DIRECTION)
release = read_netlist(arguments.release, DIRECTION)


def find(cells, name):
    for candidate in (name, *(key for key in cells if key.startswith(name + "$"))):
        if candidate in cells and STOP.match(cells[candidate][0]):
            return candidate
    return None


failures = 0
for name in names:
    in_eco, in_release = find(eco[0], name), find(release[0], name)
    if not in_eco or not in_release:
        print(f"FAIL {name}: not a register of {'the ECO netlist' if not in_eco else 'release 1.0'}")
        failures += 1
        continue
    eco_cone, eco_data = cone(*eco, in_eco)
    release_cone, release_data = cone(*release, in_release)
    if eco_cone == release_cone and eco_data == release_data:
        print(f"same {name}: {len(eco_cone)} cells")
    else:
        print(f"FAIL {name}: {len(eco_cone - release_cone)} cells differ from release 1.0's "
              f"({len(release_cone - eco_cone)} of release 1.0's missing)")
        failures += 1
print(f"{'PASS' if not failures else 'FAIL'}: {len(names) - failures} of {len(names)} registers with release 1.0's fan-in")
sys.exit(1 if failures else 0)
