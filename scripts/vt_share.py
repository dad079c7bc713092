#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def def_masters(stream):
    inside = False
    ended = False
    text = []
    for line in stream:
        if re.match(r"\s*COMPONENTS\s+\d+", line):
            inside = True
        elif re.match(r"\s*END\s+COMPONENTS", line):
            ended = inside
            break
        elif inside:
            text.append(line)
    if not ended:
        raise ValueError("no complete COMPONENTS section")
    for statement in "".join(text).split(";"):
        match = re.match(r"\s*-\s+\S+\s+(\S+)", statement)
        if match:
            yield match.group(1)


def verilog_masters(stream):
    text = re.sub(r"//[^\n]*", "", stream.read())
    if not re.search(r"\bendmodule\b", text):
        raise ValueError("no endmodule")
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Cell counts and shares by threshold voltage.")
    parser.add_argument("design", help="placed or routed DEF, or netlist (.v)")
    parser.add_argument("--max-slvt", type=float, required=True, help="limit in percent")
    arguments = parser.parse_args()

    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    others = 0
    try:
        with open_text(arguments.design) as stream:
            is_def = re.search(r"\.def(\.gz)?$", arguments.design) is not None
            masters = def_masters(stream) if is_def else verilog_masters(stream)
            for master in masters:
                flavour = FLAVOUR.search(master)
                if PHYSICAL.match(master):
                    physical += 1
                elif flavour:
                    counts[flavour.group(1)] += 1
                else:
                    others += 1
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL check-vt: cannot read {arguments.design}: {error}")
        return 1

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL check-vt: no standard cells in {arguments.design}")
        return 1

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in ("L", "R", "SL"):
        print(f"{NAMES[flavour]:8} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.1f}%")
    print(f"{'total':8} {total:8d}")
    print(f"not counted: {physical} tap, filler and decap cells, {others} macros and other cells")

    share = 100.0 * counts["SL"] / total
    figures = ", ".join(f"{NAMES[flavour]} {counts[flavour]} ({100.0 * counts[flavour] / total:.1f}%)"
                        for flavour in ("L", "R", "SL"))
    verdict = "PASS" if share <= arguments.max_slvt else "FAIL"
    print(f"{verdict} check-vt: SLVT {share:.1f}% of {total} standard cells, limit {arguments.max_slvt:g}% ({figures})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
