#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sram_enable.py
# SRAM memory enables against accesses in a VCD
# ----------------------------------------------------------------------

import argparse
import sys

PORTS = {
    "function": ("A_CLK", "A_MEN", "A_REN", "A_WEN"),
    "bist":     ("A_BIST_CLK", "A_BIST_MEN", "A_BIST_REN", "A_BIST_WEN"),
}
MACRO_PINS = {pin for pins in PORTS.values() for pin in pins}


def read_header(handle):
    """Scopes that hold every macro pin, as {scope: {pin: identifier}}."""
    scopes = []
    found = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope" and len(words) >= 3:
            scopes.append(words[2])
        elif words[0] == "$upscope":
            if scopes:
                scopes.pop()
        elif words[0] == "$var" and len(words) >= 5:
            identifier = words[3]
            name = words[4]
            if name in MACRO_PINS and words[2] == "1":
                found.setdefault(".".join(scopes), {})[name] = identifier
        elif words[0] == "$enddefinitions":
            complete = {scope: pins for scope, pins in found.items() if MACRO_PINS <= set(pins)}
            # The kit model repeats the pins in its behavioral core: keep the outer scope.
            return {scope: pins for scope, pins in complete.items()
                    if not any(scope.startswith(outer + ".") for outer in complete)}
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--macros", type=int, default=9)
    arguments = parser.parse_args()

    try:
        handle = open(arguments.vcd, encoding="utf-8", errors="replace")
    except OSError as error:
        print(f"sram_enable: FAIL: cannot open {arguments.vcd}: {error}")
        return 1

    with handle:
        macros = read_header(handle)
        if macros is None:
            print(f"sram_enable: FAIL: {arguments.vcd} has no end of definitions")
            return 1
        if len(macros) != arguments.macros:
            print(f"sram_enable: FAIL: {len(macros)} macros with all their enable pins in the file, "
                  f"{arguments.macros} expected")
            for scope in sorted(macros):
                print(f"  {scope}")
            return 1

        # Signals of interest
        watched = {}
        for scope, pins in macros.items():
            for pin, identifier in pins.items():
                watched.setdefault(identifier, []).append((scope, pin))
        value = {(scope, pin): "x" for scope, pins in macros.items() for pin in pins}
        settled = dict(value)

        edges = {(scope, port): 0 for scope in macros for port in PORTS}
        accesses = dict(edges)
        armed = {(scope, port): False for scope in macros for port in PORTS}
        violations = []
        unknown = []
        time = 0

        # A rising clock is judged on the enables as they stood before it,
        # since a zero-delay netlist changes them in the same time step.
        def close_step(step):
            for scope in macros:
                for port, (clock, enable, read, write) in PORTS.items():
                    if settled[(scope, clock)] != "0" or value[(scope, clock)] != "1":
                        continue
                    key = (scope, port)
                    states = (settled[(scope, enable)], settled[(scope, read)], settled[(scope, write)])
                    if not armed[key]:
                        if states[0] not in "01":
                            continue
                        armed[key] = True
                    edges[key] += 1
                    if "x" in states or "z" in states:
                        unknown.append((step, scope, port, states))
                    elif states[0] == "1":
                        if states[1] == "1" or states[2] == "1":
                            accesses[key] += 1
                        else:
                            violations.append((step, scope, port))
            settled.update(value)

        for line in handle:
            if not line:
                continue
            head = line[0]
            if head == "#":
                close_step(time)
                try:
                    time = int(line[1:])
                except ValueError:
                    print(f"sram_enable: FAIL: unreadable time step '{line.strip()}'")
                    return 1
            elif head in "01xXzZ":
                identifier = line[1:].strip()
                if identifier in watched:
                    for key in watched[identifier]:
                        value[key] = head.lower()
            elif head in "bBrR":
                parts = line.split()
                if len(parts) == 2 and parts[1] in watched:
                    for key in watched[parts[1]]:
                        value[key] = parts[0][-1].lower()
        close_step(time)

    # Report
    width = max(len(scope) for scope in macros)
    print(f"sram_enable: {arguments.vcd}, {len(macros)} macros, times in the file's unit")
    print("")
    print(f"{'macro':<{width}} {'port':<9} {'edges':>9} {'accesses':>9} {'idle on':>8} {'unknown':>8}")
    for scope in sorted(macros):
        for port in PORTS:
            key = (scope, port)
            idle = sum(1 for _, s, p in violations if (s, p) == key)
            undefined = sum(1 for entry in unknown if (entry[1], entry[2]) == key)
            print(f"{scope:<{width}} {port:<9} {edges[key]:>9} {accesses[key]:>9} {idle:>8} {undefined:>8}")
    print("")
    if sum(edges.values()) == 0:
        print("sram_enable: FAIL: no rising clock edge with known enables on any macro")
        return 1
    for time_step, scope, port in violations[:10]:
        print(f"sram_enable: {scope} {port} enabled without access at {time_step}")
    for time_step, scope, port, states in unknown[:10]:
        print(f"sram_enable: {scope} {port} enable, read, write = {''.join(states)} at {time_step}")
    if violations or unknown:
        print(f"sram_enable: FAIL: {len(violations)} enables without access, {len(unknown)} unknown")
        return 1
    print("sram_enable: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
