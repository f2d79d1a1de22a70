#!/usr/bin/env python3
import sys
from pathlib import Path

from top_verdict import load_misses, summarize, unlisted


# A case passes when it exits 0 with a PASS line, or exits 1 and every failing check it
# printed is listed for it. A listed miss that no longer fails fails the run.
def main(miss_file, log_dir, cases):
    misses = load_misses(miss_file)
    passed = failed = 0
    for case in cases:
        name = Path(case).stem
        log = Path(log_dir) / f"{name}.log"
        rc = Path(log_dir) / f"{name}.rc"
        if not log.exists() or not rc.exists():
            print(f"FAIL {name}: no log or exit status")
            failed += 1
            continue
        status = rc.read_text().strip()
        text = log.read_text().splitlines()
        if status == "0" and "PASS" in text:
            print(f"PASS {name}")
            passed += 1
            continue
        checks = [line[4:].strip() for line in text if line.startswith("FAIL ") and line[4:].strip()]
        checks += [line[5:].strip() for line in text if line.startswith("ERROR")]
        if status != "1" or "FAIL" not in text or not checks:
            print(f"FAIL {name}: exit status {status}")
            for line in [l for l in text if l.startswith(("FAIL", "ERROR"))][:6]:
                print(f"    {line[:200]}")
            failed += 1
            continue
        unknown = unlisted(name, checks, misses)
        if unknown:
            print(f"FAIL {name}")
            for check in unknown[:6]:
                print(f"    {check[:200]}")
            failed += 1
        else:
            print(f"PASS {name} with {len(checks)} listed misses")
            passed += 1
    return summarize(misses, miss_file, passed, failed)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
