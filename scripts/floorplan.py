import csv
import os

# REGIONS
# Tile rectangles x0, y0, x1, y1, bounds included. x runs 0 to 126 from the left pins to the right
# pins, y runs 0 to 95 from the top pins down. Logic tiles are x 2 to 124 and y 2 to 93, with EBR rows
# at y 22, 46, 70 and 82 and DSP rows at y 10, 34 and 58.
REGIONS = [
    ("queue", 65, 2, 124, 22),
    ("link2_link", 2, 2, 64, 22),
    ("link2_mac", 2, 22, 64, 45),
    ("link1_mac", 2, 46, 64, 69),
    ("link1_link", 65, 23, 124, 58),
    ("link0_mac", 2, 70, 64, 93),
    ("link0_link", 65, 59, 124, 93),
]

# MEMBERS
# A cell belongs to a region when its name starts with one of the region's instance paths. The
# first path that matches decides, so the catch-all paths of a link come last.
LINK_UNITS = {
    "mac": ["g_link[{n}].receiver.", "g_link[{n}].transmitter.", "g_link[{n}].reassemble.",
            "g_link[{n}].supervisor.", "g_link[{n}].reset_rxc.",
            "g_link[{n}].rxc_divider.", "g_link_registers[{n}]."],
    "link": ["g_link[{n}].fragmenter.", "g_link[{n}].separate.", "g_link[{n}].capture.",
             "g_link_registers[{n}].pcam_registers."],
}

MEMBERS = [("queue", "queue."), ("queue", "queue_registers."), ("queue", "g_sram_"),
           ("link2_mac", "aligner."), ("link2_mac", "g_link[0].display."),
           ("link2_mac", "g_link[1].display."), ("link2_mac", "g_link[2].display."),
           ("link0_mac", "g_link[0].camera."), ("link0_mac", "g_link[1].camera."),
           ("link1_mac", "g_link[2].camera."),
           ("link1_link", "pix_registers.")]

# The register bus has one port for each block it reaches (0 clk_pix, 1 clk_q, 2 to 4 the rxc blocks
# of links 0 to 2, 5 to 7 their pcam blocks). The half of a port that runs on the block's clock goes
# with the block, and the clk_eth half stays with the bus.
PORT_REGIONS = ["link1_link", "queue", "link0_mac", "link1_mac", "link2_mac",
                "link0_link", "link1_link", "link2_link"]
FAR_HALF = ["u_slave.", "u_request.dst", "u_request.u_req_sync.", "u_response.src", "u_response.u_ack_sync."]
for port, region in enumerate(PORT_REGIONS):
    MEMBERS += [(region, f"registers.g_port[{port}].{path}") for path in FAR_HALF]
MEMBERS += [("link1_mac", "registers.")]

for link in range(3):
    MEMBERS += [(f"link{link}_link", path.format(n=link)) for path in LINK_UNITS["link"]]
    MEMBERS += [(f"link{link}_mac", path.format(n=link)) for path in LINK_UNITS["mac"]]
    MEMBERS += [(f"link{link}_link", f"g_link[{link}].")]

# Cells that match no path and share no cluster or small net with a member go here.
DEFAULT_REGION = "link1_link"

# Only cells that the placer moves are constrained. I/O cells, IOLOGIC and clock cells are fixed by
# the pin plan before placement.
FABRIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}


def read_case(path, regions):
    """Rows of a case file replace every rectangle of the regions they name."""
    replaced = {}
    with open(path) as handle:
        for row in csv.reader(handle):
            if not row or row[0].startswith("#"):
                continue
            if len(row) != 5:
                raise ValueError(f"floorplan: unparsed line in {path}: {row}")
            name = row[0].strip()
            if name not in {region for region, *_ in regions}:
                raise ValueError(f"floorplan: {path} names unknown region {name}")
            replaced.setdefault(name, []).append(tuple(int(value) for value in row[1:]))
    if not replaced:
        raise ValueError(f"floorplan: {path} has no region rows")
    result = [entry for entry in regions if entry[0] not in replaced]
    for name, rectangles in replaced.items():
        result += [(name, *rectangle) for rectangle in rectangles]
    return result


def load(stage):
    """Regions as the placer (stage "place") or the post-placement check (stage "check") sees them.

    FLOORPLAN_CASE replaces regions for both stages. FLOORPLAN_LATE_CASE replaces them for the check
    only, as if a cell had been constrained after placement."""
    regions = list(REGIONS)
    if os.environ.get("FLOORPLAN_CASE"):
        regions = read_case(os.environ["FLOORPLAN_CASE"], regions)
    if stage == "check" and os.environ.get("FLOORPLAN_LATE_CASE"):
        regions = read_case(os.environ["FLOORPLAN_LATE_CASE"], regions)
    rectangles = {}
    for name, x0, y0, x1, y1 in regions:
        if x0 > x1 or y0 > y1:
            raise ValueError(f"floorplan: region {name} has an empty rectangle")
        rectangles.setdefault(name, []).append((x0, y0, x1, y1))
    return rectangles


