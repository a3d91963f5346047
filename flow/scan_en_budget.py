#!/usr/bin/env python3
# ==============================================================================
# scan_en_budget.py    Arrivals and settling time of scan_en
# ==============================================================================
"""Usage: scan_en_budget.py SS_REPORT FF_REPORT

Tabulates what flow/scan_en_budget.tcl found at SS and FF, and gives the time
that scan_en must settle before the capturing core_clk edge. Fails when a
report is missing or unfinished, or finds no scan enable pin.
"""

import math
import sys

GROUPS = {"flops": "scan flop SE", "gates": "clock gate SE"}


class ReadError(Exception):
    pass


def read_report(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    report = {"arrival": {}, "pins": {}, "latest": {}, "earliest": {}, "checks": {}}
    finished = False
    for line in lines:
        words = line.split()
        if not words or words[0] != "scan_en_budget":
            continue
        kind, values = words[1], words[2:]
        if kind == "corner":
            report["corner"] = values[0]
            report["period"] = float(values[2])
        elif kind in ("reference", "port"):
            report["arrival"][kind, values[0]] = float(values[1])
            report.setdefault(kind + "_name", values[2])
        elif kind == "pins":
            report["pins"][values[0]] = (int(values[1]), int(values[3]))
        elif kind in ("latest", "earliest"):
            report[kind][values[0]] = (float(values[1]), values[2])
        elif kind in ("setup", "hold"):
            group, clock = values[0], values[1]
            figures = dict(zip(values[2:8:2], (float(value) for value in values[3:8:2])))
            report["checks"][kind, group, clock] = (figures, values[8])
        elif kind == "end":
            finished = True
    if not finished:
        raise ReadError(f"{path}: the report is unfinished or empty")
    if report.get("corner") != corner:
        raise ReadError(f"{path}: not a report of {corner}")
    for side in ("max", "min"):
        for kind in ("reference", "port"):
            if (kind, side) not in report["arrival"]:
                raise ReadError(f"{path}: no {side} arrival at the {kind}")
    for group, label in GROUPS.items():
        pins, reached = report["pins"].get(group, (0, 0))
        if reached == 0 or group not in report["latest"]:
            raise ReadError(f"{path}: scan_en reaches none of {pins} {label} pins")
    return report


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        reports = {"SS": read_report(sys.argv[1], "SS"), "FF": read_report(sys.argv[2], "FF")}
        slow = reports["SS"]
        if not any(key[0] == "setup" and key[2] == "core_clk" for key in slow["checks"]):
            raise ReadError(f"{sys.argv[1]}: no setup check of scan_en against core_clk")
    except (ReadError, ValueError, IndexError) as error:
        print(f"FAIL  scan_en budget  {error}")
        return 1

    print("scan_en in func mode without its case analysis, final layout, OpenRCX parasitics, ps")
    print(f"reference pin of the port budgets: {slow['reference_name']}")
    print()
    print("Arrivals count from the core_clk edge at its port and hold the input delay; port to pin counts from")
    print("scan_en's own arrival. Slacks are those of the SE pins against core_clk.")
    print()
    print(f"{'corner':<7}{'loads':<15}{'pins':>7}{'reached':>9}{'latest':>9}{'earliest':>10}"
          f"{'to pin late':>13}{'to pin early':>14}{'setup':>8}{'hold':>8}")
    for corner, report in reports.items():
        arrival = report["arrival"]
        delay_max = arrival["port", "max"] - arrival["reference", "max"]
        delay_min = arrival["port", "min"] - arrival["reference", "min"]
        for group, label in GROUPS.items():
            pins, reached = report["pins"][group]
            latest = report["latest"][group][0]
            earliest = report["earliest"][group][0]
            slacks = []
            for kind in ("setup", "hold"):
                check = report["checks"].get((kind, group, "core_clk"))
                slacks.append(f"{check[0]['slack']:8.1f}" if check else f"{'none':>8}")
            print(f"{corner:<7}{label:<15}{pins:>7}{reached:>9}{latest:>9.1f}{earliest:>10.1f}"
                  f"{latest - arrival['port', 'max']:>13.1f}{earliest - arrival['port', 'min']:>14.1f}"
                  f"{slacks[0]}{slacks[1]}")
        print(f"{corner:<7}input delay {delay_max:.1f} max, {delay_min:.1f} min, from the reference pin's "
              f"clock arrival of {arrival['reference', 'max']:.1f} late, {arrival['reference', 'min']:.1f} early")
    for (kind, group, clock), (figures, pin) in sorted(slow["checks"].items()):
        if clock != "core_clk":
            print(f"SS     {GROUPS[group]} pins captured by {clock}: {kind} slack {figures['slack']:.1f} at {pin}, "
                  f"not counted in the settling time")

    # Settling before the capturing edge at the reference pin: the wire's
    # arrival after scan_en changes at its port, plus what the capture needs
    # before the edge (setup and uncertainty, less the capture clock's
    # lateness over the reference pin)
    arrival = slow["arrival"]
    period = slow["period"]
    worst = None
    for (kind, group, clock), (figures, pin) in slow["checks"].items():
        if kind != "setup" or clock != "core_clk":
            continue
        wire = figures["arrival"] - arrival["port", "max"]
        need = period + arrival["reference", "max"] - figures["required"]
        if worst is None or wire + need > worst[0]:
            worst = (wire + need, wire, need, group, pin, figures["slack"])
    settling, wire, need, group, pin, slack = worst
    print()
    print(f"settling at SS: {settling:.1f} ps before the capturing core_clk edge at the reference pin "
          f"= {wire:.1f} ps scan_en port to {pin} + {need:.1f} ps setup need of that capture")
    print(f"outside the block, max: {period - settling:.1f} ps of the {period:.0f} ps period "
          f"(the SDC's input delay plus the setup slack of {slack:.1f} ps)")
    print(f"whole core_clk cycles from a change of scan_en to the capturing edge: {math.ceil(settling / period)}")
    print("scan_en budget: reported")
    return 0


if __name__ == "__main__":
    sys.exit(main())
