#!/usr/bin/env python3
import argparse
import json
import re
import sys

# port pattern, registers the pin's I/O cell must hold, clock net pattern
EXPECTED = [
    (r"sram_dq\[\d+\]", {"output register", "tristate register", "input register"}, r"clk_q"),
    (r"sram_(a\[\d+\]|bw_n\[\d+\]|ce_n|we_n|adv_ld)", {"ODDRX1F"}, r"clk_q"),
    (r"sram_(oe_n|clk)", {"ODDRX1F"}, r"clk_sram"),
    (r"des(\d)_(data\[\d+\]|hs|vs)", {"input register"}, r"des{0}_pclk.*"),
    (r"rgmii(\d)_(rxd\[\d+\]|rx_ctl)", {"IDDRX1F", "delay 39 taps"}, r"rgmii{0}_rxc.*"),
    (r"rgmii\d_txc", {"ODDRX1F"}, r"clk_eth90"),
    (r"ser\d_(data\[\d+\]|hs|vs|de|pclk)", {"ODDRX1F"}, r"clk_pix"),
    (r"disp_lane\[\d+\]", {"IDDR71B", "delay"}, r".*"),
    (r"cam_(data|clk)\[\d+\]", {"ODDR71B"}, r".*"),
]


def fail(message):
    print(f"io-cells: {message}")
    sys.exit(1)


def bel_site(bel):
    # X78/Y0/SIOLOGICB and X78/Y0/PIOB name the same site
    match = re.fullmatch(r"(X\d+/Y\d+)/(?:S?IOLOGIC|PIO)([A-D])", bel or "")
    return match.groups() if match else None


def registers(cell, pio):
    params = cell["parameters"]
    used = {port for port, bits in cell["connections"].items() if bits}
    found = set()
    if params.get("FF.INREGMODE") == "FF" and "INFF" in used:
        found.add("input register")
    if params.get("OUTREG.OUTREGMODE") == "FF" and pio["parameters"].get("DATAMUX_OREG") == "IOLDO":
        found.add("output register")
    if params.get("TSREG.OUTREGMODE") == "FF" and pio["parameters"].get("TRIMUX_TSREG") == "IOLTO" \
            and "TSDATA0" in used:
        found.add("tristate register")
    if params.get("MODE") == "IDDRX1_ODDRX1" and {"TXDATA0", "TXDATA1"} <= used \
            and pio["parameters"].get("DATAMUX_ODDR") == "IOLDO":
        found.add("ODDRX1F")
    if params.get("MODE") == "IDDRX1_ODDRX1" and {"RXDATA0", "RXDATA1"} & used:
        found.add("IDDRX1F")
    if params.get("IDDRXN.MODE") == "IDDR71":
        found.add("IDDR71B")
    if params.get("ODDRXN.MODE") == "ODDR71":
        found.add("ODDR71B")
    if "INDD" in used:
        value = params.get("DELAY.DEL_VALUE", "0")
        found.add("delay")
        found.add(f"delay {int(value, 2) if set(value) <= {'0', '1'} else value} taps")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("packed", help="JSON written by nextpnr-ecp5 --pack-only --write")
    parser.add_argument("--report", help="file for the per-port table")
    args = parser.parse_args()

    try:
        with open(args.packed) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.packed}: {error}")
    modules = design.get("modules", {})
    if len(modules) != 1:
        fail(f"expected one module in {args.packed}, found {len(modules)}")
    module = next(iter(modules.values()))
    cells, ports = module.get("cells", {}), module.get("ports", {})
    if not cells or not ports:
        fail("the design has no cells or no ports")

    netnames = {}
    for name, info in module.get("netnames", {}).items():
        for bit in info.get("bits", []):
            netnames.setdefault(bit, name)

    # port bit name by net
    port_of_net = {}
    for name, info in ports.items():
        bits = info["bits"]
        for index, bit in enumerate(bits):
            port_of_net[bit] = name if len(bits) == 1 else f"{name}[{index}]"

    pads, logic = {}, {}
    for name, cell in cells.items():
        site = bel_site(cell.get("attributes", {}).get("BEL"))
        if cell["type"] == "TRELLIS_IO":
            bits = cell["connections"].get("B", [])
            port = port_of_net.get(bits[0]) if bits else None
            if port is None:
                fail(f"pad {name} is not on a top-level port")
            if site is None:
                fail(f"pad {name} ({port}) has no site")
            pads[site] = (port, cell)
        elif cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            if site is None:
                fail(f"I/O cell {name} has no site")
            logic[site] = cell

    rows, errors = [], []
    for site, (port, pad) in sorted(pads.items(), key=lambda item: item[1][0]):
        cell = logic.get(site)
        found = registers(cell, pad) if cell else set()
        clock = ""
        if cell and cell["connections"].get("CLK"):
            clock = netnames.get(cell["connections"]["CLK"][0], "?")
        rows.append((port, "/".join(site), ", ".join(sorted(found)) or "none", clock))
        for pattern, needed, clock_pattern in EXPECTED:
            match = re.fullmatch(pattern, port)
            if not match:
                continue
            missing = needed - found
            if missing:
                errors.append(f"{port} lacks {', '.join(sorted(missing))}")
            elif not re.fullmatch(clock_pattern.format(*match.groups()), clock.replace("$glbnet$", "")):
                errors.append(f"{port} is clocked by {clock}")
            break

    for pattern, _, _ in EXPECTED:
        if not any(re.fullmatch(pattern, row[0]) for row in rows):
            errors.append(f"no port matches {pattern}")

    table = [f"{port:18s} {site:14s} {clock:22s} {found}" for port, site, found, clock in rows]
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(table) + "\n")

    packed = sum(1 for row in rows if row[2] != "none")
    for error in errors:
        print(f"io-cells: {error}")
    if errors:
        fail(f"{len(errors)} pins without their I/O cell registers")
    print(f"io-cells: {len(rows)} pins, {packed} with registers in the I/O cell, every expected register in place")


if __name__ == "__main__":
    main()