def region_of(name):
    for region, path in MEMBERS:
        if name.startswith(path):
            return region
    return None


# CLUSTERS AND NEIGHBOURS
# Every fabric cell gets a region. nextpnr's annealer swaps an unconstrained cell with a
# constrained one without testing the region of the second, so free cells let constrained cells
# leak over the region edges. With every cell in a region and no two regions sharing a logic tile,
# every swap stays inside one region.
# The packer ties a LUT to the flip-flop it feeds, the halves of a carry chain and the cells of a
# distributed RAM into clusters that are placed as one. Yosys names a LUT after the net it drives, so
# a LUT of one unit can sit in a cluster with a flip-flop of another. A cluster with members in two
# regions has no legal place and neither placer finishes, so every member of a cluster takes the
# region that most of its named members have.
CLUSTER_LINKS = {("F", "DI"), ("FCO", "FCI")}
NEIGHBOUR_FANOUT = 16


def assign(context):
    """Region of every fabric cell, by name, then by cluster, then by neighbours."""
    parent = {}

    def find(name):
        while parent.setdefault(name, name) != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    fabric = {}
    for name, cell in context.cells:
        if str(cell.type) in FABRIC_TYPES:
            fabric[str(name)] = cell
    for name, cell in fabric.items():
        for port, info in cell.ports:
            net = info.net
            if net is None or net.driver.cell is None:
                continue
            driver = str(net.driver.cell.name)
            if driver not in fabric or driver == name:
                continue
            ram_write = str(net.driver.cell.type) == "TRELLIS_RAMW"
            if ram_write or (str(net.driver.port), str(port)) in CLUSTER_LINKS:
                parent[find(name)] = find(driver)

    votes = {}
    for name in fabric:
        region = region_of(name)
        if region is not None:
            tally = votes.setdefault(find(name), {})
            tally[region] = tally.get(region, 0) + 1
    result = {}
    for name in fabric:
        tally = votes.get(find(name))
        if tally:
            result[name] = max(sorted(tally), key=tally.get)

    # The rest follow the cells they share small nets with, a few steps out, then the default.
    for _ in range(4):
        found = {}
        for name, cell in fabric.items():
            if name in result:
                continue
            tally = {}
            for _, info in cell.ports:
                net = info.net
                if net is None or net.driver.cell is None or len(net.users) > NEIGHBOUR_FANOUT:
                    continue
                others = [str(net.driver.cell.name)]
                for user in net.users:
                    others.append(str(user.cell.name))
                for other in others:
                    region = result.get(other)
                    if region is not None:
                        tally[region] = tally.get(region, 0) + 1
            if tally:
                found[name] = max(sorted(tally), key=tally.get)
        if not found:
            break
        result.update(found)
    for name in fabric:
        result.setdefault(name, DEFAULT_REGION)

    # a cluster must not straddle two regions after the neighbour step either
    final = {}
    for name in fabric:
        final.setdefault(find(name), result[name])
    return {name: final[find(name)] for name in fabric}


def inside(rectangles, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)


def apply(context):
    rectangles = load("place")
    for name, boxes in rectangles.items():
        x0, y0, x1, y1 = boxes[0]
        context.createRectangularRegion(name, x0, y0, x1, y1)
        # further rectangles of a region are added bel by bel
        if len(boxes) > 1:
            for bel in context.getBels():
                location = context.getBelLocation(bel)
                if not inside(boxes[:1], location.x, location.y) and inside(boxes[1:], location.x, location.y):
                    context.addBelToRegion(name, bel)

    counts = {name: 0 for name in rectangles}
    moved = added = 0
    for name, region in assign(context).items():
        context.constrainCellToRegion(name, region)
        counts[region] += 1
        by_name = region_of(name)
        moved += by_name is not None and by_name != region
        added += by_name is None
    print(f"floorplan: {added} cells without a member path follow their cluster or neighbours, "
          f"{moved} named cells move with their cluster")
    for region, count in counts.items():
        print(f"floorplan: {region} {rectangles[region]} holds {count} cells")
    empty = [region for region, count in counts.items() if count == 0]
    if empty:
        raise RuntimeError(f"floorplan: no cell matches region {', '.join(empty)}")


if "ctx" in globals():
    apply(ctx)  # nextpnr defines ctx in a --pre-place script
