#!/usr/bin/env python3
"""Write copies of the synthesized netlist for the release netlist check.

    python3 tests/cases/eco_netlist_faults.py SYNTH.v FOLDER

renamed.v has release_enable's register under a name that release 1.4's final
netlist lacks, so that it has no partner. spare.v has a spare flip-flop added on
clk, its D on a tie cell and its output open, which nothing reads.
"""

import re
import sys
from pathlib import Path

RENAMED_FLOP = "u_regs.release_enable$_SDFFE_PP1P_"
NEW_NAME = "u_regs.release_enable_renamed"
SPARE = """  TIELOx1_ASAP7_75t_L spare_release_tielo (
    .L(spare_release_low)
  );
  DFFHQNx1_ASAP7_75t_R spare_release_dff (
    .CLK(clk),
    .D(spare_release_low)
  );
"""


def renamed(text):
    token = f"\\{RENAMED_FLOP} "
    if text.count(token) != 1:
        raise ValueError(f"{text.count(token)} instances named {RENAMED_FLOP}")
    print(f"renamed: {RENAMED_FLOP} as {NEW_NAME}")
    return text.replace(token, f"\\{NEW_NAME} ")


def spare(text):
    header = re.search(r"^module\s+\w+\s*\(.*?\);\n", text, re.M | re.S)
    end = text.rfind("endmodule")
    if not header or end < 0:
        raise ValueError("no module in the netlist")
    if not re.search(r"^\s*input\s+clk\s*;", text, re.M):
        raise ValueError("no input clk in the netlist")
    print("spare: spare_release_dff on clk, D on spare_release_tielo, QN open")
    text = text[:end] + SPARE + text[end:]
    return text[:header.end()] + "  wire spare_release_low;\n" + text[header.end():]


def main():
    source, folder = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    folder.mkdir(parents=True, exist_ok=True)
    for case, edit in (("renamed", renamed), ("spare", spare)):
        (folder / f"{case}.v").write_text(edit(text))
    print(f"wrote renamed.v and spare.v in {folder}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"cannot write the netlist copies: {error}")
        sys.exit(2)
