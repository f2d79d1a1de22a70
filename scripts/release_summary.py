import re
import sys
from pathlib import Path

# Lines of each step's log that the release record quotes.
QUOTED = {
    # the named verdict lines only: the bare "N passed, M failed" lines of make test include the
    # bad-input runs of the checks, whose failures are the expected result
    "test": r"^make test: |listed miss|^[a-z][a-z -]*: .*(pass|fail|caught)|^F\d+: |^FAIL",
    "full": r"^\| |^full: |FAIL",
    "top-long": r"^(PASS|FAIL) |^\d+ passed, \d+ failed|Mb/s|recovered",
    "top-coverage": r"^rtl/ line coverage",
    "top-fourstate": r"^(PASS|FAIL) |^\d+ passed, \d+ failed",
    "top-netlist": r"^(PASS|FAIL) |^\d+ passed, \d+ failed",
    "model": r"states, .* rules fired|^bug |^FAIL",
    "flow-checks": r"^floorplan-test|^globals-test|FAIL",
}


def main():
    folder = Path(sys.argv[1])
    steps = sys.argv[2:]
    commit = (folder / "commit.txt").read_text().strip()
    changes = (folder / "changes.txt").read_text().strip()
    failed = bool(changes)
    print(f"# Release run on commit {commit}\n")
    if changes:
        print("The checkout had uncommitted changes, so this run does not stand for the commit:\n")
        print("```\n" + changes + "\n```\n")
    print("| Step | Result | Minutes |")
    print("|---|---|---|")
    logs = {}
    for step in steps:
        rc_file = folder / f"{step}.rc"
        log_file = folder / f"{step}.log"
        if not rc_file.exists() or not log_file.exists():
            print(f"| {step} | NOT RUN | - |")
            failed = True
            continue
        fields = rc_file.read_text().split()
        if len(fields) != 2:
            raise SystemExit(f"release_summary: unparsed line in {rc_file}: {fields}")
        status, seconds = int(fields[0]), int(fields[1])
        failed |= status != 0
        print(f"| {step} | {'PASS' if status == 0 else f'FAIL ({status})'} | {seconds / 60:.1f} |")
        logs[step] = (log_file, status)
    for step, (log_file, status) in logs.items():
        pattern = re.compile(QUOTED.get(step, r"^(PASS|FAIL)"))
        text = log_file.read_text(errors="replace").splitlines()
        lines = [line.rstrip() for line in text if pattern.search(line)]
        print(f"\n## {step}\n")
        print("```")
        print("\n".join(lines[-60:]) if lines else "(no quoted line in the log)")
        print("```")
        if status != 0:
            # a failed step also quotes the end of its log, where make names the stage that stopped it
            print(f"\nLast lines of {log_file.name}:\n")
            print("```")
            print("\n".join(line.rstrip() for line in text[-15:]))
            print("```")
    print(f"\nrelease: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
