#!/usr/bin/env python3
"""Write copies of release 1.1's final netlist for the ECO netlist check.

    python3 tests/cases/eco_netlist_faults.py FINAL.v FOLDER

hand_made.v has the change of release 1.2 made by hand with two spare cells:
intake_enable's D is taken off its AO221 and driven by a spare NOR2 of an
inverted copy of the AO221's output and the reset term on the AO221's C pin, so
that the reset loads 0. The check must pass it. swapped_pins.v is hand_made.v with
the A1 and B pins of an AO21 in u_alloc swapped, and moved_data.v is
hand_made.v with release_enable's D moved onto main_acknowledge's D net. The
check must refuse both.
"""

import re
import sys
from pathlib import Path

CHANGED_FLOP = "u_regs.intake_enable$"
SWAPPED_GATE = ("u_alloc.", "AO21x1_", "A1", "B")
MOVED_FLOP = "u_regs.release_enable$"
SOURCE_FLOP = "u_regs.main_acknowledge$"
NEW_NETS = ("eco_intake_term_n", "eco_intake_next")

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)\s*\)")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        for found in INSTANCE.finditer(text):
            name = found.group(2).strip().lstrip("\\")
            self.instances[name] = found

    def find(self, prefix):
        names = [name for name in self.instances if name.startswith(prefix)]
        if len(names) != 1:
            raise ValueError(f"{len(names)} instances match {prefix}*")
        return names[0]

    def cell(self, name):
        return self.instances[name].group(1)

    def pins(self, name):
        return {pin: net for pin, net in PIN.findall(self.instances[name].group(3))}

    def driver(self, net):
        for name in self.instances:
            if self.pins(name).get("Y") == net:
                return name
        raise ValueError(f"no cell drives {net.strip()}")


# every edit as (instance, pin, net); a pin that is not there yet is added
def edited(netlist, edits, new_nets=()):
    changes = {}
    for name, pin, net in edits:
        changes.setdefault(name, []).append((pin, net))
    pieces = []
    last = 0
    for found in sorted((netlist.instances[name] for name in changes), key=lambda found: found.start(3)):
        body = found.group(3)
        for pin, net in changes[found.group(2).strip().lstrip("\\")]:
            token = re.compile(rf"\.{pin}\((\\\S+ |[^()\s]+)\s*\)")
            if token.search(body):
                body = token.sub(lambda _: f".{pin}({net})", body, count=1)
            else:
                body = f"{body},\n    .{pin}({net})"
        pieces += [netlist.text[last:found.start(3)], body]
        last = found.end(3)
    text = "".join(pieces) + netlist.text[last:]
    if new_nets:
        first = INSTANCE.search(text).start()
        text = text[:first] + "".join(f" wire {net};\n" for net in new_nets) + text[first:]
    return text


def spare_pair(netlist):
    for name, found in netlist.instances.items():
        match = re.match(r"spare_(\w+?)_inv_\d+$", name)
        if match and "Y" not in netlist.pins(name):
            nor2 = [other for other in netlist.instances
                    if other.startswith(f"spare_{match.group(1)}_nor2_") and "Y" not in netlist.pins(other)]
            if nor2:
                return name, nor2[0]
    raise ValueError("no cluster with a free spare INV and NOR2")


def hand_made_edits(netlist):
    flop = netlist.find(CHANGED_FLOP)
    data = netlist.pins(flop)["D"]
    gate = netlist.driver(data)
    if not netlist.cell(gate).startswith("AO221"):
        raise ValueError(f"{flop}/D is driven by {gate} ({netlist.cell(gate)}), not an AO221")
    reset = netlist.pins(gate)["C"]
    inverter, nor2 = spare_pair(netlist)
    term, following = NEW_NETS
    print(f"hand_made: {flop} ({netlist.cell(flop)}) D {data.strip()} from {gate} ({netlist.cell(gate)}), "
          f"reset term {reset.strip()} on its C; spares {inverter} and {nor2}")
    return [(inverter, "A", data), (inverter, "Y", term),
            (nor2, "A", term), (nor2, "B", reset), (nor2, "Y", following),
            (flop, "D", following)]


def swapped_edits(netlist):
    prefix, cell, first, second = SWAPPED_GATE
    for name, found in netlist.instances.items():
        if name.startswith(prefix) and found.group(1).startswith(cell):
            pins = netlist.pins(name)
            if pins.get(first) and pins.get(second) and pins[first] != pins[second]:
                print(f"swapped_pins: {name} ({found.group(1)}) {first} {pins[first].strip()} and {second} {pins[second].strip()}")
                return [(name, first, pins[second]), (name, second, pins[first])]
    raise ValueError(f"no {cell} in {prefix} with distinct {first} and {second}")


def moved_edits(netlist):
    flop, source = netlist.find(MOVED_FLOP), netlist.find(SOURCE_FLOP)
    net = netlist.pins(source)["D"]
    print(f"moved_data: {flop} D {netlist.pins(flop)['D'].strip()} moved onto {net.strip()}, the D net of {source}")
    return [(flop, "D", net)]


def main():
    source, folder = Path(sys.argv[1]), Path(sys.argv[2])
    netlist = Netlist(source.read_text())
    folder.mkdir(parents=True, exist_ok=True)
    change = hand_made_edits(netlist)
    cases = {
        "hand_made": change,
        "swapped_pins": change + swapped_edits(netlist),
        "moved_data": change + moved_edits(netlist),
    }
    for case, edits in cases.items():
        (folder / f"{case}.v").write_text(edited(netlist, edits, NEW_NETS))
    print(f"wrote {', '.join(f'{case}.v' for case in cases)} in {folder}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"cannot write the netlist copies: {error}")
        sys.exit(2)
