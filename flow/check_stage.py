#!/usr/bin/env python3
# ==============================================================================
# check_stage.py    Holds a stage report to zero slack and clean structure
# ==============================================================================
"""Usage: check_stage.py STAGE_REPORT PENDING

Reads the summary line that flow/report.tcl writes at the end of a stage's
timing report, and fails on negative setup slack, unconstrained endpoints,
inputs without an input delay, unconnected supply pins or illegal macros,
unless flow/pending lists the figure under the project's own key
(STAGE_setup_wns, unconstrained_endpoints, inputs_without_delay).
"""

import re
import sys


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    report, pending = sys.argv[1:]
    try:
        text = open(report).read()
        keys = pending_keys(pending)
    except OSError as error:
        print(f"FAIL  stage report  {error}")
        return 1

    summaries = re.findall(r"^stage (\S+): (.*)$", text, re.MULTILINE)
    if not summaries:
        print(f"FAIL  stage report  no summary line in {report}")
        return 1
    stage, fields = summaries[-1]
    figures = dict(re.findall(r"(\w+) (-?[0-9.]+)", fields))
    needed = ["setup_wns_ps", "setup_tns_ps", "unconstrained_endpoints",
              "inputs_without_delay", "unconnected_supply_pins", "illegal_macros"]
    missing = [name for name in needed if name not in figures]
    if missing:
        print(f"FAIL  stage report  {stage}: no figure {', '.join(missing)}")
        return 1

    # The reset pins are bounded by set_max_delay alone, which the sign-off's
    # constrained check accepts; their synchronizers' first stages are the
    # only endpoints that may stay without a clocked constraint
    listed = re.search(r"There are ([0-9]+) unconstrained endpoints\.\n((?:  \S+\n)*)", text)
    endpoints = listed.group(2).split() if listed else []
    allowed = [name for name in endpoints if re.match(r"u_(core|ref)_reset\.stage1\S*/D$", name)]
    unconstrained = int(figures["unconstrained_endpoints"]) - len(allowed)

    # The same two reset pins are the only inputs without an input delay
    listed = re.search(r"There are ([0-9]+) input ports missing set_input_delay\.\n((?:  \S+\n)*)", text)
    ports = listed.group(2).split() if listed else []
    resets = [name for name in ports if name in ("core_rst_n", "ref_rst_n")]
    undelayed = int(figures["inputs_without_delay"]) - len(resets)

    failures = 0
    checks = [
        ("setup slack", float(figures["setup_wns_ps"]) >= 0.0,
         f"{stage}_setup_wns", f"WNS {figures['setup_wns_ps']} ps, TNS {figures['setup_tns_ps']} ps"),
        ("constrained", unconstrained == 0,
         "unconstrained_endpoints",
         f"{unconstrained} unconstrained endpoints besides {len(allowed)} reset synchronizer inputs"),
        ("input delay", undelayed == 0,
         "inputs_without_delay",
         f"{undelayed} inputs without an input delay besides {len(resets)} reset pins"),
        ("supplies", int(figures["unconnected_supply_pins"]) == 0,
         None, f"{figures['unconnected_supply_pins']} unconnected supply pins"),
        ("macros", int(figures["illegal_macros"]) == 0,
         None, f"{figures['illegal_macros']} illegal macros"),
    ]
    for name, good, key, detail in checks:
        if good:
            print(f"PASS  {name:<12} {detail}")
        elif key is not None and key in keys:
            print(f"OPEN  {name:<12} {detail} (pending: {key})")
        else:
            print(f"FAIL  {name:<12} {detail}")
            failures += 1
    print(f"stage check {stage}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
