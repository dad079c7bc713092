#!/usr/bin/env python3
import re
import sys


def main():
    check, label = sys.argv[1], sys.argv[2]
    verdict = None
    status = None
    assertion = None
    failing = False
    for line in sys.stdin:
        sys.stdout.write(line)
        text = line.strip()
        if "[ProcAssertFail]" in text:
            failing = True
        scope = re.search(r"Scope: (\S+)", text)
        if failing and scope and assertion is None:
            assertion = scope.group(1)
        if verdict is None and re.match(r"BENCH (PASS|FAIL)\b", text):
            verdict = text
        found = re.fullmatch(r"simulator status (\d+)", text)
        if found:
            status = int(found.group(1))

    # a run without both lines is a failure, whatever it printed
    if status is None:
        print(f"FAIL {check}: {label}: the simulator's status is missing")
        return 1
    if verdict is None:
        print(f"FAIL {check}: {label}: no verdict from the testbench, simulator status {status}")
        return 1
    # the first failed assertion of the RTL leads the line, since the testbench goes on after it
    failed = f"assertion {assertion} failed; " if assertion else ""
    if verdict.startswith("BENCH FAIL"):
        print(f"FAIL {check}: {label}: {failed}{verdict[len('BENCH FAIL '):]}")
        return 1
    if status != 0:
        print(f"FAIL {check}: {label}: {failed}the testbench passed, but the simulator ended with status {status}")
        return 1
    print(f"PASS {check}: {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
