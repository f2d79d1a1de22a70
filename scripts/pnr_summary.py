#!/usr/bin/env python3
import json
import re
import subprocess
import sys
from pathlib import Path

CELLS = ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D", "EHXPLLL")


def synth_counts(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s+(\d+)\s+(\S+)$", line)
        if match and match.group(2) in CELLS:
            counts[match.group(2)] = int(match.group(1))
    missing = [cell for cell in ("LUT4", "TRELLIS_FF") if cell not in counts]
    if missing:
        raise SystemExit(f"pnr_summary: {path} has no count for {missing}")
    return counts


def seed_result(folder):
    folder = Path(folder)
    clocks = {}
    if (folder / "report.json").exists():
        fmax = json.loads((folder / "report.json").read_text())["fmax"]
        figures = [(clock, value["achieved"], value["constraint"]) for clock, value in fmax.items()]
    else:
        # a seed that fails timing stops before its report, so take the router's last figures from the log
        log = (folder / "nextpnr.log").read_text() if (folder / "nextpnr.log").exists() else ""
        pattern = r"Max frequency for clock\s+'(\S+)': ([\d.]+) MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)"
        figures = {}
        for clock, achieved, target in re.findall(pattern, log):
            figures[clock] = (clock, float(achieved), float(target))
        figures = list(figures.values())
    for clock, achieved, target in figures:
        name = clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
        clocks[name] = (achieved, target)
    judge = subprocess.run([sys.executable, str(Path(__file__).parent / "crossings_report.py"),
                            str(folder / "crossings.txt")], capture_output=True, text=True)
    crossings = judge.stdout.strip().splitlines()[-1] if judge.stdout.strip() else "no report"
    return clocks, crossings, judge.returncode == 0


def io_crossings(folder):
    # I/O cell registers are the cells that nextpnr names with the suffix $IOL
    pattern = re.compile(r"^(\S+)\s+\S+ (\S+) route=([\d.]+)ns bound=(\S+) levels=\d+ (\S+) -> (\S+\$IOL\.\S+)$")
    found = []
    path = Path(folder) / "crossings.txt"
    for line in path.read_text().splitlines() if path.exists() else []:
        match = pattern.match(line)
        if match:
            verdict, rule, route, bound, source, sink = match.groups()
            margin = float(bound) - float(route) if bound != "-" else float("-inf")
            found.append((margin, verdict, rule, float(route), bound, source, sink))
    return sorted(found)


def hold_result(folder):
    judge = subprocess.run([sys.executable, str(Path(__file__).parent / "hold.py"), str(Path(folder) / "hold.txt")],
                           capture_output=True, text=True)
    worst = {}
    for clock, slack in re.findall(r"^hold: (\S+) worst slack (-?[\d.]+) ns", judge.stdout, re.M):
        worst[clock] = float(slack)
    lines = judge.stdout.strip().splitlines()
    problems = [line for line in lines if line.startswith(("ERROR", "VIOLATION"))]
    last = lines[-1].replace("hold: ", "", 1) if lines else "no report"
    # nextpnr prints its own hold check only when it finds a violation
    log = Path(folder) / "nextpnr.log"
    own = len(re.findall(r"Hold/min time violation for", log.read_text())) if log.exists() else None
    return worst, last, judge.returncode == 0, own, problems


def main():
    counts = synth_counts(sys.argv[1])
    luts = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)
    print("| Resource | Used | Device |")
    print("|---|---|---|")
    print(f"| LUT4 (CCU2C counted as two) | {luts} | 83,640 |")
    print(f"| Flip-flops | {counts['TRELLIS_FF']} | 83,640 |")
    print(f"| EBR (DP16KD) | {counts.get('DP16KD', 0)} | 208 |")
    print(f"| Distributed RAM (DPR16X4) | {counts.get('TRELLIS_DPR16X4', 0)} | |")
    print()
    failed = False
    seed_failed = {}
    seeds = [seed_result(folder) for folder in sys.argv[2:]]
    names = sorted({name for clocks, _, _ in seeds for name in clocks})
    if not names:
        print("pnr_summary: no seed reported any clock")
        return 1
    print("| Clock | Target MHz | " + " | ".join(f"seed {Path(f).name[4:]}" for f in sys.argv[2:]) + " |")
    print("|---|---|" + "---|" * len(seeds))
    for name in names:
        target = next(clocks[name][1] for clocks, _, _ in seeds if name in clocks)
        cells = []
        for folder, (clocks, _, _) in zip(sys.argv[2:], seeds):
            if name not in clocks:
                cells.append("missing")
                seed_failed[folder] = True
                continue
            achieved = clocks[name][0]
            cells.append(f"{achieved:.1f}" + ("" if achieved >= target else " FAIL"))
            seed_failed[folder] = seed_failed.get(folder, False) or achieved < target
        print(f"| {name} | {target:.2f} | " + " | ".join(cells) + " |")
    print()
    for folder, (_, crossings, ok) in zip(sys.argv[2:], seeds):
        print(f"- {Path(folder).name} crossings: {crossings}")
        failed |= not ok
    print()

    # I/O CELL CROSSINGS
    for folder in sys.argv[2:]:
        paths = io_crossings(folder)
        if not paths:
            print(f"- {Path(folder).name} I/O cell crossings: none found, so the check did not look")
            failed = True
            continue
        margin, verdict, rule, route, bound, source, sink = paths[0]
        print(f"- {Path(folder).name} I/O cell crossings: {len(paths)}, tightest {rule} {verdict} "
              f"route {route:.2f} ns against {bound} ns ({source} -> {sink})")
    print()

    # HOLD
    holds = [hold_result(folder) for folder in sys.argv[2:]]
    clocks = sorted({clock for worst, _, _, _, _ in holds for clock in worst})
    print("| Hold, worst slack in ns | " + " | ".join(f"seed {Path(f).name[4:]}" for f in sys.argv[2:]) + " |")
    print("|---|" + "---|" * len(holds))
    for clock in clocks:
        cells = [f"{worst[clock]:.3f}" + ("" if worst[clock] >= 0 else " FAIL") if clock in worst else "missing"
                 for worst, _, _, _, _ in holds]
        print(f"| {clock} | " + " | ".join(cells) + " |")
        failed |= any(worst.get(clock, 0) < 0 for worst, _, _, _, _ in holds)
    print()
    for folder, (worst, line, ok, own, problems) in zip(sys.argv[2:], holds):
        own_text = "no log" if own is None else f"{own} violations"
        print(f"- {Path(folder).name} hold: {line}. nextpnr's own hold check: {own_text}")
        for problem in problems[:10]:
            print(f"  - {problem}")
        failed |= not ok or own != 0
    # The first folder is the committed seed. It and at least one other must meet every clock.
    met = [Path(folder).name for folder in sys.argv[2:] if not seed_failed.get(folder, True)]
    committed = Path(sys.argv[2]).name
    others = [name for name in met if name != committed]
    print(f"- every clock met on: {', '.join(met) if met else 'no seed'}")
    if committed not in met or not others:
        print(f"- release rule not met: {committed} and at least one other seed must meet every clock")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
