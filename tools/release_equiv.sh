#!/bin/bash
# eqcheck hook: a synthesized netlist of one release against the final netlist of
# another, through eco_equiv.sh, every compare point equal but those of the list POINTS
set -euo pipefail

make_dir=$PWD
work=$(realpath -m "$RESULTS_DIR")
rm -rf "$work" && mkdir -p "$work/as_is" "$work/cut"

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
# A listed register data pin (name:data) is cut by eco_equiv.sh. Any other listed point
# is a single-bit input pin of an instance, such as a macro's clock, and is cut here
# by driving it from a new input of the same name on both sides.
python3 - "$GOLDEN" "$CANDIDATE" "$POINTS" "$work" 2> "$work/prepare.err" <<'PY' || { echo "FAIL $CHECK_NAME: the netlists could not be prepared: $(tail -n 1 "$work/prepare.err")"; exit 1; }
import re, sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
HEADER = re.compile(r"^module\s+\w+\s*\(", re.M)
SCAN_IN = re.compile(r"\.SI\((\\\S+ |[^()\s]+)\s*\)")

work = Path(sys.argv[4])
points = []
for number, line in enumerate(Path(sys.argv[3]).read_text().splitlines(), 1):
    point, _, reason = line.partition("#")
    if point.strip() and not reason.strip():
        sys.exit(f"line {number} of the list gives no reason for {point.strip()}")
    if point.strip() in points:
        sys.exit(f"line {number} of the list names {point.strip()} again")
    if point.strip():
        points.append(point.strip())
registers = [point for point in points if point.endswith(":data")]
pins = [point for point in points if point not in registers]
(work / "points.txt").write_text("".join(f"{point}\n" for point in points))
(work / "as_is/points.txt").write_text("# none\n")
(work / "cut/points.txt").write_text("# register data pins of the list\n" + "".join(f"{point}\n" for point in registers))


def without_scan(text, side):
    head, rest = text.split(");", 1)
    head = re.sub(r",\s*scan_out\b", "", head)
    head = re.sub(r"\bscan_out\s*,\s*", "", head)
    rest = re.sub(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", rest, count=1, flags=re.M)
    if "scan_out" in head or not re.search(r"^\s*wire\s+\[15:0\]\s+scan_out\s*;", rest, flags=re.M):
        sys.exit(f"the {side}'s scan_out port was not found")
    return SCAN_IN.sub(".SI(1'b0)", head + ");" + rest)


def cut(text, side):
    found = {match.group(2).strip().lstrip("\\"): match for match in INSTANCE.finditer(text) if match.group(1) != "module"}
    bodies = {}
    for index, point in enumerate(pins):
        instance, _, pin = point.rpartition(".")
        match = found.get(instance)
        body = bodies.get(instance, match.group(3) if match else "")
        connection = re.compile(rf"\.{re.escape(pin)}\(\s*(\\\S+ |[^(){{}}\s,]+)\s*\)")
        if not pin.isidentifier() or len(connection.findall(body)) != 1:
            sys.exit(f"the listed point {point} is no single-bit pin of an instance of the {side}")
        bodies[instance] = connection.sub(f".{pin}(listed_pin_{index})", body)
    for start, end, body in sorted(((found[name].start(3), found[name].end(3), body) for name, body in bodies.items()), reverse=True):
        text = text[:start] + body + text[end:]
    header = HEADER.search(text)
    close = text.index(");", header.end()) + 2
    ports = "".join(f"listed_pin_{index}, " for index in range(len(pins)))
    inputs = "".join(f"\n  input listed_pin_{index};" for index in range(len(pins)))
    return text[:header.end()] + ports + text[header.end():close] + inputs + text[close:]


for source, side in zip(sys.argv[1:3], ("golden", "candidate")):
    text = without_scan(Path(source).read_text(), side)
    (work / f"as_is/{side}.v").write_text(text)
    (work / f"cut/{side}.v").write_text(cut(text, side))
print(f"{len(points)} listed points: {', '.join(points) or 'none'}")
PY

# The netlists as they are, for the points that differ, then with every listed point
# cut, which must prove every other point equal. The runs' own verdicts are dropped,
# since each of them sees only part of the list.
for run in as_is cut; do
  GOLDEN="$work/$run/golden.v" CANDIDATE="$work/$run/candidate.v" POINTS="$work/$run/points.txt" \
    CHECK_NAME=$run RESULTS_DIR="$work/$run/run" "$(dirname "$0")/eco_equiv.sh" 2>&1 \
    | grep -v -E '^(PASS|FAIL) ' | sed "s/^/${run/_/ }: /" || true
done

# The sweep of the netlists as they are stops at a new clock gate, which has no partner,
# so the points that differ there are read from its diagnosis, which the checker does
# not check. The check rests on the runs with the list cut, whose sweep must be clean
# and whose proof must pass.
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


try:
    points = (work / "points.txt").read_text().split()
    as_is, swept, proved = report("as_is", "sweep"), report("cut", "sweep"), report("cut", "cut")
except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
    print(f"FAIL {check}: {error}")
    sys.exit(1)

golden, candidate = swept["designs"]
print(f"registers: {swept['counted']['stores'][0]} in the golden, {swept['counted']['stores'][1]} in the candidate; "
      f"compare points without a partner: {golden['compare_points']['one_sided']} in the golden, "
      f"{candidate['compare_points']['one_sided']} in the candidate")

# Registers without a partner are left out when nothing reads them, as the spares of a
# final netlist are. One that is read stops the proof, and the diagnosis names it.
found = list(dict.fromkeys(differing(as_is) + differing(swept)))
problems = []
unlisted = [point for point in found if point not in points]
unseen = [point for point in points if point not in found]
if unlisted:
    problems.append(f"differs but not listed: {', '.join(unlisted)}")
if unseen:
    problems.append(f"listed but not seen to differ: {', '.join(unseen)}")
partners = list(dict.fromkeys(unread_partners(swept) + unread_partners(proved)))
if partners:
    problems.append(f"registers without a partner that a port or register reads: {', '.join(partners)}")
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
      f"({', '.join(found) or 'none'}); the {proved['counted']['outputs_compared']} outputs and every other point proved equal "
      f"with the listed points cut ({', '.join(proved.get('assumes', []))})")
PY
