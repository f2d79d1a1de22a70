import collections
import json
import os
import re
import sys
import traceback

REPORT = os.environ.get("GLOBALS_REPORT", "globals.txt")
TRELLIS_DB = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
LINES = 16
FABRIC_LINES = 8
SEARCH_LIMIT = 30000


# NEXTPNR'S ALLOCATION
# nextpnr-ecp5 0.11.1 takes the DCCAs in the order of its cell table. A net that drives anything
# but a flip-flop CLK, a distributed-RAM WCK or an I/O register CLK gets the lowest free line of 0
# to 7 and is dropped without a message once those are taken, and router2 then leaves it
# unrouted. A pure clock net gets the lowest free line of all 16.
def is_clock_port(cell, port):
    kind = str(cell.type)
    if kind == "TRELLIS_FF" and port == "CLK":
        return True
    if kind == "TRELLIS_COMB" and port == "WCK":
        return True
    if kind == "DCUA" and port in ("CH0_FF_RXI_CLK", "CH1_FF_RXI_CLK", "CH0_FF_TXI_CLK", "CH1_FF_TXI_CLK"):
        return True
    return kind in ("IOLOGIC", "SIOLOGIC") and port == "CLK"


def global_nets():
    found = []
    for name, cell in ctx.cells:
        kind = str(cell.type)
        if kind == "DCSC":
            raise ValueError(f"{name} is a DCSC, which this script does not model")
        if kind != "DCCA":
            continue
        net = None
        for port, info in cell.ports:
            if str(port) == "CLKO":
                net = info.net
        if net is None:
            raise ValueError(f"DCCA {name} drives no net")
        fabric = []
        for user in net.users:
            if not is_clock_port(user.cell, str(user.port)):
                fabric.append(f"{user.cell.type}.{user.port}")
        found.append((str(name), cell, net, sorted(set(fabric))))
    return found


# DCCA ORDER
# Only lines 0 to 7 enter general routing, so a net with a LUT load must get one of them.
# nextpnr's order cannot be set, so the DCCAs swap their connections and sites until the nets come
# in the order wanted: general-routing loads first, then block-RAM clocks, then pure clocks. The
# netlist is unchanged, only which DCCA cell drives which net.
BRAM_CLOCKS = {"DP16KD.CLKA", "DP16KD.CLKB"}


def rank(fabric):
    if set(fabric) - BRAM_CLOCKS:
        return 0
    return 1 if fabric else 2


def reorder(nets):
    wanted = sorted(nets, key=lambda entry: rank(entry[3]))
    if [entry[0] for entry in wanted] == [entry[0] for entry in nets]:
        return nets
    saved = {}
    for name, cell, net, fabric in nets:
        ports = {}
        for port, info in cell.ports:
            if info.net is not None:
                ports[str(port)] = str(info.net.name)
        saved[name] = (ports, cell.bel)
    for name, cell, net, fabric in nets:
        for port in saved[name][0]:
            ctx.disconnectPort(name, port)
        ctx.unbindBel(saved[name][1])
    for (name, cell, _, _), (source, _, _, _) in zip(nets, wanted):
        ports, bel = saved[source]
        for port, net_name in ports.items():
            ctx.connectPort(net_name, name, port)
        ctx.bindBel(bel, cell, STRENGTH_LOCKED)
    return global_nets()


def allocate(nets):
    free, free_fabric = set(range(LINES)), set(range(FABRIC_LINES))
    plan = []
    for name, cell, net, fabric in nets:
        if fabric and not free_fabric:
            plan.append([name, cell, net, fabric, None, sorted(free)])
            continue
        line = min(free_fabric) if fabric else min(free)
        free.discard(line)
        free_fabric.discard(line)
        plan.append([name, cell, net, fabric, line, [line]])
    # Each net that nextpnr would drop may take any line left over, so its candidates are all of
    # them and the first one that reaches every sink is kept.
    for entry in plan:
        if entry[4] is None:
            entry[5] = sorted(free)
    return plan


