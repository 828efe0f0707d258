# ----------------------------------------------------------------------
# pin_list.py
# Pin list datasheet from the final database
# ----------------------------------------------------------------------

# Run inside OpenROAD, which provides the odb module:
#   openroad -python -exit flow/scripts/pin_list.py --odb build/keta_sfp/6_final.odb --output doc/pin_list.rst

import argparse
import os
import re
import sys
import textwrap

import odb

PAD_COUNT = 88
SIDE_COUNTS = {"West": 23, "North": 18, "East": 32, "South": 15}
SIDE_ORDER = ("West", "North", "East", "South")

SUPPLIES = {
    "sg13g2_IOPadVdd":   ("VDD",   "core supply, 1.2 V"),
    "sg13g2_IOPadVss":   ("VSS",   "core ground"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "pad supply, 3.3 V"),
    "sg13g2_IOPadIOVss": ("IOVSS", "pad ground"),
}

FUNCTIONS = {
    "pclk":       ("front-end clock, clocks the core",  "scan clock of every chain"),
    "pix_valid":  ("pair valid",                        "primary input"),
    "pix_sof":    ("first pair of a frame",             "primary input"),
    "out_clk":    ("forwarded clock of the output bus", "primary output"),
    "out_valid":  ("output word valid",                 "primary output"),
    "spi_sck":    ("SPI clock",                         "unused, SPI flops take pclk"),
    "spi_cs_n":   ("SPI chip select, active low",       "primary input"),
    "spi_mosi":   ("SPI data in",                       "primary input"),
    "spi_miso":   ("SPI data out",                      "primary output"),
    "rst_n":      ("chip reset, active low",            "reset of every flop, held high to shift"),
    "test_mode":  ("low in operation",                  "test mode, held high"),
    "scan_en":    ("low in operation",                  "scan enable, 1 shift, 0 capture"),
    "mbist_done": ("memory self-test finished",         "primary output"),
    "mbist_fail": ("memory self-test found a fault",    "primary output"),
}

BUS = re.compile(r"^(pix_a|pix_b|out_data)\[(\d+)\]$")


def fail(message):
    print(f"pin_list: FAIL: {message}")
    sys.exit(1)


def functions(port):
    """Function in operation and in test mode of a signal port."""
    if port in FUNCTIONS:
        return FUNCTIONS[port]
    match = BUS.match(port)
    if not match:
        fail(f"no function known for port {port}")
    bus, bit = match.group(1), int(match.group(2))
    if bus == "pix_a":
        return (f"even pixel, bit {bit}", f"scan input of chain {bit}" if bit < 8 else "primary input")
    if bus == "pix_b":
        return (f"odd pixel, bit {bit}", "primary input")
    return (f"output word, bit {bit}", f"scan output of chain {bit}" if bit < 8 else "primary output")


