#!/usr/bin/env python3
"""Checks a hand-off folder of the block against itself, the floorplan and the port budgets."""

import argparse
import fnmatch
import gzip
import hashlib
import os
import re
import sys
import tomllib

# outline frozen with the RTL, in um
FROZEN_DIE = (251.424, 127.980)
TOP_SIGNAL_LAYER = 7
ADC_REACH = 40.0

# inputs that carry no port budget in func mode
ASYNCHRONOUS_RESETS = ("rst_n", "reg_rst_n")
CONSTANT_IN_FUNC = ("scan_en",)


class ViewError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing view: {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def bits_of(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    if not re.fullmatch(r"\w+", name):
        raise ViewError(f"port name not understood: {name}")
    return name, None


class Ports:
    # direction and bit indices by port name, None standing for a scalar
    def __init__(self, view):
        self.view = view
        self.direction = {}
        self.bits = {}

    def add(self, name, direction, index=None):
        if name in self.direction and self.direction[name] != direction:
            raise ViewError(f"{self.view}: {name} is both {self.direction[name]} and {direction}")
        self.direction[name] = direction
        indices = self.bits.setdefault(name, set())
        if indices and (index is None) != (None in indices):
            raise ViewError(f"{self.view}: {name} is both a bus and a scalar")
        indices.add(index)

    def add_bit(self, full_name, direction):
        name, index = bits_of(full_name)
        self.add(name, direction, index)

    def width(self, name):
        indices = self.bits[name]
        if indices == {None}:
            return 1
        if indices != set(range(len(indices))):
            raise ViewError(f"{self.view}: {name} has bits {sorted(indices)}, not 0 to {len(indices) - 1}")
        return len(indices)


# routed netlists

def read_netlist(path, design):
    text = read_text(path)
    header = re.search(rf"^module {design} \((.*?)\);\n", text, re.S | re.M)
    if not header:
        raise ViewError(f"{path}: no module {design}")
    listed = [name.strip() for name in header.group(1).split(",")]
    ports = Ports(os.path.basename(path))
    for line in text[header.end():].split("\n"):
        if not line.strip() or re.match(r"\s*(wire|supply[01]|\w+ \S+ \()", line):
            break
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);\s*", line)
        if not match:
            raise ViewError(f"{path}: unparsed port line: {line.strip()}")
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports.add(name, direction)
            continue
        if int(lsb) != 0:
            raise ViewError(f"{path}: {name} does not start at bit 0")
        for index in range(int(msb) + 1):
            ports.add(name, direction, index)
    if sorted(listed) != sorted(ports.direction):
        raise ViewError(f"{path}: module header and port declarations differ")
    return ports


# LEF abstract

def lef_statements(text, path):
    for number, line in enumerate(text.split("\n"), 1):
        words = line.split("#", 1)[0].replace(";", " ;").split()
        if not words:
            continue
        if words[-1] == ";" and ";" not in words[:-1]:
            yield words[:-1], True, number
        elif ";" not in words and words[0] in ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS"):
            yield words, False, number
        else:
            raise ViewError(f"{path}:{number}: unparsed LEF line: {line.strip()}")


def read_lef(path, design):
    text = read_text(path)
    size = None
    pins = {}
    context = []
    pin = None
    layer = None
    for statement, ended, number in lef_statements(text, path):
        word = statement[0]
        where = context[-1] if context else "top"
        if word == "END" and not ended:
            if len(statement) == 2 and statement[1] == "LIBRARY" and not context:
                continue
            if not context:
                raise ViewError(f"{path}:{number}: END outside a section")
            closed = context.pop()
            if closed == "PIN":
                pin = None
            continue
        if word in ("PORT", "OBS") and not ended:
            context.append(word)
            if word == "PORT":
                layer = None
            continue
        if where == "top" and word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        if where == "top" and word == "UNITS" and not ended:
            context.append("UNITS")
            continue
        if where == "UNITS" and word == "DATABASE":
            continue
        if where == "top" and word == "MACRO" and not ended:
            if statement[1] != design:
                raise ViewError(f"{path}: macro {statement[1]}, not {design}")
            context.append("MACRO")
            continue
        if where == "MACRO" and word in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            continue
        if where == "MACRO" and word == "SIZE":
            if len(statement) != 4 or statement[2] != "BY":
                raise ViewError(f"{path}:{number}: SIZE not understood")
            size = (float(statement[1]), float(statement[3]))
            continue
        if where == "MACRO" and word == "PIN" and not ended:
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[statement[1]] = pin
            context.append("PIN")
            continue
        if where == "PIN" and word in ("DIRECTION", "USE"):
            pin[word.lower()] = statement[1]
            continue
        if where == "PIN" and (word == "SHAPE" or word.startswith("ANTENNA")):
            continue
        if where in ("PORT", "OBS") and word == "LAYER":
            layer = statement[1]
            continue
        if where in ("PORT", "OBS") and word == "RECT" and len(statement) == 5:
            if where == "PORT":
                pin["shapes"].append((layer, tuple(float(value) for value in statement[1:5])))
            continue
        raise ViewError(f"{path}:{number}: unparsed LEF statement in {where}: {' '.join(statement)}")
    if size is None or not pins:
        raise ViewError(f"{path}: no SIZE or no pins")
    return size, pins


# Liberty

LIBERTY_TOKEN = re.compile(r'(\s+|\\[ \t]*\n|/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+)|(.)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        blank, string, punctuation, word, other = match.groups()
        if other is not None:
            raise ViewError(f"{path}:{line}: unparsed character {other!r}")
        if blank is None:
            yield (string[1:-1] if string is not None else punctuation or word), line
        line += match.group(0).count("\n")
    yield None, line


def parse_liberty(text, path):
    tokens = list(liberty_tokens(text, path))
    position = 0

    def take(expected=None):
        nonlocal position
        token, line = tokens[position]
        if token is None:
            raise ViewError(f"{path}:{line}: file ends inside a group")
        if expected is not None and token != expected:
            raise ViewError(f"{path}:{line}: expected {expected!r}, found {token!r}")
        position += 1
        return token

    def peek():
        return tokens[position][0]

    def line():
        return tokens[position][1]

    def body(group):
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                start = line()
                value = [take()]
                while peek() not in (";", "}", None) and line() == start:
                    value.append(take())
                group.attributes[name] = " ".join(value)
                if peek() == ";":
                    take(";")
                continue
            take("(")
            args = []
            while peek() != ")":
                token = take()
                if token != ",":
                    args.append(token)
            take(")")
            if peek() == "{":
                take("{")
                child = Group(name, args)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                take(";")
                group.attributes.setdefault(name, args)

    root = Group("file", [])
    while peek() is not None:
        name = take()
        take("(")
        args = [take()] if peek() != ")" else []
        take(")")
        take("{")
        library = Group(name, args)
        body(library)
        take("}")
        root.groups.append(library)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    if library.attributes.get("time_unit") != "1ps" or \
            [unit.lower() for unit in library.attributes.get("capacitive_load_unit", [])] != ["1", "ff"]:
        raise ViewError(f"{path}: units are not ps and fF")
    return library


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


class Table:
    def __init__(self, group, templates, path):
        name = group.args[0] if group.args else "scalar"
        if name == "scalar":
            template = Group("lu_table_template", [name])
        elif name in templates:
            template = templates[name]
        else:
            raise ViewError(f"{path}: unknown table template {name}")
        keys = [key for key in ("variable_1", "variable_2") if key in template.attributes]
        self.variables = [template.attributes[key] for key in keys]
        self.indices = []
        for number in range(1, len(self.variables) + 1):
            source = group.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
            if source is None:
                raise ViewError(f"{path}: table of {name} without index_{number}")
            self.indices.append(numbers(" ".join(source)))
        self.values = [numbers(row) for row in group.attributes["values"]]
        if len(self.variables) == 1 and len(self.values) > 1:
            self.values = [[row[0] for row in self.values]]
        shape = [len(self.values), len(self.values[0])] if len(self.variables) == 2 else [len(self.values[0])]
        if shape != [len(index) for index in self.indices] and self.variables \
                or any(len(row) != len(self.values[0]) for row in self.values):
            raise ViewError(f"{path}: a table of {name} does not match its index")

    def __call__(self, **given):
        point = [given[variable] for variable in self.variables]
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], point[0])
        column = [interpolate(self.indices[1], row, point[1]) for row in self.values]
        return interpolate(self.indices[0], column, point[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    low = 0
    while low < len(index) - 2 and x > index[low + 1]:
        low += 1
    x0, x1 = index[low], index[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)


class Arc:
    def __init__(self, group, templates, path):
        self.related = group.attributes.get("related_pin")
        self.kind = group.attributes.get("timing_type", "combinational")
        self.early = "sdf_cond" in group.attributes
        self.tables = {child.kind: Table(child, templates, path) for child in group.groups}


def read_cell(path, cell_name):
    library = parse_liberty(read_text(path), path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    types = {group.args[0]: group for group in library.find("type")}
    cells = [group for group in library.find("cell") if group.args == [cell_name]]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell {cell_name}")
    pins = {}

    def add_pin(group, direction):
        pins[group.args[0]] = {
            "direction": group.attributes.get("direction", direction),
            "capacitance": float(group.attributes.get("capacitance", 0.0)),
            "arcs": [Arc(timing, templates, path) for timing in group.find("timing")],
        }

    for group in cells[0].groups:
        if group.kind == "pin":
            add_pin(group, None)
        elif group.kind == "bus":
            bus_type = types.get(group.attributes.get("bus_type"))
            if bus_type is None:
                raise ViewError(f"{path}: bus {group.args[0]} without its type")
            width = int(bus_type.attributes["bit_width"])
            members = group.find("pin")
            if len(members) != width:
                raise ViewError(f"{path}: bus {group.args[0]} has {len(members)} pins for a width of {width}")
            for member in members:
                add_pin(member, group.attributes.get("direction"))
    return pins


# SDC at the ports

SDC_INPUT_COMMANDS = ("set_input_delay", "set_driving_cell", "set_case_analysis", "set_input_transition",
                      "create_clock")
SDC_OUTPUT_COMMANDS = ("set_output_delay", "set_load")
SDC_OTHER_COMMANDS = ("current_design", "set_clock_uncertainty", "set_propagated_clock", "set_max_delay",
                      "set_min_delay", "set_false_path", "set_multicycle_path", "set_timing_derate",
                      "set_clock_groups", "set_clock_latency", "set_clock_transition")


def read_sdc(path):
    ports = Ports(os.path.basename(path))
    named = set()
    clocks = set()
    derates = {}
    text = read_text(path).replace("\\\n", " ")
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_INPUT_COMMANDS + SDC_OUTPUT_COMMANDS + SDC_OTHER_COMMANDS:
            raise ViewError(f"{path}:{number}: unparsed SDC line: {line[:80]}")
        inside = re.search(r"get_(pins|cells|nets|lib_cells)|all_(registers|inputs|outputs)", line)
        if inside:
            raise ViewError(f"{path}:{number}: names objects inside the block: {line[:80]}")
        if line.count("get_ports") != len(re.findall(r"get_ports \{", line)):
            raise ViewError(f"{path}:{number}: unparsed port list: {line[:80]}")
        names = [name for group in re.findall(r"get_ports \{([^}]*)\}", line) for name in group.split()]
        clocks.update(name for group in re.findall(r"get_clocks \{([^}]*)\}", line) for name in group.split())
        if command == "create_clock":
            clocks.add(re.search(r"-name (\S+)", line).group(1))
        derate = re.fullmatch(r"set_timing_derate -(early|late) (\S+)", line)
        if derate:
            derates[derate.group(1)] = float(derate.group(2))
        direction = "input" if command in SDC_INPUT_COMMANDS else "output" if command in SDC_OUTPUT_COMMANDS else None
        for name in names:
            named.add(name)
            if direction:
                ports.add_bit(name, direction)
    for name in named:
        base, index = bits_of(name)
        if base not in ports.direction:
            raise ViewError(f"{path}: {name} appears only in exceptions")
        ports.bits[base].add(index)
    if not named:
        raise ViewError(f"{path}: names no port")
    return ports, clocks, derates


# port budgets of the sign-off limits

def read_budgets(path, mode):
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    timing = limits.get("timing", {})
    clocks = {}
    for entry in timing.get("clock", []):
        if mode in entry.get("modes", [mode]) and entry["name"] != "*":
            hold, setup = entry["uncertainty_ns"]
            clocks[entry["name"]] = {"period": entry["period_ns"] * 1000, "hold": hold * 1000, "setup": setup * 1000}
    ports = [entry for entry in timing.get("port", []) if mode in entry.get("modes", [mode])]
    drivers = [entry for entry in ports if "driver" in entry]
    if not clocks or len(drivers) != 1:
        raise ViewError(f"{path}: no {mode} clocks, or not one driver entry")
    return clocks, ports, drivers[0]["driver"], drivers[0]["load_ff"]


def budget_of(entries, name, kind, period):
    for entry in entries:
        patterns = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        if f"{kind}_ns" in entry:
            return [value * 1000 for value in entry[f"{kind}_ns"]]
        if f"{kind}_pct" in entry:
            return [value / 100 * period for value in entry[f"{kind}_pct"]]
    return None


def find_driver(libraries, cell):
    for path in libraries:
        text = read_text(path)
        if f"cell ({cell})" in text or f'cell ("{cell}")' in text:
            pins = read_cell(path, cell)
            arcs = [arc for pin in pins.values() if pin["direction"] == "output" for arc in pin["arcs"]]
            if len(arcs) != 1:
                raise ViewError(f"{path}: {cell} has {len(arcs)} output arcs")
            return arcs[0].tables
    raise ViewError(f"driver {cell} is in none of {' '.join(libraries)}")


class Check:
    def __init__(self):
        self.problems = []

    def fail(self, text):
        self.problems.append(text)
        print(f"FAIL {text}")

    def expect(self, condition, text):
        if not condition:
            self.fail(text)


def compare_ports(check, reference, other):
    for name in sorted(set(reference.direction) | set(other.direction)):
        if name not in other.direction:
            check.fail(f"{name} is in {reference.view}, not in {other.view}")
            continue
        if name not in reference.direction:
            check.fail(f"{name} is in {other.view}, not in {reference.view}")
            continue
        if reference.direction[name] != other.direction[name]:
            check.fail(f"{name} is {reference.direction[name]} in {reference.view}, "
                       f"{other.direction[name]} in {other.view}")
        if reference.width(name) != other.width(name):
            check.fail(f"{name} is {reference.width(name)} wide in {reference.view}, "
                       f"{other.width(name)} in {other.view}")


def check_manifest(check, folder):
    path = os.path.join(folder, "MANIFEST.txt")
    listed = {}
    for line in read_text(path).split("\n"):
        fields = line.split()
        if len(fields) == 3 and re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            listed[fields[0]] = (int(fields[1]), fields[2])
    present = set()
    for root, _, files in os.walk(folder):
        for name in files:
            relative = os.path.relpath(os.path.join(root, name), folder)
            if relative != "MANIFEST.txt":
                present.add(relative)
    check.expect(present == set(listed), f"manifest and folder differ: {sorted(present ^ set(listed))}")
    for relative in sorted(present & set(listed)):
        full = os.path.join(folder, relative)
        digest = hashlib.sha256()
        with open(full, "rb") as file:
            for chunk in iter(lambda: file.read(1 << 22), b""):
                digest.update(chunk)
        check.expect((os.path.getsize(full), digest.hexdigest()) == listed[relative],
                     f"{relative} differs from the manifest")
    print(f"manifest: {len(listed)} files")


def check_pins(check, pins, size, layers):
    width, height = size
    check.expect(abs(width - FROZEN_DIE[0]) < 5e-4 and abs(height - FROZEN_DIE[1]) < 5e-4,
                 f"LEF size {width} x {height} um, frozen die {FROZEN_DIE[0]} x {FROZEN_DIE[1]} um")
    edge_layers = {"west": layers[0], "east": layers[0], "south": layers[1], "north": layers[1]}
    counts = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            check.fail(f"LEF pin {name} has no shape")
            continue
        edges = set()
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            touching = [edge for edge, on in (("west", x0 <= 0), ("east", x1 >= width),
                                              ("south", y0 <= 0), ("north", y1 >= height)) if on]
            edges.update(touching or ["inside"])
            level = re.fullmatch(r"M(\d+)", layer or "")
            check.expect(level and int(level.group(1)) <= TOP_SIGNAL_LAYER, f"LEF pin {name} on {layer}")
        x = sum(shape[1][0] + shape[1][2] for shape in pin["shapes"]) / (2 * len(pin["shapes"]))
        y = sum(shape[1][1] + shape[1][3] for shape in pin["shapes"]) / (2 * len(pin["shapes"]))
        base, index = bits_of(name)
        if base.startswith("adc_"):
            want, span = "west", abs(y - height / 2) <= ADC_REACH
        elif re.match(r"b[012]_", base):
            band = int(base[1])
            want, span = "east", (2 - band) * height / 3 <= y <= (3 - band) * height / 3
        elif base in ("scan_in", "scan_out"):
            want, span = "south", index * width / 8 <= x <= (index + 1) * width / 8
        elif base.startswith("reg_") or base in ("clk", "rst_n", "scan_en"):
            want, span = "south", True
        else:
            check.fail(f"LEF pin {name} has no edge in the floorplan")
            continue
        check.expect(edges == {want}, f"LEF pin {name} on {'/'.join(sorted(edges))}, floorplan {want}")
        check.expect(span, f"LEF pin {name} at x {x:.3f} y {y:.3f} um, outside its part of the {want} edge")
        check.expect(all(layer == edge_layers[want] for layer, _ in pin["shapes"]),
                     f"LEF pin {name} on {pin['shapes'][0][0]}, floorplan {edge_layers[want]}")
        counts[want] = counts.get(want, 0) + 1
    check.expect(sum(counts.values()) > 0, "no LEF signal pin matched")
    print("LEF pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))


def read_arrival(path, clocks):
    lines = read_text(path).strip().split("\n")
    if lines[0].split() != ["clock", "mean_arrival_ps"]:
        raise ViewError(f"{path}: unparsed header")
    arrival = {}
    for line in lines[1:]:
        match = re.fullmatch(r"(\w+) (-?\d+\.\d+)", line.strip())
        if not match:
            raise ViewError(f"{path}: unparsed line: {line}")
        arrival[match.group(1)] = float(match.group(2))
    if set(arrival) != set(clocks):
        raise ViewError(f"{path}: clocks {sorted(arrival)}, limits name {sorted(clocks)}")
    return arrival


def check_budgets(check, corner, pins, arrival, clocks, entries, driver, load, derates):
    # Times in ps from the clock edge at the block's clock pin: L the mean arrival at the registers, T the period,
    # U the uncertainty, E the external delay of the budget, s the driver's slew at the pin (s_clk at the clock pin)
    # and d its delay there less its delay into no load, as the timer counts a driving cell. The constraints put an
    # input change at L + E + d and want an output by T + L - E_max - U_setup, not before L - E_min + U_hold:
    #   setup   L + E_max + d + setup(s_clk, s) <= T - U_setup
    #   hold    L + E_min + d - hold(s_clk, s) >= U_hold
    #   output  late(s_clk, load) <= T + L - E_max - U_setup, early(s_clk, load) >= L - E_min + U_hold
    # The view session measures L with an ideal edge at the clock pin, and the model's clock tree delay moves it to
    # the driver's slew. The model's setup and hold arcs contain the OCV derates but its clock-to-output arcs don't,
    # so the constraints' derates are applied to the latter.
    def drive(capacitance):
        driven = {}
        for edge in ("rise", "fall"):
            delay = [driver[f"cell_{edge}"](input_net_transition=0.0, total_output_net_capacitance=load_ff)
                     for load_ff in (capacitance, 0.0)]
            slew = driver[f"{edge}_transition"](input_net_transition=0.0, total_output_net_capacitance=capacitance)
            driven[edge] = (delay[0] - delay[1], slew)
        return driven

    mean = {}
    clock_slew = {}
    for clock in clocks:
        trees = {arc.kind: arc.tables["cell_rise"] for arc in pins[clock]["arcs"]
                 if arc.kind.endswith("clock_tree_path")}
        if set(trees) != {"min_clock_tree_path", "max_clock_tree_path"}:
            check.fail(f"{corner}: {clock} has no clock tree delays in the model")
            continue
        slew = drive(pins[clock]["capacitance"])["rise"][1]
        extremes = [trees[kind](input_net_transition=0.0) for kind in ("min_clock_tree_path", "max_clock_tree_path")]
        check.expect(extremes[0] <= arrival[clock] <= extremes[1],
                     f"{corner}: {clock} mean arrival {arrival[clock]:.1f} ps outside the model's clock tree delays")
        shift = sum(trees[kind](input_net_transition=slew) for kind in trees) / 2 - sum(extremes) / 2
        mean[clock] = arrival[clock] + shift
        clock_slew[clock] = slew
        print(f"{corner}: {clock} mean arrival {arrival[clock]:.1f} ps at an ideal edge "
              f"(model's tree {extremes[0]:.1f} to {extremes[1]:.1f}), {mean[clock]:.1f} ps at the driver's slew "
              f"of {slew:.1f} ps")

    worst = {}
    untimed = []

    def note(key, margin, pin):
        if key not in worst or margin < worst[key][0]:
            worst[key] = (margin, pin)

    for name, pin in sorted(pins.items()):
        if name in clocks or pin["direction"] not in ("input", "output"):
            continue
        base = bits_of(name)[0]
        if base in ASYNCHRONOUS_RESETS or base in CONSTANT_IN_FUNC:
            continue
        arcs = [arc for arc in pin["arcs"] if arc.related in mean]
        if not arcs:
            untimed.append(name)
            continue
        related = {arc.related for arc in arcs}
        if len(related) != 1:
            check.fail(f"{corner}: {name} is timed against {sorted(related)}")
            continue
        clock = related.pop()
        timing = clocks[clock]
        kinds = {(arc.kind, arc.early) for arc in arcs}
        if pin["direction"] == "input":
            budget = budget_of(entries, name, "input", timing["period"])
            if budget is None or not {("setup_rising", False), ("hold_rising", False)} <= kinds:
                check.fail(f"{corner}: {name} lacks a budget or its setup and hold arcs")
                continue
            driven = drive(pin["capacitance"])
            for arc in arcs:
                if arc.kind not in ("setup_rising", "hold_rising"):
                    check.fail(f"{corner}: {name} has a {arc.kind} arc")
                    continue
                check_kind = arc.kind.split("_")[0]
                for edge in ("rise", "fall"):
                    delay, slew = driven[edge]
                    constraint = arc.tables[f"{edge}_constraint"](related_pin_transition=clock_slew[clock],
                                                                   constrained_pin_transition=slew)
                    if check_kind == "setup":
                        margin = timing["period"] - timing["setup"] - (mean[clock] + budget[1] + delay + constraint)
                    else:
                        margin = mean[clock] + budget[0] + delay - constraint - timing["hold"]
                    note((check_kind, base), margin, name)
        else:
            budget = budget_of(entries, name, "output", timing["period"])
            if budget is None or kinds != {("rising_edge", True), ("rising_edge", False)}:
                check.fail(f"{corner}: {name} lacks a budget or its early and late clock-to-output arcs")
                continue
            capacitance = load + pin["capacitance"]
            for arc in arcs:
                times = [arc.tables[f"cell_{edge}"](input_net_transition=clock_slew[clock],
                                                    total_output_net_capacitance=capacitance)
                         for edge in ("rise", "fall")]
                if arc.early:
                    early = derates["early"] * min(times)
                    note(("output hold", base), early - (mean[clock] - budget[0] + timing["hold"]), name)
                else:
                    late = derates["late"] * max(times)
                    required = timing["period"] + mean[clock] - budget[1] - timing["setup"]
                    note(("output setup", base), required - late, name)

    check.expect(bool(worst), f"{corner}: no port timed")
    for (kind, base), (margin, name) in sorted(worst.items()):
        print(f"{corner}: {kind:12} {base:10} worst margin {margin:8.1f} ps at {name}")
        check.expect(margin >= 0, f"{corner}: {kind} of {name} misses its budget by {-margin:.1f} ps")
    timed = {base for _, base in worst}
    for name in untimed:
        check.expect(bits_of(name)[0] in timed, f"{corner}: no bit of {bits_of(name)[0]} is timed")
    if untimed:
        print(f"{corner}: without arcs: {' '.join(untimed)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--setup", required=True, help="the block's flow settings, for the pin layers")
    parser.add_argument("--driver-libs", nargs="+", required=True, metavar="CORNER=LIB")
    arguments = parser.parse_args()
    folder = arguments.handoff
    design = arguments.design
    check = Check()

    try:
        check_manifest(check, folder)
        for name in (f"{design}.gds", f"{design}.spef", "README.txt", "model/mfmodel/__init__.py"):
            if not os.path.isfile(os.path.join(folder, name)):
                raise ViewError(f"missing view: {name}")

        netlist = read_netlist(os.path.join(folder, f"{design}.v"), design)
        supply = read_netlist(os.path.join(folder, f"{design}_supply.v"), design)
        size, lef_pins = read_lef(os.path.join(folder, f"{design}.lef"), design)
        lef = Ports(f"{design}.lef")
        lef_supply = Ports(f"{design}.lef")
        for name, pin in lef_pins.items():
            lef_supply.add_bit(name, (pin["direction"] or "").lower())
            if pin["use"] not in ("POWER", "GROUND"):
                lef.add_bit(name, (pin["direction"] or "").lower())
        compare_ports(check, netlist, lef)
        compare_ports(check, supply, lef_supply)

        setup_text = read_text(arguments.setup)
        layers = [re.search(rf"variable pin_layer_{kind} (\S+)", setup_text) for kind in ("horizontal", "vertical")]
        if not all(layers):
            raise ViewError(f"{arguments.setup}: no pin layers")
        check_pins(check, lef_pins, size, [layer.group(1) for layer in layers])

        clocks, entries, driver_cell, load = read_budgets(arguments.limits, "func")
        derates = {}
        for mode in arguments.modes:
            for corner in arguments.corners:
                path = os.path.join(folder, f"{design}_{mode}_{corner}.sdc")
                ports, named_clocks, derates[mode, corner] = read_sdc(path)
                compare_ports(check, netlist, ports)
                check.expect(named_clocks == set(clocks), f"{mode} {corner} SDC clocks {sorted(named_clocks)}")
                check.expect(set(derates[mode, corner]) == {"early", "late"}, f"{mode} {corner} SDC has no OCV derates")

        driver_libs = {}
        for item in arguments.driver_libs:
            corner, path = item.split("=", 1)
            driver_libs.setdefault(corner, []).append(path)
        for corner in arguments.corners:
            pins = read_cell(os.path.join(folder, f"{design}_{corner}.lib"), design)
            model = Ports(f"{design}_{corner}.lib")
            for name, pin in pins.items():
                model.add_bit(name, pin["direction"])
            compare_ports(check, netlist, model)
            arrival = read_arrival(os.path.join(folder, f"{design}_{corner}_arrival.txt"), clocks)
            if corner not in driver_libs:
                raise ViewError(f"no driver library for the {corner} corner")
            driver = find_driver(driver_libs[corner], driver_cell)
            check_budgets(check, corner, pins, arrival, clocks, entries, driver, load, derates["func", corner])

        print(f"ports: {len(netlist.direction)} in netlist, LEF, {len(arguments.corners)} models "
              f"and {len(arguments.modes) * len(arguments.corners)} SDC files")
    except ViewError as error:
        check.fail(str(error))
    except (OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        check.fail(f"could not run: {type(error).__name__}: {error}")

    if check.problems:
        print(f"check_views: FAIL, {len(check.problems)} problems")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
