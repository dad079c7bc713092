#!/bin/bash
# eqcheck hook: a synthesized netlist of one release against the final netlist of
# another, through eco_equiv.sh, every compare point equal but those of the list POINTS
set -euo pipefail

make_dir=$PWD
work=$(realpath -m "$RESULTS_DIR")
rm -rf "$work" && mkdir -p "$work/as_is" "$work/freed" "$work/cut"

for side in "golden $GOLDEN" "candidate $CANDIDATE"; do
  set -- $side
  if [ ! -s "$2" ]; then
    echo "FAIL $CHECK_NAME: no $1 netlist at $2"; exit 1
  fi
done
if [ ! -f "$POINTS" ]; then
  echo "FAIL $CHECK_NAME: no list of points at $POINTS"; exit 1
fi

# Scan is stitched in the layout, so the synthesized netlist ties scan_out while the
# final one drives it from the chains. scan_out becomes a plain wire of both copies,
# as in equiv.sh. scan_en is held at 0, and the scan inputs are tied low as well, so
# that the chains and the spare flip-flops on them drop out of the comparison.
#
# A list line names one point, or many with ranges such as wd_in[{0..255}], each of
# which expands to its own point. A listed point is a register's data pin (name:data),
# an input pin of an instance, or one bit of a bus pin, such as a macro's clock or
# wd_in[3]. Each is cut by driving it from a new input of the same name on both sides,
# in copies that serve both the sweep and the proof.
python3 - "$GOLDEN" "$CANDIDATE" "$POINTS" "$work" 2> "$work/prepare.err" <<'PY' || { echo "FAIL $CHECK_NAME: the netlists could not be prepared: $(tail -n 1 "$work/prepare.err")"; exit 1; }
import itertools, re, sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
HEADER = re.compile(r"^module\s+\w+\s*\(", re.M)
SCAN_IN = re.compile(r"\.SI\((\\\S+ |[^()\s]+)\s*\)")
RANGE = re.compile(r"\{(\d+)\.\.(\d+)\}")
POINT = re.compile(r"^(.+)\.(\w+)(?:\[(\d+)\])?$")
ELEMENT = re.compile(r"\\\S+ |[^,\s{}()]+")
DATA_PIN = re.compile(r"\.D\(\s*(\\\S+ |[^()\s]+)\s*\)")

work = Path(sys.argv[4])


def expanded(point, number):
    ranges = [(int(low), int(high)) for low, high in RANGE.findall(point)]
    if any(low > high for low, high in ranges):
        sys.exit(f"line {number} of the list has a range that runs down")
    if "{" in RANGE.sub("", point) or "}" in RANGE.sub("", point):
        sys.exit(f"line {number} of the list has a brace that opens no range")
    pieces = RANGE.split(point)
    names = []
    for values in itertools.product(*[range(low, high + 1) for low, high in ranges]):
        name = pieces[0]
        for index, value in enumerate(values):
            name += str(value) + pieces[3 * index + 3]
        names.append(name)
    return names


points = []
lines = 0
for number, line in enumerate(Path(sys.argv[3]).read_text().splitlines(), 1):
    point, _, reason = line.partition("#")
    if point.strip() and not reason.strip():
        sys.exit(f"line {number} of the list gives no reason for {point.strip()}")
    if not point.strip():
        continue
    lines += 1
    for name in expanded(point.strip(), number):
        if name in points:
            sys.exit(f"line {number} of the list names {name} again")
        points.append(name)
registers = [point for point in points if point.endswith(":data")]
pins = [point for point in points if point not in registers]
(work / "points.txt").write_text("".join(f"{point}\n" for point in points))
(work / "as_is/points.txt").write_text("# none\n")
(work / "cut/points.txt").write_text("# none\n")


