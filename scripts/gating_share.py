#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gating_share.py
# Share of flip-flops clocked through a clock gate
# ----------------------------------------------------------------------

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import NetlistError, flatten, kit_liberty, read_liberty, read_verilog, top_module

LIMIT_PCT = 90.0


def trace_clock(flat, drivers, cells, net):
    """Walk back from a clock net through buffers and inverters to what drives it."""
    seen = set()
    while True:
        root = flat.find(net)
        if root in seen:
            return "loop", None
        seen.add(root)
        sources = drivers.get(root, [])
        if len(sources) != 1:
            return ("undriven" if not sources else "several drivers"), None
        kind, path, cell_name, pin = sources[0]
        if kind == "port":
            return f"port {path}", None
        cell = cells[cell_name]
        if cell.is_gate and pin == cell.gate_output:
            return "gate", path
        through = cell.buffer_input()
        if through is None:
            return f"{cell_name}/{pin}", None
        feed = flat.cell_pins[path].get(through, [])
        if len(feed) != 1:
            return f"{cell_name} with no input", None
        net = feed[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    arguments = parser.parse_args()

    # Netlist and cells
    try:
        modules = read_verilog(arguments.netlist)
        top = arguments.top or top_module(modules)
        used = {instance.cell for module in modules.values() for instance in module.instances}
        cells = read_liberty(kit_liberty(used - set(modules)), wanted=used)
        flat = flatten(modules, top, set(cells))
    except NetlistError as error:
        print(f"gating_share: FAIL: {error}")
        return 1

    # Drivers of every net
    drivers = collections.defaultdict(list)
    for path, cell_name, pins in flat.cells:
        cell = cells[cell_name]
        for pin, bits in pins.items():
            if cell.directions.get(pin) == "output":
                for bit in bits:
                    drivers[flat.find(bit)].append(("cell", path, cell_name, pin))
    for name, bits in flat.ports.items():
        if modules[top].directions.get(name) in ("input", "inout"):
            for bit in bits:
                drivers[flat.find(bit)].append(("port", name, None, None))

    # Flops and the source of their clock
    total = 0
    gated = 0
    spares = 0
    gates_used = set()
    ungated = collections.Counter()
    for path, cell_name, pins in flat.cells:
        cell = cells[cell_name]
        if not cell.is_flop:
            continue
        if len(cell.clock_pins) != 1 or cell.clock_pins[0] not in cell.directions:
            print(f"gating_share: FAIL: cannot tell the clock pin of {cell_name}")
            return 1
        total += 1
        if path.startswith("spare_"):
            spares += 1
        clock_bits = pins.get(cell.clock_pins[0], [])
        if len(clock_bits) != 1:
            ungated["clock pin unconnected"] += 1
            continue
        source, gate = trace_clock(flat, drivers, cells, clock_bits[0])
        if source == "gate":
            gated += 1
            gates_used.add(gate)
        else:
            ungated[source] += 1

    if total == 0:
        print(f"gating_share: FAIL: no flip-flop in {top}")
        return 1

    # Report
    share = 100.0 * gated / total
    print(f"gating_share: {os.path.basename(arguments.netlist)}, top {top}, {len(flat.cells)} cells")
    print(f"gating_share: {len(gates_used)} clock gates drive flops")

    # A cell without Liberty drives nothing here, so it can only lower the share.
    for cell_name, count in sorted(flat.black_boxes.items()):
        print(f"gating_share: {count} instances of {cell_name}, which has no kit Liberty, taken as black boxes")
    if ungated:
        print("")
        print(f"{'ungated flops, clock from':<40} {'count':>7}")
        for source, count in ungated.most_common(12):
            print(f"{source:<40} {count:>7}")
        if len(ungated) > 12:
            print(f"{'(other sources)':<40} {sum(c for _, c in ungated.most_common()[12:]):>7}")
    print("")
    print(f"{'gated':<10} {gated:>8}")
    print(f"{'total':<10} {total:>8}   {spares} of them spare flops on their group clocks")
    print(f"{'share':<10} {share:>7.1f}%   limit {LIMIT_PCT:.1f}%")
    print("")
    if share < LIMIT_PCT:
        print("gating_share: FAIL")
        return 1
    print("gating_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
