#!/bin/bash
# eqcheck hook: a synthesized netlist of one release against the final netlist of
# another, every compare point equal, through eco_equiv.sh with an empty list
set -euo pipefail

work=$(realpath -m "$RESULTS_DIR")
rm -rf "$work" && mkdir -p "$work/netlists"

for side in "golden $GOLDEN" "candidate $CANDIDATE"; do
  set -- $side
  if [ ! -s "$2" ]; then
    echo "FAIL $CHECK_NAME: no $1 netlist at $2"; exit 1
  fi
done

# Scan is stitched in the layout, so the synthesized netlist ties scan_out while the
# final one drives it from the chains. scan_out becomes a plain wire of both copies,
# as in equiv.sh.
python3 - "$GOLDEN" "$CANDIDATE" "$work/netlists" <<'PY' || { echo "FAIL $CHECK_NAME: scan_out could not be taken off the netlists"; exit 1; }
import re, sys
for source, side in zip(sys.argv[1:3], ("golden", "candidate")):
    text = open(source).read()
    head, rest = text.split(");", 1)
    head = re.sub(r",\s*scan_out\b", "", head)
    head = re.sub(r"\bscan_out\s*,\s*", "", head)
    rest = re.sub(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", rest, count=1, flags=re.M)
    if "scan_out" in head or not re.search(r"^\s*wire\s+\[15:0\]\s+scan_out\s*;", rest, flags=re.M):
        sys.exit(f"the {side}'s scan_out port was not found")
    open(f"{sys.argv[3]}/{side}.v", "w").write(head + ");" + rest)
PY

printf '# none: every compare point must be equal\n' > "$work/points.txt"
status=0
GOLDEN="$work/netlists/golden.v" CANDIDATE="$work/netlists/candidate.v" POINTS="$work/points.txt" \
  RESULTS_DIR="$work/run" "$(dirname "$0")/eco_equiv.sh" || status=$?

# Registers without a partner are left out when nothing reads them, as the spares of a
# final netlist are. One that is read stops the sweep, and the diagnosis, which is not
# checked, names it; the FAIL line below only words that failure.
[ -f "$work/run/sweep.json" ] && python3 - "$work/run/sweep.json" "$CHECK_NAME" <<'PY' || true
import json, sys
report = json.load(open(sys.argv[1]))
golden, candidate = report["designs"]
print(f"registers: {report['counted']['stores'][0]} in the golden, {report['counted']['stores'][1]} in the candidate; "
      f"compare points without a partner: {golden['compare_points']['one_sided']} in the golden, "
      f"{candidate['compare_points']['one_sided']} in the candidate")
if any(reason["code"] == "unmatched-registers" for reason in report.get("reasons") or []):
    unmatched = [item for item in (report.get("diagnosis") or {}).get("unmatched") or [] if item["cause"] != "dead"]
    names = ", ".join(f"{item['design']} {item['register']}" for item in unmatched) or "not named"
    print(f"FAIL {sys.argv[2]}: registers without a partner that a port or register reads: {names}")
PY
exit $status
