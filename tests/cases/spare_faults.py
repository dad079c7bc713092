#!/usr/bin/env python3
"""Write faulty copies of a DEF with spare cells, for the spare check to refuse.

    python3 tests/cases/spare_faults.py DESIGN.def FOLDER

logic_net.def has a spare input moved from its tie onto a logic net,
open_output.def a spare output joined to a logic net, tied_clock.def a spare
flip-flop's clock pin moved onto a tie net, off_chain.def a spare flip-flop's scan
input moved from its chain onto a tie net, and no_cluster.def every cell and tie net
of one cluster taken out.
"""

import re
import sys
from pathlib import Path

MOVED_INPUT = ("spare_w4_nand2_0", "A")
USED_OUTPUT = ("spare_w4_inv_0", "Y")
MOVED_CLOCK = ("spare_w4_sdfh_0", "CLK")
MOVED_SCAN_INPUT = ("spare_w4_sdfh_1", "SI")
TIE_NET = "spare_w4_low_0"
REMOVED_CLUSTER = "w4"


# a pin taken off its net, if it has one, and put on the named net or else on the
# first logic net that has a driver
def moved_pin(lines, inst, pin, target=None):
    token = re.compile(rf"\(\s*{inst}\s+{pin}\s*\)\s?")
    inside = removed = added = False
    result = []
    for line in lines:
        if re.match(r"\s*NETS\s+\d+", line):
            inside = True
        elif re.match(r"\s*END\s+NETS", line):
            inside = False
        if inside and not removed and token.search(line):
            line = token.sub("", line, count=1)
            removed = True
        found = re.match(r"(\s*-\s+(\S+)\s)(.*)$", line, re.S) if inside and not added else None
        if found and (found.group(2) == target if target else
                      not found.group(2).startswith("spare_") and re.search(r"\(\s*\S+\s+(Y|QN)\s*\)", found.group(3))):
            line = f"{found.group(1)}( {inst} {pin} ) {found.group(3)}"
            added = True
        result.append(line)
    if not added:
        raise ValueError(f"no net found for {inst}/{pin}")
    return result, removed


def removed_cluster(lines):
    prefix = f"spare_{REMOVED_CLUSTER}_"
    token = re.compile(rf"\(\s*{prefix}\S+\s+\S+\s*\)\s?")
    section = None
    skipping = False
    counts = {"COMPONENTS": 0, "NETS": 0}
    result = []
    for line in lines:
        header = re.match(r"\s*(COMPONENTS|NETS)\s+(\d+)\s*;", line)
        if header:
            section = header.group(1)
        elif re.match(r"\s*END\s+(COMPONENTS|NETS)", line):
            section = None
        if section and not header:
            if re.match(rf"\s*-\s+{prefix}", line):
                skipping = True
                counts[section] += 1
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            if section == "NETS":
                line = token.sub("", line)
        result.append(line)
    if not counts["COMPONENTS"]:
        raise ValueError(f"no cell of cluster {REMOVED_CLUSTER}")
    text = "".join(result)
    for section, count in counts.items():
        text = re.sub(rf"^(\s*{section}\s+)(\d+)", lambda found: f"{found.group(1)}{int(found.group(2)) - count}", text, count=1, flags=re.M)
    return text


def main():
    source, folder = Path(sys.argv[1]), Path(sys.argv[2])
    lines = source.read_text().splitlines(keepends=True)
    folder.mkdir(parents=True, exist_ok=True)
    cases = {
        "logic_net": (MOVED_INPUT, None, True),
        "open_output": (USED_OUTPUT, None, False),
        "tied_clock": (MOVED_CLOCK, TIE_NET, True),
        "off_chain": (MOVED_SCAN_INPUT, TIE_NET, True),
    }
    for case, ((inst, pin), target, on_a_net) in cases.items():
        result, removed = moved_pin(lines, inst, pin, target)
        if removed != on_a_net:
            raise ValueError(f"{inst}/{pin} is {'not ' if on_a_net else ''}on a net in {source}")
        (folder / f"{case}.def").write_text("".join(result))
        print(f"wrote {folder}/{case}.def: {inst}/{pin} moved onto {target or 'a logic net'}")
    (folder / "no_cluster.def").write_text(removed_cluster(lines))
    print(f"wrote {folder}/no_cluster.def: cluster {REMOVED_CLUSTER} removed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"cannot write the faulty copies: {error}")
        sys.exit(2)
