#!/usr/bin/env python3
"""Compare the hand-off views of a release rebuilt on a new layout with those of the
release below it.

    python3 scripts/handoff_compare.py --before DIR --after DIR --design rrob
        --report handoff_compare.rpt [--modes func shift]
        [--grades constraints/rrob_grades.tcl --before-grade 900m]
        [--after-stem rrob_wide] [--before-stem rrob_wide] [--other-outline]

The abstract's outline and pins must be equal: names, direction, use, layers, shapes,
places and the order of the pins. Each mode's constraints are run in tclsh, which lists
every constraint that they make with its values, once for each derate role, and the two
lists must be equal. With --grades, the later release's constraints must hold that table
of speed grades as it stands, and they are run with their grade set to --before-grade,
so that the period, the port budgets and the bounds that follow the period take the
earlier release's values. Statements that the grade changes are listed in the report,
and only clocks, port delays and delay bounds may change with it. The timing models,
netlist and parasitics come from the new layout, so their differences are reported as
figures and not judged. A model of the release below, such as rrob_SS.lib (functional
mode) or rrob_SS_shift.lib, is set beside the model of the same corner and mode, and a
corner or mode that it lacks is listed as new. Exit status 1 with a FAIL line on any
judged difference, or when a view is missing or can't be read.

--after-stem and --before-stem name the files of each side's views where they are not
named after the design, as the wide outline's are (rrob_wide.lef), so that the views of
one outline can be compared with the same outline's views of the release below.

With --other-outline, the later views are those of another outline of the same RTL,
named by --after-stem (rrob_wide.lef), and the release below is the reference. The
outline, the pin places, their layers and order are then reported and not judged. The
ports must be equal by name, direction and width in the abstract, the netlist and each
timing model, and the macro, module and cell keep the design's name.
"""

import argparse
import difflib
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
CLOCK_OUTPUT = "axi_rvalid"
DERATE_ROLES = ("slow", "typical", "fast")
GRADE_COMMANDS = ("create_clock", "set_input_delay", "set_output_delay", "set_max_delay")

# Runs one merged constraint file and prints each constraint that it makes, one a line with
# its words separated by tabs. An object query stands for itself, the timer's own helpers
# are named and not read, and with GRADE set the variable grade keeps that value whatever
# the file sets.
RECORDER = r"""
if {[catch {
  set queries {all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks
               get_lib_cells get_nets get_pins get_ports}
  proc unknown {args} {
    set args [lmap word $args {regsub -all {\s+} [string trim $word] " "}]
    set command [lindex $args 0]
    if {$command in $::queries} {
      return "\[[join $args]\]"
    }
    if {$command eq "at_mean_arrival"} {
      return [list "\[[join $args]\]"]
    }
    puts [join $args \t]
    return ""
  }
  rename source tcl_source
  proc source {file} {
    puts [join [list source $file] \t]
  }
  if {$::env(GRADE) ne ""} {
    trace add variable ::grade write {apply {{args} {set ::grade $::env(GRADE)}}}
  }
  set stream [open $::env(CONSTRAINT_FILE)]
  set text [read $stream]
  close $stream
  uplevel #0 $text
} message]} {
  puts stderr $message
  exit 1
}
exit 0
"""


