#!/usr/bin/env python3
"""Compare the hand-off views of a release rebuilt on a new layout with those of the
release below it.

    python3 scripts/handoff_compare.py --before DIR --after DIR --design rrob
        --report handoff_compare.rpt [--modes func shift]
        [--grades constraints/rrob_grades.tcl --before-grade 900m]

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
    arguments = parser.parse_args()
    before, after, design = Path(arguments.before), Path(arguments.after), arguments.design
    if bool(arguments.grades) != bool(arguments.before_grade):
        print("FAIL handoff-compare: --grades and --before-grade go together")
        return 1
    grades = Path(arguments.grades) if arguments.grades else None

    misses = []
    lines = []
    graded = []
    try:
        # abstract
        old_header, old_order, old_pins, old_obstructions = lef_parts(before / f"{design}.lef")
        new_header, new_order, new_pins, new_obstructions = lef_parts(after / f"{design}.lef")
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
            found, details, missed = compare_constraints(before / f"{design}_{mode}.sdc", after / f"{design}_{mode}.sdc",
                                                         mode, grades, arguments.before_grade)
            lines += found
            graded += details
            misses += missed

        # timing models, reported
        old_models = models(before, design)
        new_models = models(after, design)
        if not old_models:
            raise ValueError(f"{before} holds no timing model of {design}")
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
            old_tables = liberty_tables(old_models[(corner, mode)])
            figures = model_figures(old_tables, new_tables)
            old_delay = clock_to_output(old_tables, CLOCK_OUTPUT)
            delay = (f", clock-to-output at {CLOCK_OUTPUT} {old_delay:.1f} to {new_delay:.1f} ps"
                     if old_delay is not None and new_delay is not None else "")
            lines.append(f"timing model {corner} {mode}: {figures['shared']} tables in both, {figures['only before']} only in "
                         f"{old_models[(corner, mode)].name}, {figures['only after']} only in {new_models[(corner, mode)].name}, "
                         f"{figures['resized']} of another size; values changed by {figures['mean']:.1f} ps on average, "
                         f"by {figures['fall'][0]:+.1f} ps at most down at {place(figures['fall'][1])} and by "
                         f"{figures['rise'][0]:+.1f} ps at most up at {place(figures['rise'][1])}{delay}")

        # netlist and parasitics, reported
        old_instances, old_cells = netlist_cells(before / f"{design}.v")
        new_instances, new_cells = netlist_cells(after / f"{design}.v")
        lines.append(f"netlist: {new_instances} instances against {old_instances}, {new_cells} against {old_cells} "
                     f"without fill and taps")
        old_nets, old_capacitance = spef_summary(before / f"{design}.spef")
        new_nets, new_capacitance = spef_summary(after / f"{design}.spef")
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
    print("PASS handoff-compare: outline, pins and pin order equal, constraints equal"
          + (f" once the grade is set back to {arguments.before_grade}" if grades is not None else "")
          + "; models, netlist and parasitics reported")
    return 0


if __name__ == "__main__":
    sys.exit(main())
