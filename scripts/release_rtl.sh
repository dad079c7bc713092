#!/bin/bash
# usage: scripts/release_rtl.sh COMMIT DESIGN_FILE RTL_FOLDER
# The RTL files that the design file lists, against the same files at COMMIT.
# Exit 0 when every file is equal, 1 when the list or a file differs, and 2 when the
# comparison cannot be made.
set -u
commit=$1 design=$2 root=$3
fail() { echo "FAIL check-release-rtl: $*"; exit 2; }
differs() { echo "FAIL check-release-rtl: $*"; exit 1; }

git rev-parse --verify --quiet "$commit^{commit}" > /dev/null || fail "commit $commit is not in this clone"
[ -f "$design" ] || fail "no design file at $design"
files() { python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))'; }
ours=$(files < "$design") || fail "cannot read the file list of $design"
theirs=$(git show "$commit:design.json" | files) || fail "cannot read the file list of design.json at $commit"
[ -n "$ours" ] || fail "$design lists no RTL file"
[ "$ours" = "$theirs" ] || differs "the RTL file list of $design differs from design.json at $commit"

count=0
for file in $ours; do
  [ -f "$root/$file" ] || fail "no $file under $root"
  git cat-file -e "$commit:$file" 2> /dev/null || fail "no $file at $commit"
  git show "$commit:$file" | cmp -s - "$root/$file" || differs "$file differs from its copy at $commit"
  count=$((count + 1))
done
echo "PASS check-release-rtl: $count RTL files equal to those of $commit"
