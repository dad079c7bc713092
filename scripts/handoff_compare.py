#!/usr/bin/env python3
"""Compare the hand-off views of a metal-only release with those of the release below it.

    python3 scripts/handoff_compare.py --before DIR --after DIR --design rrob
        --touched touched_nets.txt --report handoff_compare.rpt [--corners SS FF]

The abstract's outline and pins must be equal, and the timing models equal within 1% or
0.5 ps a value. In the netlist only the touched nets may gain or lose pins. In the SPEF
the touched nets may change, and any other net only in its capacitances, which the new
wires beside it alter; its pins and resistors must be equal. The constraint files
must be equal. Exit status 1 with a FAIL line on any other difference, or when a view
is missing or can't be read.
"""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
TOLERANCE_PS = 0.5
TOLERANCE_SHARE = 0.01


def lef_parts(path):
    """The macro's header lines, each pin's text, and its obstructions."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no MACRO")
    body = macro.group(2)
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pins[found.group(1)] = " ".join(found.group(2).split())
    obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    header = re.sub(r"^\s*PIN\s+(\S+).*?^\s*END\s+\1\s*$", "", body, flags=re.M | re.S)
    header = re.sub(r"^\s*OBS\b.*?^\s*END\s*$", "", header, flags=re.M | re.S)
    header = [" ".join(line.split()) for line in header.splitlines() if line.strip()]
    return header, pins, " ".join(obstructions.group(1).split()) if obstructions else ""


def liberty_lines(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith(("/*", "*", "//")) or re.match(r"(date|revision|comment)\s*:", stripped):
            continue
        lines.append(stripped)
    return lines


def liberty_differences(before, after):
    """Lines whose words differ, or whose numbers differ beyond the tolerance."""
    if len(before) != len(after):
        return [f"{len(before)} lines against {len(after)}"], 0.0
    differences = []
    largest = 0.0
    for index, (old, new) in enumerate(zip(before, after)):
        if old == new:
            continue
        if NUMBER.sub("#", old) != NUMBER.sub("#", new):
            differences.append(f"line {index + 1}: {old[:80]} / {new[:80]}")
            continue
        for old_value, new_value in zip(NUMBER.findall(old), NUMBER.findall(new)):
            gap = abs(float(old_value) - float(new_value))
            largest = max(largest, gap)
            if gap > TOLERANCE_PS and gap > TOLERANCE_SHARE * abs(float(old_value)):
                differences.append(f"line {index + 1}: {old_value} against {new_value}")
    return differences, largest


def spef_nets(path):
    """Each net's pins and resistors, and its capacitances, with names in place of the
    name map's indices and without the SPEF's escapes."""
    text = Path(path).read_text()
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)\s*$", text.split("*D_NET", 1)[0], re.M))
    if not names:
        raise ValueError(f"{path} has no name map")

    def named(part):
        part = re.sub(r"\*\d+", lambda found: names.get(found.group(0), found.group(0)), part)
        return part.replace("\\", "")

    nets = {}
    for block in text.split("*D_NET")[1:]:
        lines = [named(line) for line in block.strip().splitlines()]
        net, total = lines[0].split()[:2]
        sections = {"*CONN": [], "*CAP": [], "*RES": []}
        section = None
        for line in lines[1:]:
            words = line.split()
            if words and words[0] in sections:
                section = words[0]
            elif words and words[0] == "*END":
                section = None
            elif section:
                sections[section].append(" ".join(words))
        nets[net] = (float(total), tuple(sections["*CONN"]), tuple(sections["*RES"]), tuple(sections["*CAP"]))
    return nets


def netlist_pins(path):
    """Each net's instance pins, from a flat structural Verilog netlist."""
    text = Path(path).read_text()
    pins = {}
    cells = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, instance, body = found.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells[instance] = master
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip().lstrip("\\")
            if net:
                pins.setdefault(net, set()).add((instance, pin))
    if not cells:
        raise ValueError(f"{path} has no instance")
    return cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--touched", required=True, help="nets that the change rerouted, one a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()
    before, after, design = Path(arguments.before), Path(arguments.after), arguments.design

    misses = []
    lines = []
    try:
        touched = {line.split()[0] for line in Path(arguments.touched).read_text().splitlines()
                   if line.strip() and not line.startswith("#")}
        if not touched:
            raise ValueError(f"{arguments.touched} names no net")

        # abstract
        old_header, old_pins, old_obstructions = lef_parts(before / f"{design}.lef")
        new_header, new_pins, new_obstructions = lef_parts(after / f"{design}.lef")
        if old_header != new_header:
            misses.append("the abstract's outline or class differs")
        changed = sorted(name for name in set(old_pins) | set(new_pins) if old_pins.get(name) != new_pins.get(name))
        if changed:
            misses.append(f"{len(changed)} pins of the abstract differ, such as {changed[0]}")
        lines.append(f"abstract: outline {'equal' if old_header == new_header else 'differs'}, "
                     f"{len(new_pins)} pins, {len(changed)} differ, obstructions {'equal' if old_obstructions == new_obstructions else 'differ'}")

        # timing models
        for corner in arguments.corners:
            differences, largest = liberty_differences(liberty_lines(before / f"{design}_{corner}.lib"),
                                                       liberty_lines(after / f"{design}_{corner}.lib"))
            if differences:
                misses.append(f"timing model at {corner}: {differences[0]}" + (f" and {len(differences) - 1} more" if len(differences) > 1 else ""))
            lines.append(f"timing model {corner}: {len(differences)} values beyond 1% and 0.5, largest change {largest:g}")

        # constraints
        for mode in arguments.modes:
            old = (before / f"{design}_{mode}.sdc").read_text()
            new = (after / f"{design}_{mode}.sdc").read_text()
            if old != new:
                misses.append(f"constraints of mode {mode} differ")
            lines.append(f"constraints {mode}: {'equal' if old == new else 'differ'}")

        # netlist
        old_cells, old_nets = netlist_pins(before / f"{design}.v")
        new_cells, new_nets = netlist_pins(after / f"{design}.v")
        if old_cells != new_cells:
            misses.append("the netlists' cells differ")
        rewired = sorted(net for net in set(old_nets) | set(new_nets) if old_nets.get(net) != new_nets.get(net))
        stray = [net for net in rewired if net not in touched]
        if stray:
            misses.append(f"{len(stray)} nets of the netlist changed pins beyond the touched nets, such as {stray[0]}")
        lines.append(f"netlist: {len(new_cells)} cells, {'equal' if old_cells == new_cells else 'different'} cells, "
                     f"{len(rewired)} nets with other pins ({', '.join(rewired)})")

        # parasitics
        old_spef = spef_nets(before / f"{design}.spef")
        new_spef = spef_nets(after / f"{design}.spef")
        different = sorted(net for net in set(old_spef) | set(new_spef) if old_spef.get(net) != new_spef.get(net))
        stray = [net for net in different if net not in touched
                 and (net not in old_spef or net not in new_spef or old_spef[net][1:3] != new_spef[net][1:3])]
        if stray:
            misses.append(f"{len(stray)} untouched nets of the SPEF changed pins or resistors, such as {stray[0]}")
        shares = [abs(new_spef[net][0] - old_spef[net][0]) / old_spef[net][0] for net in different
                  if net not in touched and net in old_spef and net in new_spef and old_spef[net][0] > 0]
        lines.append(f"parasitics: {len(new_spef)} nets, {len(different)} differ, "
                     f"{len([net for net in different if net in touched])} of them touched; the others differ in "
                     f"capacitance alone, by {100 * max(shares, default=0):.1f}% at most")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL handoff-compare: cannot read the views: {error}")
        return 1

    with open(arguments.report, "w") as stream:
        stream.write(f"Hand-off views of {after} against {before}, written by scripts/handoff_compare.py\n\n")
        for line in lines:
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
    print("PASS handoff-compare: outline and pins equal, models within 1% or 0.5, constraints equal, "
          "netlist changed only on the touched nets, other nets' parasitics only in capacitance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
