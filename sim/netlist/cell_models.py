#!/usr/bin/env python3
import re
import sys
from collections import Counter
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+\\?([A-Za-z_$][\w$]*)")
INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"')
# write_verilog puts each cell on its own line as "  TYPE #(" or "  TYPE NAME (", where an
# escaped TYPE or NAME ends in a space of its own.
CELL = re.compile(r"^  (\\?[A-Za-z_$][\w$]*) +(?:#\(|\\?\S+ +\()")
STAT_CELLS = re.compile(r"^\s*(\d+)\s+cells\s*$")
KEYWORDS = {"assign", "wire", "reg", "input", "output", "inout", "always", "initial", "module", "endmodule"}


def model_modules(path, seen):
    path = Path(path)
    if path in seen:
        return []
    seen.add(path)
    if not path.is_file():
        raise SystemExit(f"cell_models: model file {path} does not exist")
    found = []
    for line in path.read_text(errors="replace").splitlines():
        include = INCLUDE.match(line)
        if include:
            found += model_modules(path.parent / include.group(1), seen)
            continue
        module = MODULE.match(line)
        if module:
            found.append((module.group(1), str(path)))
    return found


def netlist_cells(path):
    text = Path(path).read_text().splitlines()
    modules = [line for line in text if line.startswith("module ")]
    if len(modules) != 1:
        raise SystemExit(f"cell_models: {path} holds {len(modules)} modules, a flat netlist holds one")
    cells = Counter()
    for line in text:
        cell = CELL.match(line)
        if cell and cell.group(1) not in KEYWORDS:
            cells[cell.group(1).lstrip("\\")] += 1
    if not cells:
        raise SystemExit(f"cell_models: no cell found in {path}")
    return cells


def stat_cells(path):
    counts = [int(match.group(1)) for match in map(STAT_CELLS.match, Path(path).read_text().splitlines()) if match]
    if len(counts) != 1:
        raise SystemExit(f"cell_models: {path} has {len(counts)} cell totals, expected one")
    return counts[0]


def main(netlist, stat, models, report, replaced):
    cells = netlist_cells(netlist)
    expected = stat_cells(stat)
    if sum(cells.values()) != expected:
        raise SystemExit(f"cell_models: {sum(cells.values())} cells read from {netlist}, Yosys counted {expected}")
    seen = set()
    defined = {}
    for model in models:
        for name, source in model_modules(model, seen):
            defined.setdefault(name, []).append(source)
    lines = []
    missing = 0
    for name, count in sorted(cells.items()):
        sources = defined.get(name, [])
        if len(sources) == 1:
            lines.append(f"{name}\t{count}\t{sources[0]}")
        elif len(sources) == 2 and name in replaced and not Path(sources[0]).is_absolute():
            lines.append(f"{name}\t{count}\t{sources[0]}, in place of {sources[1]}")
        elif not sources:
            missing += 1
            lines.append(f"{name}\t{count}\tNO MODEL")
        else:
            missing += 1
            lines.append(f"{name}\t{count}\tMODELLED TWICE: {' '.join(sources)}")
    Path(report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missing:
        raise SystemExit(f"cell_models: {missing} cell types without exactly one model")
    print(f"cell_models: {len(cells)} cell types, {sum(cells.values())} cells, each with one model")


if __name__ == "__main__":
    # A model named in --replaced must come first, because Verilator keeps the first declaration.
    arguments = sys.argv[1:]
    replaced = set()
    while arguments and arguments[0] == "--replaced":
        replaced.add(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 4:
        raise SystemExit("usage: cell_models.py [--replaced CELL]... NETLIST STAT REPORT MODEL...")
    main(arguments[0], arguments[1], arguments[3:], arguments[2], replaced)
