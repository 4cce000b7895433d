import argparse
import gzip
import os
import re
import sys
from bisect import bisect_left

INSTANCES = 15
MACROS = {6: "fakeregfile_64x64", 7: "fakeregfile_128x64"}


# liberty reading
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


TOKEN = re.compile(r'"[^"]*"|[A-Za-z0-9_.+\-!*\[\]]+|[(){};:,]')


def parse_group(tokens, position):
    """Statements up to the closing brace: (name, arguments, body or value)."""
    statements = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            if tokens[position] == ";":
                position += 1
            statements.append((name, None, value.strip('"')))
            continue
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            body, position = parse_group(tokens, position + 1)
            statements.append((name, arguments, body))
            position += 1
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            statements.append((name, arguments, None))
    return statements, position


def group_text(text, kind, name):
    match = re.search(r"\b%s\s*\(\s*\"?%s\"?\s*\)\s*\{" % (kind, re.escape(name)), text)
    if not match:
        raise LookupError("no %s %s" % (kind, name))
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.start():index + 1]
    raise LookupError("unclosed %s %s" % (kind, name))


def parse(text):
    statements, _ = parse_group(TOKEN.findall(text), 0)
    return statements


def children(statements, name):
    return [statement for statement in statements if statement[0] == name]


def attribute(statements, name, default=None):
    for key, arguments, value in statements:
        if key == name and arguments is None:
            return value
    return default


class Library:
    def __init__(self, path):
        self.text = read_text(path)
        header = self.text[:re.search(r"\bcell\s*\(", self.text).start()]
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", header)
        scale = {"pf": 1e-12, "ff": 1e-15}[capacitance.group(2).lower()]
        self.farad = float(capacitance.group(1)) * scale
        time = re.search(r'time_unit\s*:\s*"1(\w+)"', header).group(1)
        self.second = {"ns": 1e-9, "ps": 1e-12}[time]
        self.volts = float(re.search(r"nom_voltage\s*:\s*([0-9.]+)", header).group(1))
        # internal energy comes in the load unit times the voltage unit squared
        self.joule = self.farad
        leakage = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', header).group(1)
        self.watt = {"uW": 1e-6, "nW": 1e-9, "pW": 1e-12}[leakage]

    def cell(self, name):
        return Cell(self, parse(group_text(self.text, "cell", name))[0][2])


class Cell:
    def __init__(self, library, body):
        self.library = library
        self.body = body

    def pin(self, name):
        for kind in ("pin", "bus"):
            for _, arguments, body in children(self.body, kind):
                if arguments == [name]:
                    return body
        raise LookupError("no pin %s" % name)

    def capacitance(self, pin):
        return float(attribute(self.pin(pin), "capacitance")) * self.library.farad

    def leakage(self):
        value = attribute(self.body, "cell_leakage_power")
        if value is None:
            groups = [body for _, _, body in children(self.body, "leakage_power") if attribute(body, "when") is None]
            value = sum(float(attribute(body, "value")) for body in groups)
        return float(value) * self.library.watt

    def energy(self, pin, edge, slew, load=0.0, related=None, when=None):
        """Joules of one edge, summed over the supply pins' groups, with slew in s and load in F."""
        total = 0.0
        found = False
        for _, _, body in children(self.pin(pin), "internal_power"):
            if attribute(body, "related_pin") != related or attribute(body, "when") != when:
                continue
            for _, _, table in children(body, edge + "_power"):
                found = True
                total += lookup(table, slew / self.library.second, load / self.library.farad)
        if not found:
            raise LookupError("no %s energy on %s (related %s, when %s)" % (edge, pin, related, when))
        return total * self.library.joule


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    weight = (point - low) / (high - low)
    return values[index - 1] + weight * (values[index] - values[index - 1])


def lookup(table, first, second):
    indices = {name: numbers(arguments[0]) for name, arguments, _ in table if name.startswith("index_")}
    rows = [numbers(value) for name, arguments, _ in table if name == "values" for value in arguments]
    if "index_1" not in indices:
        return rows[0][0]
    if "index_2" not in indices:
        return interpolate(indices["index_1"], rows[0] if len(rows) == 1 else [row[0] for row in rows], first)
    column = [interpolate(indices["index_2"], row, second) for row in rows]
    return interpolate(indices["index_1"], column, first)


