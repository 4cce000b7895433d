#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist from scan_in to scan_out."""

import argparse
import re
import sys

CHAINS = 8

instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s{},]+)?\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index(");", text.index("module ")) + 2
    body = text[start:]
    sinks = {}
    cells = {}
    for match in instance_pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in pin_pattern.findall(pins):
            if net:
                net = net.strip()
                connections[pin] = net
                sinks.setdefault(net, []).append((name, pin))
        cells[name] = (master, connections)
    aliases = {}
    for target, source in assign_pattern.findall(body):
        aliases.setdefault(source, []).append(target)
    return cells, sinks, aliases


def kind(master):
    if master.startswith("SDF"):
        return "flop"
    if master.startswith("DFF"):
        return "plain flop"
    if master.startswith("DLL") or master.startswith("DHL"):
        return "latch"
    if master.startswith("BUF") or master.startswith("HB"):
        return "buffer"
    # repair may use clock inverters on a scan path
    if master.startswith("INV") or master.startswith("CKINV"):
        return "inverter"
    return "other"


# spare cells wait unconnected for an ECO, so their flops are counted apart
def is_spare(name):
    return name.lstrip("\\").startswith("spare_")


# scan path sinks of a net, through buffers and inverters, with their inversion
def scan_sinks(net, cells, sinks, aliases):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for alias in aliases.get(current, []):
            found.append(("port", alias, inverted))
            pending.append((alias, inverted))
        for name, pin in sinks.get(current, []):
            master, connections = cells[name]
            cell_kind = kind(master)
            if cell_kind == "flop" and pin == "SI":
                found.append(("flop", name, inverted))
            elif cell_kind == "latch" and pin == "D":
                found.append(("latch", name, inverted))
            elif cell_kind in ("buffer", "inverter") and pin == "A":
                step = 1 if cell_kind == "inverter" else 0
                pending.append((connections["Y"], inverted ^ step))
    return found


def output_net(master, connections):
    for pin in ("QN", "Q"):
        if pin in connections:
            return connections[pin], 1 if pin == "QN" else 0
    return None, 0


def trace(index, cells, sinks, aliases):
    port_in = f"scan_in[{index}]"
    port_out = None
    order = []
    inverted = 0
    errors = []
    net = port_in
    visited = set()
    while True:
        found = scan_sinks(net, cells, sinks, aliases)
        ports = [item for item in found if item[0] == "port" and item[1].startswith("scan_out[")]
        stages = [item for item in found if item[0] in ("flop", "latch")]
        if ports and stages:
            errors.append(f"{net} feeds both {ports[0][1]} and {stages[0][1]}")
        if ports:
            port_out = ports[0][1]
            inverted ^= ports[0][2]
            break
        if not stages:
            last = order[-1] if order else port_in
            errors.append(f"broken after {last}: its output reaches no scan input and no scan_out")
            break
        if len(stages) > 1:
            errors.append(f"{net} forks into " + ", ".join(item[1] for item in stages[:4]))
        stage_kind, name, path_inversion = stages[0]
        if name in visited:
            errors.append(f"loop at {name}")
            break
        visited.add(name)
        order.append(name)
        master, connections = cells[name]
        net, cell_inversion = output_net(master, connections)
        inverted ^= path_inversion ^ cell_inversion
        if net is None:
            errors.append(f"{name} has no connected output")
            break
    return order, inverted, port_out, errors


# clock source of a sequential cell, back through buffers, inverters and clock gates
def clock_roots(cells):
    driver = {}
    for name, (master, connections) in cells.items():
        for pin in ("Y", "GCLK"):
            if pin in connections:
                driver[connections[pin]] = name
    cache = {}

    def root(net):
        path = []
        inverted = 0
        while net in driver and net not in cache:
            path.append(net)
            master, connections = cells[driver[net]]
            if kind(master) == "inverter":
                inverted ^= 1
                net = connections.get("A")
            elif master.startswith("BUF") or master.startswith("HB"):
                net = connections.get("A")
            elif master.startswith("ICG"):
                net = connections.get("CLK")
            else:
                break
        base, base_inverted = cache.get(net, (net, 0))
        result = (base, base_inverted ^ inverted)
        for item in path:
            cache[item] = result
        return result

    return root


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("header", help="SystemVerilog include with the traced chains")
    arguments = parser.parse_args()

    cells, sinks, aliases = read_netlist(arguments.netlist)
    root = clock_roots(cells)
    flops = {name for name, (master, _) in cells.items() if kind(master) in ("flop", "plain flop")}
    spares = {name for name in flops if is_spare(name)}
    flops -= spares
    lengths = []
    inversions = []
    outputs = []
    faults = 0
    stitched = set()
    print("chain  flops  inverts  scan_out     clocks")
    for index in range(CHAINS):
        order, inverted, port_out, errors = trace(index, cells, sinks, aliases)
        flop_count = sum(1 for name in order if kind(cells[name][0]) == "flop")
        stitched.update(order)
        clocks = []
        for name in order:
            source, clock_inverted = root(cells[name][1].get("CLK"))
            label = ("~" if clock_inverted else "") + source
            if kind(cells[name][0]) == "latch":
                label = "latch:" + label
            if not clocks or clocks[-1][0] != label:
                clocks.append([label, 0])
            clocks[-1][1] += 1
        summary = " > ".join(f"{label} x{count}" for label, count in clocks)
        print(f"{index:5}  {flop_count:5}  {inverted:7}  {port_out or '-':11}  {summary}")
        expected = f"scan_out[{index}]"
        if port_out != expected:
            errors.append(f"ends at {port_out or 'no port'}, not {expected}")
        for error in errors:
            print(f"  chain {index}: {error}")
        faults += len(errors)
        lengths.append(flop_count)
        inversions.append(inverted)
        outputs.append(int(port_out[9:-1]) if port_out else -1)

    missing = flops - stitched
    plain = {name for name in flops if kind(cells[name][0]) == "plain flop"}
    print(f"flops {len(flops)}, stitched {len(stitched & flops)}, lengths {min(lengths)} to {max(lengths)}")
    print(f"spare flops {len(spares)} apart, {len(stitched & spares)} of them on a chain")
    if missing:
        print(f"  {len(missing)} flops on no chain, for example {sorted(missing)[0]}")
        faults += 1
    if plain:
        print(f"  {len(plain)} flops without scan, for example {sorted(plain)[0]}")
        faults += 1
    if max(lengths) - min(lengths) > 1:
        print("  chain lengths differ by more than one flop")
        faults += 1

    with open(arguments.header, "w") as header:
        header.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(map(str, inversions))}}};\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
