import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan

REPORT = os.environ.get("REGION_REPORT", "regions.txt")
PLACEMENT = os.environ.get("REGION_PLACEMENT")
ENFORCE = os.environ.get("REGION_ENFORCE", "1")
if ENFORCE not in ("0", "1"):
    raise ValueError(f"region_check: REGION_ENFORCE must be 0 or 1, not {ENFORCE!r}")
IO_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC")


def main(context):
    if os.path.exists(REPORT):
        os.remove(REPORT)
    rectangles = floorplan.load("check")
    lines, outside = [], []
    members = {region: 0 for region in rectangles}
    luts = {region: 0 for region in rectangles}
    intruders = {region: 0 for region in rectangles}
    rows = []
    assigned = floorplan.assign(context)

    # PLACED CELLS
    for name, cell in context.cells:
        name, kind = str(name), str(cell.type)
        region = assigned.get(name)
        if region is not None and region not in rectangles:
            raise RuntimeError(f"region_check: cell {name} maps to region {region}, which has no rectangle")
        if cell.bel is None:
            if region is not None:
                outside.append(f"UNPLACED {region} {kind} {name}")
                members[region] += 1
            continue
        location = context.getBelLocation(cell.bel)
        x, y = location.x, location.y
        if region is not None:
            members[region] += 1
            if not floorplan.inside(rectangles[region], x, y):
                outside.append(f"OUTSIDE {region} {kind} {name} at ({x},{y})")
        elif kind in floorplan.FABRIC_TYPES:
            for other, boxes in rectangles.items():
                if floorplan.inside(boxes, x, y):
                    intruders[other] += 1
                    break
        if kind == "TRELLIS_COMB":
            for other, boxes in rectangles.items():
                if floorplan.inside(boxes, x, y):
                    luts[other] += 1
        group = "pins" if kind in IO_TYPES else (region or "free")
        rows.append(f"{x},{y},{kind},{group}")

    # CAPACITY
    capacity = {region: 0 for region in rectangles}
    for bel in context.getBels():
        if str(context.getBelType(bel)) != "TRELLIS_COMB":
            continue
        location = context.getBelLocation(bel)
        for region, boxes in rectangles.items():
            if floorplan.inside(boxes, location.x, location.y):
                capacity[region] += 1

    lines.append("# REGIONS")
    lines.append("region cells outside_cells lut_bels lut_used free_cells_inside rectangles")
    for region, boxes in rectangles.items():
        count = sum(1 for entry in outside if entry.split()[1] == region)
        share = 100.0 * luts[region] / capacity[region] if capacity[region] else 0.0
        lines.append(f"{region} {members[region]} {count} {capacity[region]} {luts[region]} ({share:.0f}%) "
                     f"{intruders[region]} {boxes}")
    empty = [region for region, count in members.items() if count == 0]
    for region in empty:
        lines.append(f"EMPTY {region} constrains no cell")
    lines.append("# OUTSIDE")
    lines += outside
    failures = len(outside) + len(empty)
    lines.append(f"# SUMMARY constrained={sum(members.values())} outside={len(outside)} failures={failures}")

    with open(REPORT, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if PLACEMENT:
        with open(PLACEMENT, "w") as handle:
            handle.write("\n".join(rows) + "\n")
    print(f"region_check: {sum(members.values())} constrained cells, {len(outside)} outside their region")
    # without the floorplan the report only shows where each unit landed
    if failures and ENFORCE == "1":
        raise RuntimeError(f"region_check: {len(outside)} cells outside their region, "
                           f"{len(empty)} empty regions, see {REPORT}")


try:
    main(ctx)  # nextpnr defines ctx in a --pre-route script
except Exception:
    with open(REPORT, "a") as handle:
        handle.write("# ERROR\n" + traceback.format_exc())
    raise
