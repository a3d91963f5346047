#!/usr/bin/env python3
# ==============================================================================
# check_clocks.py    Clock tree targets at every corner and mode
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

INSERTION_LIMIT = 380.0
SKEW_LIMIT = 60.0
CORNERS = ["SS", "TT", "FF"]
SDC_FILES = ["constraints/func.sdc", "constraints/shift.sdc"]
SCRIPT = Path(__file__).with_name("check_clocks.tcl")
RUN_TIMEOUT = 3600


# ------------------------------------------------------------------------------
# One corner and mode
# ------------------------------------------------------------------------------

def measure(args, corner, sdc, log):
    environment = {key: value for key, value in os.environ.items()
                   if key != "RS_SCAN_FREE" and not key.startswith("CLOCK_CHECK_")}
    environment.update({
        "CLOCK_CHECK_CORNER": corner,
        "CLOCK_CHECK_CLOCK": args.clock,
        "CLOCK_CHECK_SDC": " ".join([sdc] + args.extra_sdc),
        "CLOCK_CHECK_DERATES": "on" if args.keep_derates else "off",
    })
    if args.def_file:
        environment["CLOCK_CHECK_DEF"] = args.def_file
        command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(SCRIPT)]
    else:
        environment["CLOCK_CHECK_NETLIST"] = args.netlist
        environment["CLOCK_CHECK_SPEF"] = args.spef.format(corner=corner) if args.spef else "none"
        command = ["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", str(SCRIPT)]

    start = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, time.time() - start


def parse(log):
    figures = {"slews": [], "spreads": [], "no_active_edge_pin": [], "no_arrival_pin": []}
    for line in Path(log).read_text(errors="replace").splitlines():
        words = line.split()
        if not words or words[0] != "clock_check" or len(words) < 2:
            continue
        key, values = words[1], words[2:]
        if key == "sinks":
            figures["sinks"] = dict(zip(values[1::2], (int(v) for v in values[2::2])), sinks=int(values[0]))
        elif key in ("latency_max", "latency_min"):
            figures[key] = (float(values[0]), values[1])
        elif key == "skew":
            figures["skew"] = float(values[0])
        elif key == "spread":
            figures["spreads"].append("%s %.1f to %.1f ps" % (values[0], float(values[1]), float(values[2])))
        elif key == "slew_limit" and values == ["none"]:
            figures["no_slew_limit"] = True
        elif key == "slew":
            figures["slews"].append({"clock": values[0], "limit": float(values[2]), "worst": float(values[4]),
                                     "pins": int(values[6]), "over": int(values[8]),
                                     "pin": values[9] if len(values) > 9 else ""})
        elif key in ("no_active_edge_pin", "no_arrival_pin"):
            figures[key].append(values[0])
        elif key == "end":
            figures["end"] = True
    return figures


def judge(args, figures):
    if not figures.get("no_slew_limit") and not figures["slews"]:
        raise KeyError("slew")
    faults = []
    late, late_pin = figures["latency_max"]
    early, _ = figures["latency_min"]
    if late > args.insertion_limit:
        faults.append("insertion %.1f ps at %s" % (late, late_pin))
    if figures["skew"] > args.skew_limit:
        faults.append("skew %.1f ps" % figures["skew"])
    if figures["sinks"]["no_active_edge"]:
        faults.append("%d clock pins with no launch or check arc, such as %s"
                      % (figures["sinks"]["no_active_edge"], figures["no_active_edge_pin"][0]))
    if figures["sinks"]["no_arrival"]:
        faults.append("%d clock pins that the clock's active edge does not reach, such as %s"
                      % (figures["sinks"]["no_arrival"], figures["no_arrival_pin"][0]))
    for slew in figures["slews"]:
        if slew["over"]:
            faults.append("%d %s pins over the %.1f ps clock-path slew limit, worst %.1f ps at %s"
                          % (slew["over"], slew["clock"], slew["limit"], slew["worst"], slew["pin"]))
    if figures.get("no_slew_limit"):
        slew_text = "clock-path slew: no limit in the SDC"
    else:
        slew_text = "clock-path slew: " + ", ".join("%s worst %.1f ps of %d pins (limit %.1f)"
                                                    % (s["clock"], s["worst"], s["pins"], s["limit"])
                                                    for s in figures["slews"])
    text = ("insertion %.1f ps max, %.1f min (limit %.0f), skew %.1f ps (limit %.0f), %s, %d sinks"
            % (late, early, args.insertion_limit, figures["skew"], args.skew_limit, slew_text,
               figures["sinks"]["sinks"]))
    return faults, text


