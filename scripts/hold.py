import csv
import os
import re
import sys
import traceback

REPORT = os.environ.get("HOLD_REPORT", "hold.txt")

# FIGURES
# name, value in ns, source. "Trellis" is the speed-grade-8 cell timing of the Trellis database.
# A delay takes its minimum and a hold requirement its maximum, so every row leans against hold.
FIGURES = [
    ("slice_clock_to_q", 0.328, "Trellis SLOGICB CLK to Q0/Q1, minimum"),
    ("lut", 0.153, "Trellis SLOGICB A-D to F, minimum"),
    ("lut_to_mux", 0.200, "Trellis SLOGICB A-D to OFX0, minimum"),
    ("mux", 0.142, "Trellis SLOGICB FXA/FXB to OFX1, minimum"),
    ("mux_select", 0.145, "Trellis SLOGICB M0/M1 to OFX, minimum"),
    ("carry_to_sum", 0.179, "Trellis SCCU2C FCI to F0, minimum"),
    ("carry_to_carry", 0.050, "Trellis SCCU2C FCI to FCO, minimum"),
    ("lut_to_carry", 0.144, "Trellis SCCU2C A-D to FCO, minimum"),
    ("ram_clock_to_out", 0.706, "Trellis SDPRAME WCK to F0, minimum"),
    ("ram_write_port", 0.0, "assumed, the RAMW half of a slice has no entry"),
    ("global_buffer", 0.0, "assumed, a reset on the primary network passes a DCCA, which has no entry"),
    ("ebr_clock_to_out", 4.074, "Trellis DP16KD CLKA to DOA, minimum"),
    ("multiplier", 2.205, "Trellis MULT18X18D without registers, A/B to P, minimum"),
    ("io_input_clock_to_q", 0.364, "Trellis IOLOGIC IREG CLK to INFF"),
    ("iddrx1_clock_to_q", 0.281, "Trellis IOLOGIC IDDRX1F CLK to RXDATA"),
    ("iddr71_clock_to_q", 0.353, "Trellis IOLOGIC IDDRX2F CLK to RXDATA, assumed for IDDR71B"),
    ("slice_hold_data", 0.232, "Trellis SLOGICB DI0/DI1/M0/M1 hold, maximum"),
    ("slice_hold_enable", 0.116, "Trellis SLOGICB CE hold, maximum"),
    ("slice_hold_reset", 0.0, "Trellis SLOGICB LSR hold"),
    ("ram_hold_data", 0.224, "Trellis SDPRAME WD0/WD1 hold, maximum"),
    ("ram_hold_address", 0.278, "Trellis SDPRAME WAD0-3 hold, maximum"),
    ("ram_hold_enable", 0.0, "Trellis SDPRAME WRE hold"),
    ("ebr_hold_data_a", 0.030, "Trellis DP16KD DIA hold"),
    ("ebr_hold_address_a", 0.005, "Trellis DP16KD ADA hold"),
    ("ebr_hold_control_a", 0.154, "Trellis DP16KD, the largest of the CEA, WEA and CSA holds"),
    ("ebr_hold_data_b", 0.197, "Trellis DP16KD DIB hold"),
    ("ebr_hold_address_b", 0.086, "Trellis DP16KD ADB hold"),
    ("ebr_hold_control_b", 0.323, "Trellis DP16KD, the largest of the CEB, WEB and CSB holds"),
    ("ebr_hold_reset", 0.0, "Trellis DP16KD OCE and RST hold"),
    ("io_hold_register", 0.0, "Trellis IOLOGIC OREG TXDATA0 and TSREG TSDATA0 hold"),
    ("io_hold_gearbox", 0.0, "Trellis IOLOGIC ODDRX2F TXDATA hold at CLK, assumed for ODDRX1F and ODDR71B"),
    ("io_hold_enable", 0.062, "Trellis IOLOGIC IREG CE hold"),
    ("io_hold_reset", 0.0, "Trellis IOLOGIC OREG LSR hold"),
    ("skew_primary", 0.300, "assumed, ECP5 and ECP5-5G Family Data Sheet, External Switching "
                            "Characteristics, primary clock skew within a device, table not read"),
]

