#!/usr/bin/env python3
import re
import sys

LINE = re.compile(r"^(ok|UNLISTED|LOGIC|SLOW)\s+(\S+)->(\S+) (\S+) route=([\d.]+)ns bound=(\S+) levels=(\d+) (\S+) -> (\S+)$")
UNMAPPED = re.compile(r"^UNMAPPED clock net (\S*)$")
UNTRACED = re.compile(r"^UNTRACED net (\S+) .+$")
SUMMARY = re.compile(r"^# SUMMARY paths=(\d+) failures=(\d+)$")


def main(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"crossings: no report ({error})")
        return 1
    if not lines or lines[0] != "# CROSSINGS":
        print(f"crossings: {path} is not a crossing report")
        return 1
    passed, failed, summary = 0, 0, None
    for line in lines[1:]:
        match = LINE.match(line)
        if match:
            if match.group(1) == "ok":
                passed += 1
            else:
                failed += 1
                print(line)
            continue
        if UNMAPPED.match(line) or UNTRACED.match(line):
            failed += 1
            print(line)
            continue
        match = SUMMARY.match(line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
            continue
        print(f"crossings: unparsed line: {line}")
        return 1
    if summary is None:
        print("crossings: report has no summary line")
        return 1
    if summary[1] != failed:
        print(f"crossings: summary says {summary[1]} failures, lines show {failed}")
        return 1
    if passed + failed == 0:
        print("crossings: the report lists no crossing at all")
        return 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
