#!/usr/bin/env python3
"""Write copies of a release's hand-off views, each with one fault that
scripts/handoff_compare.py must refuse against the release below it.

    python3 tests/cases/handoff_release_faults.py VIEWS FOLDER DESIGN

Each case is a folder of links to the views, with one view rewritten: a signal pin of the
abstract moved by two pin pitches along its edge, a signal pin put on another layer, two
pins swapped in the abstract's order, the abstract made one site wider, a line added to
the functional constraints, and the functional west input budget set to 540 ps, which
belongs to no grade. The folder clean links every view unchanged.
"""
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$.*?^\s*END\s+\1\s*$\n", re.M | re.S)


def case(folder, name, views, changed=None, text=None):
    target = folder / name
    target.mkdir(parents=True, exist_ok=True)
    for view in sorted(views.iterdir()):
        if view.suffix not in (".lef", ".lib", ".sdc", ".v", ".spef"):
            continue
        path = target / view.name
        if view.name == changed:
            path.write_text(text)
        else:
            path.symlink_to(view.resolve())


def signal_pin(lef):
    """The first pin of the abstract that is a signal, with its text."""
    for found in PIN.finditer(lef):
        if re.search(r"\bUSE\s+SIGNAL\b", found.group(0)):
            return found
    sys.exit("the abstract has no signal pin")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    views, folder, design = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    lef_name = f"{design}.lef"
    lef = (views / lef_name).read_text()
    case(folder, "clean", views)

    # The pin keeps its edge: both coordinates across the edge move by the same amount,
    # so that the pin stays on the die's boundary and only its place changes.
    pin = signal_pin(lef)
    rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(0))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    if x1 - x0 > y1 - y0:
        moved = f"RECT {x0:.3f} {y0 + 0.96:.3f} {x1:.3f} {y1 + 0.96:.3f}"
    else:
        moved = f"RECT {x0 + 0.96:.3f} {y0:.3f} {x1 + 0.96:.3f} {y1:.3f}"
    text = pin.group(0).replace(rect.group(0), moved, 1)
    case(folder, "pin_moved", views, lef_name, lef[:pin.start()] + text + lef[pin.end():])

    layer = re.search(r"LAYER\s+M(\d)\b", pin.group(0))
    text = pin.group(0).replace(layer.group(0), f"LAYER M{int(layer.group(1)) + 2}", 1)
    case(folder, "pin_layer", views, lef_name, lef[:pin.start()] + text + lef[pin.end():])

    first, second = list(PIN.finditer(lef))[:2]
    swapped = lef[:first.start()] + second.group(0) + first.group(0) + lef[second.end():]
    if second.start() != first.end():
        sys.exit("the abstract's first two pins do not follow each other")
    case(folder, "pin_order", views, lef_name, swapped)

    size = re.search(r"^(\s*SIZE\s+)([\d.]+)(\s+BY\s+[\d.]+\s*;)", lef, re.M)
    wider = lef[:size.start(2)] + f"{float(size.group(2)) + 0.054:.3f}" + lef[size.end(2):]
    case(folder, "outline", views, lef_name, wider)

    sdc = (views / f"{design}_func.sdc").read_text()
    case(folder, "constraint_added", views, f"{design}_func.sdc", sdc + "set_max_transition 70 [current_design]\n")

    # a west input budget that no grade gives
    budget = "set_input_delay {*}$clk_edge -max $west_input_budget $west_inputs"
    if sdc.count(budget) != 1:
        sys.exit(f"'{budget}' stands {sdc.count(budget)} times in {design}_func.sdc")
    case(folder, "budget_changed", views, f"{design}_func.sdc", sdc.replace(budget, budget.replace("$west_input_budget", "540")))
    print(f"cases in {folder}: clean, pin_moved, pin_layer, pin_order, outline, constraint_added, budget_changed")


if __name__ == "__main__":
    main()
