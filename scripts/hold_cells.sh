#!/bin/bash
# usage: REPORT_RUN="..." scripts/hold_cells.sh OUT NAME:BUILD:SDC ...
set -euo pipefail

fail() {
  echo "FAIL hold-cells: $*"
  exit 1
}

[ -n "${REPORT_RUN:-}" ] || fail "REPORT_RUN is not set"
[ $# -ge 2 ] || fail "usage: hold_cells.sh OUT NAME:BUILD:SDC ..."
out=$(mkdir -p "$1" && cd "$1" && pwd)
shift
script=$(cd "$(dirname "$0")" && pwd)/hold_cells.tcl
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
export NUM_CORES=1 DESIGN_NAME=rrob
mkdir -p "$out/rt"
export RESULTS_DIR=$out/rt

session() {
  local report=$1
  shift
  env "$@" REPORT="$report" $REPORT_RUN "$script" > "$report.log" 2>&1 || fail "session for $report failed, see $report.log"
  grep -q "^hold-cells: .* endpoints" "$report.log" || fail "$report.log reports no endpoints"
}

for item in "$@"; do
  IFS=: read -r name build sdc <<< "$item"
  [ -d "$build/flow" ] || fail "no flow folder in $build"
  [ -f "$sdc" ] || fail "no constraints at $sdc"
  kit=$build/kit
  [ -d "$kit" ] || fail "no kit in $build"
  common=(LIB_DIR=$kit SDC_FILE=$sdc)
  # the tree stage's database as it was written, without its hold cells, and without them
  # at FF alone under the sign-off's fast-corner derates
  session "$out/$name.cts.tsv" "${common[@]}" INPUT_DB=$build/flow/cts/rrob.odb PARASITICS=placement
  session "$out/$name.cts_strip.tsv" "${common[@]}" INPUT_DB=$build/flow/cts/rrob.odb PARASITICS=placement STRIP=1
  session "$out/$name.cts_strip_ff.tsv" "${common[@]}" INPUT_DB=$build/flow/cts/rrob.odb PARASITICS=placement STRIP=1 \
    CORNERS=FF SIGNOFF_CORNER=FF
  # the global route's and the final database, for the cells that each stage added
  session "$out/$name.global.tsv" "${common[@]}" INPUT_DB=$build/flow/route/1_global.odb PARASITICS=global_routing
  session "$out/$name.final.tsv" "${common[@]}" INPUT_DB=$build/flow/final/rrob.odb PARASITICS=$build/flow/final/rrob.spef
done
echo "hold-cells: tables in $out"
