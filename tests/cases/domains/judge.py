#!/usr/bin/env python3
import os
import sys


def judge(folder, case):
    paths = {kind: os.path.join(folder, f"{case}.{kind}") for kind in ("expect", "log", "log.status")}
    for kind, path in paths.items():
        if not os.path.exists(path):
            return [f"no {kind} file {path}"], "?"
    with open(paths["expect"]) as handle:
        expected = [line.rstrip("\n").split(" ", 1) for line in handle if line.strip()]
    with open(paths["log"]) as handle:
        log = [line.rstrip("\n") for line in handle]
    with open(paths["log.status"]) as handle:
        status = handle.read().strip()

    faults = []
    for kind, text in expected:
        if kind == "status" and status != text:
            faults.append(f"exit code {status}, expected {text}")
        elif kind == "last" and (not log or log[-1] != text):
            faults.append(f"last line '{log[-1] if log else ''}', expected '{text}'")
        elif kind == "line" and not any(line.startswith(text) for line in log):
            faults.append(f"no line '{text}'")
    if not any(kind == "status" for kind, _ in expected):
        faults.append("the expect file gives no exit code")
    outcome = next((text for kind, text in expected if kind == "last"), "?")
    return faults, outcome


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: judge.py FOLDER CASE...")
    folder, cases = sys.argv[1], sys.argv[2:]
    passed = failed = 0
    for case in cases:
        faults, outcome = judge(folder, case)
        if faults:
            failed += 1
            print(f"FAIL {case}: {'; '.join(faults)}")
        else:
            passed += 1
            print(f"ok   {case}: {outcome}, as expected")
    print(f"domain_cases: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