# counts of the bench run
def read_counts(path):
    counts = {}
    for line in open(path):
        fields = line.split()
        if fields[:2] != ["port", "counts"]:
            continue
        path_name = fields[2]
        values = dict(zip(fields[3::2], fields[4::2]))
        name = path_name.split(".dut.", 1)[-1].rsplit(".u_port_counter", 1)[0]
        counts[name.replace(".", "/")] = {key: float(value) for key, value in values.items()}
    return counts


def check_counts(counts):
    problems = []
    if len(counts) != INSTANCES:
        problems.append("%d instances counted, expected %d" % (len(counts), INSTANCES))
    cycles = {count["clk"] for count in counts.values()}
    if len(cycles) != 1:
        problems.append("the instances counted different clk cycles: %s" % sorted(cycles))
    for name, count in counts.items():
        if not count["enabled"] <= count["gated"] <= count["clk"]:
            problems.append("%s: enabled, gated and clk cycles out of order" % name)
        for port, clock in (("reads", "rclk"), ("writes", "wclk")):
            if count[port] > count["gated"]:
                problems.append("%s: more %s than gated cycles" % (name, port))
            if count[clock] not in (count["gated"], count[port]):
                problems.append("%s: %s pulses neither in every gated cycle nor only at a %s" % (name, clock, port[:-1]))
            if count[clock + ("_reading" if port == "reads" else "_writing")] != count[port]:
                problems.append("%s: %s edges with the enable high differ from the %s counted" % (name, clock, port))
    return problems


# typical slews and wire loads before layout
TREE_SLEW = 30e-12
GATE_OUTPUT_SLEW = 15e-12
GATE_CLOCK_WIRE = 2e-15
GATE_OUTPUT_WIRE = 0.5e-15
MACRO_PIN_WIRE = 1e-15
OPEN = "(ENA * !GCLK) + (!ENA * SE * !GCLK)"
CLOSED = "(!ENA * !SE * !GCLK)"
PASSING = "(ENA) + (!ENA * SE)"


def cycle_energy(cell, pin, slew, load=0.0, related=None, when=None):
    return cell.energy(pin, "rise", slew, load, related, when) + cell.energy(pin, "fall", slew, load, related, when)


def macro_figures(count, macro, gate, buffer, frequency, volts):
    """Watts of one macro's clocking, today and with a gate per port."""
    cycles = count["clk"]
    gated = count["gated"] / cycles
    rates = {"rclk": count["reads"] / cycles, "wclk": count["writes"] / cycles}
    figures = {"gated": gated, "reads": rates["rclk"], "writes": rates["wclk"]}

    # macro clock pins
    figures["today"] = 0.0
    figures["saving"] = 0.0
    for pin, rate in rates.items():
        energy = cycle_energy(macro, pin, TREE_SLEW)
        figures["today"] += energy * frequency * gated
        figures["saving"] += energy * frequency * (gated - rate)
    figures["enables"] = count["enable_toggles"] / cycles * frequency * macro.energy("ren_in", "rise", TREE_SLEW)
    figures["leakage"] = macro.leakage()

    # one buffer to both pins today, a gate and a buffer for each pin then
    pin_load = macro.capacitance("rclk") + MACRO_PIN_WIRE
    shared = cycle_energy(buffer, "Y", TREE_SLEW, 2 * pin_load, related="A") + buffer.capacitance("A") * volts ** 2
    own = cycle_energy(buffer, "Y", GATE_OUTPUT_SLEW, pin_load, related="A") + \
        (buffer.capacitance("A") + GATE_OUTPUT_WIRE) * volts ** 2
    passing = cycle_energy(gate, "CLK", TREE_SLEW, when=OPEN) + \
        gate.energy("GCLK", "fall", TREE_SLEW, buffer.capacitance("A"), related="CLK", when=PASSING)
    closed = cycle_energy(gate, "CLK", TREE_SLEW, when=CLOSED)
    figures["gates"] = 2 * gate.leakage()
    figures["tree"] = 0.0
    figures["pins"] = -2 * gated * frequency * pin_load * volts ** 2
    figures["buffers"] = buffer.leakage() - gated * frequency * shared
    for rate in rates.values():
        figures["gates"] += frequency * (rate * passing + (1 - rate) * closed)
        figures["tree"] += frequency * (gate.capacitance("CLK") + GATE_CLOCK_WIRE) * volts ** 2
        figures["pins"] += rate * frequency * pin_load * volts ** 2
        figures["buffers"] += rate * frequency * own
    return figures


