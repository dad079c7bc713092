#!/bin/bash
# eqcheck hook: the flow's last netlist against the RTL, scan_en held at 0 and the
# scan outputs taken off both sides. eqcheck refuses paths through links and inputs
# in its own folder, so it runs in the real folder with the inputs in in/.
set -euo pipefail

make_dir=$PWD
work=$(realpath "$RESULTS_DIR")
mkdir -p "$work/in"

libraries=()
for flavour in LVT RVT SLVT; do
  libraries+=($(ls "$LIB_DIR"/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*))
done
libraries+=("$LIB_DIR/fakeram7_64x256.lib")
lib_flags=()
for lib in "${libraries[@]}"; do
  lib_flags+=(--lib "$lib")
done

gatesyn ref --threads "$NUM_CORES" --top "$DESIGN_NAME" "${lib_flags[@]}" \
  --remove-port scan_out --findings "$work/in/reference.findings" -o "$work/in/reference.v" $RTL_FILES

# scan_out becomes a plain wire of the copy
python3 - "$NETLIST" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
rest = re.sub(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", rest, count=1, flags=re.M)
if "scan_out" in head or not re.search(r"^\s*wire\s+\[15:0\]\s+scan_out\s*;", rest, flags=re.M):
    sys.exit("the netlist's scan_out port was not found")
open(sys.argv[2], "w").write(head + ");" + rest)
PY

rm -rf "$work/in/stages"
cp -r "$(dirname "$SYNTH_NETLIST")/stages" "$work/in/stages"

# an x of the RTL may take either value only where the reference says it has one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.findings"; then
  golden_x=dont_care
fi

list=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$DESIGN_NAME|" -e "s|@LIBRARIES@|${list%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@WALL_S@|$EQUIV_WALL_S|" -e "s|@THREADS@|$NUM_CORES|" \
    "$make_dir/tools/equiv.yaml" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "equivalence exit code $status"
exit $status
