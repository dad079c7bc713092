#!/usr/bin/env python3
"""Write copies of a release's hand-off views, each with one fault that
scripts/handoff_compare.py must refuse.

    python3 tests/cases/handoff_release_faults.py VIEWS FOLDER DESIGN TOUCHED

Each case is a folder of links to the views, with one view rewritten: a pin of the
abstract moved, a delay of the SS model 10% longer, a line added to the func
constraints, a pin of an untouched net moved to another net, and a resistor of an
untouched net's SPEF doubled.
"""
import re
import sys
from pathlib import Path

VIEWS = ("{d}.lef", "{d}_SS.lib", "{d}_FF.lib", "{d}_func.sdc", "{d}_shift.sdc", "{d}.v", "{d}.spef")


def case(folder, name, views, design, changed, text):
    target = folder / name
    target.mkdir(parents=True, exist_ok=True)
    for pattern in VIEWS:
        view = pattern.format(d=design)
        path = target / view
        if path.exists() or path.is_symlink():
            path.unlink()
        if view == changed:
            path.write_text(text)
        else:
            path.symlink_to((views / view).resolve())


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    views, folder, design, touched = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], Path(sys.argv[4])
    touched = {line.split()[0] for line in touched.read_text().splitlines() if line.strip() and not line.startswith("#")}

    lef = (views / f"{design}.lef").read_text()
    moved = re.sub(r"(PIN\s+\S+.*?RECT\s+)(-?[\d.]+)", lambda found: f"{found.group(1)}{float(found.group(2)) + 0.048:.3f}", lef, count=1, flags=re.S)
    case(folder, "lef_pin", views, design, f"{design}.lef", moved)

    model = (views / f"{design}_SS.lib").read_text()
    found = re.search(r"(cell_rise.*?values\s*\(\s*\"\s*)([\d.]+)", model, re.S)
    longer = model[:found.start(2)] + f"{float(found.group(2)) * 1.1:.6f}" + model[found.end(2):]
    case(folder, "model", views, design, f"{design}_SS.lib", longer)

    sdc = (views / f"{design}_func.sdc").read_text()
    case(folder, "sdc", views, design, f"{design}_func.sdc", sdc + "set_max_transition 70 [current_design]\n")

    netlist = (views / f"{design}.v").read_text()
    connections = list(re.finditer(r"\.A\(([^()\s]+)\s*\)", netlist))
    first = next(item for item in connections if item.group(1) not in touched)
    second = next(item for item in connections if item.group(1) not in touched and item.group(1) != first.group(1))
    rewired = netlist[:first.start(1)] + second.group(1) + netlist[first.end(1):]
    case(folder, "netlist", views, design, f"{design}.v", rewired)

    spef = (views / f"{design}.spef").read_text()
    found = re.search(r"^\*RES\s*\n\s*\d+\s+\S+\s+\S+\s+([\d.eE+-]+)", spef, re.M)
    doubled = spef[:found.start(1)] + f"{2 * float(found.group(1)):g}" + spef[found.end(1):]
    case(folder, "spef", views, design, f"{design}.spef", doubled)
    print(f"cases in {folder}: lef_pin, model, sdc, netlist, spef")


if __name__ == "__main__":
    main()
