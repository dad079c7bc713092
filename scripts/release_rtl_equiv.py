#!/usr/bin/env python3
"""Proves two RTL versions equal at every point but the listed ones, in Yosys.

usage: release_rtl_equiv.py --reference DIR --head DIR --design design.json --points LIST --out DIR

Both RTLs are flattened with the macros and clock-gate cells as cut points, whose
inputs become outputs and whose outputs become inputs of the same name on both sides.
Each listed point is cut on both sides as well: a macro's input bus is no longer
compared, and a listed register's data input is driven from a new input. Every
remaining output, register and wire of the same name must then be proved equal. A
clock gate that only one side has gets the other side's ports as unused ones, since
the registers behind it must be read by listed points alone.
"""
import argparse, json, re, subprocess, sys
from pathlib import Path

RANGE = re.compile(r"\{(\d+)\.\.(\d+)\}")
STUBS = """(* blackbox *)
module fakeram7_64x256 (input clk, input ce_in, input we_in, input [5:0] addr_in, input [255:0] wd_in, output [255:0] rd_out);
endmodule
(* blackbox *)
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
"""


def fail(message):
    print(f"FAIL check-release-netlist: {message}")
    sys.exit(1)


def expand(point):
    match = RANGE.search(point)
    if not match:
        return [point]
    low, high = int(match.group(1)), int(match.group(2))
    return [p for value in range(low, high + 1) for p in expand(point[:match.start()] + str(value) + point[match.end():])]


def main():
    parser = argparse.ArgumentParser()
    for name in ("reference", "head", "design", "points", "out"):
        parser.add_argument(f"--{name}", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = json.load(open(args.design))["files"]
    for root in (args.reference, args.head):
        for name in files:
            if not (Path(root) / name).is_file():
                fail(f"no {name} under {root}")
    if not Path(args.points).is_file():
        fail(f"no list of points at {args.points}")

    # listed points, whole buses only
    buses, registers = {}, {}
    for number, line in enumerate(Path(args.points).read_text().splitlines(), 1):
        point = line.split("#")[0].strip()
        if not point:
            continue
        for single in expand(point):
            found = re.fullmatch(r"(.+)\[(\d+)\]\$_\w+_:data", single)
            if found:
                registers.setdefault(found.group(1), set()).add(int(found.group(2)))
                continue
            found = re.fullmatch(r"(.+\.\w+)\[(\d+)\]", single)
            if found:
                buses.setdefault(found.group(1), set()).add(int(found.group(2)))
                continue
            fail(f"line {number} of the list names {single}, which is neither a register's data pin nor a bit of an instance's bus")
    for name, bits in list(buses.items()) + list(registers.items()):
        if bits != set(range(max(bits) + 1)):
            fail(f"{name} is listed in part; only whole buses are cut here")

    (out / "stubs.v").write_text(STUBS)
    width = {name: max(bits) + 1 for name, bits in registers.items()}
    def read_sides(alone):
        script = []
        for side, root in (("gold", args.reference), ("gate", args.head)):
            sources = " ".join(str(Path(root) / name) for name in files)
            script += [f"read_verilog -lib {out / 'stubs.v'}",
                       f"read_slang --top rrob --ignore-assertions {sources}",
                       "prep -top rrob", "flatten", "expose -evert t:fakeram7_64x256 t:ICGx2_ASAP7_75t_L", "async2sync"]
            for bus in sorted(buses):
                script.append(f"select -assert-count 1 w:{bus}")
                script.append(f"delete -port w:{bus}")
            for register in sorted(registers):
                script.append(f"select -assert-count 1 c:$driver${register}")
                script.append(f"add -input listed_{register.replace('.', '_')} {width[register]}")
                script.append(f"connect -port $driver${register} D listed_{register.replace('.', '_')}")
            script.append("opt_clean")
            # a clock gate that one side alone has may clock nothing that is still compared
            for name in alone.get(side, []):
                script.append(f"select -assert-none w:{name} %co1 c:* %i")
            script += [f"rename rrob {side}", f"tee -o {out / (side + '_ports.txt')} select -list {side}/x:*",
                       f"design -stash {side}"]
        return script + ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate"]

    script = read_sides({})
    (out / "compare.ys").write_text("\n".join(script) + "\n")
    ports = {}
    # first pass: the two sides' ports, to give each the other's clock-gate ports
    result = subprocess.run(["yosys", "-q", "-l", str(out / "ports.log"), "-s", str(out / "compare.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        errors = [line for line in (out / "ports.log").read_text().splitlines() if line.startswith("ERROR")] if (out / "ports.log").exists() else []
        fail(f"the RTL could not be read: {errors[-1] if errors else 'see ' + str(out / 'ports.log')}")
    for side in ("gold", "gate"):
        ports[side] = set(line.strip().split("/", 1)[-1] for line in (out / f"{side}_ports.txt").read_text().splitlines() if line.strip())
    extra, added, alone = [], set(), {}
    for side, other in (("gold", "gate"), ("gate", "gold")):
        missing = sorted(ports[other] - ports[side])
        for name in missing:
            if ".u_icg." not in name:
                fail(f"the {other} has port {name}, which the {side} lacks and which is no clock-gate pin")
            kind = "-input" if name.endswith(".GCLK") else "-output"
            extra += [f"cd {side}", f"add {kind} {name} 1"]
            added.add(name)
            if name.endswith(".GCLK"):
                alone.setdefault(other, []).append(name)
    script = read_sides(alone) + extra + ["cd", "equiv_make gold gate equiv", "hierarchy -top equiv", "equiv_simple", "equiv_induct",
                       f"tee -o {out / 'status.txt'} equiv_status"]
    (out / "compare.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "compare.log"), "-s", str(out / "compare.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the comparison stopped, see {out / 'compare.log'}: {result.stderr.strip().splitlines()[-1] if result.stderr.strip() else 'no message'}")
    status = (out / "status.txt").read_text()
    total = re.search(r"Found (\d+) \$equiv cells", status)
    unproven = re.findall(r"Unproven \$equiv \S+: (\S+) (\S+)", status)
    gates = [pair for pair in unproven if pair[0].lstrip("\\").removesuffix("_gold") in added]
    others = [pair for pair in unproven if pair not in gates]
    if not total:
        fail(f"no count of equivalences in {out / 'status.txt'}")
    if others:
        names = ", ".join(pair[0].lstrip("\\").removesuffix("_gold") for pair in others[:4])
        fail(f"{len(others)} points not proved equal and not listed: {names}{' and more' if len(others) > 4 else ''}")
    cut = len(buses) + len(registers)
    print(f"PASS check-release-netlist: {int(total.group(1)) - len(gates)} points of {args.head} proved equal to those of "
          f"{args.reference}, with {cut} listed buses and registers cut ({sum(len(b) for b in buses.values()) + sum(len(b) for b in registers.values())} bits) "
          f"and {len(gates)} pins of clock gates that one side alone has left out")


if __name__ == "__main__":
    main()
