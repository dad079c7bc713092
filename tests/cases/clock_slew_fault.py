#!/usr/bin/env python3
"""Writes the bad inputs of the clock slew check into a folder.

    python3 tests/cases/clock_slew_fault.py FOLDER GRADE

The constraints take the clk period of GRADE (1g or 900m) from constraints/rrob_grades.tcl.
"""
import pathlib
import sys

FLOPS = 48
DESIGN = "clock_slew_fault"
CONSTRAINTS = pathlib.Path(__file__).resolve().parents[2] / "constraints"

# Clock nets, each a driver and then its loads in order along the wire. Behind the
# gate one BUFx2 drives 48 flip-flops, so the last clock pin of the chain is far over
# 50 ps at SS and the check must name it. The weak buffer's name has brackets, as the
# flow's flattened instances do, which the timer escapes in its lists.
def clock_nets(flops=FLOPS):
        return {
        "clk": ["*P clk", "root:A"],
        "clk_root": ["root:Y", "gate:CLK", "sram_buffer:A"],
        "clk_gated": ["gate:GCLK", "weak[0]:A"],
        "clk_weak": ["weak[0]:Y"] + [f"ff_{index:02d}:CLK" for index in range(flops)],
        "clk_sram": ["sram_buffer:Y", "sram:clk"],
        "reg_clk": ["*P reg_clk", "reg_buffer:A"],
        "reg_clk_leaf": ["reg_buffer:Y", "reg_ff:CLK"],
    }
WIRE_CAP_FF = 1.0

# In the calculator case four flip-flops hang on a stronger buffer and pass, and the SRAM's
# clock runs over a long thin wire: about 47 ps with the timer's default calculator and
# about 53 ps with Arnoldi, so only the second reading fails.
SRAM_WIRE = (600.0, 8.0)
SEGMENT_OHM = 100.0


def netlist(weak_cell="BUFx2_ASAP7_75t_R", flops=FLOPS):
    nets = clock_nets(flops)
    lines = [
        "// Written by tests/cases/clock_slew_fault.py for the clock slew check.",
        f"module {DESIGN} (clk, reg_clk, d, enable, scan_en);",
        "  input clk, reg_clk, d, enable, scan_en;",
        "  wire " + ", ".join(name for name in nets if name not in ("clk", "reg_clk")) + ";",
        "  BUFx16f_ASAP7_75t_L root (.A(clk), .Y(clk_root));",
        "  ICGx2_ASAP7_75t_L gate (.CLK(clk_root), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));",
        f"  {weak_cell} \\weak[0]  (.A(clk_gated), .Y(clk_weak));",
    ]
    for index in range(flops):
        lines.append(f"  DFFHQNx1_ASAP7_75t_R ff_{index:02d} (.CLK(clk_weak), .D(d), .QN());")
    lines += [
        "  BUFx12f_ASAP7_75t_L sram_buffer (.A(clk_root), .Y(clk_sram));",
        "  fakeram7_64x256 sram (.clk(clk_sram), .ce_in(1'b0), .we_in(1'b0));",
        "  BUFx4_ASAP7_75t_L reg_buffer (.A(reg_clk), .Y(reg_clk_leaf));",
        "  DFFHQNx1_ASAP7_75t_R reg_ff (.CLK(reg_clk_leaf), .D(d), .QN());",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def node(pin):
    name = pin.split()[-1]
    for character in "[].":
        name = name.replace(character, "\\" + character)
    return name


def spef(left_out=(), segments=None, flops=FLOPS):
    segments = segments or {}
    lines = [
        '*SPEF "ieee 1481-1999"',
        f'*DESIGN "{DESIGN}"',
        '*DATE ""',
        '*VENDOR ""',
        '*PROGRAM "tests/cases/clock_slew_fault.py"',
        '*VERSION ""',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER []",
        "*T_UNIT 1 NS",
        "*C_UNIT 1 FF",
        "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY",
        "",
    ]
    for net, pins in clock_nets(flops).items():
        if net in left_out:
            continue
        driver, loads = pins[0], pins[1:]
        if net in segments:
            lines += resistive_net(net, pins, *segments[net])
            continue
        lines.append(f"*D_NET {net} {WIRE_CAP_FF * len(pins):g}")
        lines.append("*CONN")
        for pin in pins:
            if pin.startswith("*P"):
                direction = "I" if pin is driver else "O"
                lines.append(f"*P {node(pin)} {direction}")
            else:
                lines.append(f"*I {node(pin)} {'O' if pin is driver else 'I'}")
        lines.append("*CAP")
        for index, pin in enumerate(pins, 1):
            lines.append(f"{index} {node(pin)} {WIRE_CAP_FF:g}")
        lines.append("*RES")
        for index, (first, second) in enumerate(zip(pins, pins[1:]), 1):
            lines.append(f"{index} {node(first)} {node(second)} {SEGMENT_OHM:g}")
        lines.append("*END")
        lines.append("")
    return "\n".join(lines)


def resistive_net(net, pins, ohm, farad_ff, count=10):
    driver, load = pins
    nodes = [node(driver)] + [f"{net}:{index}" for index in range(1, count)] + [node(load)]
    lines = [f"*D_NET {net} {farad_ff:g}", "*CONN", f"*I {node(driver)} O", f"*I {node(load)} I", "*CAP"]
    lines += [f"{index} {name} {farad_ff / len(nodes):g}" for index, name in enumerate(nodes, 1)]
    lines.append("*RES")
    lines += [f"{index} {first} {second} {ohm / count:g}" for index, (first, second) in enumerate(zip(nodes, nodes[1:]), 1)]
    return lines + ["*END", ""]


def constraints(grade):
    return "\n".join([
        "# Written by tests/cases/clock_slew_fault.py: the block's clocks and derates.",
        f"set grade {grade}",
        f"source {CONSTRAINTS / 'rrob_grades.tcl'}",
        "set clk_period $grade_period",
        "set reg_clk_period 10000",
        f"source {CONSTRAINTS / 'rrob_clocks.tcl'}",
        f"source {CONSTRAINTS / 'rrob_derates.tcl'}",
        "",
    ])


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, grade = pathlib.Path(sys.argv[1]), sys.argv[2]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{DESIGN}.v").write_text(netlist())
    (folder / f"{DESIGN}.spef").write_text(spef())
    (folder / f"{DESIGN}_bare.spef").write_text(spef(left_out=("clk_weak",)))
    (folder / f"{DESIGN}.sdc").write_text(constraints(grade))
    (folder / f"{DESIGN}_strong.v").write_text(netlist(weak_cell="BUFx8_ASAP7_75t_L", flops=4))
    (folder / f"{DESIGN}_long.spef").write_text(spef(segments={"clk_sram": SRAM_WIRE}, flops=4))


if __name__ == "__main__":
    main()
