import csv
import os
import re
import runpy
import traceback

TABLE = os.environ.get("CROSSINGS_TABLE", "constraints/crossings.csv")
REPORT = os.environ.get("CROSSINGS_REPORT", "crossings.txt")

COMB_INPUTS = ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB")
FF_INPUTS = ("DI", "M", "CE")
MAX_DEPTH = 256

# cell types that drive nets without a register or a logic cone behind them, as in the hold check
UNCLOCKED = {"TRELLIS_IO", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF",
             "DQSBUFM", "DDRDLL", "DLLDELD", "GSR", "USRMCLK", "OSCG"}


def io_input(port):
    return port.startswith("TXDATA") or port.startswith("TSDATA") or port in ("CE", "LSR", "SLIP")


def load_table():
    domains, rules = [], []
    with open(TABLE) as handle:
        for row in csv.reader(handle):
            if not row or row[0].startswith("#"):
                continue
            if row[0] == "domain":
                domains.append((row[1], re.compile(row[2]), float(row[3])))
            elif row[0] == "crossing":
                rules.append({
                    "name": row[1], "source_domain": re.compile(row[2]), "sink_domain": re.compile(row[3]),
                    "source_cell": re.compile(row[4]), "sink_cell": re.compile(row[5]),
                    "max_levels": int(row[6]), "bound": row[7],
                })
            else:
                raise ValueError(f"unparsed line in {TABLE}: {row}")
    if not domains or not rules:
        raise ValueError(f"{TABLE} has no domains or no crossing rules")
    return domains, rules


def net_name(net):
    return "" if net is None else str(net.name)


def port_net(cell, port):
    for name, info in cell.ports:
        if str(name) == port:
            return info.net
    return None


