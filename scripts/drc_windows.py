#!/usr/bin/env python3
"""Places the DRC clips of sign-off runs in the die's windows and counts the windows covered.

Usage:
  drc_windows.py place [--gds GDS] [--table FILE] [--check] RUN_FOLDER...
  drc_windows.py report --table FILE... --gds GDS [--release 1.3] [--recorded SEED,...] [--out FILE]
                        [--seeds-out FILE] [--windows-out FILE]
  drc_windows.py summary --table FILE RUN

place reads RUN_FOLDER/drc/window*.gds of each run and writes one line a run to the
table, replacing an earlier line of the same run. A folder under scratch/ holds the
clips of a run stopped once they were written, and is named clips-seedN. report reads
the tables and lists the windows of each run, those checked and those left, and
the seeds drawn and not run in the order that covers the most windows first.
summary gives the line of one run, with the windows that it adds to the runs
above it in its table.
"""
import argparse
import fcntl
import glob
import json
import math
import os
import re
import sys
from itertools import product

import klayout.db as db

# The sign-off cuts the die into windows of about 10 um, as many as cover it in each
# direction: 16 by 24 on the tall die, 24 by 16 on the wide one. The die is read from
# the layout's die layer.
DIE_WIDTH = DIE_HEIGHT = WIDTH = HEIGHT = None
COLUMNS = ROWS = None
WINDOW = 10.0

# The sign-off clips each window with a margin of 0.6 um and keeps whole every shape
# that touches it. It also adds the tap cell placed nearest to the window's centre,
# which may lie several windows away, so shapes inside tap cells are not used here.
MARGIN = 0.6
TOLERANCE = 0.02
DIE_LAYER = (235, 0)


def set_die(width, height):
    global DIE_WIDTH, DIE_HEIGHT, COLUMNS, ROWS, WIDTH, HEIGHT
    DIE_WIDTH, DIE_HEIGHT = width, height
    COLUMNS, ROWS = math.ceil(width / WINDOW - 1e-6), math.ceil(height / WINDOW - 1e-6)
    WIDTH, HEIGHT = width / COLUMNS, height / ROWS