# ------------------------------------------------------------------------------
# All corners and modes
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Measures the insertion delay, skew and clock-path slew of a clock "
                                                 "tree at every corner and mode.")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--netlist", help="Verilog netlist of the routed layout, timed in sta")
    design.add_argument("--def", dest="def_file", help="DEF of a stage before routing, timed in openroad with "
                                                       "placement parasitics")
    parser.add_argument("--spef", help="SPEF of the netlist; {corner} stands for SS, TT or FF")
    parser.add_argument("--no-spef", action="store_true", help="time the netlist without parasitics")
    parser.add_argument("--sdc", nargs="+", default=SDC_FILES, help="one SDC per mode, named by its stem")
    parser.add_argument("--extra-sdc", nargs="+", default=[], help="read after each mode's SDC")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT, help="ps")
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT, help="ps")
    parser.add_argument("--keep-derates", action="store_true", help="measure with the SDC's timing derates")
    parser.add_argument("--jobs", type=int, default=2, help="runs side by side, one thread each")
    parser.add_argument("--out", required=True, help="folder for the log of each run")
    parser.add_argument("--pending", help="pending list: a run whose limits fail and whose key "
                                          "NAME:clock-check:CORNER/MODE stands in it is open, not failed")
    parser.add_argument("--name", default="read_splitter", help="NAME in the pending keys")
    args = parser.parse_args()

    listed = set()
    if args.pending:
        try:
            with open(args.pending) as handle:
                for line in handle:
                    fields = line.split()
                    if fields and not fields[0].startswith("#"):
                        listed.add(fields[0])
        except OSError as error:
            print("FAIL  pending list %s" % error)
            print("clock check: FAIL, pending list unread")
            return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    runs = [(corner, sdc) for sdc in args.sdc for corner in args.corners]

    missing = []
    if args.netlist and not args.spef and not args.no_spef:
        missing.append("a SPEF (--spef), or --no-spef")
    inputs = [args.netlist or args.def_file] + args.sdc + args.extra_sdc
    if args.spef:
        inputs += sorted({args.spef.format(corner=corner) for corner in args.corners})
    missing += [path for path in inputs if not Path(path).is_file()]

    print("%s latency from its port to every register and macro clock pin; clock gates and buffers are no sinks, "
          "the registers behind them are" % args.clock)
    print("clocks propagated by this check, %s" % ("SDC derates kept" if args.keep_derates
                                                    else "SDC derates off, so delays are nominal"))
    if args.def_file:
        print("parasitics estimated from placement of %s" % args.def_file)
    elif args.no_spef:
        print("no parasitics: %s is timed with ideal wires" % args.netlist)
    if missing:
        for corner, sdc in runs:
            print("FAIL  %-3s %-6s missing %s" % (corner, Path(sdc).stem, ", ".join(missing)))
        print("clock check: FAIL, inputs missing")
        return 1

    def run(entry):
        corner, sdc = entry
        log = out / ("%s_%s.log" % (Path(sdc).stem, corner))
        status, seconds = measure(args, corner, sdc, log)
        return entry, log, status, seconds

    failed = 0
    opened = 0
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for (corner, sdc), log, status, seconds in pool.map(run, runs):
            label = "%-3s %-6s" % (corner, Path(sdc).stem)
            try:
                figures = parse(log)
                complete = status == 0 and "end" in figures
                faults, text = judge(args, figures) if complete else ([], "")
            except (ValueError, IndexError, KeyError) as error:
                complete = False
                status = "%s, unparsed %s" % (status, error)
            if not complete:
                failed += 1
                errors = [line for line in Path(log).read_text(errors="replace").splitlines()
                          if re.match(r"(Error|\[ERROR)", line)]
                print("FAIL  %s no result (exit %s, %.0f s): %s"
                      % (label, status, seconds, errors[-1] if errors else "see " + str(log)))
                continue
            key = "%s:clock-check:%s/%s" % (args.name, corner, Path(sdc).stem)
            if faults and key in listed:
                opened += 1
                verdict = "OPEN"
            else:
                failed += bool(faults)
                verdict = "FAIL" if faults else "PASS"
            print("%-4s  %s %s (%.0f s)" % (verdict, label, text, seconds))
            if verdict == "OPEN":
                print("      listed in %s as %s" % (args.pending, key))
            for fault in faults:
                print("      %s" % fault)
            if faults:
                print("      latency of %s" % ", ".join(figures["spreads"]))

    if failed:
        verdict = "FAIL, %d of %d runs" % (failed, len(runs))
    elif opened:
        verdict = "OPEN, %d of %d runs over a limit and listed as pending" % (opened, len(runs))
    else:
        verdict = "PASS, %d runs" % len(runs)
    print("clock check: %s" % verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
