#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def load_misses(path):
    misses = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split("\t")
        if len(parts) != 3:
            raise SystemExit(f"top_verdict: {path}:{number} is not scenario, pattern and reason separated by tabs")
        misses.append({"scenario": parts[0], "pattern": re.compile(parts[1]), "reason": parts[2], "seen": 0})
    return misses


# The checks of one run that no listed miss of its scenario matches. Each match is counted.
def unlisted(name, checks, misses):
    unknown = []
    for check in checks:
        match = next((m for m in misses if m["scenario"] in ("*", name) and m["pattern"].search(check)), None)
        if match:
            match["seen"] += 1
        else:
            unknown.append(check)
    return unknown


# A listed miss that no longer fails fails the run, so the list stays current.
def summarize(misses, miss_file, passed, failed):
    for miss in misses:
        if miss["seen"] == 0:
            print(f"FAIL listed miss no longer seen, remove it: {miss['scenario']}|{miss['pattern'].pattern}")
            failed += 1
    print(f"listed misses: {sum(m['seen'] for m in misses)} failing checks, see {miss_file}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main(miss_file, log_dir, cases):
    misses = load_misses(miss_file)
    passed = failed = 0
    for case in cases:
        name = Path(case).stem
        log = Path(log_dir) / f"{name}.log"
        if not log.exists():
            print(f"FAIL {name}: no log")
            failed += 1
            continue
        text = log.read_text().splitlines()
        status = [line for line in text if line.startswith("exit status")]
        result = [line for line in text if line.startswith("RESULT ")]
        if not status or not result:
            print(f"FAIL {name}: the run did not finish (no result line)")
            failed += 1
            continue
        if result[-1] == "RESULT PASS" and status[-1] == "exit status 0":
            print(f"PASS {name}")
            passed += 1
            continue
        if status[-1] != "exit status 1":
            print(f"FAIL {name}: {status[-1]}")
            failed += 1
            continue
        checks = [line[5:] for line in text if line.startswith("FAIL ")]
        unknown = unlisted(name, checks, misses)
        known = len(checks) - len(unknown)
        if unknown or not known:
            print(f"FAIL {name}")
            for check in unknown:
                print(f"    {check[:200]}")
            failed += 1
        else:
            print(f"PASS {name} with {known} listed misses")
            passed += 1
    return summarize(misses, miss_file, passed, failed)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
