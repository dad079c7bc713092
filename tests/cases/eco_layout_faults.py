#!/usr/bin/env python3
"""Write copies of a DEF with the faults that scripts/eco_compare.py must refuse.

    python3 tests/cases/eco_layout_faults.py DESIGN.def FOLDER

moved.def has one standard cell a site to the right, resized.def one cell of another
size, and held_layer.def an M5 wire added to a net.
"""
import re
import sys
from pathlib import Path

PLACED = re.compile(r"^(\s*-\s+(\S+)\s+)(\S+)(\s+\+\s+PLACED\s+\(\s*)(\d+)(\s+\d+\s*\).*)$")
SIZES = {"INVx2_ASAP7_75t_R": "INVx3_ASAP7_75t_R", "BUFx2_ASAP7_75t_R": "BUFx3_ASAP7_75t_R"}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, folder = Path(sys.argv[1]), Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    lines = source.read_text().splitlines(keepends=True)

    moved = list(lines)
    resized = list(lines)
    held = list(lines)
    done = set()
    section = None
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS") and not line.startswith(" "):
            section = words[0]
        found = PLACED.match(line) if section == "COMPONENTS" else None
        if found and found.group(3).startswith(("INV", "BUF", "NAND", "NOR", "AO", "OA")) and "moved" not in done:
            moved[index] = f"{found.group(1)}{found.group(3)}{found.group(4)}{int(found.group(5)) + 54}{found.group(6)}\n"
            done.add("moved")
            print(f"moved: {found.group(2)} one site to the right")
        elif found and found.group(3) in SIZES and "resized" not in done:
            resized[index] = f"{found.group(1)}{SIZES[found.group(3)]}{found.group(4)}{found.group(5)}{found.group(6)}\n"
            done.add("resized")
            print(f"resized: {found.group(2)} from {found.group(3)} to {SIZES[found.group(3)]}")
        if section == "NETS" and line.lstrip().startswith("- ") and "USE SIGNAL" in line and "held" not in done:
            name = words[1]
            held[index] = line.rstrip("\n").replace("+ USE SIGNAL", "+ USE SIGNAL + ROUTED M5 ( 50000 100000 ) ( 52000 * )", 1) + "\n"
            if held[index] == line:
                continue
            done.add("held")
            print(f"held_layer: an M5 wire added to net {name}")
    if done != {"moved", "resized", "held"}:
        sys.exit(f"{source}: no place found for {sorted({'moved', 'resized', 'held'} - done)}")
    (folder / "moved.def").write_text("".join(moved))
    (folder / "resized.def").write_text("".join(resized))
    (folder / "held_layer.def").write_text("".join(held))


if __name__ == "__main__":
    main()
