#!/bin/bash
# eqcheck hook: one netlist, synthesized or final, against the RTL, with scan_en held
# at 0 and the scan inputs tied low, for the release checks
set -euo pipefail

make_dir=$PWD
work=$(realpath -m "$RESULTS_DIR")
rm -rf "$work" && mkdir -p "$work/in"

fail() { echo "FAIL $CHECK_NAME: $*"; exit 1; }

[ -s "$NETLIST" ] || fail "no netlist at $NETLIST"
[ -d "$STAGES" ] && [ -n "$(ls -A "$STAGES")" ] || fail "no synthesis stages at $STAGES"
for file in $RTL_FILES; do
  [ -s "$file" ] || fail "no RTL file at $file"
done

libraries=()
for flavour in LVT RVT SLVT; do
  libraries+=($(realpath "$LIB_DIR"/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*))
done
libraries+=("$(realpath "$LIB_DIR/fakeram7_64x256.lib")")
lib_flags=()
for lib in "${libraries[@]}"; do
  lib_flags+=(--lib "$lib")
done

gatesyn ref --threads "$NUM_CORES" --top "$DESIGN_NAME" "${lib_flags[@]}" \
  --remove-port scan_out --findings "$work/in/reference.findings" -o "$work/in/reference.v" $RTL_FILES \
  > "$work/reference.log" 2>&1 || { tail -5 "$work/reference.log"; fail "the reference could not be written from the RTL"; }

# The synthesized netlist ties scan_out and a stitched one drives it from the chains,
# so scan_out becomes a plain wire of the copy. The scan inputs are tied low as well,
# so that with scan_en held the chains and the spare flip-flops on them read nothing.
python3 - "$NETLIST" "$work/in/netlist.v" > "$work/prepare.log" 2>&1 <<'PY' || fail "the netlist could not be prepared: $(tail -n 1 "$work/prepare.log")"
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
rest = re.sub(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", rest, count=1, flags=re.M)
if "scan_out" in head or not re.search(r"^\s*wire\s+\[15:0\]\s+scan_out\s*;", rest, flags=re.M):
    sys.exit("the netlist's scan_out port was not found")
text, tied = re.subn(r"\.SI\((\\\S+ |[^()\s]+)\s*\)", ".SI(1'b0)", head + ");" + rest)
open(sys.argv[2], "w").write(text)
print(f"scan_out as a wire, {tied} scan inputs tied low")
PY
cat "$work/prepare.log"

cp -r "$STAGES" "$work/in/stages"

# an x of the RTL may take either value only where the reference says it has one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.findings"; then
  golden_x=dont_care
fi

list=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$DESIGN_NAME|" -e "s|@LIBRARIES@|${list%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@WALL_S@|$NETLIST_RTL_WALL_S|" -e "s|@THREADS@|$NUM_CORES|" \
    "$make_dir/tools/equiv.yaml" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict:|diagnosis:' eqcheck.out | sed -e 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || true
echo "$status" > status

# Only exit 0 with a checked certificate passes. Any other end names what was left.
python3 - "$work" "$CHECK_NAME" "$status" "$NETLIST" <<'PY'
import json, sys
from pathlib import Path

work, check, status, netlist = Path(sys.argv[1]), sys.argv[2], int(sys.argv[3]), sys.argv[4]
path = work / "report.json"
try:
    data = json.loads(path.read_text())
    verdict, code = data["verdict"], data["exit_code"]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL {check}: the checker ended with exit {status} and no readable report ({error})")
    sys.exit(1)
if code != status:
    print(f"FAIL {check}: the checker ended with exit {status} but its report gives {code}")
    sys.exit(1)

# The differences are those the checker confirmed, and the objects of its reasons are
# the points that it left. The diagnosis is not read, since the checker does not check it.
# The FAIL line keeps to the project's words, and the checker's own follow on the line
# before it.
differs = [str(item.get("golden")) for item in (data.get("comparison") or {}).get("differences") or []]
left = list(dict.fromkeys(str(item) for reason in data.get("reasons") or [] for item in reason.get("objects") or []))
if status != 0 or verdict != "EQUIVALENT":
    print(f"checker: exit {status}, {verdict}: {data.get('why')}")
    if status == 1:
        outcome = "differs from the RTL" + (f" at {', '.join(differs)}" if differs else "")
    elif status == 2:
        outcome = "is left undecided against the RTL"
    else:
        outcome = "could not be compared with the RTL"
    if left:
        outcome += f" ({', '.join(left[:10])}" + (f" and {len(left) - 10} more)" if len(left) > 10 else ")")
    print(f"FAIL {check}: {netlist} {outcome}, exit {status}")
    sys.exit(1)
counted = data.get("counted") or {}
print(f"PASS {check}: {netlist} proved equal to the RTL ({counted.get('outputs_compared', 'all')} outputs"
      f"{', ' + ', '.join(data['assumes']) if data.get('assumes') else ''})")
PY
