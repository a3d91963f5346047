#!/usr/bin/env python3
# ==============================================================================
# check_final.py    Holds the final layout to clean routing and slack
# ==============================================================================
"""Usage: check_final.py --pending PENDING --expect ITEM [ITEM..] REPORT [REPORT..]

Reads the summary lines that the final stage and flow/final_timing.tcl write
at the end of their reports, and fails on router markers, wiring faults,
negative setup slack at SS or negative hold slack at FF, unless flow/pending
lists the figure: final_router_markers, final_wiring_faults,
final_setup_wns:SS/MODE or final_hold_wns:FF/MODE. ITEM is route or
MODE/CORNER, and an expected item without its summary line fails.
"""

import argparse
import re
import sys

ROUTE_LINE = re.compile(r"^final route: (.*)$", re.MULTILINE)
TIMING_LINE = re.compile(r"^final timing (\S+) (\S+): (.*)$", re.MULTILINE)
CHECKS = {"SS": "setup", "FF": "hold"}


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


def figures_of(text):
    return {name: float(value) for name, value in re.findall(r"(\w+) (-?[0-9.]+(?:e[-+]?[0-9]+)?)", text)}


def judgements(item, figures):
    """(name, good, pending key, detail) of one report's figures."""
    if item == "route":
        markers = figures["router_markers"]
        faults = figures["wiring_faults"]
        return [("router", markers == 0, "final_router_markers", f"{markers:.0f} router markers"),
                ("wiring", faults == 0, "final_wiring_faults", f"{faults:.0f} wiring faults")]
    mode, corner = item.split("/")
    check = CHECKS[corner]
    worst = figures[f"{check}_wns_ps"]
    total = figures[f"{check}_tns_ps"]
    count = figures["violating_endpoints"]
    detail = f"{mode} at {corner}: WNS {worst:.2f} ps, TNS {total:.2f} ps, {count:.0f} endpoints below zero"
    return [(check, worst >= 0.0 and count == 0, f"final_{check}_wns:{corner}/{mode}", detail)]


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--expect", nargs="+", required=True)
    args = parser.parse_args()

    for item in args.expect:
        if item != "route" and not re.fullmatch(r"(func|shift)/(SS|FF)", item):
            print(f"FAIL  final check  unknown item {item}")
            return 2
    try:
        keys = pending_keys(args.pending)
    except OSError as error:
        print(f"FAIL  final check  {error}")
        return 1

    # Last summary line of each item over all reports
    found = {}
    failures = 0
    for report in args.reports:
        try:
            text = open(report).read()
        except OSError as error:
            print(f"FAIL  final check  {error}")
            failures += 1
            continue
        for fields in ROUTE_LINE.findall(text):
            found["route"] = (report, fields)
        for mode, corner, fields in TIMING_LINE.findall(text):
            found[f"{mode}/{corner}"] = (report, fields)

    for item in args.expect:
        if item not in found:
            print(f"FAIL  {item:<12} no summary line in {', '.join(args.reports)}")
            failures += 1
            continue
        report, fields = found[item]
        try:
            results = judgements(item, figures_of(fields))
        except KeyError as error:
            print(f"FAIL  {item:<12} no figure {error} in {report}")
            failures += 1
            continue
        for name, good, key, detail in results:
            if good:
                print(f"PASS  {name:<12} {detail}")
            elif key in keys:
                print(f"OPEN  {name:<12} {detail} (pending: {key})")
            else:
                print(f"FAIL  {name:<12} {detail}")
                failures += 1
    print(f"final check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
