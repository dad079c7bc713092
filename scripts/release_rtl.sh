#!/bin/bash
# usage: scripts/release_rtl.sh COMMIT DESIGN_FILE RTL_FOLDER CHANGE_FILE [--write]
# The RTL files that the design file lists, against the same files at COMMIT. Their
# unified diff must equal the hunks of CHANGE_FILE file by file, and an empty change
# asks for equal files. With --write the hunks of CHANGE_FILE are written anew from
# RTL_FOLDER below its comment lines, which are kept.
# Exit 0 when the RTL differs exactly by the change, 1 when it differs otherwise, and 2
# when the comparison cannot be made.
set -u
commit=$1 design=$2 root=$3 change=$4 mode=${5:-}
fail() { echo "FAIL check-release-rtl: $*"; exit 2; }
differs() { echo "FAIL check-release-rtl: $*"; exit 1; }

git rev-parse --verify --quiet "$commit^{commit}" > /dev/null || fail "commit $commit is not in this clone"
[ -f "$design" ] || fail "no design file at $design"
files() { python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))'; }
ours=$(files < "$design") || fail "cannot read the file list of $design"
theirs=$(git show "$commit:design.json" | files) || fail "cannot read the file list of design.json at $commit"
[ -n "$ours" ] || fail "$design lists no RTL file"
[ "$ours" = "$theirs" ] || differs "the RTL file list of $design differs from design.json at $commit"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

count=0
: > "$work/diff"
for file in $ours; do
  [ -f "$root/$file" ] || fail "no $file under $root"
  git show "$commit:$file" > "$work/before" 2> /dev/null || fail "no $file at $commit"
  diff -u --label "a/$file" --label "b/$file" "$work/before" "$root/$file" >> "$work/diff"
  [ $? -le 1 ] || fail "$file could not be compared with its copy at $commit"
  count=$((count + 1))
done

if [ "$mode" = --write ]; then
  [ -f "$change" ] || fail "no listed change at $change to write into"
  { sed -n '/^--- /q; p' "$change"; cat "$work/diff"; } > "$work/change" && cp "$work/change" "$change" \
    || fail "cannot write $change"
  echo "wrote the differences of $count RTL files against $commit into $change"
  exit 0
fi
[ -z "$mode" ] || fail "unknown option $mode"
[ -f "$change" ] || fail "no listed change at $change"

python3 - "$change" "$work/diff" "$commit" "$count" <<'PY'
import re
import sys
from pathlib import Path

change, actual, commit, count = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
HUNK = re.compile(r"^@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@")


def hunks(path, header):
    """Hunks by file, in order. Lines before the first file may only be comments."""
    found = {}
    current = None
    left = (0, 0)
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if left != (0, 0):
            if line[:1] not in (" ", "+", "-"):
                if line.startswith("\\") and found[current]:
                    found[current][-1].append(line)
                    continue
                raise ValueError(f"line {number} of {path} breaks off a hunk: {line[:60]}")
            left = (left[0] - (line[:1] != "+"), left[1] - (line[:1] != "-"))
            if min(left) < 0:
                raise ValueError(f"line {number} of {path} runs past its hunk")
            found[current][-1].append(line)
        elif line.startswith("\\") and current is not None and found[current]:
            found[current][-1].append(line)
        elif line.startswith("--- "):
            following = lines[number] if number < len(lines) else ""
            name = line[4:].split("\t")[0]
            if not name.startswith("a/") or following[4:].split("\t")[0] != "b/" + name[2:]:
                raise ValueError(f"line {number} of {path} opens no file of the RTL: {line[:60]}")
            current = name[2:]
            if current in found:
                raise ValueError(f"{path} names {current} twice")
            found[current] = []
        elif line.startswith("+++ ") and current is not None and found[current] == []:
            continue
        elif HUNK.match(line) and current is not None:
            old, new = HUNK.match(line).groups()
            left = (int(old or 1), int(new or 1))
            found[current].append([line])
        elif current is None and header and (line.startswith("#") or not line.strip()):
            continue
        else:
            raise ValueError(f"line {number} of {path} is no line of a unified diff: {line[:60]}")
    if left != (0, 0):
        raise ValueError(f"{path} ends inside a hunk")
    empty = [name for name, value in found.items() if not value]
    if empty:
        raise ValueError(f"{path} names {empty[0]} with no hunk")
    return found


try:
    listed = hunks(change, True)
    seen = hunks(actual, False)
except (OSError, ValueError) as error:
    print(f"FAIL check-release-rtl: {error}")
    sys.exit(2)

problems = []
for name in list(dict.fromkeys(list(seen) + list(listed))):
    if name not in listed:
        problems.append(f"{name} differs from its copy at {commit}, and the listed change has no hunk for it")
    elif name not in seen:
        problems.append(f"{name} equals its copy at {commit}, but the listed change has hunks for it")
    elif seen[name] != listed[name]:
        first = next((ours for ours, theirs in zip(seen[name], listed[name]) if ours != theirs),
                     (seen[name] + listed[name])[min(len(seen[name]), len(listed[name]))])
        problems.append(f"{name} differs from its copy at {commit} other than by the listed change, "
                        f"first at the hunk {first[0].split('@@')[1].strip()} "
                        f"({len(seen[name])} hunks against {len(listed[name])} listed)")
if problems:
    print(f"FAIL check-release-rtl: {'; '.join(problems)}")
    sys.exit(1)
total = sum(len(value) for value in listed.values())
if not listed:
    print(f"PASS check-release-rtl: {count} RTL files equal to those of {commit}, and {change} lists no change")
else:
    print(f"PASS check-release-rtl: {count} RTL files equal to those of {commit} but for the listed change of "
          f"{change}, {total} hunks in {', '.join(listed)}")
PY
