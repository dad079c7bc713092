#!/usr/bin/env python3
"""Write copies of another outline's hand-off views, each with one fault that
scripts/handoff_compare.py --other-outline must refuse against the tall outline's views.

    python3 tests/cases/handoff_wide_faults.py VIEWS STEM FOLDER DESIGN

Each case is a folder of links to the views, with one view rewritten or left out: a port
of the abstract renamed, a bus of the netlist one bit narrower, an output of the SS
functional model turned into an input, a line added to the functional constraints, the
functional west input budget set to 540 ps, the TT shift model left out, and the abstract
cut short before its last pin ends. The folder clean links every view unchanged.
"""
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$.*?^\s*END\s+\1\s*$\n", re.M | re.S)


def case(folder, name, views, stem, changed=None, text=None, left_out=None):
    target = folder / name
    target.mkdir(parents=True, exist_ok=True)
    for view in sorted(views.glob(f"{stem}*")):
        if view.suffix not in (".lef", ".lib", ".sdc", ".v", ".spef") or view.name == left_out:
            continue
        path = target / view.name
        if view.name == changed:
            path.write_text(text)
        else:
            path.symlink_to(view.resolve())


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"'{old}' stands {text.count(old)} times in {where}")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    views, stem, folder, design = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3]), sys.argv[4]
    for suffix in (".lef", ".v", "_SS_func.lib", "_TT_shift.lib", "_func.sdc"):
        if not (views / f"{stem}{suffix}").is_file():
            sys.exit(f"no view {stem}{suffix} in {views}")
    case(folder, "clean", views, stem)

    # reg_ack is a single output pin, so the renamed port is one name gone and one new
    lef_name = f"{stem}.lef"
    lef = (views / lef_name).read_text()
    pin = next((found for found in PIN.finditer(lef) if found.group(1) == "reg_ack"), None)
    if pin is None:
        sys.exit(f"{lef_name} has no pin reg_ack")
    renamed = pin.group(0).replace("reg_ack", "reg_acknowledge")
    case(folder, "port_renamed", views, stem, lef_name, lef[:pin.start()] + renamed + lef[pin.end():])

    netlist_name = f"{stem}.v"
    netlist = (views / netlist_name).read_text()
    case(folder, "bus_narrowed", views, stem, netlist_name,
         replace_once(netlist, " input [8:0] ret_slot;", " input [7:0] ret_slot;", netlist_name))

    model_name = f"{stem}_SS_func.lib"
    model = (views / model_name).read_text()
    start = model.index('    pin("reg_ack") {')
    turned = replace_once(model[start:start + 200], "direction : output;", "direction : input;", f"reg_ack of {model_name}")
    case(folder, "direction_changed", views, stem, model_name, model[:start] + turned + model[start + 200:])

    sdc_name = f"{stem}_func.sdc"
    sdc = (views / sdc_name).read_text()
    case(folder, "constraint_added", views, stem, sdc_name, sdc + "set_max_transition 70 [current_design]\n")

    budget = "set_input_delay {*}$clk_edge -max $west_input_budget $west_inputs"
    case(folder, "budget_changed", views, stem, sdc_name,
         replace_once(sdc, budget, budget.replace("$west_input_budget", "540"), sdc_name))

    case(folder, "model_missing", views, stem, left_out=f"{stem}_TT_shift.lib")

    last = list(PIN.finditer(lef))[-1]
    case(folder, "cut_short", views, stem, lef_name, lef[:last.start() + len(last.group(0)) // 2])
    print(f"cases in {folder}: clean, port_renamed, bus_narrowed, direction_changed, constraint_added, budget_changed, "
          "model_missing, cut_short")


if __name__ == "__main__":
    main()