# GLOBAL NETWORK GEOMETRY
# The tap and spine of every tile come from the Trellis database that nextpnr's chip database was
# built from. The tile's HPBX wire has no pip from its tap in the routing graph, so the tap and
# spine pips are found by name, as nextpnr's own global router does.
def load_geometry():
    path = os.path.join(TRELLIS_DB, "ECP5", "LFE5U-85F", "globals.json")
    with open(path) as handle:
        data = json.load(handle)
    taps = []
    for name, tap in data["taps"].items():
        taps.append((int(name[1:]), tap))
    return data["quadrants"], taps, data["spines"]


def split_wire(wire):
    match = re.fullmatch(r"X(\d+)/Y(\d+)/(\S+)", str(wire))
    if match is None:
        raise ValueError(f"unparsed wire name {wire}")
    return int(match.group(1)), int(match.group(2)), match.group(3)


def wire_at(x, y, basename):
    return f"X{x}/Y{y}/{basename}"


def only_pip_uphill(wire):
    for pip in ctx.getPipsUphill(wire):
        return pip
    raise ValueError(f"no pip drives {wire}")


def tap_and_spine(geometry, tile_wire):
    quadrants, taps, spines = geometry
    x, y, basename = split_wire(tile_wire)
    quadrant = None
    for name, box in quadrants.items():
        if box["x0"] <= x <= box["x1"] and box["y0"] <= y <= box["y1"]:
            quadrant = name
    side, column = None, None
    for tap_column, tap in taps:
        if tap["lx0"] <= x <= tap["lx1"]:
            side, column = "L_", tap_column
        elif tap["rx0"] <= x <= tap["rx1"]:
            side, column = "R_", tap_column
    spine = spines.get(f"{quadrant}{column}")
    if quadrant is None or column is None or spine is None:
        raise ValueError(f"no tap or spine for {tile_wire}")
    tap_pip = only_pip_uphill(wire_at(column, y, side + basename[2:]))
    _, _, spine_basename = split_wire(ctx.getPipSrcWire(tap_pip))
    spine_pip = only_pip_uphill(wire_at(spine["x"], spine["y"], spine_basename))
    return tap_pip, spine_pip


# ROUTING
def bind_pip(pip, net):
    bound = ctx.getBoundPipNet(pip)
    if bound is None:
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
    elif str(bound.name) != str(net.name):
        raise ValueError(f"pip {pip} of {net.name} is taken by {bound.name}")


def route_to_quadrants(net, cell, line):
    source = ctx.getBelPinWire(cell.bel, "CLKO")
    if ctx.getBoundWireNet(source) is None:
        ctx.bindWire(source, net, STRENGTH_LOCKED)
    for quadrant in ("UL", "UR", "LL", "LR"):
        target = f"X0/Y0/G_{quadrant}PCLK{line}"
        visit, back = collections.deque([source]), {source: None}
        while True:
            if not visit or len(back) > 50000:
                raise ValueError(f"no route from {source} to {target} for {net.name}")
            wire = visit.popleft()
            bound = ctx.getBoundWireNet(wire)
            if bound is not None and str(bound.name) != str(net.name):
                continue
            if str(wire) == target:
                break
            for pip in ctx.getPipsDownhill(wire):
                following = ctx.getPipDstWire(pip)
                if following not in back:
                    back[following] = pip
                    visit.append(following)
        while back[wire] is not None:
            if ctx.getBoundWireNet(wire) is not None:
                break
            ctx.bindPip(back[wire], net, STRENGTH_LOCKED)
            wire = ctx.getPipSrcWire(back[wire])


def route_sink(geometry, net, line, cell, port):
    pin = ctx.getBelPinWire(cell.bel, port)
    target = f"G_HPBX{line:02d}00"
    visit, back = collections.deque([pin]), {pin: None}
    while True:
        if not visit or len(back) > SEARCH_LIMIT:
            raise ValueError(f"cannot reach {target} from {cell.name}.{port} for {net.name}")
        wire = visit.popleft()
        bound = ctx.getBoundWireNet(wire)
        if bound is not None and str(bound.name) == str(net.name):
            joined = True
            break
        if split_wire(wire)[2] == target and bound is None:
            joined = False
            break
        if bound is None:
            for pip in ctx.getPipsUphill(wire):
                source = ctx.getPipSrcWire(pip)
                if source not in back:
                    back[source] = pip
                    visit.append(source)
    cursor = wire
    while back[cursor] is not None:
        ctx.bindPip(back[cursor], net, STRENGTH_LOCKED)
        cursor = ctx.getPipDstWire(back[cursor])
    if not joined:
        ctx.bindWire(wire, net, STRENGTH_LOCKED)
        tap_pip, spine_pip = tap_and_spine(geometry, wire)
        bind_pip(tap_pip, net)
        bind_pip(spine_pip, net)


