#!/bin/bash
# eqcheck hook: a netlist of release 1.2 against the same netlist of release 1.1,
# register by register, for a check that lists the points allowed to differ
set -euo pipefail

make_dir=$PWD
points=$(realpath -m "$POINTS")
work=$(realpath "$RESULTS_DIR")
rm -rf "$work" && mkdir -p "$work/in"

libraries=()
for flavour in LVT RVT SLVT; do
  libraries+=($(realpath "$LIB_DIR"/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*))
done
libraries+=("$(realpath "$LIB_DIR/fakeram7_64x256.lib")")
list=$(printf "'%s', " "${libraries[@]}")

constants=""
for item in ${HELD:-}; do
  constants+="${constants:+, }${item%%=*}: ${item#*=}"
done

python3 "$make_dir/tools/eco_points.py" prepare --check "$CHECK_NAME" --golden "$GOLDEN" --candidate "$CANDIDATE" \
  --points "$points" --folder "$work/in" || {
  echo "FAIL $CHECK_NAME: the netlists could not be prepared for the checker"; exit 1; }

# every point as it stands, then the listed points cut; ECO_EQUIV_RUNS=sweep runs the
# first alone
cd "$work"
for run in ${ECO_EQUIV_RUNS:-sweep cut}; do
  search=points golden=in/golden.v candidate=in/candidate.v
  if [ $run = cut ]; then
    search=all golden=in/golden_cut.v candidate=in/candidate_cut.v
  fi
  sed -e "s|@GOLDEN@|$golden|" -e "s|@CANDIDATE@|$candidate|" -e "s|@TOP@|$DESIGN_NAME|g" \
      -e "s|@LIBRARIES@|${list%, }|" -e "s|@CONSTANTS@|$constants|" -e "s|@SEARCH@|$search|" \
      -e "s|@WALL_S@|$ECO_EQUIV_WALL_S|" -e "s|@THREADS@|$NUM_CORES|" -e "s|@RUN@|$run|g" \
      "$make_dir/tools/eco_equiv.yaml" > job_$run.yaml
  status=0
  eqcheck --config job_$run.yaml > $run.out 2>&1 || status=$?
  grep -E 'Verdict:|diagnosis:' $run.out | sed -e 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' -e "s/^/$run: /" || true
  echo "$status" > $run.status
done

python3 "$make_dir/tools/eco_points.py" judge --check "$CHECK_NAME" --points "$points" --folder "$work"