COMB_ARCS = {
    "F": {"A": "lut", "B": "lut", "C": "lut", "D": "lut", "FCI": "carry_to_sum"},
    "FCO": {"A": "lut_to_carry", "B": "lut_to_carry", "C": "lut_to_carry", "D": "lut_to_carry",
            "FCI": "carry_to_carry"},
    "OFX": {"A": "lut_to_mux", "B": "lut_to_mux", "C": "lut_to_mux", "D": "lut_to_mux",
            "FXA": "mux", "FXB": "mux", "M": "mux_select"},
}

# cell types that drive nets without a register or a modelled arc behind them
UNCLOCKED = {"TRELLIS_IO", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF",
             "DQSBUFM", "DDRDLL", "DLLDELD", "GSR", "USRMCLK", "OSCG"}


def load_figures():
    figures = {name: value for name, value, _ in FIGURES}
    override = os.environ.get("HOLD_FIGURES")
    if override:
        with open(override) as handle:
            for row in csv.reader(handle):
                if not row or row[0].startswith("#"):
                    continue
                if len(row) != 2 or row[0] not in figures:
                    raise ValueError(f"unparsed line in {override}: {row}")
                figures[row[0]] = float(row[1])
    return {name: round(value * 1000) for name, value in figures.items()}


def port_net(cell, port):
    for name, info in cell.ports:
        if str(name) == port:
            return info.net
    return None


def param(cell, name, default=""):
    for key, value in cell.params:
        if str(key) == name:
            return str(value).strip()
    return default


def as_int(text):
    if text and set(text) <= {"0", "1"} and len(text) > 4:
        return int(text, 2)
    try:
        return int(text)
    except ValueError:
        return None


