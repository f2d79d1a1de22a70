#!/usr/bin/env python3
import argparse
import re
import sys

TITLE = ".. list-table:: SRAM figures, all assumed"
TIMING = re.compile(r"\s*parameter int (T[A-Z]+) = (-?\d+),")


def fail(message):
    print(f"sram-figures: {message}")
    sys.exit(1)


def doc_figures(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if lines.count(TITLE) != 1:
        fail(f"{path} has {lines.count(TITLE)} tables titled '{TITLE[16:]}', expected one")
    start = lines.index(TITLE) + 1

    # rows of the list-table, each a list of its cells
    rows, cell = [], None
    for line in lines[start:]:
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - "):
            if not rows:
                fail(f"{path}: a cell before the first row of the figures table")
            rows[-1].append(line[7:].strip())
        elif line.startswith("   :") or not line.strip():
            if rows and not line.strip():
                break
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        else:
            break
    if not rows:
        fail(f"{path}: the figures table has no rows")
    header = rows[0]
    if header[:3] != ["Figure", "Model parameter", "Value (ns)"]:
        fail(f"{path}: the figures table header is {header}, expected Figure, Model parameter, Value (ns), ...")

    figures = {}
    for row in rows[1:]:
        if len(row) != len(header):
            fail(f"{path}: row {row} has {len(row)} cells, the header {len(header)}")
        name = re.fullmatch(r"``(T[A-Z]+)``", row[1])
        if not name:
            fail(f"{path}: unparsed model parameter '{row[1]}'")
        try:
            value = float(row[2])
        except ValueError:
            fail(f"{path}: unparsed value '{row[2]}' for {name.group(1)}")
        if name.group(1) in figures:
            fail(f"{path}: {name.group(1)} is listed twice")
        figures[name.group(1)] = round(value * 1000)
    return figures


def model_figures(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    figures = {}
    for line in text.splitlines():
        match = TIMING.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    if not figures:
        fail(f"{path}: no timing parameters found")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("doc")
    parser.add_argument("model")
    args = parser.parse_args()

    documented = doc_figures(args.doc)
    modelled = model_figures(args.model)
    errors = []
    for name in sorted(set(documented) | set(modelled)):
        if name not in modelled:
            errors.append(f"{name} is in {args.doc} but not a parameter of {args.model}")
        elif name not in documented:
            errors.append(f"{name} = {modelled[name]} ps is not in {args.doc}")
        elif documented[name] != modelled[name]:
            errors.append(f"{name} is {documented[name]} ps in {args.doc} and {modelled[name]} ps in {args.model}")
    for error in errors:
        print(f"sram-figures: {error}")
    if errors:
        fail(f"{len(errors)} figures differ")
    print(f"sram-figures: {len(modelled)} figures agree: "
          + ", ".join(f"{name} {value / 1000:g} ns" for name, value in sorted(modelled.items())))


if __name__ == "__main__":
    main()