def without_scan(text, side):
    head, rest = text.split(");", 1)
    head = re.sub(r",\s*scan_out\b", "", head)
    head = re.sub(r"\bscan_out\s*,\s*", "", head)
    rest = re.sub(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", rest, count=1, flags=re.M)
    if "scan_out" in head or not re.search(r"^\s*wire\s+\[15:0\]\s+scan_out\s*;", rest, flags=re.M):
        sys.exit(f"the {side}'s scan_out port was not found")
    return SCAN_IN.sub(".SI(1'b0)", head + ");" + rest)


def rewired(body, pin, bits, side):
    """The instance's connections with the listed bits of one pin driven from new inputs.
    bits maps a bit (None for a single-bit pin) to the input's name and the point."""
    point = next(iter(bits.values()))[1]
    connection = re.compile(rf"\.{re.escape(pin)}\(\s*(\{{[^{{}}]*\}}|\\\S+ |[^(){{}}\s,]+)\s*\)")
    found = connection.findall(body)
    if len(found) != 1:
        sys.exit(f"the listed point {point} is no pin of an instance of the {side}")
    value = found[0]
    if None in bits:
        if value.startswith("{"):
            sys.exit(f"the listed point {point} names a bus pin of the {side} without its bit")
        return connection.sub(lambda match: f".{pin}({bits[None][0]})", body)
    if not value.startswith("{"):
        sys.exit(f"the listed point {point} names a bit of a pin of the {side} that is no bus of single bits")
    elements = ELEMENT.findall(value[1:-1])
    if re.sub(r"[,\s]", "", ELEMENT.sub("", value[1:-1])):
        sys.exit(f"the bus at {point} of the {side} could not be read")
    for bit, (name, point) in bits.items():
        if bit is None or bit >= len(elements):
            sys.exit(f"the listed point {point} is past the {len(elements)} bits of the {side}'s pin")
        elements[len(elements) - 1 - bit] = name
    return connection.sub(lambda match: f".{pin}({{" + ", ".join(element.strip() if not element.startswith("\\") else element
                                                                  for element in elements) + "})", body)


def with_inputs(text, names):
    header = HEADER.search(text)
    close = text.index(");", header.end()) + 2
    ports = "".join(f"{name}, " for name in names)
    inputs = "".join(f"\n  input {name};" for name in names)
    return text[:header.end()] + ports + text[header.end():close] + inputs + text[close:]


def cut(text, side):
    found = {match.group(2).strip().lstrip("\\"): match for match in INSTANCE.finditer(text) if match.group(1) != "module"}
    wanted = {}
    for index, point in enumerate(registers):
        register = point[:-len(":data")]
        if register not in found or len(DATA_PIN.findall(found[register].group(3))) != 1:
            sys.exit(f"the listed point {point} is no register data pin of the {side}")
        wanted.setdefault(register, {})["D"] = {None: (f"listed_data_{index}", point)}
    for index, point in enumerate(pins):
        parts = POINT.match(point)
        if not parts or parts.group(1) not in found:
            sys.exit(f"the listed point {point} is no pin of an instance of the {side}")
        instance, pin, bit = parts.group(1), parts.group(2), parts.group(3)
        wanted.setdefault(instance, {}).setdefault(pin, {})[None if bit is None else int(bit)] = (f"listed_pin_{index}", point)
    edits = []
    for instance, by_pin in wanted.items():
        body = found[instance].group(3)
        for pin, bits in by_pin.items():
            body = rewired(body, pin, bits, side)
        edits.append((found[instance].start(3), found[instance].end(3), body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    return with_inputs(text, [f"listed_data_{index}" for index in range(len(registers))]
                       + [f"listed_pin_{index}" for index in range(len(pins))])


for source, side in zip(sys.argv[1:3], ("golden", "candidate")):
    text = without_scan(Path(source).read_text(), side)
    (work / f"as_is/{side}.v").write_text(text)
    (work / f"cut/{side}.v").write_text(cut(text, side))
print(f"{len(points)} listed points from {lines} lines of the list: "
      + (", ".join(points) if len(points) <= 8 else f"{', '.join(points[:4])} and {len(points) - 4} more"))
PY
cat "$work/prepare.err"

# $(1) run, whose copies and list stand in its folder, $(2) the checker's runs of it
compare() {
  GOLDEN="$work/$1/golden.v" CANDIDATE="$work/$1/candidate.v" POINTS="$work/$1/points.txt" ECO_EQUIV_RUNS="$2" \
    CHECK_NAME=$1 RESULTS_DIR="$work/$1/run" "$(dirname "$0")/eco_equiv.sh" 2>&1 \
    | grep -v -E '^(PASS|FAIL) ' | sed "s/^/${1/_/ }: /" || true
}

# The netlists as they are, whose sweep names the registers without a partner.
compare as_is sweep

# A register without a partner that something reads stops the sweep before it compares
# the points that rest on it. Such registers and clock gates are taken out of freed
# copies, and each side drives their outputs from inputs of its own, so that a point
# which rests on them differs and the sweep names it. The verdict rests on the runs
# with the listed points cut, whose sweep must be clean and whose proof must pass.
python3 - "$work" 2> "$work/freed.err" <<'PY' || { echo "FAIL $CHECK_NAME: the freed copies could not be written: $(tail -n 1 "$work/freed.err")"; exit 1; }
import json, re, sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+ |\w+)\s*\((.*?)\);\n?", re.M | re.S)
HEADER = re.compile(r"^module\s+\w+\s*\(", re.M)
OUTPUT = re.compile(r"\.(Q|QN|GCLK)\(\s*(\\\S+ |[^()\s]+)\s*\)")

work = Path(sys.argv[1])
path = work / "as_is/run/sweep.json"
if not path.exists():
    sys.exit("the sweep of the netlists as they are wrote no report")
unmatched = (json.loads(path.read_text()).get("diagnosis") or {}).get("unmatched") or []
freed = {"golden": [], "candidate": []}
for item in unmatched:
    if item["cause"] != "dead":
        freed[item["design"]].append(item["register"])
names = [f"freed_{side}_{index}" for side in freed for index in range(len(freed[side]))]
for side, registers in freed.items():
    text = (work / f"as_is/{side}.v").read_text()
    found = {match.group(2).strip().lstrip("\\"): match for match in INSTANCE.finditer(text) if match.group(1) != "module"}
    edits = []
    for index, register in enumerate(registers):
        if register not in found:
            sys.exit(f"no instance {register} in the {side}")
        outputs = OUTPUT.findall(found[register].group(3))
        if len(outputs) != 1:
            sys.exit(f"{register} of the {side} has {len(outputs)} outputs among Q, QN and GCLK")
        net = outputs[0][1]
        edits.append((found[register].start(), found[register].end(),
                      f"  BUFx2_ASAP7_75t_R freed_buffer_{side}_{index} (.A(freed_{side}_{index}), .Y({net}));\n"))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    header = HEADER.search(text)
    close = text.index(");", header.end()) + 2
    text = (text[:header.end()] + "".join(f"{name}, " for name in names) + text[header.end():close]
            + "".join(f"\n  input {name};" for name in names) + text[close:])
    (work / f"freed/{side}.v").write_text(text)
(work / "freed/points.txt").write_text("# none\n")
(work / "freed/registers.txt").write_text("".join(f"{side} {register}\n" for side in freed for register in freed[side]))
print(f"registers and clock gates without a partner that something reads, freed: {len(freed['golden'])} in the golden, "
      f"{len(freed['candidate'])} in the candidate")
PY
cat "$work/freed.err"
[ -s "$work/freed/registers.txt" ] && compare freed sweep

compare cut "sweep cut"

python3 - "$work" "$CHECK_NAME" "$(dirname "$0")" <<'PY'
import json, sys
from pathlib import Path

work, check = Path(sys.argv[1]), sys.argv[2]
sys.path.insert(0, sys.argv[3])
from eco_points import swept as clean_sweep


def report(run, step):
    path = work / run / "run" / f"{step}.json"
    if not path.exists():
        raise ValueError(f"the {step} run of {run} wrote no report")
    data = json.loads(path.read_text())
    if data["exit_code"] not in (0, 1, 2):
        raise ValueError(f"the {step} run of {run} ended with exit {data['exit_code']}, {data['verdict']}: {data.get('why')}")
    return data


def differing(data):
    names = [item["golden"] for item in (data.get("diagnosis") or {}).get("failing") or []]
    for reason in data.get("reasons") or []:
        if reason["code"] == "points-left":
            names += [item[len("differs "):] for item in reason["objects"] if item.startswith("differs ")]
    return list(dict.fromkeys(names))


def unread_partners(data):
    if not any(reason["code"] == "unmatched-registers" for reason in data.get("reasons") or []):
        return []
    unmatched = (data.get("diagnosis") or {}).get("unmatched") or []
    return [f"{item['design']} {item['register']}" for item in unmatched if item["cause"] != "dead"] or ["not named"]


def shown(names):
    return ", ".join(names) if len(names) <= 12 else f"{', '.join(names[:8])} and {len(names) - 8} more"


try:
    points = (work / "points.txt").read_text().split()
    as_is, swept, proved = report("as_is", "sweep"), report("cut", "sweep"), report("cut", "cut")
    freed = None
    if (work / "freed/registers.txt").read_text().strip():
        freed = report("freed", "sweep")
except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
    print(f"FAIL {check}: {error}")
    sys.exit(1)

golden, candidate = swept["designs"]
print(f"registers: {swept['counted']['stores'][0]} in the golden, {swept['counted']['stores'][1]} in the candidate; "
      f"compare points without a partner: {golden['compare_points']['one_sided']} in the golden, "
      f"{candidate['compare_points']['one_sided']} in the candidate")

# The freed sweep must itself be clean, so that each point it names differs and none is
# left open. Its list, or that of the netlists as they are where nothing was freed, is
# matched against the list.
problems = []
seen = differing(as_is)
if freed is not None:
    seen = differing(freed)
    try:
        clean_sweep(freed)
    except (ValueError, KeyError, IndexError) as error:
        problems.append(f"with the registers without a partner freed, {error}")
    truncated = (freed.get("comparison") or {}).get("differences_truncated")
    if truncated:
        problems.append("with the registers without a partner freed, the list of differences was cut short")
found = list(dict.fromkeys(seen + differing(swept)))
unlisted = [point for point in found if point not in points]
unseen = [point for point in points if point not in found]
if unlisted:
    problems.append(f"differs but not listed: {shown(unlisted)}")
if unseen:
    problems.append(f"listed but not seen to differ: {shown(unseen)}")
partners = list(dict.fromkeys(unread_partners(swept) + unread_partners(proved)))
if partners:
    problems.append(f"registers without a partner that a port or register reads: {shown(partners)}")
try:
    clean_sweep(swept)
except (ValueError, KeyError, IndexError) as error:
    problems.append(f"with the listed points cut, {error}")
if proved["exit_code"] != 0 or proved["verdict"] != "EQUIVALENT":
    problems.append(f"the points outside the list are not proved: exit {proved['exit_code']}, {proved['verdict']}: {proved.get('why')}")
if problems:
    print(f"FAIL {check}: {'; '.join(problems)}")
    sys.exit(1)
print(f"PASS {check}: {len(found)} of {as_is['designs'][0]['compare_points']['collected']} compare points differ, exactly the list "
      f"({shown(found) or 'none'}); the {proved['counted']['outputs_compared']} outputs and every other point proved equal "
      f"with the listed points cut ({', '.join(proved.get('assumes', []))})")
PY
