#!/usr/bin/env python3
"""Write a copy of a final netlist with one gate changed, for the netlist check.

    python3 tests/cases/netlist_rtl_faults.py FINAL.v FOLDER

gate.v has the gate that drives the data pin of CTRL.INTAKE_EN's register swapped
for its dual (AO for OA, AND for OR, NAND for NOR), with the same pins.
"""

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
REGISTER = "u_regs.intake_enable$_SDFFE_PP0P_"
DUALS = (("AO", "OA"), ("OA", "AO"), ("AND", "OR"), ("OR", "AND"), ("NAND", "NOR"), ("NOR", "NAND"))


def data_net(text):
    for match in INSTANCE.finditer(text):
        if match.group(2).strip().lstrip("\\") == REGISTER:
            pin = re.search(r"\.D\(\s*(\\\S+ |[^()\s]+)\s*\)", match.group(3))
            if pin:
                return pin.group(1).strip()
    raise ValueError(f"no register {REGISTER} with a data pin")


def swapped(text):
    net = data_net(text)
    output = re.compile(rf"\.Y\(\s*{re.escape(net)}\s*\)")
    drivers = [match for match in INSTANCE.finditer(text) if output.search(match.group(3))]
    if len(drivers) != 1:
        raise ValueError(f"{len(drivers)} gates drive {net}")
    driver = drivers[0]
    cell = driver.group(1)
    for old, new in DUALS:
        if cell.startswith(old):
            dual = new + cell[len(old):]
            break
    else:
        raise ValueError(f"the gate {driver.group(2).strip()} on {net} is a {cell}, which has no dual here")
    print(f"gate: {driver.group(2).strip()} on {net} from {cell} to {dual}")
    return text[:driver.start(1)] + dual + text[driver.end(1):]


def main():
    source, folder = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "gate.v").write_text(swapped(text))
    print(f"wrote gate.v in {folder}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"netlist_rtl_faults.py: {error}")
        sys.exit(1)