def clock_name(net):
    return str(net.name).replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def main():
    ps = load_figures()
    sys.setrecursionlimit(20000)

    # ROUTED DELAYS
    # A net's pips are walked back from each sink, adding the smaller of each pip's minimum and
    # maximum delays. The sum of the maxima must equal nextpnr's own route delay, which shows that
    # the walk followed the routed path.
    route_cache, route_failures = {}, {}
    errors = []

    def route_min(net, cell_name, port):
        key = str(net.name)
        if key not in route_cache:
            pips = {}
            for wire, pip_map in net.wires:
                pips[wire] = pip_map.pip
            # A walk on a primary line stops at the tile's HPBX wire, which its tap drives without a
            # pip, so nextpnr gives such a net its estimate (zero) and the sums cannot be compared.
            on_primary = net.driver.cell is not None and str(net.driver.cell.type) == "DCCA"
            sinks = {}
            for user in net.users:
                wire = ctx.getBelPinWire(user.cell.bel, user.port)
                fastest, slowest, steps = 0, 0, 0
                while wire in pips and pips[wire] is not None and steps < 10000:
                    delay = ctx.getPipDelay(pips[wire])
                    fastest += min(delay.minDelay(), delay.maxDelay())
                    slowest += delay.maxDelay()
                    wire = ctx.getPipSrcWire(pips[wire])
                    steps += 1
                problem = None
                if wire not in pips:
                    problem = "not found"
                elif slowest != ctx.getNetinfoRouteDelay(net, user) and not on_primary:
                    problem = f"{slowest} ps walked, {ctx.getNetinfoRouteDelay(net, user)} ps from nextpnr"
                sinks[(str(user.cell.name), str(user.port))] = (fastest, problem)
            route_cache[key] = sinks
        # a problem counts only on a path that the check uses
        fastest, problem = route_cache[key][(cell_name, port)]
        if problem:
            failed = route_failures.setdefault((key, problem == "not found"), [0, f"{cell_name}.{port}: {problem}"])
            failed[0] += 1
            route_cache[key][(cell_name, port)] = (fastest, None)
        return fastest

    # CLOCK ROUTES
    # The skew figure holds only for a clock that reaches the register through the primary network,
    # so every clock pin must be on the routed tree of its clock net.
    clock_wires, clock_failures = {}, {}

    def clock_routed(clock, cell, port):
        key = str(clock.name)
        if key not in clock_wires:
            wires = set()
            for wire, _ in clock.wires:
                wires.add(wire)
            clock_wires[key] = wires
        if ctx.getBelPinWire(cell.bel, port) not in clock_wires[key]:
            failed = clock_failures.setdefault(key, [0, f"{cell.name}.{port}"])
            failed[0] += 1

    # EARLIEST ARRIVALS
    # arrival: net name -> {clock net name: (ps at the driver's output, source cell)}
    arrival, busy, unclocked = {}, set(), {}

    def earlier(found, clock, delay, source):
        if clock not in found or delay < found[clock][0]:
            found[clock] = (delay, source)

    def clocked_source(cell, clock_port, figure):
        clock = port_net(cell, clock_port)
        if clock is None:
            return {}
        return {str(clock.name): (ps[figure], str(cell.name))}

    def arrivals(net):
        key = str(net.name)
        if key in arrival:
            return arrival[key]
        if key in busy:
            return {}
        busy.add(key)
        found = {}
        cell, out_port = net.driver.cell, str(net.driver.port)
        kind = "" if cell is None else str(cell.type)
        if kind == "TRELLIS_FF":
            found = clocked_source(cell, "CLK", "slice_clock_to_q")
        elif kind == "DP16KD":
            found = clocked_source(cell, "CLKA" if out_port.startswith("DOA") else "CLKB", "ebr_clock_to_out")
        elif kind in ("IOLOGIC", "SIOLOGIC") and (out_port == "INFF" or out_port.startswith("RXDATA")):
            if out_port == "INFF":
                figure = "io_input_clock_to_q"
            elif param(cell, "IDDRXN.MODE") == "IDDR71":
                figure = "iddr71_clock_to_q"
            else:
                figure = "iddrx1_clock_to_q"
            found = clocked_source(cell, "CLK", figure)
        elif kind == "TRELLIS_COMB":
            port_class = re.sub(r"\d+$", "", out_port)
            if port_class not in COMB_ARCS:
                raise ValueError(f"no arc into {cell.name}.{out_port}")
            if out_port == "F" and port_net(cell, "WCK") is not None:
                for clock, value in clocked_source(cell, "WCK", "ram_clock_to_out").items():
                    earlier(found, clock, *value)
            for port, info in cell.ports:
                port = str(port)
                if info.net is None or str(info.type) != "PortType.PORT_IN" or port == "WCK":
                    continue
                if port.startswith("WAD") or port in ("WD", "WRE"):
                    continue
                figure = COMB_ARCS[port_class].get(port)
                if figure is None:
                    # the mux inputs reach only OFX, and OFX is not fed back into F or FCO
                    if any(port in arcs for arcs in COMB_ARCS.values()):
                        continue
                    raise ValueError(f"no arc from {cell.name}.{port} to {out_port}")
                hop = route_min(info.net, str(cell.name), port)
                for clock, (delay, source) in arrivals(info.net).items():
                    earlier(found, clock, delay + hop + ps[figure], source)
        elif kind == "MULT18X18D":
            for key, value in cell.params:
                if str(key).startswith("REG_") and str(key).endswith("_CLK") and str(value).strip() != "NONE":
                    raise ValueError(f"{cell.name} uses its registers, which have no figures here")
            for port, info in cell.ports:
                port = str(port)
                if info.net is None or str(info.type) != "PortType.PORT_IN" or not re.match(r"(A|B|SIGNED)", port):
                    continue
                hop = route_min(info.net, str(cell.name), port)
                for clock, (delay, source) in arrivals(info.net).items():
                    earlier(found, clock, delay + hop + ps["multiplier"], source)
        elif kind == "DCCA" and out_port == "CLKO":
            upstream = port_net(cell, "CLKI")
            if upstream is not None:
                hop = route_min(upstream, str(cell.name), "CLKI")
                for clock, (delay, source) in arrivals(upstream).items():
                    earlier(found, clock, delay + hop + ps["global_buffer"], source)
        elif kind == "TRELLIS_RAMW":
            for port, info in cell.ports:
                if info.net is None or str(info.type) != "PortType.PORT_IN":
                    continue
                hop = route_min(info.net, str(cell.name), str(port))
                for clock, (delay, source) in arrivals(info.net).items():
                    earlier(found, clock, delay + hop + ps["ram_write_port"], source)
        elif kind:
            if kind not in UNCLOCKED and kind not in ("IOLOGIC", "SIOLOGIC"):
                raise ValueError(f"no timing for a net driven by {cell.name} ({kind}.{out_port})")
            unclocked[kind] = unclocked.get(kind, 0) + 1
        busy.discard(key)
        arrival[key] = found
        return found

    # ENDPOINTS
    # (cell, data port, clock port, hold figure) for every register input that has a clock
    def endpoints():
        for name, cell in ctx.cells:
            kind = str(cell.type)
            if kind == "TRELLIS_FF":
                for port, figure in (("DI", "slice_hold_data"), ("M", "slice_hold_data"),
                                     ("CE", "slice_hold_enable"), ("LSR", "slice_hold_reset")):
                    yield cell, port, "CLK", figure
            elif kind == "TRELLIS_COMB" and param(cell, "MODE") == "DPRAM":
                yield cell, "WD", "WCK", "ram_hold_data"
                for port in ("WAD0", "WAD1", "WAD2", "WAD3"):
                    yield cell, port, "WCK", "ram_hold_address"
                yield cell, "WRE", "WCK", "ram_hold_enable"
            elif kind == "DP16KD":
                pdp = as_int(param(cell, "DATA_WIDTH_A")) == 36
                for port, info in cell.ports:
                    port = str(port)
                    if info.net is None or str(info.type) != "PortType.PORT_IN" or port in ("CLKA", "CLKB"):
                        continue
                    side = re.sub(r"\d+$", "", port)[-1]
                    if pdp:
                        read = port in ("OCEB", "CEB", "RSTB") or (port.startswith("ADB") and int(port[3:]) >= 5)
                        side = "B" if read else "A"
                    group = re.sub(r"\d+$", "", port)[:-1]
                    figure = {"DI": "ebr_hold_data", "AD": "ebr_hold_address", "OCE": "ebr_hold_reset",
                              "RST": "ebr_hold_reset"}.get(group, "ebr_hold_control")
                    if figure != "ebr_hold_reset":
                        figure += "_" + re.sub(r"\d+$", "", port)[-1].lower()
                    yield cell, port, "CLK" + side, figure
            elif kind in ("IOLOGIC", "SIOLOGIC"):
                gearbox = param(cell, "MODE") == "IDDRX1_ODDRX1" or param(cell, "ODDRXN.MODE") == "ODDR71" \
                    or param(cell, "IDDRXN.MODE") == "IDDR71"
                for port, info in cell.ports:
                    port = str(port)
                    if info.net is None:
                        continue
                    if port.startswith("TXDATA") or port.startswith("TSDATA") or port == "SLIP":
                        yield cell, port, "CLK", "io_hold_gearbox" if gearbox else "io_hold_register"
                    elif port == "CE":
                        yield cell, port, "CLK", "io_hold_enable"
                    elif port == "LSR":
                        yield cell, port, "CLK", "io_hold_reset"

    worst, lines, checked = {}, [], 0
    for cell, port, clock_port, figure in endpoints():
        net, clock = port_net(cell, port), port_net(cell, clock_port)
        if net is None or clock is None:
            continue
        sources = arrivals(net)
        key = str(clock.name)
        if key not in sources:
            continue
        driver = clock.driver.cell
        if driver is None or str(driver.type) != "DCCA":
            errors.append(f"ERROR clock {clock_name(clock)} of {cell.name}.{port} is not on the primary network")
            continue
        clock_routed(clock, cell, clock_port)
        delay, source = sources[key]
        reached = delay + route_min(net, str(cell.name), port)
        required = ps[figure] + ps["skew_primary"]
        slack = reached - required
        checked += 1
        domain = clock_name(clock)
        kind = "io" if str(cell.type) in ("IOLOGIC", "SIOLOGIC") else "fabric"
        text = (f"{domain} slack={slack / 1000:.3f}ns arrival={reached / 1000:.3f}ns "
                f"required={required / 1000:.3f}ns {source} -> {cell.name}.{port}")
        if slack < 0:
            lines.append("VIOLATION " + text)
        for group in (domain, f"{domain}/{kind}"):
            known = worst.get(group)
            if known is None or slack < known[0]:
                worst[group] = (slack, text, (known[2] if known else 0) + 1)
            else:
                worst[group] = (known[0], known[1], known[2] + 1)

    for (net, _), (count, first) in sorted(route_failures.items()):
        errors.append(f"ERROR route of {net} to {count} sinks, first {first}")
    for clock, (count, first) in sorted(clock_failures.items()):
        errors.append(f"ERROR clock {clock} not routed to {count} clock pins, first {first}")

    with open(REPORT, "w") as handle:
        handle.write("# HOLD\n")
        for name, value, source in FIGURES:
            handle.write(f"# FIGURE {name}={ps[name] / 1000:.3f}ns {source}\n")
        for kind in sorted(unclocked):
            handle.write(f"# UNCLOCKED {kind} nets={unclocked[kind]}\n")
        for group in sorted(worst):
            slack, text, count = worst[group]
            handle.write(f"WORST {group} endpoints={count} {text}\n")
        for line in sorted(lines) + errors:
            handle.write(line + "\n")
        handle.write(f"# SUMMARY endpoints={checked} violations={len(lines)} errors={len(errors)}\n")