def table(rows, header):
    """reStructuredText simple table, indented for a table directive."""
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [rule, "   " + "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("   " + "  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.odb):
        fail(f"database {arguments.odb} not found")

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    chip = db.getChip()
    if chip is None:
        fail(f"{arguments.odb} holds no design")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_x = (die.xMax() - die.xMin()) / dbu
    die_y = (die.yMax() - die.yMin()) / dbu

    # ------------------------------------------------------------------
    # Pads and their bond pads
    # ------------------------------------------------------------------

    pads = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("sg13g2_IOPad"):
            continue
        name = inst.getName()
        bond = block.findInst(f"IO_BOND_{name}")
        if bond is None:
            fail(f"pad {name} has no bond pad")
        box = bond.getBBox()
        x = (box.xMin() + box.xMax()) / 2.0 / dbu - die.xMin() / dbu
        y = (box.yMin() + box.yMax()) / 2.0 / dbu - die.yMin() / dbu

        if master in SUPPLIES:
            port, function = SUPPLIES[master]
            pads.append({"name": name, "master": master, "x": x, "y": y, "port": port,
                         "direction": "supply", "function": function, "test": "unchanged"})
            continue

        pad_pin = inst.findITerm("pad")
        if pad_pin is None or pad_pin.getNet() is None:
            fail(f"pad {name} has no net on its pad pin")
        bterms = list(pad_pin.getNet().getBTerms())
        if len(bterms) != 1:
            fail(f"pad {name} reaches {len(bterms)} ports")
        port = bterms[0].getName()
        direction = bterms[0].getIoType().lower()
        function, test = functions(port)
        pads.append({"name": name, "master": master, "x": x, "y": y, "port": port,
                     "direction": direction, "function": function, "test": test})

    if len(pads) != PAD_COUNT:
        fail(f"{len(pads)} pads in the database, {PAD_COUNT} expected")
    signal_ports = {bterm.getName() for bterm in block.getBTerms()
                    if bterm.getSigType() not in ("POWER", "GROUND")}
    padded_ports = {pad["port"] for pad in pads if pad["direction"] != "supply"}
    if signal_ports != padded_ports:
        fail(f"ports without a pad: {sorted(signal_ports - padded_ports)}")

    # ------------------------------------------------------------------
    # Sides and order
    # ------------------------------------------------------------------

    # Each pad goes to the die edge nearest its bond pad. West and east
    # are counted from south to north, north and south from west to east.
    for pad in pads:
        distances = {"West": pad["x"], "East": die_x - pad["x"], "South": pad["y"], "North": die_y - pad["y"]}
        pad["side"] = min(distances, key=distances.get)
    by_side = {}
    for side in SIDE_ORDER:
        along = "y" if side in ("West", "East") else "x"
        members = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad[along])
        if len(members) != SIDE_COUNTS[side]:
            fail(f"{len(members)} pads on the {side.lower()} side, {SIDE_COUNTS[side]} expected")
        for order, pad in enumerate(members, start=1):
            pad["order"] = order
        by_side[side] = members

    # ------------------------------------------------------------------
    # Datasheet
    # ------------------------------------------------------------------

    database = os.path.basename(arguments.odb)
    text = [
        ".. ----------------------------------------------------------------------",
        ".. pin_list.rst",
        ".. Keta-SFP pads, positions and test functions",
        ".. ----------------------------------------------------------------------",
        f".. Generated by flow/scripts/pin_list.py from {database}. Do not edit by hand.",
        "",
        "=====================",
        "Keta-SFP pin list",
        "=====================",
        "",
        "1. Pad ring",
        "===========",
        "",
        f"The die is {die_x:,.0f} um by {die_y:,.0f} um and carries {len(pads)} pads, "
        f"{len(padded_ports)} signal pads and {len(pads) - len(padded_ports)} supply pads. "
        "Coordinates are the centres of the 70 um bond pads in um, from the lower left "
        "corner of the die as seen from above. Each bond pad sits between its pad cell and "
        "the seal ring, on the same line across the side as the cell.",
        "",
        "Pads are numbered along each side, the west and east sides from south to north "
        "and the north and south sides from west to east. The number of pads on each side "
        "is given below.",
        "",
        ".. table:: Pads by side",
        "",
    ]
    count_rows = []
    for side in SIDE_ORDER:
        members = by_side[side]
        signals = sum(1 for pad in members if pad["direction"] != "supply")
        count_rows.append((side, signals, len(members) - signals, len(members)))
    count_rows.append(("Total", len(padded_ports), len(pads) - len(padded_ports), len(pads)))
    text += table(count_rows, ("Side", "Signal", "Supply", "Total"))
    text += [
        "",
        "In test mode (``test_mode`` high) every flop is clocked by ``pclk`` and the eight "
        "scan chains run from ``pix_a[k]`` to ``out_data[k]``. The last column of each "
        "table gives the use of the pad in that mode. A primary input or output keeps its "
        "connection to the logic and is seen by capture cycles.",
        "",
    ]

    header = ("No.", "Pad instance", "Port", "Cell", "X (um)", "Y (um)", "Dir", "Function", "Test mode")
    for number, side in enumerate(SIDE_ORDER, start=2):
        title = f"{number}. {side} side"
        text += [title, "=" * len(title), ""]
        text.append(f"The {len(by_side[side])} pads of the {side.lower()} side are listed below.")
        text += ["", f".. table:: {side} side", ""]
        rows = []
        for pad in by_side[side]:
            rows.append((pad["order"], f"``{pad['name'].replace(chr(92), '')}``", f"``{pad['port']}``",
                         pad["master"], f"{pad['x']:.1f}", f"{pad['y']:.1f}", pad["direction"],
                         pad["function"], pad["test"]))
        text += table(rows, header)
        text.append("")

    lines = []
    for line in text:
        if line.startswith((".", " ", "=")) or len(line) <= 79:
            lines.append(line)
        else:
            lines += textwrap.wrap(line, 79)
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    print(f"pin_list: {len(pads)} pads from {arguments.odb} written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