def main():
    domains, rules = load_table()
    lines, failures, checked = [], 0, 0
    untraced = {}

    def domain_of_clock(net):
        name = net_name(net).replace("$glbnet$", "")
        for domain, pattern, _ in domains:
            if pattern.fullmatch(name):
                return domain
        return None

    periods = {domain: period for domain, _, period in domains}

    def bound_of(rule, source_domain, sink_domain):
        if rule["bound"] == "min":
            return min(periods[source_domain], periods[sink_domain])
        if rule["bound"] == "sink":
            return periods[sink_domain]
        return float(rule["bound"])

    # a cell is matched by its name and by the RTL source line that Yosys recorded for it
    cells, idents = {}, {}
    for name, cell in ctx.cells:
        cells[str(name)] = cell
        src = ""
        for key, value in cell.attrs:
            if str(key) == "src":
                src = str(value)
        idents[str(name)] = f"{name} {src}"

    # SOURCES
    # memo: net name -> list of (source cell name, domain, levels, route delay along the path in ps)
    # Each source appears once per net with its deepest and slowest path. Keeping every path
    # instead grows with the reconvergence of the cone, and the CRC cones of the upstream units
    # took the check past 26 GB.
    memo = {}

    def merged(paths):
        worst = {}
        for source, domain, levels, delay in paths:
            known = worst.get(source)
            if known is None:
                worst[source] = (source, domain, levels, delay)
            else:
                worst[source] = (source, domain, max(levels, known[2]), max(delay, known[3]))
        return list(worst.values())

    def sources(net, depth):
        key = net_name(net)
        if key in memo:
            return memo[key]
        memo[key] = []
        found = []
        driver = net.driver
        if driver.cell is None:
            memo[key] = found
            return found
        cell = driver.cell
        kind = str(cell.type)
        if kind == "TRELLIS_FF":
            found.append((str(cell.name), domain_of_clock(port_net(cell, "CLK")), 0, 0))
        elif kind == "DP16KD":
            port = "CLKA" if str(driver.port).startswith("DOA") else "CLKB"
            found.append((str(cell.name), domain_of_clock(port_net(cell, port)), 0, 0))
        elif kind in ("IOLOGIC", "SIOLOGIC") and (str(driver.port) == "INFF" or str(driver.port).startswith("RXDATA")):
            found.append((str(cell.name), domain_of_clock(port_net(cell, "CLK")), 0, 0))
        elif kind in ("IOLOGIC", "SIOLOGIC") and str(driver.port) == "INDD":
            pass  # unregistered input, a pin like TRELLIS_IO
        elif kind in ("TRELLIS_COMB", "MULT18X18D") and depth >= MAX_DEPTH:
            untraced[key] = f"net {key} is more than {MAX_DEPTH} logic levels from a source"
            memo.pop(key)
            return found
        elif kind in ("TRELLIS_COMB", "MULT18X18D"):
            wck = port_net(cell, "WCK")
            if wck is not None:
                found.append((str(cell.name), domain_of_clock(wck), 0, 0))
            inputs = COMB_INPUTS
            if kind == "MULT18X18D":
                inputs = []
                for port, info in cell.ports:
                    if info.net is not None and re.match(r"(A|B|SIGNED)", str(port)):
                        inputs.append(str(port))
            for port in inputs:
                upstream = port_net(cell, port)
                if upstream is None or upstream.driver.cell is None:
                    continue
                hop = 0
                for user in upstream.users:
                    if str(user.cell.name) == str(cell.name) and str(user.port) == port:
                        hop = ctx.getNetinfoRouteDelay(upstream, user)
                for source, domain, levels, delay in sources(upstream, depth + 1):
                    found.append((source, domain, levels + 1, delay + hop))
            found = merged(found)
        elif kind == "DCCA":
            # a global buffer is a wire, so its source keeps its levels and gains the route into CLKI
            upstream = port_net(cell, "CLKI")
            if upstream is not None and upstream.driver.cell is not None:
                hop = 0
                for user in upstream.users:
                    if str(user.cell.name) == str(cell.name) and str(user.port) == "CLKI":
                        hop = ctx.getNetinfoRouteDelay(upstream, user)
                for source, domain, levels, delay in sources(upstream, depth):
                    found.append((source, domain, levels, delay + hop))
        elif kind not in UNCLOCKED:
            untraced[key] = f"net {key} is driven by {cell.name}.{driver.port} of type {kind}, which the check cannot trace"
        memo[key] = found
        return found

    # SINKS
    # Fabric flops, and the registers and gearboxes of the I/O cells, which take their data on CLK.
    unmapped = set()
    for name, cell in cells.items():
        kind = str(cell.type)
        if kind == "TRELLIS_FF":
            inputs = FF_INPUTS
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            # the port map is walked with a plain loop, because a comprehension takes a second
            # iterator from it, which the nextpnr binding does not provide
            inputs = []
            for port, info in cell.ports:
                if info.net is not None and io_input(str(port)):
                    inputs.append(str(port))
            if not inputs:
                continue
        else:
            continue
        sink_domain = domain_of_clock(port_net(cell, "CLK"))
        if sink_domain is None:
            unmapped.add(net_name(port_net(cell, "CLK")))
            continue
        for port in inputs:
            net = port_net(cell, port)
            if net is None or net.driver.cell is None:
                continue
            last_hop = 0
            for user in net.users:
                if str(user.cell.name) == name and str(user.port) == port:
                    last_hop = ctx.getNetinfoRouteDelay(net, user)
            for source, source_domain, levels, delay in sources(net, 0):
                if source_domain is None or source_domain == sink_domain:
                    continue
                total_ns = (delay + last_hop) / 1000.0
                rule = None
                for candidate in rules:
                    if (candidate["source_domain"].fullmatch(source_domain)
                            and candidate["sink_domain"].fullmatch(sink_domain)
                            and candidate["source_cell"].search(idents[source])
                            and candidate["sink_cell"].search(idents[name])):
                        rule = candidate
                        break
                checked += 1
                if rule is None:
                    verdict, bound = "UNLISTED", "-"
                else:
                    limit = bound_of(rule, source_domain, sink_domain)
                    bound = f"{limit:.2f}"
                    if levels > rule["max_levels"]:
                        verdict = "LOGIC"
                    elif total_ns > limit:
                        verdict = "SLOW"
                    else:
                        verdict = "ok"
                if verdict != "ok":
                    failures += 1
                rule_name = rule["name"] if rule else "-"
                lines.append(f"{verdict:8s} {source_domain}->{sink_domain} {rule_name} "
                             f"route={total_ns:.2f}ns bound={bound} levels={levels} {source} -> {name}.{port}")

    for clock in sorted(unmapped):
        failures += 1
        lines.append(f"UNMAPPED clock net {clock}")

    for key in sorted(untraced):
        failures += 1
        lines.append(f"UNTRACED {untraced[key]}")

    placement = os.environ.get("PLACEMENT_CSV")
    if placement:
        with open(placement, "w") as handle:
            for name, cell in cells.items():
                bel = cell.bel
                if bel is None:
                    continue
                location = ctx.getBelLocation(bel)
                handle.write(f"{location.x},{location.y},{cell.type},{name.split('.')[0]}\n")

    with open(REPORT, "w") as handle:
        handle.write("# CROSSINGS\n")
        for line in sorted(lines):
            handle.write(line + "\n")
        handle.write(f"# SUMMARY paths={checked} failures={failures}\n")


try:
    main()
except Exception:
    with open(REPORT, "w") as handle:
        handle.write("# ERROR\n" + traceback.format_exc())
    raise

# HOLD
# nextpnr takes one post-route script, so the hold check runs from here when a report is asked for.
if os.environ.get("HOLD_REPORT"):
    runpy.run_path(os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold.py"), init_globals={"ctx": ctx})
