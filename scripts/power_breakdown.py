#!/usr/bin/env python3
"""Power and cell breakdown of a signed-off layout, printed as reStructuredText tables."""
import argparse
import collections
import csv
import gzip
import json
import os
import re
import sys
import tomllib


def fail(message):
    program = os.path.splitext(os.path.basename(sys.argv[0]))[0].replace("_", "-")
    print(f"FAIL {program}: {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no file at {path}")
    return path


def opened(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
PORT_RANGE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def net_bits(expression):
    bits = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in "{},":
            index += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if index + 3 < len(expression) and expression[index + 1] == "[":
            if expression[index + 3] != "]":
                fail(f"a part select {name}[{expression[index + 2]}...] is not read")
            name += f"[{expression[index + 2]}]"
            index += 4
        else:
            index += 1
        bits.append(name)
    return bits


class Netlist:
    def __init__(self, path, library):
        text = open(need(path)).read()
        self.ports = {}
        for direction, high, low, name in PORT_RANGE.findall(text):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.pins = {}
        statement = []
        for match in TOKEN.finditer(re.sub(r"//[^\n]*", "", text)):
            token = match.group(0)
            if token != ";":
                statement.append(token)
                continue
            if statement and statement[0] not in ("module", "input", "output", "inout", "wire", "endmodule"):
                if statement[0] == "assign":
                    fail(f"{path} has an assign statement, which this reader does not follow")
                self.add(statement)
            statement = []
        self.library = library
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for instance, pins in self.pins.items():
            cell = self.cells[instance]
            for pin, net in pins:
                if library.is_output(cell, pin):
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[port].append((None, port))

    def add(self, statement):
        cell, name = statement[0], statement[1]
        name = name[1:] if name.startswith("\\") else name
        pins = []
        index = 3
        while index < len(statement):
            if statement[index] != ".":
                index += 1
                continue
            pin = statement[index + 1]
            depth = 0
            expression = []
            index += 2
            while True:
                token = statement[index]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        index += 1
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(token)
                index += 1
            bits = net_bits(expression)
            if len(bits) == 1 and "{" not in expression:
                pins.append((pin, bits[0]))
            else:
                # a concatenation lists its most significant bit first
                pins.extend((f"{pin}[{len(bits) - 1 - order}]", bit) for order, bit in enumerate(bits))
            index += 1
        self.cells[name] = cell
        self.pins[name] = pins

    def outputs(self, instance):
        cell = self.cells[instance]
        return [net for pin, net in self.pins[instance] if self.library.is_output(cell, pin)]

    def inputs(self, instance):
        cell = self.cells[instance]
        return [net for pin, net in self.pins[instance] if not self.library.is_output(cell, pin)]


# liberty and lef

class Library:
    def __init__(self, paths, lef_paths):
        self.pins = collections.defaultdict(dict)
        self.sequential = set()
        self.voltage = None
        for path in paths:
            self.read_liberty(need(path))
        self.areas = {}
        for path in lef_paths:
            master = None
            for line in open(need(path)):
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    master = fields[1]
                elif fields[:1] == ["SIZE"] and master:
                    self.areas[master] = float(fields[1]) * float(fields[3])
        if paths and self.voltage is None:
            fail("no nominal voltage in the Liberty files")

    def read_liberty(self, path):
        unit = None
        cell = pin = None
        depth = 0
        pin_depth = None
        for line in opened(path):
            if unit is None and "capacitive_load_unit" in line:
                number, scale = re.search(r"\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line).groups()
                unit = float(number) * {"ff": 1e-3, "pf": 1.0}[scale.lower()]
            if self.voltage is None and re.match(r"\s*nom_voltage\s*:", line):
                self.voltage = float(re.search(r":\s*([\d.]+)", line).group(1))
            opening = re.match(r"\s*(cell|pin|bus|ff|latch)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
            if opening:
                group, name = opening.groups()
                if group == "cell":
                    cell = name
                elif group in ("pin", "bus") and pin_depth is None:
                    pin, pin_depth = name, depth
                    self.pins[cell].setdefault(pin, ["input", 0.0])
                elif group in ("ff", "latch"):
                    self.sequential.add(cell)
            if pin is not None and depth == pin_depth + 1:
                attribute = re.match(r"\s*(direction|capacitance)\s*:\s*\"?([\w.]+)\"?\s*;", line)
                if attribute and attribute.group(1) == "direction":
                    self.pins[cell][pin][0] = attribute.group(2)
                elif attribute:
                    self.pins[cell][pin][1] = float(attribute.group(2)) * unit
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = pin_depth = None

    def is_output(self, cell, pin):
        base = pin.split("[")[0]
        entry = self.pins.get(cell, {}).get(base)
        if entry is None:
            fail(f"no Liberty pin {cell}/{pin}")
        return entry[0] == "output"

    def capacitance(self, cell, pin):
        entry = self.pins.get(cell, {}).get(pin.split("[")[0])
        if entry is None:
            fail(f"no Liberty pin {cell}/{pin}")
        return entry[1]


# sign-off data

def liberty_files(folder):
    """the Liberty files of the sign-off's power session, its copy of the macro's view included"""
    script = open(need(os.path.join(folder, "power", "power.tcl"))).read()
    listed = re.search(r"set ::so::libs \[list (.*?)\]\n", script)
    if not listed:
        fail("power.tcl names no Liberty files")
    paths = []
    for path in re.findall(r'"([^"]+)"', listed.group(1)):
        if path.endswith("macro0.lib"):
            path = os.path.join(folder, "power", "macro0.lib")
        paths.append(need(path))
    return paths


class Signoff:
    def __init__(self, folder, limits):
        self.folder = folder
        report = json.load(open(need(os.path.join(folder, "report.json"))))
        self.figures = report["figures"]
        for name in ("power_mw", "macro_power_mw", "sequential_power_mw", "combinational_power_mw",
                     "clock_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
            if name not in self.figures:
                fail(f"report.json has no figure {name}")
        self.fixed = tomllib.load(open(need(limits), "rb")).get("power", {}).get("macro_mw", {})
        self.power = {}
        with open(need(os.path.join(folder, "power", "instances.tsv"))) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                self.power[row["instance"]] = (row["cell"], *(1e3 * float(row[key]) for key in
                                               ("internal_w", "switching_w", "leakage_w", "total_w")))
        self.liberty = liberty_files(folder)
        self.activity = {}
        line_pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
        for line in open(need(os.path.join(folder, "activity", "activity.tcl"))):
            match = line_pattern.match(line)
            if match:
                self.activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("foreach"):
                break
            elif line.strip():
                fail(f"unread line in activity.tcl: {line.strip()[:80]}")
        if not self.activity:
            fail("activity.tcl sets no activity")
        self.period_ns = self.figures["period_ns"]

    def fixed_mw(self, cell):
        return self.fixed.get(cell, 0.0)


# cells by kind

KINDS = [
    ("rebuffer", r"rebuffer\d+", "timing repair"),
    ("load_slew", r"load_slew\d+", "slew repair"),
    ("hold", r"hold\d+", "hold repair"),
    ("remap", r"remap\d+", "logic remapped by timing repair"),
    ("port", r"(input|output)\d+", "port buffers"),
    ("clock", r"clkbuf_.*|eco_clock_\d+|\w+_u_ram_(clock|branch)\d+", "clock tree"),
    ("spare", r"spare_.*", "spare cells"),
    ("tap", r"TAP_.*", "taps"),
    ("fill", r"FILLER_.*", "fill"),
    ("top", r"_\d+_", "top level"),
]
UNITS = ["u_alloc", "u_req_table", "u_ret_write", "u_head_scan", "u_buffer", "u_regs"]
RESETS = ("u_main_reset", "u_port_reset", "u_register_reset")
FLOW_KINDS = ("rebuffer", "load_slew", "hold", "remap", "port", "clock", "spare", "tap")
KIND_PATTERNS = [(key, re.compile(pattern)) for key, pattern, _ in KINDS]
KIND_NAMES = {key: name for key, _, name in KINDS}


def kind_of(instance):
    head = instance.split(".")[0]
    if head in UNITS:
        return head
    if head in RESETS:
        return "resets"
    for key, pattern in KIND_PATTERNS:
        if pattern.fullmatch(instance):
            return key
    return "other"


def is_buffer(cell):
    return re.match(r"(BUF|INV|CKINV|HB)", cell) is not None


def clock_cells(netlist, roots):
    """cells all of whose outputs carry a clock, traced from the clock ports through
    buffers, inverters and the clock pins of clock gates"""
    found = set()
    nets = list(roots)
    seen = set(nets)
    while nets:
        net = nets.pop()
        for instance, pin in netlist.loads[net]:
            if instance is None:
                continue
            cell = netlist.cells[instance]
            if is_buffer(cell) or (cell.startswith("ICG") and pin == "CLK"):
                found.add(instance)
                for output in netlist.outputs(instance):
                    if output not in seen:
                        seen.add(output)
                        nets.append(output)
    return found


def power_group(instance, cell, library, clocks):
    if cell.startswith("fakeram"):
        return "macro"
    if instance in clocks:
        return "clock"
    if cell in library.sequential:
        return "sequential"
    return "combinational"


def common_inputs(arguments):
    signoff = Signoff(arguments.signoff, arguments.limits)
    lef = [os.path.join(arguments.platform, "lef", name) for name in
           ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef")]
    library = Library(signoff.liberty, lef)
    netlist = Netlist(os.path.join(arguments.flow, "final", "rrob.v"), library)
    missing = [name for name in signoff.power if name not in netlist.cells]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
    clocks = clock_cells(netlist, arguments.clocks.split())
    return signoff, library, netlist, clocks


# tables

def table(header, rows):
    cells = [header] + [row for row in rows if row != "-"]
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if row == "-":
            lines.append(rule.replace("=", "-"))
            continue
        lines.append(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    print()


def mw(value):
    if value == 0:
        return "0"
    return f"{value:.3f}" if abs(value) < 1 else f"{value:.2f}"


def count(value):
    return f"{value:,}"


def unit_row_name(key):
    if key in UNITS:
        return f"``{key}``"
    if key == "resets":
        return "reset synchronizers"
    return KIND_NAMES.get(key, key)


def units_table(arguments):
    signoff, library, netlist, clocks = common_inputs(arguments)
    groups = ("macro", "sequential", "combinational", "clock")
    sums = collections.defaultdict(collections.Counter)
    cells = collections.Counter()
    parts = collections.Counter()
    for instance, (cell, internal, switching, leakage, total) in signoff.power.items():
        key = kind_of(instance)
        if key == "other":
            fail(f"{instance} has a name of no known kind")
        group = power_group(instance, cell, library, clocks)
        sums[key][group] += total + signoff.fixed_mw(cell)
        parts["internal"] += internal
        parts["switching"] += switching
        parts["leakage"] += leakage
        parts["fixed"] += signoff.fixed_mw(cell)
        if key != "fill":
            cells[key] += 1
    totals = collections.Counter()
    for key in sums:
        totals.update(sums[key])
    grand = sum(totals.values())

    order = UNITS + ["resets", "top"] + list(FLOW_KINDS)
    rows = []
    for key in order:
        row_total = sum(sums[key].values())
        rows.append([unit_row_name(key), count(cells[key])] + [mw(sums[key][group]) for group in groups] +
                    [mw(row_total), f"{100 * row_total / grand:.1f}"])
    rows.append("-")
    rows.append(["total", count(sum(cells.values()))] + [mw(totals[group]) for group in groups] + [mw(grand), "100.0"])
    figures = [signoff.figures[f"{group}_power_mw"] for group in groups]
    rows.append(["sign-off figures", ""] + [mw(value) for value in figures] + [mw(signoff.figures["power_mw"]), ""])
    print("Power of the workload at TT by unit and group, mW\n")
    table(["Unit or kind", "Cells", "Macro", "Sequential", "Combinational", "Clock", "Total", "Share (%)"], rows)

    print("Sums of the instances table, mW\n")
    table(["Part", "mW"], [["internal", mw(parts["internal"])], ["switching", mw(parts["switching"])],
                           ["leakage", mw(parts["leakage"])], ["macros' fixed power (limits)", mw(parts["fixed"])],
                           ["total", mw(sum(parts.values()))]])
    worst = max(abs(totals[group] - value) for group, value in zip(groups, figures))
    if worst > 0.005:
        fail(f"the groups differ from the sign-off's figures by up to {worst:.4f} mW")
    print(f"groups within {worst:.5f} mW of the sign-off's figures")


def macro_table(arguments):
    signoff, library, netlist, clocks = common_inputs(arguments)
    macros = sorted(name for name, cell in netlist.cells.items() if cell.startswith("fakeram"))
    if not macros:
        fail("no macro in the netlist")
    energies = read_energies(next(path for path in signoff.liberty if path.endswith("macro0.lib")))
    classes = ("clk", "ce_in", "we_in", "addr_in", "wd_in")
    cycle_rate = 1e9 / signoff.period_ns

    spef_caps = read_spef_caps(os.path.join(signoff.folder, "parasitics", "TT.spef"),
                               {net for macro in macros for pin, net in netlist.pins[macro] if pin.startswith("rd_out")})
    rates = collections.defaultdict(float)
    liberty_mw = collections.defaultdict(float)
    charged_mw = collections.defaultdict(float)
    banks = []
    worst_internal = 0.0
    switching_model = switching_table = 0.0
    for macro in macros:
        cell, internal, switching, leakage, total = signoff.power[macro]
        per_class = collections.defaultdict(float)
        for pin, net in netlist.pins[macro]:
            name = f"{macro}.{pin}"
            if name not in signoff.activity:
                fail(f"no activity on {name}")
            toggles = signoff.activity[name][0]
            base = pin.split("[")[0]
            rates[base] += toggles
            if base in classes:
                per_class[base] += toggles * energies[base] * 1e-12 * 1e3
            else:
                load = spef_caps[net] + sum(library.capacitance(netlist.cells[other], other_pin)
                                            for other, other_pin in netlist.loads[net] if other is not None)
                switching_model += 0.5 * load * 1e-12 * library.voltage ** 2 * toggles * 1e3
        for base in classes:
            liberty_mw[base] += per_class[base]
        # The sign-off's timer charges the clock and the scalar inputs alone, which the
        # check below holds it to macro by macro.
        charged = per_class["clk"] + per_class["ce_in"] + per_class["we_in"]
        for base in ("clk", "ce_in", "we_in"):
            charged_mw[base] += per_class[base]
        worst_internal = max(worst_internal, abs(internal - charged))
        switching_table += switching
        charged_mw["rd_out switching"] += switching
        charged_mw["leakage"] += leakage
        charged_mw["fixed"] += signoff.fixed_mw(cell)
        clock_toggles, _ = signoff.activity[f"{macro}.clk"]
        enable_toggles, enable_duty = signoff.activity[f"{macro}.ce_in"]
        _, write_duty = signoff.activity[f"{macro}.we_in"]
        banks.append((macro, clock_toggles, enable_toggles, enable_duty, write_duty, per_class["clk"],
                      total + signoff.fixed_mw(cell)))

    count_macros = len(macros)
    rows = [["fixed (limits)", "", "", mw(charged_mw["fixed"]), mw(charged_mw["fixed"])]]
    for base in classes:
        rows.append([f"``{base}`` internal", f"{energies[base]:.3f}", f"{rates[base] / count_macros:.3g}",
                     mw(charged_mw[base]) if base in charged_mw else "0", mw(liberty_mw[base])])
    rows.append(["``rd_out`` internal", "none", f"{rates['rd_out'] / count_macros:.3g}", "0", "0"])
    rows.append(["``rd_out`` switching", "", "", mw(charged_mw["rd_out switching"]), mw(switching_model)])
    rows.append(["leakage", "", "", mw(charged_mw["leakage"]), mw(charged_mw["leakage"])])
    charged_total = sum(charged_mw.values())
    liberty_total = charged_mw["fixed"] + sum(liberty_mw.values()) + switching_model + charged_mw["leakage"]
    rows.append("-")
    rows.append(["total", "", "", mw(charged_total), mw(liberty_total)])
    print(f"Power of the {count_macros} macros by pin class, mW\n")
    table(["Pin class", "Energy (pJ)", "Toggles/s a macro", "Sign-off", "Liberty, every pin"], rows)

    table_total = sum(signoff.power[macro][4] + signoff.fixed_mw(signoff.power[macro][0]) for macro in macros)
    print(f"internal power of each macro within {worst_internal * 1e3:.4f} uW of clk, ce_in and we_in at their energies")
    print(f"rd_out switching from the sign-off's TT parasitics {switching_model:.4f} mW, instances table {switching_table:.4f} mW")
    print(f"macro total by pin class {charged_total:.4f} mW, instances table with the fixed power {table_total:.4f} mW, "
          f"sign-off figure {signoff.figures['macro_power_mw']:.4f} mW")
    print()
    if worst_internal > 1e-4 or abs(charged_total - table_total) > 1e-3:
        fail("the pin classes do not add up to the instances table")
    if abs(charged_total - signoff.figures["macro_power_mw"]) > 0.005:
        fail(f"the pin classes give {charged_total:.3f} mW, the sign-off {signoff.figures['macro_power_mw']:.3f} mW")

    # the clock of each bank running only in the cycles in which ce_in is high
    rows = []
    saved_total = 0.0
    for macro, clock_toggles, enable_toggles, enable_duty, write_duty, clock_mw, total in banks:
        saved = clock_mw * (1 - enable_duty)
        saved_total += saved
        bank = re.search(r"g_bank\[(\d+)\]", macro).group(1)
        rows.append([bank, f"{clock_toggles / cycle_rate:.3f}", f"{enable_toggles / cycle_rate:.3f}",
                     f"{100 * enable_duty:.1f}", f"{100 * write_duty:.1f}", mw(total), mw(clock_mw),
                     mw(clock_mw * enable_duty), mw(total - saved)])
    macro_total = sum(bank[-1] for bank in banks)
    rows.append("-")
    rows.append(["all", "", "", f"{100 * sum(bank[3] for bank in banks) / count_macros:.1f}",
                 f"{100 * sum(bank[4] for bank in banks) / count_macros:.1f}", mw(macro_total),
                 mw(sum(bank[5] for bank in banks)), mw(sum(bank[5] * bank[3] for bank in banks)),
                 mw(macro_total - saved_total)])
    print("Toggles a cycle and share of time high at each bank's pins, and its power with the clock gated by ce_in\n")
    table(["Bank", "clk/cycle", "ce_in/cycle", "ce_in %", "we_in %", "mW", "clk mW", "clk gated mW", "gated mW"], rows)
    print(f"cycle rate {cycle_rate / 1e6:.2f} MHz; gating saves {saved_total:.2f} mW of {macro_total:.2f} mW")

    # what stands round the macros' clock pins
    buffers = [instance for instance in netlist.cells if re.fullmatch(r"\w+_u_ram_(clock|branch)\d+", instance)]
    gates = [instance for instance in clocks if netlist.cells[instance].startswith("ICG")]
    print(f"the macros' {len(buffers)} clock and branch buffers draw "
          f"{sum(signoff.power[instance][4] for instance in buffers):.3f} mW; the design's {len(gates)} clock gates "
          f"draw {sum(signoff.power[instance][4] for instance in gates) / len(gates) * 1e3:.2f} uW each on average")


def read_energies(path):
    energies = {}
    pin = None
    inside = False
    for line in open(path):
        opening = re.match(r"\s*(pin|bus)\s*\(\s*(\w+)\s*\)", line)
        if opening:
            pin = opening.group(2)
            inside = False
        if "internal_power" in line:
            inside = True
        values = re.match(r'\s*values\s*\(\s*"([\d., ]+)"\s*\)', line)
        if values and inside and pin not in energies:
            numbers = {float(value) for value in values.group(1).split(",")}
            if len(numbers) != 1:
                fail(f"the energy of {pin} varies with slew, which this table does not model")
            energies[pin] = numbers.pop()
    for pin in ("clk", "ce_in", "we_in", "addr_in", "wd_in"):
        if pin not in energies:
            fail(f"no internal energy for {pin} in {path}")
    return energies


def read_spef_caps(path, nets):
    names = {}
    caps = {}
    unit = None
    with open(need(path)) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                number, scale = line.split()[1:3]
                unit = float(number) * {"FF": 1e-3, "PF": 1.0}[scale.upper()]
            elif line.startswith("*") and len(line) > 1 and line[1].isdigit():
                index, name = line.split()[:2]
                name = name.replace("\\", "")
                if name in nets:
                    names[index] = name
            elif line.startswith("*D_NET"):
                _, index, cap = line.split()[:3]
                if index in names:
                    caps[names[index]] = float(cap) * unit
    missing = nets - caps.keys()
    if missing:
        fail(f"{len(missing)} nets have no parasitics in {path}, such as {sorted(missing)[0]}")
    return caps


# stages

STAGES = [
    ("placement", "place/rrob.v"),
    ("clock tree", "cts.cells"),
    ("global route", "global.cells"),
    ("routed repair", "final/rrob.v"),
]


def stage_cells(arguments):
    stages = []
    for name, source in STAGES:
        if source.endswith(".v"):
            path = need(os.path.join(arguments.flow, source))
            text = open(path).read()
            cells = {}
            for cell, instance in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
                if cell not in ("module", "input", "output", "wire"):
                    cells[instance.lstrip("\\")] = cell
        else:
            path = need(os.path.join(arguments.cells, source))
            cells = dict(line.rstrip("\n").split("\t") for line in open(path))
        stages.append((name, {instance: cell for instance, cell in cells.items() if not cell.startswith("FILLER")}))
    return stages


def first_stage(stages):
    first = {}
    for name, cells in stages:
        for instance in cells:
            first.setdefault(instance, name)
    return first


def added_table(arguments):
    signoff, library, netlist, clocks = common_inputs(arguments)
    stages = stage_cells(arguments)
    final = stages[-1][1]
    if set(final) != {name for name, cell in netlist.cells.items() if not cell.startswith("FILLER")}:
        fail("the final stage's cells differ from the netlist's")
    first = first_stage(stages)
    names = [name for name, _ in STAGES]
    counts = collections.defaultdict(collections.Counter)
    areas = collections.Counter()
    power = collections.Counter()
    for instance, cell in final.items():
        key = kind_of(instance)
        if key not in FLOW_KINDS:
            continue
        counts[key][first[instance]] += 1
        if cell not in library.areas:
            fail(f"no LEF size for {cell}")
        areas[key] += library.areas[cell]
        power[key] += signoff.power[instance][4]
    rows = []
    for key in FLOW_KINDS:
        total = sum(counts[key].values())
        rows.append([KIND_NAMES[key]] + [count(counts[key][name]) if counts[key][name] else "0" for name in names] +
                    [count(total), f"{areas[key]:,.1f}", mw(power[key])])
    rows.append("-")
    rows.append(["total"] + [count(sum(counts[key][name] for key in FLOW_KINDS)) for name in names] +
                [count(sum(sum(counts[key].values()) for key in FLOW_KINDS)), f"{sum(areas.values()):,.1f}",
                 mw(sum(power.values()))])
    synthesized = collections.defaultdict(list)
    for instance, cell in final.items():
        if kind_of(instance) in UNITS + ["resets", "top"] and not cell.startswith("fakeram"):
            synthesized["registers" if cell in library.sequential else "logic"].append(instance)
    for name in ("registers", "logic"):
        rows.append([f"synthesized {name}", "", "", "", "", count(len(synthesized[name])),
                     f"{sum(library.areas[final[instance]] for instance in synthesized[name]):,.1f}",
                     mw(sum(signoff.power[instance][4] for instance in synthesized[name]))])
    print("Cells that the flow adds, by kind and by the stage in which each cell of the final netlist first appears\n")
    table(["Kind"] + [name.capitalize() for name in names] + ["Final", "Area (um2)", "Power (mW)"], rows)

    # cells of each kind at the end of each stage
    rows = []
    for key in FLOW_KINDS:
        rows.append([KIND_NAMES[key]] + [count(sum(1 for instance in cells if kind_of(instance) == key))
                                         for _, cells in stages])
    print("Cells of each kind at the end of each stage\n")
    table(["Kind"] + [name.capitalize() for name in names], rows)

    # the stage reports count core cells whose names start with no unit
    rows = []
    for (name, cells), report in zip(stages, ("place/placed", "cts/cts", "route/global", "final/final")):
        path = need(os.path.join(arguments.flow, f"{report}_cells_by_unit.rpt"))
        match = re.search(r"^\(added\)\s+(\d+)", open(path).read(), re.M)
        if not match:
            fail(f"{path} has no line for the added cells")
        counted = sum(1 for instance, cell in cells.items()
                      if kind_of(instance) in FLOW_KINDS and kind_of(instance) != "tap" and not cell.startswith("TIE"))
        rows.append([name.capitalize(), count(int(match.group(1))), count(counted)])
    print("Added cells in the stage reports against this count (taps and tie cells left out)\n")
    table(["Stage", "Stage report", "This count"], rows)


# buffer trees and hold cells

def passes(netlist, instance):
    """buffers and inverters, the flow's or synthesis', carry a tree on to its root or leaves"""
    return instance is not None and is_buffer(netlist.cells[instance]) and kind_of(instance) != "clock"


def tree_root(netlist, instance):
    for _ in range(200):
        inputs = netlist.inputs(instance)
        if len(inputs) != 1:
            return instance
        net = inputs[0]
        driver = netlist.drivers.get(net)
        if driver is None:
            return f"port {net}" if net in netlist.ports else f"undriven {net}"
        if not passes(netlist, driver[0]):
            return driver[0]
        instance = driver[0]
    fail(f"a buffer loop through {instance}")


def tree_leaves(netlist, instance):
    leaves = []
    pending = [instance]
    while pending:
        current = pending.pop()
        for net in netlist.outputs(current):
            for load, pin in netlist.loads[net]:
                if passes(netlist, load):
                    pending.append(load)
                else:
                    leaves.append((load, pin))
    return leaves


def root_group(netlist, root):
    if root.startswith(("port ", "undriven ")):
        return re.sub(r"\[\d+\]", "[#]", root)
    cell = netlist.cells[root]
    if cell.startswith("fakeram"):
        return re.sub(r"\[\d+\]", "[#]", root) + " rd_out"
    if cell in netlist.library.sequential:
        return re.sub(r"\[\d+\]", "[#]", root.split("$")[0])
    return root


def leaf_class(netlist, load, pin):
    if load is None:
        return "output port"
    cell = netlist.cells[load]
    base = pin.split("[")[0]
    if cell.startswith("fakeram"):
        return f"macro {base}"
    if cell in netlist.library.sequential:
        return {"SI": "scan-in (SI)", "D": "data (D)", "SE": "scan enable (SE)"}.get(base, f"register {base}")
    if cell.startswith("ICG"):
        return f"clock gate {base}"
    return "logic"


def trees_table(arguments):
    signoff, library, netlist, clocks = common_inputs(arguments)
    power = collections.defaultdict(collections.Counter)
    cells = collections.defaultdict(collections.Counter)
    roots = collections.defaultdict(set)
    areas = collections.Counter()
    for instance in netlist.cells:
        key = kind_of(instance)
        if key not in ("rebuffer", "load_slew"):
            continue
        root = tree_root(netlist, instance)
        group = root_group(netlist, root)
        power[group][key] += signoff.power[instance][4]
        cells[group][key] += 1
        areas[group] += library.areas[netlist.cells[instance]]
        roots[group].add(root)
    ranked = sorted(power, key=lambda group: -sum(power[group].values()))
    rows = []
    for group in ranked[:arguments.top]:
        leaves = collections.Counter()
        for root in sorted(roots[group]):
            nets = [root.split()[1]] if root.startswith("port ") else netlist.outputs(root)
            for net in nets:
                for load, pin in netlist.loads[net]:
                    if passes(netlist, load):
                        found = tree_leaves(netlist, load)
                    else:
                        found = [(load, pin)]
                    leaves.update(leaf_class(netlist, leaf, leaf_pin) for leaf, leaf_pin in found)
        common = sorted(leaves.items(), key=lambda item: (-item[1], item[0]))[:2]
        own = sum(signoff.power[root][4] for root in roots[group] if root in signoff.power)
        own_area = sum(library.areas[netlist.cells[root]] for root in roots[group] if root in netlist.cells)
        rows.append([f"``{group}``", count(len(roots[group])), f"{own_area:,.1f}", mw(own),
                     count(cells[group]["load_slew"]),
                     count(cells[group]["rebuffer"]), f"{areas[group]:,.1f}", mw(sum(power[group].values())),
                     ", ".join(f"{leaf} {number:,}" for leaf, number in common) + f" of {sum(leaves.values()):,}"])
    rest = collections.defaultdict(list)
    for group in ranked[arguments.top:]:
        root = sorted(roots[group])[0]
        if root.startswith(("port ", "undriven ")):
            rest["other ports"].append(group)
        elif netlist.cells[root] in library.sequential or netlist.cells[root].startswith("fakeram"):
            rest["other registers"].append(group)
        else:
            rest["other logic"].append(group)
    for name in ("other registers", "other logic", "other ports"):
        groups = rest[name]
        rows.append([name, count(sum(len(roots[group]) for group in groups)), "", "",
                     count(sum(cells[group]["load_slew"] for group in groups)),
                     count(sum(cells[group]["rebuffer"] for group in groups)),
                     f"{sum(areas[group] for group in groups):,.1f}",
                     mw(sum(sum(power[group].values()) for group in groups)), ""])
    rows.append("-")
    rows.append(["all", count(sum(len(roots[group]) for group in ranked)), "", "",
                 count(sum(cells[group]["load_slew"] for group in ranked)),
                 count(sum(cells[group]["rebuffer"] for group in ranked)), f"{sum(areas.values()):,.1f}",
                 mw(sum(sum(power[group].values()) for group in ranked)), ""])
    print("Slew and timing repair cells by the root that their tree serves, with the area and power of the roots\n"
          "and of the repair cells of their trees, and the two most common kinds of leaf\n")
    table(["Root", "Roots", "Root um2", "Root mW", "Slew", "Timing", "Tree um2", "Tree mW", "Main leaves"], rows)


def hold_table(arguments):
    signoff, library, netlist, clocks = common_inputs(arguments)
    first = first_stage(stage_cells(arguments))
    names = [name for name, _ in STAGES]
    by_stage = collections.defaultdict(collections.Counter)
    by_unit = collections.defaultdict(collections.Counter)
    power = collections.Counter()
    mixed = 0
    for instance in netlist.cells:
        if kind_of(instance) != "hold":
            continue
        classes = collections.Counter()
        units = collections.Counter()
        for load, pin in tree_leaves(netlist, instance):
            classes[leaf_class(netlist, load, pin)] += 1
            unit = kind_of(load) if load is not None else "ports"
            units[unit if unit in UNITS else "other"] += 1
        if not classes:
            fail(f"hold cell {instance} drives nothing")
        if len(classes) > 1:
            mixed += 1
        endpoint = classes.most_common(1)[0][0]
        if endpoint.startswith("macro"):
            endpoint = "macro " + endpoint.split()[1]
        elif endpoint not in ("scan-in (SI)", "data (D)"):
            endpoint = "other: " + endpoint
        by_stage[endpoint][first[instance]] += 1
        by_unit[endpoint][units.most_common(1)[0][0]] += 1
        power[endpoint] += signoff.power[instance][4]
    order = sorted(by_stage, key=lambda endpoint: -sum(by_stage[endpoint].values()))
    stage_names = names[1:]
    rows = []
    for endpoint in order:
        rows.append([endpoint] + [count(by_stage[endpoint][name]) for name in stage_names] +
                    [count(sum(by_stage[endpoint].values())), mw(power[endpoint])])
    rows.append("-")
    rows.append(["total"] + [count(sum(by_stage[endpoint][name] for endpoint in order)) for name in stage_names] +
                [count(sum(sum(by_stage[endpoint].values()) for endpoint in order)), mw(sum(power.values()))])
    print("Hold cells by the endpoint that they pad and the stage that added them\n")
    table(["Endpoint", "Clock tree", "Global route", "Routed repair", "Total", "Power (mW)"], rows)
    if sum(by_stage[endpoint]["placement"] for endpoint in order):
        fail("hold cells in the placed netlist, where no stage repairs hold")

    columns = UNITS + ["other"]
    rows = [[endpoint] + [count(by_unit[endpoint][unit]) for unit in columns] for endpoint in order]
    print("Hold cells by endpoint and the unit of the endpoint\n")
    table(["Endpoint"] + [f"``{unit}``" if unit in UNITS else unit for unit in columns], rows)
    print(f"{mixed} hold cells feed endpoints of more than one kind and are counted by the most common one")
    masters = collections.Counter(netlist.cells[instance] for instance in netlist.cells if kind_of(instance) == "hold")
    print("hold cells by cell: " + ", ".join(f"{cell} {number:,}" for cell, number in masters.most_common()))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", choices=["units", "macros", "added", "trees", "hold"])
    parser.add_argument("--signoff", default="build/base-1.3-signoff", help="sign-off output of the layout")
    parser.add_argument("--flow", default="build/base-1.3-flow", help="flow output of the layout")
    parser.add_argument("--cells", default="build/breakdown14/hold",
                        help="cell lists of the clock tree and global route databases (scripts/hold_correlation.tcl)")
    parser.add_argument("--limits", default="signoff/rrob.limits.toml")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--clocks", default="clk reg_clk", help="clock ports")
    parser.add_argument("--top", type=int, default=10)
    arguments = parser.parse_args()
    {"units": units_table, "macros": macro_table, "added": added_table, "trees": trees_table,
     "hold": hold_table}[arguments.table](arguments)


if __name__ == "__main__":
    main()
