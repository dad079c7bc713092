#!/usr/bin/env python3
"""Writes merged mode SDCs with known faults for the hand-off SDC check, one folder a case.

    python3 tests/cases/handoff_sdc_faults.py FOLDER STEM

Every case starts from the grade's committed constraints (STEM is rrob_1g for
constraints/rrob_1g_func.sdc and rrob_1g_shift.sdc) with their parts merged in, written
under the design's names as the hand-off has them. The folder clean holds that merge
unchanged; each other folder holds it with one fault. The faulty values, a west input
budget of 540 ps and a clk period of 1100 ps, belong to no grade.
"""
import pathlib
import re
import sys

DESIGN = "rrob"
MODES = ("func", "shift")
CONSTRAINTS = pathlib.Path(__file__).resolve().parents[2] / "constraints"
SOURCE = re.compile(r"^\s*source \[file join \$constraints (\S+)\]\s*$")

# case: mode, text in the merged file, its replacement
FAULTS = {
    "input_delay": ("func", "set_input_delay {*}$clk_edge -max $west_input_budget $west_inputs",
                    "set_input_delay {*}$clk_edge -max 540 $west_inputs"),
    "exception_dropped": ("func", "set_false_path -to [get_ports {scan_out[*]}]\n", ""),
    "derate_at_fast": ("shift", 'set aging [expr {$corner_role eq "fast" ? 0.0 : 0.04}]', "set aging 0.04"),
    "typical_as_fast": ("func", "TT typical TC typical", "TT fast TC typical"),
    "clock_period": ("func", "create_clock -name clk -period $clk_period [get_ports clk]",
                     "create_clock -name clk -period 1100 [get_ports clk]"),
    "case_value": ("func", "set_case_analysis 0 [get_ports scan_en]", "set_case_analysis 1 [get_ports scan_en]"),
    "multicycle_added": ("func", "set_false_path -to [get_ports {scan_out[*]}]\n",
                         "set_false_path -to [get_ports {scan_out[*]}]\n"
                         "set_multicycle_path -setup 2 -from [get_clocks reg_clk] -to [get_clocks clk]\n"),
}


def merge(path):
    lines = []
    for line in path.read_text().splitlines():
        if line.startswith("set constraints [file dirname"):
            continue
        match = SOURCE.match(line)
        if match:
            if lines and lines[-1] != "":
                lines.append("")
            lines.append(f"# {match.group(1)}")
            lines.extend(merge(path.parent / match.group(1)).splitlines())
        else:
            lines.append(line)
    return "\n".join(lines).lstrip("\n") + "\n"


def write(folder, texts):
    folder.mkdir(parents=True, exist_ok=True)
    for mode, text in texts.items():
        (folder / f"{DESIGN}_{mode}.sdc").write_text(text)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    out, stem = pathlib.Path(sys.argv[1]), sys.argv[2]
    clean = {mode: merge(CONSTRAINTS / f"{stem}_{mode}.sdc") for mode in MODES}
    for mode, text in clean.items():
        if "$constraints" in text:
            sys.exit(f"{mode}: a part is still named by its folder after the merge")
    write(out / "clean", clean)

    # each text must stand exactly once, so that a change in the constraints stops here
    for case, (mode, old, new) in FAULTS.items():
        count = clean[mode].count(old)
        if count != 1:
            sys.exit(f"{case}: '{old.strip()}' stands {count} times in the merged {mode} constraints")
        write(out / case, {**clean, mode: clean[mode].replace(old, new)})

    # a file cut short inside the corner's block, which the timer can't read
    text = clean["shift"]
    cut = text.index("if {$corner_role ni")
    write(out / "cut_short", {**clean, "shift": text[:cut + 40] + "\n"})

    # the functional file left out
    write(out / "missing", {"shift": clean["shift"]})


if __name__ == "__main__":
    main()
