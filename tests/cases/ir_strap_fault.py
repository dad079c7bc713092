"""Copy a final DEF without its M9 straps: the VDD and VSS pins go, and so do the
M9 stripes of the special nets, so the grid has no supply pins left."""

import re
import sys


def main(source, target):
    section = None
    pins_dropped = 0
    stripes_dropped = 0
    skipping = False
    lines = []
    with open(source) as stream:
        for line in stream:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("PINS", "SPECIALNETS", "NETS", "COMPONENTS"):
                section = word
            elif word == "END":
                section = None
            if section == "PINS":
                if line.startswith("    - "):
                    skipping = re.match(r"\s+- (VDD|VSS) \+ NET (VDD|VSS) ", line) is not None
                    pins_dropped += skipping
                if skipping:
                    continue
            if section == "SPECIALNETS" and re.match(r"\s+NEW M9 \d+ \+ SHAPE STRIPE ", line):
                stripes_dropped += 1
                continue
            lines.append(line)
    if pins_dropped != 2 or stripes_dropped == 0:
        sys.exit(f"ir_strap_fault: {source} gave {pins_dropped} supply pins and {stripes_dropped} M9 stripes")
    with open(target, "w") as stream:
        for line in lines:
            match = re.match(r"PINS (\d+) ;", line)
            if match:
                line = f"PINS {int(match.group(1)) - pins_dropped} ;\n"
            stream.write(line)
    print(f"ir_strap_fault: dropped the VDD and VSS pins and {stripes_dropped} M9 stripes")


if __name__ == "__main__":
    main(*sys.argv[1:])