def read_die(path):
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.layer_map.map(db.LayerInfo(*DIE_LAYER), 0)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    index = layout.find_layer(*DIE_LAYER)
    box = layout.top_cell().dbbox_per_layer(index) if index is not None else db.DBox()
    if box.empty() or box.left != 0 or box.bottom != 0:
        raise ValueError(f"{path}: no die from the origin on layer {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    set_die(box.width(), box.height())


def die_box(column, row, margin=0.0):
    return db.DBox(column * WIDTH - margin, row * HEIGHT - margin,
                   (column + 1) * WIDTH + margin, (row + 1) * HEIGHT + margin)


class Layout:
    def __init__(self, path):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.top_cell()
        read_die(path)
        self.taps = db.Region()
        for instance in self.top.each_inst():
            if instance.cell.name.startswith("TAPCELL"):
                self.taps.insert(instance.bbox())
        self.taps.merged_semantics = False
        if self.taps.is_empty():
            raise ValueError(f"{path}: no tap cells")

    def inside(self, key, box):
        index = self.layout.find_layer(*key)
        if index is None:
            return db.Region()
        region = db.Region(self.top.begin_shapes_rec_touching(index, box))
        return region.inside(db.Region(box.to_itype(self.layout.dbu)))


# Cell outlines and the metal from M4 up are enough to place a clip, and reading
# them alone is about ten times faster than reading the whole clip.
PLACING_LAYERS = [(100, 0), (40, 0), (45, 0), (50, 0), (55, 0), (60, 0), (65, 0), (70, 0), (75, 0), (80, 0),
                  (85, 0), (90, 0)]


def read_clip(path, layout, keys=None):
    options = db.LoadLayoutOptions()
    if keys:
        options.layer_map = db.LayerMap()
        for number, (layer, datatype) in enumerate(keys):
            options.layer_map.map(db.LayerInfo(layer, datatype), number)
        options.create_other_layers = False
    clip = db.Layout()
    clip.read(path, options)
    if abs(clip.dbu - layout.layout.dbu) > 1e-12:
        raise ValueError(f"{path}: database unit {clip.dbu}, the layout's is {layout.layout.dbu}")
    if len(clip.top_cells()) != 1:
        raise ValueError(f"{path}: {len(clip.top_cells())} top cells")
    layers = {}
    for index in clip.layer_indexes():
        info = clip.get_info(index)
        if (info.layer, info.datatype) != DIE_LAYER:
            layers[(info.layer, info.datatype)] = index
    return clip, clip.top_cell(), layers


def place(path, layout, check=False):
    clip, top, layers = read_clip(path, layout, PLACING_LAYERS)
    least_right = least_top = float("inf")
    most_left = most_bottom = float("-inf")
    for index in layers.values():
        shapes = db.Region(top.begin_shapes_rec(index))
        shapes.merged_semantics = False
        for polygon in shapes.not_inside(layout.taps).each():
            box = polygon.bbox()
            least_right, most_left = min(least_right, box.right), max(most_left, box.left)
            least_top, most_bottom = min(least_top, box.top), max(most_bottom, box.bottom)
    if least_right == float("inf"):
        raise ValueError(f"{path}: no shapes besides taps")
    least_right, most_left, least_top, most_bottom = (
        value * clip.dbu for value in (least_right, most_left, least_top, most_bottom))

    candidates = []
    for column, row in product(range(COLUMNS), range(ROWS)):
        window = die_box(column, row, MARGIN + TOLERANCE)
        if window.left <= least_right and window.right >= most_left \
                and window.bottom <= least_top and window.top >= most_bottom:
            candidates.append((column, row))
    if len(candidates) != 1:
        raise ValueError(f"{path}: shapes fit {len(candidates)} windows {candidates}")
    column, row = candidates[0]
    if check:
        check_content(path, layout, column, row)
    return column, row


# every shape of the layout inside the window must be in the clip
def check_content(path, layout, column, row):
    clip, top, layers = read_clip(path, layout)
    core = die_box(column, row, -0.05)
    for key, index in layers.items():
        region = db.Region(top.begin_shapes_rec_touching(index, core))
        missing = layout.inside(key, core) - region
        if not missing.is_empty():
            raise ValueError(f"{path}: window ({column}, {row}) lacks {missing.count()} shapes of layer "
                             f"{key[0]}/{key[1]}")


def clip_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


def run_line(folder, layout, check=False):
    clips = sorted(glob.glob(f"{folder}/drc/window*.gds"), key=clip_number)
    if not clips:
        raise ValueError(f"{folder}: no drc/window*.gds")
    windows = [place(path, layout, check) for path in clips]
    if len(set(windows)) != len(windows):
        raise ValueError(f"{folder}: {len(windows)} clips in {len(set(windows))} windows")
    verdict, violations, stock, rules = "clips", "-", "-", "-"
    name = os.path.basename(os.path.normpath(folder))
    if "/scratch/" in os.path.abspath(folder):
        name = "clips-" + name
    elif os.path.exists(f"{folder}/report.json"):
        verdict, violations, stock, rules = summary(folder)
    else:
        raise ValueError(f"{folder}: no report.json; the clips of a stopped run belong under scratch/")
    cells = " ".join(f"{column},{row}" for column, row in windows)
    return name, "\t".join([name, verdict, violations, stock, rules, str(len(windows)), cells])


def summary(folder):
    data = json.load(open(f"{folder}/report.json"))
    check = data.get("checks", {}).get("drc")
    if not check or "status" not in check:
        raise ValueError(f"{folder}/report.json: no drc check")
    figures = data.get("figures", {})
    if "drc_stock_markers" not in figures or "drc_violations" not in figures:
        raise ValueError(f"{folder}/report.json: no drc figures")
    rules = set()
    for number, line in enumerate(open(f"{folder}/drc/violations.txt"), 1):
        fields = line.split()
        if len(fields) != 5:
            raise ValueError(f"{folder}/drc/violations.txt:{number}: unparsed line")
        rules.add(fields[0])
    failed = [item["name"] for item in check.get("items", []) if item.get("status") != "pass"]
    verdict = check["status"].upper() + (f" ({' '.join(failed)})" if failed else "")
    return verdict, str(figures["drc_violations"]), str(figures["drc_stock_markers"]), ",".join(sorted(rules))


def read_table(path):
    runs = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            raise ValueError(f"{path}:{number}: {len(fields)} fields, 7 expected")
        name, verdict, violations, stock, rules, count, cells = fields
        windows = [tuple(int(value) for value in cell.split(",")) for cell in cells.split()]
        if len(windows) != int(count):
            raise ValueError(f"{path}:{number}: {count} windows announced, {len(windows)} listed")
        runs[name] = (verdict, violations, stock, rules, windows)
    return runs


def command_place(arguments):
    layout = Layout(arguments.gds)
    for folder in arguments.runs:
        name, line = run_line(folder, layout, arguments.check)
        print(" ".join(line.split("\t")[:6]))
        if arguments.table:
            write_line(arguments.table, name, line)


# runs are placed while others go on, so the table is rewritten under a lock
def write_line(path, name, line):
    with open(path + ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        lines = {}
        if os.path.exists(path):
            for old in open(path):
                if old.strip() and not old.startswith("#"):
                    lines[old.split("\t", 1)[0]] = old.rstrip("\n")
        lines[name] = line
        with open(path + ".new", "w") as table:
            table.write("# run\tverdict\tjudged markers\tstock markers\tstock rules\twindows\t"
                        "column,row of each clip in order\n")
            table.write("".join(f"{value}\n" for value in lines.values()))
        os.replace(path + ".new", path)


def seed_of(name):
    return name[len("clips-seed"):] if name.startswith("clips-") else name[len("seed"):]


def grid_map(counts, covered):
    lines = [f"draws per window (row {ROWS - 1} at the top; # checked, digit or + seeds that drew it, . none):"]
    for row in reversed(range(ROWS)):
        cells = []
        for column in range(COLUMNS):
            count = counts.get((column, row), 0)
            cells.append("#" if (column, row) in covered else "." if count == 0 else str(count) if count < 10 else "+")
        lines.append(f"  row {row:2d}  {''.join(cells)}")
    return lines


# logic cells placed in each window, without fill, decaps, taps and macros
def logic_cells(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = {}
    for column, row in product(range(COLUMNS), range(ROWS)):
        count = 0
        for instance in top.each_overlapping_inst(die_box(column, row)):
            name = instance.cell.name
            if "_ASAP7_" in name and not name.startswith(("FILLER", "DECAP", "TAPCELL")):
                count += 1
        counts[(column, row)] = count
    return counts


# How often each class of window was drawn. If every window of a class were drawn at
# the class's mean rate p, (1 - p) ** seeds of them would be expected never drawn;
# windows of unequal rates give more.
def draw_classes(draws, cells):
    seeds = len(draws)
    classes = [("no logic cells", 0, 0), ("1 to 99 logic cells", 1, 99), ("100 or more logic cells", 100, 10 ** 9)]
    lines = [f"draws by class of window, {seeds} seeds:"]
    for label, least, most in classes:
        members = [window for window, count in cells.items() if least <= count <= most]
        if not members:
            continue
        drawn = sum(1 for windows in draws.values() for window in windows if window in members)
        rate = drawn / len(members) / seeds
        never = sum(1 for window in members if not any(window in windows for windows in draws.values()))
        expected = len(members) * (1 - rate) ** seeds
        lines.append(f"  {label}: {len(members)} windows, {drawn} draws, {rate:.3f} a window and seed, "
                     f"{never} never drawn, {expected:.1f} expected at the mean rate")
    return lines


def read_tables(paths):
    runs = {}
    for path in paths:
        for name, entry in read_table(path).items():
            if name in runs and runs[name] != entry:
                raise ValueError(f"{path}: {name} differs from its line in an earlier table")
            runs[name] = entry
    return runs


def run_summary(runs, name):
    verdict, violations, stock, rules, windows = runs[name]
    covered = set()
    for other in runs:
        if other == name:
            break
        if not other.startswith("clips-"):
            covered |= set(runs[other][4])
    new = set(windows) - covered
    count = len(rules.split(",")) if rules != "-" else 0
    return (f"{name}: {verdict}, {violations} judged markers, {stock} stock markers in {count} rules, "
            f"{len(set(windows))} windows, {len(new)} new, {len(covered | set(windows))} in all")


def command_summary(arguments):
    runs = read_table(arguments.table)
    if arguments.run not in runs:
        raise ValueError(f"{arguments.table}: no line of {arguments.run}")
    print(run_summary(runs, arguments.run))


def command_report(arguments):
    read_die(arguments.gds)
    runs = read_tables(arguments.table)
    recorded = arguments.recorded.split(",") if arguments.recorded else []
    full = [name for name in runs if not name.startswith("clips-")]
    draws = {seed_of(name): set(runs[name][4]) for name in runs}
    missing = [seed for seed in recorded if seed not in draws]
    if missing:
        sys.exit(f"{arguments.table}: no clips of the recorded seeds {', '.join(missing)}")
    for name in full:
        clips = f"clips-{name}"
        if clips in runs and set(runs[clips][4]) != set(runs[name][4]):
            sys.exit(f"{' '.join(arguments.table)}: {name} drew other windows than its clips")

    numbered = sorted(seed_of(name) for name in full if seed_of(name).isdigit())
    release = arguments.release
    recounted = (f" the runs of seeds {', '.join(recorded)} of release {release} recounted from clips of the same "
                 f"seeds," if recorded else "")
    ran = (f"the DRC runs of seeds {', '.join(map(str, sorted(map(int, numbered))))} on the release {release} "
           f"layout,{recounted} and " if numbered else "")
    lines = [f"# Written by scripts/drc_windows.py from {ran}the clips of {len(draws)} seeds"
             f"{'' if numbered else f' on the release {release} layout'}."]
    covered = set()
    if recorded:
        lines.append("recorded runs, windows from clips of the same seed:")
    for seed in recorded:
        new = draws[seed] - covered
        covered |= draws[seed]
        lines.append(f"  seed {seed}: {len(draws[seed])} windows, {len(new)} new, {len(covered)} in all")
    lines.append("runs:")
    for name in full:
        verdict, violations, stock, rules, windows = runs[name]
        new = set(windows) - covered
        covered |= set(windows)
        count = len(rules.split(",")) if rules != "-" else 0
        lines.append(f"  {name}: {verdict}, {violations} judged markers, {stock} stock markers in {count} rules, "
                     f"{len(set(windows))} windows, {len(new)} new, {len(covered)} in all")
    if not full:
        lines.append("  none")
    rules = sorted({rule for name in full for rule in runs[name][3].split(",") if rule != "-"})
    lines.append(f"stock rules with markers: {' '.join(rules) if full else 'no run yet'}")
    lines.append(f"windows checked: {len(covered)} of {COLUMNS * ROWS}")

    counts = {}
    for windows in draws.values():
        for window in windows:
            counts[window] = counts.get(window, 0) + 1
    everything = set(product(range(COLUMNS), range(ROWS)))
    never = everything - set(counts)
    lines.append(f"seeds drawn: {len(draws)} ({', '.join(sorted(draws, key=lambda seed: (not seed.isdigit(), int(seed) if seed.isdigit() else 0)))})")
    lines.append(f"windows never drawn: {len(never)}")
    lines.extend(grid_map(counts, covered))
    if arguments.gds:
        lines.extend(draw_classes(draws, logic_cells(arguments.gds)))

    left = everything - covered
    pool = {seed: windows for seed, windows in draws.items() if f"seed{seed}" not in runs and seed not in recorded}
    order = []
    reach = len(covered)
    while pool:
        best = max(sorted(pool), key=lambda seed: len(pool[seed] & left))
        if not pool[best] & left:
            break
        added = len(pool[best] & left)
        reach += added
        order.append((best, added, reach))
        left -= pool.pop(best)
    if order:
        lines.append("seeds drawn and not run, in greedy order (windows added, checked in all):")
        lines.extend(f"  seed {seed}: +{added}, {total}" for seed, added, total in order)
        lines.append(f"windows that the runs and the seeds above would leave: {len(left)}, never drawn {len(never)}")
    else:
        lines.append("seeds drawn and not run, in greedy order: none that adds a window")
    for column, row in sorted(everything - covered):
        box = die_box(column, row)
        state = "never drawn" if (column, row) in never else \
            f"drawn by {counts[(column, row)]} seed{'s' if counts[(column, row)] > 1 else ''}"
        lines.append(f"not checked: column {column}, row {row}, x {box.left:.1f} to {box.right:.1f} um, "
                     f"y {box.bottom:.1f} to {box.top:.1f} um, {state}")
    lines.append("windows of each seed, column,row in clip order:")
    for name in sorted(runs, key=lambda name: (seed_of(name) == "default", int(seed_of(name)) if seed_of(name).isdigit() else 0, name)):
        lines.append(f"  {name}: {' '.join(f'{column},{row}' for column, row in runs[name][4])}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        open(arguments.out, "w").write(text)
    else:
        sys.stdout.write(text)

    source = f"from {' and '.join(arguments.table)} on the release {release} layout"
    if arguments.seeds_out:
        with open(arguments.seeds_out, "w") as listing:
            listing.write(f"# Written by scripts/drc_windows.py report {source}: the seeds to run, in greedy order\n")
            listing.write("".join(f"{seed}\n" for seed, _, _ in order))
    if arguments.windows_out:
        with open(arguments.windows_out, "w") as listing:
            listing.write(f"# Written by scripts/drc_windows.py report {source}: column,row of each window that "
                          f"no run checked\n")
            listing.write("".join(f"{column},{row}\n" for column, row in sorted(everything - covered)))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    placing = commands.add_parser("place")
    placing.add_argument("--gds", default="build/flow/final/rrob.gds")
    placing.add_argument("--table")
    placing.add_argument("--check", action="store_true", help="also hold each clip's content to the layout")
    placing.add_argument("runs", nargs="+")
    reporting = commands.add_parser("report")
    reporting.add_argument("--table", required=True, action="append", help="samples and full runs; may be repeated")
    reporting.add_argument("--release", default="1.1")
    reporting.add_argument("--out")
    reporting.add_argument("--seeds-out", help="writes the seeds to run, one a line, in greedy order")
    reporting.add_argument("--windows-out", help="writes the windows that no run checked, one a line")
    reporting.add_argument("--gds", required=True, help="the layout, for its die and to class the windows by their logic cells")
    reporting.add_argument("--recorded", help="seeds of earlier runs, whose windows come from their clips")
    summarizing = commands.add_parser("summary")
    summarizing.add_argument("--table", required=True)
    summarizing.add_argument("run", help="the run's name in the table, such as seed26")
    arguments = parser.parse_args()
    try:
        {"place": command_place, "report": command_report, "summary": command_summary}[arguments.command](arguments)
    except ValueError as error:
        sys.exit(str(error))


if __name__ == "__main__":
    main()
