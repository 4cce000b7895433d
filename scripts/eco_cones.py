#!/usr/bin/env python3
"""Fan-in cones of the changed registers of a functional ECO.

Reads the reference netlist (the patched RTL, synthesized by the unchanged
script), the released synthesized netlist and the signals that the RTL
comparison left unproven (scripts/eco_rtl_diff.tcl), and writes a Tcl file
for the ECO stage:
the registers to add, the registers whose data input changes, the cells of
their fan-in cones, and the nets where the cones meet logic that the layout
already has (register and macro outputs, input ports).

A cone stops at a register, a macro or a port, and passes through buffers.
Registers that the released netlist lacks are new; an unproven signal names
the registers of its bits; and every register whose cone reads a new one
changes as well.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?$")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*);")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_lef_pins(paths):
    direction = {}
    for path in paths:
        macro = None
        pin = None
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
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return direction


def read_netlist(path):
    cells = {}
    inputs = set()
    outputs = set()
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = PORT.match(line)
                if match:
                    kind, _, high, low, name = match.groups()
                    names = [name] if high is None else [
                        f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                    (inputs if kind == "input" else outputs).update(names)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = clean(match.group(2))
                    cells[current] = {"master": match.group(1), "pins": {}}
                continue
            if line.strip().startswith(");"):
                current = None
                continue
            match = PIN.match(line)
            if not match:
                sys.exit(f"eco_cones: line not read in {current}: {line.strip()}")
            pin, net = match.group(1), match.group(2).strip()
            if net == "":
                continue
            if net.startswith("{"):
                items = [clean(item) for item in net.strip("{} ").split(",")]
                for index, item in enumerate(items):
                    if item:
                        cells[current]["pins"][f"{pin}[{len(items) - 1 - index}]"] = item
                continue
            cells[current]["pins"][pin] = clean(net)
    return cells, inputs, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--released", required=True, help="the released synthesized netlist")
    parser.add_argument("--unproven", required=True, help="the RTL comparison's status report")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    direction = read_lef_pins(args.lef)
    cells, inputs, outputs = read_netlist(args.reference)

    driver = {}
    loads = defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if net.startswith("1'b"):
                continue
            key = (cell["master"], pin)
            if key not in direction:
                sys.exit(f"eco_cones: no direction for {cell['master']}/{pin}")
            if direction[key] == "OUTPUT":
                if net in driver:
                    sys.exit(f"eco_cones: net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    registers = {name for name, cell in cells.items()
                 if SEQUENTIAL.match(cell["master"]) and not cell["master"].startswith("ICG")}

    # registers pair by name up to the mapping suffix, which follows the enable
    released, _, _ = read_netlist(args.released)
    released_by_base = {name.split("$")[0]: name for name, cell in released.items()
                        if SEQUENTIAL.match(cell["master"]) and not cell["master"].startswith("ICG")}
    reference_by_base = {name.split("$")[0]: name for name in registers}
    new = {name for base, name in reference_by_base.items() if base not in released_by_base}
    gone = sorted(set(released_by_base) - set(reference_by_base))
    if gone:
        sys.exit(f"eco_cones: registers of the release that the reference lacks: {gone[:5]}")

    def layout_name(name):
        if name in registers and name not in new:
            return released_by_base[name.split("$")[0]]
        return name

    # unproven pairs, as '\\name_gold [bit] \\name_gate [bit]'
    differ = set()
    unproven = 0
    summary_seen = False
    by_prefix = defaultdict(list)
    for name in registers:
        by_prefix[name.split("$")[0]].append(name)
    with open(args.unproven) as handle:
        for line in handle:
            if "are proven and" in line:
                summary_seen = True
            if "Unproven $equiv" not in line:
                continue
            unproven += 1
            match = re.search(r"\\(\S+)_gold( \[(\d+)\])?\s", line)
            if not match:
                sys.exit(f"eco_cones: line not read: {line.strip()}")
            signal, _, bit = match.groups()
            key = signal if bit is None else f"{signal}[{bit}]"
            found = by_prefix.get(key, [])
            if not found and bit == "0":
                found = by_prefix.get(signal, [])
            differ.update(found)
    if not summary_seen:
        sys.exit("eco_cones: the RTL comparison's report has no summary")
    missing = (new | differ) - registers
    if missing:
        sys.exit(f"eco_cones: not registers of the reference: {sorted(missing)}")

    # a buffer passes its input on, so a cone takes the net ahead of it
    alias = {}

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    def cone(net, cone_cells, leaves):
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in inputs:
                leaves[net] = ("port", net, "")
                continue
            if net.startswith("1'b"):
                sys.exit(f"eco_cones: constant {net} in a cone is not handled")
            if net not in driver:
                sys.exit(f"eco_cones: net {net} has no driver")
            inst, pin = driver[net]
            master = cells[inst]["master"]
            if inst in registers or master.startswith("fakeregfile") or master.startswith("ICG"):
                leaves[net] = ("cell", inst, pin)
                continue
            if master.startswith("BUF"):
                alias[net] = cells[inst]["pins"]["A"]
                stack.append(alias[net])
                continue
            cone_cells.add(inst)
            for in_pin, in_net in cells[inst]["pins"].items():
                if direction[(master, in_pin)] != "OUTPUT":
                    stack.append(in_net)
        return seen

    # registers whose cone reads a new register change too, until nothing is added
    changed = new | differ
    reads = {}
    for register in registers:
        leaves = {}
        cone(cells[register]["pins"]["D"], set(), leaves)
        reads[register] = {inst for kind, inst, _ in leaves.values() if kind == "cell"}
    while True:
        more = {register for register in registers - changed if reads[register] & new}
        if not more:
            break
        changed |= more
    for port in outputs:
        leaves = {}
        cone(port, set(), leaves)
        if {inst for kind, inst, _ in leaves.values() if kind == "cell"} & new:
            sys.exit(f"eco_cones: output {port} reads a new register, which this ECO does not handle")

    cone_cells = set()
    leaves = {}
    for register in sorted(changed):
        cone(cells[register]["pins"]["D"], cone_cells, leaves)

    def odb(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def tcl(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as out:
        out.write("# generated by scripts/eco_cones.py from the reference netlist and the equivalence report\n")
        out.write("set eco_new_registers {\n")
        for register in sorted(new):
            cell = cells[register]
            clock_net = cell["pins"]["CLK"]
            if clock_net in inputs:
                clock = ("port", clock_net)
            else:
                source, _ = driver[clock_net]
                if not cells[source]["master"].startswith("ICG"):
                    sys.exit(f"eco_cones: clock of {register} comes from {source}, not a clock gate or port")
                clock = ("gate", odb(source))
            out.write(f"  {{{tcl(odb(register))} {cell['master']} {tcl(resolve(cell['pins']['D']))} "
                      f"{tcl(cell['pins']['QN'])} {clock[0]} {tcl(clock[1])}}}\n")
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for register in sorted(changed - new):
            out.write(f"  {{{tcl(odb(layout_name(register)))} {tcl(resolve(cells[register]['pins']['D']))}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for inst in sorted(cone_cells):
            cell = cells[inst]
            pins = " ".join(f"{pin} {tcl(resolve(net))}" for pin, net in sorted(cell["pins"].items()))
            out.write(f"  {{{tcl(inst)} {cell['master']} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net, (kind, inst, pin) in sorted(leaves.items()):
            if kind == "cell" and inst in new:
                kind = "new"
            out.write(f"  {{{tcl(net)} {kind} {tcl(odb(layout_name(inst)))} {pin}}}\n")
        out.write("}\n")

    masters = defaultdict(int)
    for inst in cone_cells:
        masters[cells[inst]["master"]] += 1
    with open(args.summary, "w") as out:
        out.write(f"new registers {len(new)}\n")
        out.write(f"changed registers {len(changed - new)}: {' '.join(sorted(changed - new))}\n")
        out.write(f"  unproven in the RTL comparison: {unproven} bits, registers {' '.join(sorted(differ))}\n")
        out.write(f"cone cells {len(cone_cells)}\n")
        out.write(f"cone leaves {len(leaves)}\n")
        for master, count in sorted(masters.items()):
            out.write(f"  {count} {master}\n")


if __name__ == "__main__":
    main()