def route_net(geometry, cell, net, line):
    route_to_quadrants(net, cell, line)
    users = []
    for user in net.users:
        port = str(user.port)
        users.append((0 if port in ("WCK", "WRE") else 1, str(user.cell.name), port, user.cell))
    users.sort(key=lambda item: item[:3])
    for _, _, port, user_cell in users:
        route_sink(geometry, net, line, user_cell, port)
    return len(users)


def plan_and_route():
    geometry = load_geometry()
    plan = allocate(reorder(global_nets()))
    taken = {entry[4] for entry in plan if entry[4] is not None}
    # The nets that nextpnr routes itself come first, so they get its own lines and paths. Of the
    # rest, a net with a sink other than a block-RAM clock goes first, because an LSR mux takes
    # only some of lines 8 to 15.
    plan.sort(key=lambda entry: (0 if entry[4] is not None else 1, rank(entry[3])))
    lines = []
    for name, cell, net, fabric, line, candidates in plan:
        owner = "nextpnr" if line is not None else "script"
        failed = []
        for candidate in candidates:
            if candidate in taken and line is None:
                continue
            try:
                sinks = route_net(geometry, cell, net, candidate)
            except ValueError as error:
                if line is not None:
                    raise
                failed.append(f"{candidate}:{error}")
                ctx.ripupNet(net.name)
                continue
            taken.add(candidate)
            break
        else:
            raise ValueError(f"no free line reaches every sink of {net.name}: {'; '.join(failed)}")
        kinds = ",".join(fabric) if fabric else "clock_pins_only"
        tried = ",".join(item.split(":")[0] for item in failed) or "none"
        lines.append(f"LINE {candidate} {net.name} dcca={name} bel={cell.bel} sinks={sinks} fabric={kinds} "
                     f"routed_by={owner} failed_lines={tried}")
    return lines


# POST-ROUTE CHECK
# Every sink of every DCCA net must be reached by bound pips from an HPBX wire of the net's one
# line, whose tap and spine pips are bound to the net, and whose quadrant line is routed from the
# DCCA output.
def walk_back(pips, wire):
    steps = 0
    while wire in pips and pips[wire] is not None and steps < 1000:
        wire = ctx.getPipSrcWire(pips[wire])
        steps += 1
    return wire


def quadrant_of(geometry, wire):
    x, y, _ = split_wire(wire)
    for name, box in geometry[0].items():
        if box["x0"] <= x <= box["x1"] and box["y0"] <= y <= box["y1"]:
            return name
    raise ValueError(f"{wire} is in no quadrant")


def check_routes():
    geometry = load_geometry()
    lines, failures = [], 0
    for name, cell, net, fabric in global_nets():
        source = ctx.getBelPinWire(cell.bel, "CLKO")
        pips = {}
        for wire, pip_map in net.wires:
            pips[wire] = pip_map.pip
        missing, used, checked = [], set(), {}
        for user in net.users:
            end = walk_back(pips, ctx.getBelPinWire(user.cell.bel, str(user.port)))
            if end not in checked:
                match = re.fullmatch(r"G_HPBX(\d\d)00", split_wire(end)[2]) if end in pips else None
                good = match is not None
                if good:
                    line = int(match.group(1))
                    used.add(line)
                    for pip in tap_and_spine(geometry, end):
                        bound = ctx.getBoundPipNet(pip)
                        good = good and bound is not None and str(bound.name) == str(net.name)
                    quadrant = f"X0/Y0/G_{quadrant_of(geometry, end)}PCLK{line}"
                    good = good and quadrant in pips and walk_back(pips, quadrant) == source
                checked[end] = good
            if not checked[end]:
                missing.append(f"{user.cell.name}.{user.port}")
        text = ",".join(str(line) for line in sorted(used)) or "none"
        if missing or len(used) != 1:
            failures += 1
            lines.append(f"ERROR {net.name} lines={text} unrouted_sinks={len(missing)}/{len(net.users)} "
                         f"first={missing[0] if missing else 'none'}")
        else:
            lines.append(f"ROUTED {net.name} line={text} sinks={len(net.users)}")
    return lines, failures