def main():
    parser = argparse.ArgumentParser(description="power of a clock gate per register-file port")
    parser.add_argument("counts")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--baseline-mw", type=float, default=158.4, help="release 1.1 sign-off power, func, TT")
    parser.add_argument("--frequency-ghz", type=float, default=1.41)
    parser.add_argument("--macro-mw", type=float, default=3.0, help="power that sign-off adds to each macro")
    parser.add_argument("--goal-margin", type=float, default=0.03)
    options = parser.parse_args()

    counts = read_counts(options.counts)
    problems = check_counts(counts)
    if problems:
        print("\n".join(problems))
        return 1

    frequency = options.frequency_ghz * 1e9
    lib_dir = os.path.join(options.platform, "lib", "NLDM")
    sequential = Library(os.path.join(lib_dir, "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"))
    gate = sequential.cell("ICGx1_ASAP7_75t_R")
    buffer = Library(os.path.join(lib_dir, "asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz")).cell("BUFx16f_ASAP7_75t_L")
    macros = {bits: Library(os.path.join(lib_dir, name + ".lib")).cell(name) for bits, name in MACROS.items()}

    rows = []
    for name in sorted(counts, key=lambda key: (key.count("g_band"), key)):
        count = counts[name]
        macro = macros[int(count["address_bits"])]
        rows.append((name, macro_figures(count, macro, gate, buffer, frequency, sequential.volts)))
    totals = {key: sum(figures[key] for _, figures in rows) * 1e3 for key in rows[0][1]}

    first = counts[rows[0][0]]
    print("bench run workload: %d clk cycles, %d enabled, %d with the wrapper gates open" %
          (first["clk"], first["enabled"], first["gated"]))
    every_cycle = all(count["rclk"] == count["gated"] and count["wclk"] == count["gated"] for count in counts.values())
    print("macro clock pins of the simulated design: %s" %
          ("every gated cycle, one gate per wrapper" if every_cycle else "at each access, one gate per port"))
    print()
    header = "%-28s %8s %8s %8s %10s %10s %10s" % ("instance", "clocked", "reads", "writes", "reads/s", "writes/s",
                                                   "saving mW")
    print(header)
    print("-" * len(header))
    for name, figures in rows:
        print("%-28s %8.4f %8.4f %8.4f %9.1fM %9.1fM %10.3f" %
              (name, figures["gated"], figures["reads"], figures["writes"], figures["reads"] * frequency / 1e6,
               figures["writes"] * frequency / 1e6, figures["saving"] * 1e3))
    print("-" * len(header))
    print("%-28s %*.3f" % ("total", len(header) - 29, totals["saving"]))
    print()

    macro_added = len(rows) * options.macro_mw
    register_files = totals["today"] + totals["enables"] + totals["leakage"] + macro_added
    additions = totals["gates"] + totals["tree"] + totals["pins"] + totals["buffers"]
    estimate = options.baseline_mw - totals["saving"] + additions
    limit = min(estimate * (1 + options.goal_margin), options.baseline_mw)
    print("register files today: clock pins %.2f, enable pins %.3f, leakage %.2f, added %.1f, total %.2f mW" %
          (totals["today"], totals["enables"], totals["leakage"], macro_added, register_files))
    print("macro clock pins saved: %.3f mW" % totals["saving"])
    print("port gates, internal and leakage: %+.3f mW" % totals["gates"])
    print("port gate clock pins on the tree: %+.3f mW" % totals["tree"])
    print("macro clock pin nets: %+.3f mW" % totals["pins"])
    print("macro clock buffers: %+.3f mW" % totals["buffers"])
    print("estimate, func at TT: %.1f - %.3f %s %.3f = %.1f mW" %
          (options.baseline_mw, totals["saving"], "-" if additions < 0 else "+", abs(additions), estimate))
    print("goal: at most %.1f mW (the estimate plus %.0f%%, and at most %.1f mW)" %
          (limit, options.goal_margin * 100, options.baseline_mw))
    return 0


if __name__ == "__main__":
    sys.exit(main())