def lef_parts(path):
    """The macro's header lines, its pins' names in order, each pin's text, and its obstructions."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no MACRO")
    body = macro.group(2)
    order = []
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        order.append(found.group(1))
        pins[found.group(1)] = " ".join(found.group(2).split())
    if not pins:
        raise ValueError(f"{path} has no PIN")
    obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    header = re.sub(r"^\s*PIN\s+(\S+).*?^\s*END\s+\1\s*$", "", body, flags=re.M | re.S)
    header = re.sub(r"^\s*OBS\b.*?^\s*END\s*$", "", header, flags=re.M | re.S)
    header = [" ".join(line.split()) for line in header.splitlines() if line.strip()]
    return header, order, pins, " ".join(obstructions.group(1).split()) if obstructions else ""


def bit_ports(names):
    """Ports by name from their bits, each with its width: a plain count, or the indices
    where they do not run from 0 up without a gap."""
    indices = {}
    for name, kind in names.items():
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        indices.setdefault(base, []).append((index, kind))
    ports = {}
    for base, bits in indices.items():
        kinds = sorted({kind for index, kind in bits})
        if len(kinds) != 1:
            raise ValueError(f"the bits of {base} differ in direction or use: {', '.join(kinds)}")
        numbers = sorted(index for index, kind in bits if index is not None)
        if len(numbers) != len(bits) and numbers:
            raise ValueError(f"{base} is both a bus and a single pin")
        width = str(len(bits)) if not numbers or numbers == list(range(len(numbers))) else \
            f"{len(bits)} bits at {numbers[0]} to {numbers[-1]} with gaps"
        ports[base] = (kinds[0], width)
    return ports


def abstract_figures(path):
    """The macro's name, size, ports and pins by edge and layer."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not macro or not size:
        raise ValueError(f"{path} gives no macro or no size")
    header, order, pins, obstructions = lef_parts(path)
    width, height = float(size.group(1)), float(size.group(2))
    kinds = {}
    edges = Counter()
    for name in order:
        direction = re.search(r"\bDIRECTION\s+(\w+)", pins[name])
        use = re.search(r"\bUSE\s+(\w+)", pins[name])
        if not direction or not use:
            raise ValueError(f"pin {name} of {path} has no direction or use")
        kinds[name] = f"{direction.group(1).lower()} {use.group(1).lower()}"
        if use.group(1) != "SIGNAL":
            edges[("supply", " ".join(pin_layers(pins[name])))] += 1
            continue
        rects = [[float(value) for value in rect] for rect in
                 re.findall(r"\bRECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pins[name])]
        if not rects:
            raise ValueError(f"pin {name} of {path} has no shape")
        sides = {edge_of(rect, width, height) for rect in rects}
        edges[(" ".join(sorted(sides)), " ".join(pin_layers(pins[name])))] += 1
    return {"name": macro.group(1), "size": (width, height), "header": [line for line in header if not line.startswith("SIZE ")],
            "order": order, "ports": bit_ports(kinds), "edges": edges, "obstructions": obstructions}


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    if abs(x0) < 1e-4:
        return "west"
    if abs(x1 - width) < 1e-4:
        return "east"
    if abs(y1 - height) < 1e-4:
        return "north"
    if abs(y0) < 1e-4:
        return "south"
    return "inside"


def edge_summary(edges):
    order = ("west", "east", "north", "south", "inside", "supply")
    return ", ".join(f"{side} {layers} {count}" for (side, layers), count in
                     sorted(edges.items(), key=lambda item: (order.index(item[0][0]) if item[0][0] in order else 9, item[0])))


def netlist_ports(path, design):
    """Ports of the design's module by name, with direction and range."""
    with open(path) as stream:
        head = []
        for line in stream:
            head.append(line)
            if re.match(r"\s*(wire|assign|endmodule)\b", line) or len(head) > 20000:
                break
    text = "".join(head)
    module = re.search(rf"^\s*module\s+{re.escape(design)}\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path} has no module {design}")
    names = [name.strip() for name in module.group(1).split(",") if name.strip()]
    ports = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text[module.end():], re.M):
        direction, high, low, name = found.groups()
        ports[name] = (direction, "1" if high is None else
                       str(int(high) - int(low) + 1) if low == "0" else f"{high}:{low}")
    undeclared = [name for name in names if name not in ports]
    if undeclared or not names:
        raise ValueError(f"{path}: module {design} declares no direction for {undeclared[0] if undeclared else 'any port'}")
    return {name: ports[name] for name in names}


def liberty_ports(path, design):
    """Ports of the design's cell in a timing model by name, with direction and width."""
    text = re.sub(r"\\\s*\n", " ", Path(path).read_text())
    types = {}
    groups = {}
    cells = []
    stack = []
    for line in text.splitlines():
        line = line.strip()
        opened = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{$", line)
        if opened:
            stack.append((opened.group(1), opened.group(2), {}, []))
            continue
        if line == "}":
            if not stack:
                raise ValueError(f"{path}: a brace closes no group")
            group, name, attributes, members = stack.pop()
            if group == "type" and len(stack) == 1:
                types[name] = attributes
            elif group == "cell":
                cells.append(name)
            elif group == "pin" and stack and stack[-1][0] == "bus":
                stack[-1][3].append(name)
            elif group in ("pin", "bus") and stack and stack[-1][:2] == ("cell", design):
                groups[name] = (group, attributes, members)
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if attribute and stack:
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
    if stack:
        raise ValueError(f"{path} ends inside a group")
    if design not in cells:
        raise ValueError(f"{path} has no cell {design}")
    ports = {}
    for name, (group, attributes, members) in groups.items():
        if "direction" not in attributes:
            raise ValueError(f"{path}: port {name} has no direction")
        width = "1"
        if group == "bus":
            kind = types.get(attributes.get("bus_type", ""), {})
            if "bit_width" not in kind:
                raise ValueError(f"{path}: bus {name} has no type with a width")
            width = kind["bit_width"]
            if len(members) != int(width):
                width = f"{len(members)} bits under a type of {width}"
        ports[name] = (attributes["direction"], width)
    if not ports:
        raise ValueError(f"{path}: cell {design} has no port")
    return ports


def compare_ports(view, before, after):
    """Misses where a view's ports differ by name, direction or width."""
    def ports(count):
        return f"{count} port{'s' if count > 1 else ''}"

    misses = []
    missing = [name for name in before if name not in after]
    added = [name for name in after if name not in before]
    if missing:
        misses.append(f"the {view} lacks {ports(len(missing))}, such as {missing[0]}")
    if added:
        misses.append(f"the {view} has {ports(len(added))} more, such as {added[0]}")
    shared = [name for name in before if name in after]
    turned = [name for name in shared if before[name][0] != after[name][0]]
    if turned:
        misses.append(f"the {view} has {ports(len(turned))} of another direction, such as {turned[0]} "
                      f"({before[turned[0]][0]} to {after[turned[0]][0]})")
    resized = [name for name in shared if before[name][1] != after[name][1]]
    if resized:
        misses.append(f"the {view} has {ports(len(resized))} of another width, such as {resized[0]} "
                      f"({before[resized[0]][1]} to {after[resized[0]][1]})")
    return misses


def pin_layers(text):
    return sorted(set(re.findall(r"\bLAYER\s+(\S+)", text)))


def pin_shapes(text):
    return re.findall(r"\b(?:RECT|POLYGON)\b[^;]*;", text)


def models(folder, design):
    """Each timing model of a folder by (corner, mode). A model without a mode in its name
    is of the functional mode, and gives way to one that names it, so that a model left
    from an older release in the same folder is not read."""
    named = {}
    unnamed = {}
    for path in sorted(Path(folder).glob(f"{design}_*.lib")):
        parts = path.stem[len(design) + 1:].split("_")
        if len(parts) == 1:
            unnamed[(parts[0], "func")] = path
        elif len(parts) == 2:
            named[tuple(parts)] = path
    return {**unnamed, **named}


def liberty_tables(path):
    """Every table of a model's timing groups by pin, related pin, timing type, condition
    and table, with its values. The model writer puts the early times in groups with an
    sdf_cond."""
    text = re.sub(r"\\\s*\n", " ", Path(path).read_text())
    tables = {}
    stack = []
    timing = {}
    for line in text.splitlines():
        line = line.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{$", line)
        if opened:
            stack.append((opened.group(1), opened.group(2).strip('"')))
            if opened.group(1) == "timing":
                timing = {}
            continue
        if line == "}":
            if not stack:
                raise ValueError(f"{path}: a brace closes no group")
            stack.pop()
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if attribute and stack and stack[-1][0] == "timing":
            timing[attribute.group(1)] = attribute.group(2).strip()
            continue
        values = re.match(r"values\s*\((.*)\)\s*;", line)
        if values and len(stack) >= 3 and stack[-2][0] == "timing":
            pin = next((name for group, name in reversed(stack) if group == "pin"), None)
            if pin is None:
                raise ValueError(f"{path}: a table stands outside a pin")
            key = (pin, timing.get("related_pin", ""), timing.get("timing_type", "combinational"),
                   "early" if "sdf_cond" in timing else "late", stack[-1][0])
            while key in tables:
                key = key + ("again",)
            tables[key] = [float(value) for value in NUMBER.findall(values.group(1))]
    if stack:
        raise ValueError(f"{path} ends inside a group")
    if not tables:
        raise ValueError(f"{path} has no timing table")
    return tables


def model_figures(before, after):
    """Tables in both, only in one, and the largest change either way with its place."""
    shared = [key for key in after if key in before and len(before[key]) == len(after[key])]
    resized = [key for key in after if key in before and len(before[key]) != len(after[key])]
    rise = (0.0, None)
    fall = (0.0, None)
    total = 0.0
    count = 0
    for key in shared:
        for old, new in zip(before[key], after[key]):
            change = new - old
            total += abs(change)
            count += 1
            if change > rise[0]:
                rise = (change, key)
            if change < fall[0]:
                fall = (change, key)
    return {"shared": len(shared), "resized": len(resized), "only before": len([key for key in before if key not in after]),
            "only after": len([key for key in after if key not in before]), "rise": rise, "fall": fall,
            "mean": total / count if count else 0.0}


def clock_to_output(tables, pin):
    """The late rising clock-to-output of a pin at the tables' first point (an ideal clock
    edge and the smallest load)."""
    values = [table[0] for key, table in tables.items()
              if key[0] == pin and key[2].startswith("rising_edge") and key[3] == "late" and key[4] == "cell_rise"]
    return max(values) if values else None


def place(key):
    return f"{key[0]} {key[4]} ({key[2]} from {key[1] or 'none'}, {key[3]})" if key else "none"


def word(text):
    try:
        return f"{float(text):.9g}"
    except ValueError:
        return text


def constraint_statements(path, role, grade=""):
    """The constraints that a file makes at a derate role, each a tuple of its words."""
    if not Path(path).is_file():
        raise ValueError(f"no constraints at {path}")
    environment = {name: value for name, value in os.environ.items() if name != "SIGNOFF_CORNER"}
    environment.update(SIGNOFF_ROLE=role, GRADE=grade, CONSTRAINT_FILE=str(path))
    try:
        run = subprocess.run(["tclsh"], input=RECORDER, env=environment, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ValueError(f"tclsh did not run {path}: {error}")
    if run.returncode != 0:
        raise ValueError(f"{path} could not be run at the {role} role{f' and grade {grade}' if grade else ''}: "
                         f"{run.stderr.strip().splitlines()[-1] if run.stderr.strip() else f'status {run.returncode}'}")
    statements = [tuple(word(text) for text in line.split("\t")) for line in run.stdout.splitlines() if line.strip()]
    if not any(statement[0] == "create_clock" for statement in statements):
        raise ValueError(f"{path} creates no clock at the {role} role")
    return statements


def shown(statement):
    return " ".join(statement)


def compare_constraints(before, after, mode, grades, before_grade):
    """Lines for the report, the statements that the grade changes, and the misses."""
    lines = []
    changed = []
    misses = []
    after_text = after.read_text()
    if grades is not None and grades.read_text().strip() not in after_text:
        misses.append(f"constraints of mode {mode} differ from the grade table {grades} as it stands")
    grade = re.search(r"^\s*set\s+grade\s+(\S+)", after_text, re.M)
    for role in DERATE_ROLES:
        old = constraint_statements(before, role)
        new = constraint_statements(after, role, before_grade if grades is not None else "")
        if grades is not None:
            own = constraint_statements(after, role)
            if len(own) != len(new):
                misses.append(f"constraints of mode {mode} make {len(own)} statements at their grade and {len(new)} "
                              f"at grade {before_grade}")
            graded = [(back, ahead) for back, ahead in zip(new, own) if back != ahead]
            others = sorted({ahead[0] for back, ahead in graded if ahead[0] not in GRADE_COMMANDS})
            if others:
                misses.append(f"constraints of mode {mode} change with the grade in {', '.join(others)}, "
                              f"which is no clock, port delay or delay bound")
            if role == DERATE_ROLES[0]:
                changed = graded
        differences = [line for line in difflib.unified_diff([shown(item) for item in old], [shown(item) for item in new],
                                                             lineterm="", n=0) if line[:1] in "+-" and line[:3] not in ("+++", "---")]
        if differences:
            first = next((line for line in differences if line.startswith("+")), differences[0])
            misses.append(f"constraints of mode {mode} differ at the {role} role in {len(differences)} "
                          f"statement{'s' if len(differences) > 1 else ''}, where only "
                          f"the {'later' if first.startswith('+') else 'earlier'} release makes {first[1:]}")
            break
    counts = Counter(ahead[0] for back, ahead in changed)
    summary = ", ".join(f"{command} {count}" for command, count in sorted(counts.items())) or "none"
    equal = not [text for text in misses if text.startswith(f"constraints of mode {mode}")]
    lines.append(f"constraints {mode}: {'equal' if equal else 'differ'}"
                 + (f" with grade {grade.group(1) if grade else 'none'} set back to {before_grade}; statements that the "
                    f"grade sets: {summary}" if grades is not None else ""))
    details = [f"  {mode} {shown(back)}  ->  {shown(ahead)}" for back, ahead in changed]
    return lines, details, misses


def netlist_cells(path):
    """Instances, and those that are neither fill nor taps."""
    text = Path(path).read_text()
    instances = 0
    cells = 0
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if found.group(1) in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        instances += 1
        if not found.group(1).startswith(("FILLER", "TAPCELL", "DECAP")):
            cells += 1
    if not instances:
        raise ValueError(f"{path} has no instance")
    return instances, cells


def spef_summary(path):
    totals = [float(value) for value in re.findall(r"^\*D_NET\s+\S+\s+(\S+)", Path(path).read_text(), re.M)]
    if not totals:
        raise ValueError(f"{path} has no net")
    return len(totals), sum(totals)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--grades")
    parser.add_argument("--before-grade")
    parser.add_argument("--after-stem")
    parser.add_argument("--before-stem")
    parser.add_argument("--other-outline", action="store_true")
    arguments = parser.parse_args()
    before, after, design = Path(arguments.before), Path(arguments.after), arguments.design
    stem = arguments.after_stem or design
    before_stem = arguments.before_stem or design
    if bool(arguments.grades) != bool(arguments.before_grade):
        print("FAIL handoff-compare: --grades and --before-grade go together")
        return 1
    grades = Path(arguments.grades) if arguments.grades else None

    misses = []
    lines = []
    graded = []
    judged_models = 0
    try:
        # abstract
        if arguments.other_outline:
            old = abstract_figures(before / f"{before_stem}.lef")
            new = abstract_figures(after / f"{stem}.lef")
            for figures, where in ((old, before), (new, after)):
                if figures["name"] != design:
                    misses.append(f"the abstract in {where} is of macro {figures['name']}, not {design}")
            if old["header"] != new["header"]:
                misses.append("the abstract's class or origin differs")
            misses += compare_ports("abstract", old["ports"], new["ports"])
            lines.append(f"abstract: {len(new['ports'])} ports against {len(old['ports'])}, "
                         f"{'equal' if not [text for text in misses if text.startswith(('the abstract lacks', 'the abstract has'))] else 'differ'} "
                         f"by name, direction and width")
            lines.append(f"outline, reported: {new['size'][0]:.3f} by {new['size'][1]:.3f} um against "
                         f"{old['size'][0]:.3f} by {old['size'][1]:.3f} um")
            lines.append(f"pins by edge and layer, reported: {edge_summary(new['edges'])}; against {edge_summary(old['edges'])}")
            shared = [name for name in new["order"] if name in old["order"]]
            lines.append(f"pin order in the abstract, reported: "
                         f"{'equal' if [name for name in old['order'] if name in new['order']] == shared else 'differs'}; "
                         f"obstructions {'equal' if old['obstructions'] == new['obstructions'] else 'differ'}")
        else:
            old_header, old_order, old_pins, old_obstructions = lef_parts(before / f"{before_stem}.lef")
            new_header, new_order, new_pins, new_obstructions = lef_parts(after / f"{stem}.lef")
            if old_header != new_header:
                misses.append("the abstract's outline or class differs")
            missing = [name for name in old_order if name not in new_pins]
            added = [name for name in new_order if name not in old_pins]
            if missing:
                misses.append(f"{len(missing)} pins of the abstract are missing, such as {missing[0]}")
            if added:
                misses.append(f"{len(added)} pins of the abstract are new, such as {added[0]}")
            shared = [name for name in new_order if name in old_pins]
            layered = [name for name in shared if pin_layers(old_pins[name]) != pin_layers(new_pins[name])]
            moved = [name for name in shared if name not in layered and pin_shapes(old_pins[name]) != pin_shapes(new_pins[name])]
            other = [name for name in shared if name not in layered and name not in moved and old_pins[name] != new_pins[name]]
            if layered:
                misses.append(f"{len(layered)} pins of the abstract changed layer, such as {layered[0]} "
                              f"({' '.join(pin_layers(old_pins[layered[0]]))} to {' '.join(pin_layers(new_pins[layered[0]]))})")
            if moved:
                misses.append(f"{len(moved)} pins of the abstract moved or changed shape, such as {moved[0]}")
            if other:
                misses.append(f"{len(other)} pins of the abstract changed direction or use, such as {other[0]}")
            ordered = [name for name in old_order if name in new_pins] == shared
            if not ordered:
                first = next(index for index, (old, new) in enumerate(zip([name for name in old_order if name in new_pins], shared)) if old != new)
                misses.append(f"the abstract's pin order differs, first at place {first + 1} ({old_order[first]} against {shared[first]})")
            lines.append(f"abstract: outline {'equal' if old_header == new_header else 'differs'}, {len(new_pins)} pins against "
                         f"{len(old_pins)}, {len(layered) + len(moved) + len(other)} differ, order {'equal' if ordered else 'differs'}, "
                         f"obstructions {'equal' if old_obstructions == new_obstructions else 'differ'}")

        # constraints
        if grades is not None and not grades.is_file():
            raise ValueError(f"no grade table at {grades}")
        for mode in arguments.modes:
            found, details, missed = compare_constraints(before / f"{before_stem}_{mode}.sdc", after / f"{stem}_{mode}.sdc",
                                                         mode, grades, arguments.before_grade)
            lines += found
            graded += details
            misses += missed

        # timing models, reported, and with another outline their ports judged
        old_models = models(before, before_stem)
        new_models = models(after, stem)
        if not old_models:
            raise ValueError(f"{before} holds no timing model of {before_stem}")
        for corner, mode in sorted(old_models):
            if (corner, mode) not in new_models:
                misses.append(f"no timing model at {corner} in mode {mode} in {after}")
        for corner, mode in sorted(new_models):
            new_tables = liberty_tables(new_models[(corner, mode)])
            new_delay = clock_to_output(new_tables, CLOCK_OUTPUT)
            if (corner, mode) not in old_models:
                lines.append(f"timing model {corner} {mode}: new, {len(new_tables)} tables, clock-to-output at "
                             f"{CLOCK_OUTPUT} {new_delay:.1f} ps" if new_delay is not None else
                             f"timing model {corner} {mode}: new, {len(new_tables)} tables")
                continue
            ports = ""
            if arguments.other_outline:
                old_ports = liberty_ports(old_models[(corner, mode)], design)
                new_ports = liberty_ports(new_models[(corner, mode)], design)
                missed = compare_ports(f"timing model {corner} {mode}", old_ports, new_ports)
                misses += missed
                judged_models += 1
                ports = f"{len(new_ports)} ports against {len(old_ports)}, {'differ' if missed else 'equal'}; "
            old_tables = liberty_tables(old_models[(corner, mode)])
            figures = model_figures(old_tables, new_tables)
            old_delay = clock_to_output(old_tables, CLOCK_OUTPUT)
            delay = (f", clock-to-output at {CLOCK_OUTPUT} {old_delay:.1f} to {new_delay:.1f} ps"
                     if old_delay is not None and new_delay is not None else "")
            lines.append(f"timing model {corner} {mode}: {ports}{figures['shared']} tables in both, {figures['only before']} only in "
                         f"{old_models[(corner, mode)].name}, {figures['only after']} only in {new_models[(corner, mode)].name}, "
                         f"{figures['resized']} of another size; values changed by {figures['mean']:.1f} ps on average, "
                         f"by {figures['fall'][0]:+.1f} ps at most down at {place(figures['fall'][1])} and by "
                         f"{figures['rise'][0]:+.1f} ps at most up at {place(figures['rise'][1])}{delay}")

        # netlist and parasitics, reported, and with another outline the module's ports judged
        if arguments.other_outline:
            old_ports = netlist_ports(before / f"{before_stem}.v", design)
            new_ports = netlist_ports(after / f"{stem}.v", design)
            missed = compare_ports("netlist", old_ports, new_ports)
            misses += missed
            lines.append(f"netlist: module {design} with {len(new_ports)} ports against {len(old_ports)}, "
                         f"{'differ' if missed else 'equal'} by name, direction and width")
        old_instances, old_cells = netlist_cells(before / f"{before_stem}.v")
        new_instances, new_cells = netlist_cells(after / f"{stem}.v")
        lines.append(f"netlist: {new_instances} instances against {old_instances}, {new_cells} against {old_cells} "
                     f"without fill and taps")
        old_nets, old_capacitance = spef_summary(before / f"{before_stem}.spef")
        new_nets, new_capacitance = spef_summary(after / f"{stem}.spef")
        lines.append(f"parasitics: {new_nets} nets against {old_nets}, total capacitance {new_capacitance:.1f} against "
                     f"{old_capacitance:.1f} in the SPEF's unit")
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL handoff-compare: cannot read the views: {error}")
        return 1

    with open(arguments.report, "w") as stream:
        stream.write(f"Hand-off views of {after} against {before}, written by scripts/handoff_compare.py\n\n")
        for line in lines:
            stream.write(line + "\n")
        if graded:
            stream.write(f"\nstatements that the grade sets, at {arguments.before_grade} and as given\n")
            for line in graded:
                stream.write(line + "\n")
        for text in misses:
            stream.write(f"MISS {text}\n")
    for line in lines:
        print(line)
    for text in misses:
        print(f"MISS {text}")
    if misses:
        print(f"FAIL handoff-compare: {misses[0]}" + (f" and {len(misses) - 1} more" if len(misses) > 1 else ""))
        return 1
    if arguments.other_outline:
        print(f"PASS handoff-compare: ports equal by name, direction and width in the abstract, the netlist and "
              f"{judged_models} timing models, constraints equal"
              + (f" once the grade is set back to {arguments.before_grade}" if grades is not None else "")
              + "; outline, pin places, models, netlist and parasitics reported")
        return 0
    print("PASS handoff-compare: outline, pins and pin order equal, constraints equal"
          + (f" once the grade is set back to {arguments.before_grade}" if grades is not None else "")
          + "; models, netlist and parasitics reported")
    return 0


if __name__ == "__main__":
    sys.exit(main())