# REPORT CHECK
# Run by nextpnr, the script writes the report. Run on its own, it reads one back and fails on a
# violation, an error or a report that does not parse.
WORST = re.compile(r"^WORST (\S+) endpoints=(\d+) (\S+) slack=(-?[\d.]+)ns arrival=(-?[\d.]+)ns "
                   r"required=([\d.]+)ns (\S+) -> (\S+)$")
VIOLATION = re.compile(r"^VIOLATION (\S+) slack=(-[\d.]+)ns arrival=(-?[\d.]+)ns required=([\d.]+)ns (\S+) -> (\S+)$")
SUMMARY = re.compile(r"^# SUMMARY endpoints=(\d+) violations=(\d+) errors=(\d+)$")
COMMENT = re.compile(r"^# (FIGURE|UNCLOCKED) \S+")


def judge(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"hold: no report ({error})")
        return 1
    if not lines or lines[0] != "# HOLD":
        print(f"hold: {path} is not a hold report")
        return 1
    worst, violations, errors, summary = {}, 0, 0, None
    for line in lines[1:]:
        match = WORST.match(line)
        if match:
            if "/" not in match.group(1):
                worst[match.group(1)] = (float(match.group(4)), int(match.group(2)))
            continue
        if VIOLATION.match(line):
            violations += 1
            print(line)
            continue
        if line.startswith("ERROR "):
            errors += 1
            print(line)
            continue
        match = SUMMARY.match(line)
        if match:
            summary = tuple(int(group) for group in match.groups())
            continue
        if COMMENT.match(line):
            continue
        print(f"hold: unparsed line: {line}")
        return 1
    if summary is None:
        print("hold: report has no summary line")
        return 1
    if summary[1:] != (violations, errors):
        print(f"hold: summary says {summary[1]} violations and {summary[2]} errors, lines show {violations} and {errors}")
        return 1
    if summary[0] == 0 or sum(count for _, count in worst.values()) != summary[0]:
        print(f"hold: {summary[0]} endpoints in the summary, {len(worst)} clocks listed")
        return 1
    for clock in sorted(worst):
        print(f"hold: {clock} worst slack {worst[clock][0]:.3f} ns over {worst[clock][1]} endpoints")
    negative = [clock for clock in worst if worst[clock][0] < 0]
    if negative and not violations:
        print(f"hold: negative worst slack on {', '.join(sorted(negative))} without a violation line")
        return 1
    print(f"hold: {summary[0]} endpoints, {violations} violations, {errors} errors")
    return 1 if violations or errors else 0


if "ctx" in globals():
    try:
        main()
    except Exception:
        with open(REPORT, "w") as handle:
            handle.write("# ERROR\n" + traceback.format_exc())
        raise
elif __name__ == "__main__":
    sys.exit(judge(sys.argv[1]))