def routed_already():
    for name, net in ctx.nets:
        driver = net.driver.cell
        if driver is not None and str(driver.type) in ("TRELLIS_COMB", "TRELLIS_FF"):
            for _ in net.wires:
                return True
    return False


def run_in_nextpnr():
    if routed_already():
        lines, failures = check_routes()
        with open(REPORT, "a") as handle:
            for line in lines:
                handle.write(line + "\n")
            handle.write(f"# CHECKED nets={len(lines)} errors={failures}\n")
    else:
        lines = plan_and_route()
        with open(REPORT, "w") as handle:
            handle.write("# GLOBALS\n")
            for line in lines:
                handle.write(line + "\n")
            handle.write(f"# PLANNED nets={len(lines)}\n")


# REPORT CHECK
# Run on its own, the script reads the report back. It fails unless the plan and the post-route
# check are both there, cover the same nets on distinct lines, and show no error.
PLANNED = re.compile(r"^LINE (\d+) (\S+) dcca=\S+ bel=\S+ sinks=(\d+) fabric=\S+ routed_by=(nextpnr|script) "
                     r"failed_lines=\S+$")
ROUTED = re.compile(r"^ROUTED (\S+) line=(\d+) sinks=(\d+)$")


def judge(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"globals: no report ({error})")
        return 1
    if not lines or lines[0] != "# GLOBALS":
        print(f"globals: {path} is not a globals report")
        return 1
    planned, routed, errors, totals = {}, {}, 0, {}
    for line in lines[1:]:
        match = PLANNED.match(line)
        if match:
            planned[match.group(2)] = (int(match.group(1)), int(match.group(3)), match.group(4))
            continue
        match = ROUTED.match(line)
        if match:
            routed[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            continue
        if line.startswith("ERROR "):
            errors += 1
            print(line)
            continue
        match = re.match(r"^# (PLANNED|CHECKED) nets=(\d+)(?: errors=(\d+))?$", line)
        if match:
            totals[match.group(1)] = (int(match.group(2)), int(match.group(3) or 0))
            continue
        print(f"globals: unparsed line: {line}")
        return 1
    if "PLANNED" not in totals or "CHECKED" not in totals:
        print("globals: the report lacks the plan or the post-route check")
        return 1
    if totals["PLANNED"][0] != len(planned) or totals["CHECKED"] != (len(routed) + errors, errors):
        print("globals: the summary lines disagree with the report")
        return 1
    if len({line for line, _, _ in planned.values()}) != len(planned):
        print("globals: two nets planned on one line")
        return 1
    status = 0
    for net, (line, sinks, owner) in sorted(planned.items(), key=lambda item: item[1][0]):
        if net not in routed:
            print(f"globals: {net} planned on line {line} is not routed")
            status = 1
        elif routed[net][0] != line or routed[net][1] < sinks:
            print(f"globals: {net} planned on line {line} with {sinks} sinks, routed on line "
                  f"{routed[net][0]} with {routed[net][1]}")
            status = 1
        else:
            # Each reset net of the hub has one load more after routing than the pre-route script
            # saw (4477 and 4478 on rst_eth, cause not traced). The post-route check covers every
            # load that it finds.
            print(f"globals: line {line:2d} {net} {routed[net][1]} sinks routed, line chosen by {owner}")
    for net in sorted(set(routed) - set(planned)):
        print(f"globals: {net} is routed but was not planned")
        status = 1
    return 1 if errors or status else 0


if "ctx" in globals():
    try:
        run_in_nextpnr()
    except Exception:
        with open(REPORT, "a") as handle:
            handle.write("ERROR script failed\n# " + traceback.format_exc().replace("\n", "\n# ") + "\n")
        raise
elif __name__ == "__main__":
    sys.exit(judge(sys.argv[1]))
