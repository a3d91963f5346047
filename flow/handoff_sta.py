#!/usr/bin/env python3
# ==============================================================================
# handoff_sta.py    Hand-off views timed again in plain OpenSTA
# ==============================================================================
"""Times every mode and corner from the views folder alone and holds the
worst setup and hold slack to sign-off's figures. With --lint, only reads
hand-off SDC files for Tcl that another timer could not follow.

Exit 0 when every check passes, 1 when one fails, 2 when an input is
missing, a report line cannot be read or the timer crashes.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

DESIGN = "read_splitter"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
VT_FLAVOURS = ("L", "SL")
FAMILIES = ("AO_{vt}VT_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
            "OA_{vt}VT_{corner}_nldm_211120.lib.gz", "SEQ_{vt}VT_{corner}_nldm_220123.lib",
            "SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz")
MACROS = ("fakeram_256x128.lib", "fakeregfile_128x64.lib", "fakeregfile_64x64.lib")

# Command words that need a Tcl interpreter, and the helper's own procedures
TCL_WORDS = ("source", "expr", "set", "proc", "if", "for", "foreach", "while", "lappend", "incr",
             "eval", "uplevel", "namespace", "at_mean_arrival", "mean_clock_arrival")


class ReadError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")


# ------------------------------------------------------------------------------
# Static check
# ------------------------------------------------------------------------------

def sdc_commands(text):
    """Commands of an SDC without its comments, continued lines joined."""
    commands = []
    current = ""
    depth = 0
    for line in text.split("\n"):
        if not current and (not line.strip() or line.strip().startswith("#")):
            continue
        current += line + "\n"
        depth = current.count("{") - current.count("}") + current.count("[") - current.count("]")
        if depth <= 0 and not line.endswith("\\"):
            commands.append(current.strip())
            current = ""
    if current:
        commands.append(current.strip())
    return commands


def unbraced(command):
    """The command with the text inside braces taken out."""
    out = []
    depth = 0
    for char in command:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def lint(path, clocks):
    """Problems of one hand-off SDC, as text lines."""
    problems = []
    text = read_text(path)
    commands = sdc_commands(text)
    if not commands:
        problems.append("no commands")
    created = set()
    referenced = set(clocks)
    for command in commands:
        first = command.split(None, 1)[0]
        bare = unbraced(command)
        words = [first] + re.findall(r"\[\s*([A-Za-z_:]+)", bare)
        for word in words:
            if word.lstrip(":") in TCL_WORDS:
                problems.append(f"Tcl command '{word}': {command.splitlines()[0][:90]}")
        if "at_mean_arrival" in command and "at_mean_arrival" not in words:
            problems.append(f"names at_mean_arrival: {command.splitlines()[0][:90]}")
        if re.search(r"\$[A-Za-z_:{(]", bare):
            problems.append(f"variable: {command.splitlines()[0][:90]}")
        if "{*}" in command:
            problems.append(f"argument expansion: {command.splitlines()[0][:90]}")
        if first == "create_clock":
            name = re.search(r"-name\s+(\S+)", command)
            if name:
                created.add(name.group(1))
        referenced.update(re.findall(r"-clock\s+([A-Za-z_]\w*)", command))
        referenced.update(re.findall(r"get_clocks\s+([A-Za-z_]\w*)", command))
        for names in re.findall(r"get_clocks\s+\{([^}]*)\}", command):
            referenced.update(names.split())
    for clock in sorted(referenced - created):
        problems.append(f"no create_clock of {clock}")
    return problems


def run_lint(paths, clocks):
    failed = 0
    for path in paths:
        problems = lint(path, clocks)
        if problems:
            failed += 1
            print(f"FAIL  lint {path}: {len(problems)} problems")
            for problem in problems[:20]:
                print(f"      {problem}")
        else:
            print(f"PASS  lint {path}")
    return failed


# ------------------------------------------------------------------------------
# Fresh sessions
# ------------------------------------------------------------------------------

def liberty_files(kit, timing_libs, mode, corner):
    files = []
    for vt in VT_FLAVOURS:
        for family in FAMILIES:
            name = "asap7sc7p5t_" + family.format(vt=vt, corner=corner)
            folder = os.path.join(kit, "lib", "NLDM")
            # Shift mode needs the clock gate without its when condition
            if mode == "shift" and "_SEQ_" in name:
                folder = os.path.abspath(timing_libs)
            files.append(os.path.join(folder, name))
    files += [os.path.join(kit, "lib", "NLDM", macro) for macro in MACROS]
    return files


def session_script(views, kit, timing_libs, mode, corner):
    """Writes the session of one mode and corner into the views folder."""
    name = f"sta_{mode}_{corner}.tcl"
    sdc = f"{DESIGN}_{mode}_{corner}.sdc"
    libs = liberty_files(kit, timing_libs, mode, corner)
    for path in libs + [os.path.join(views, file) for file in (f"{DESIGN}.v", f"{DESIGN}.spef", sdc)]:
        if not os.path.isfile(path):
            raise ReadError(f"missing input {path}")
    rule = "# " + "=" * 78
    lines = [rule, f"# {name}    Hand-off views of {mode} mode timed at {corner}", rule, "",
             "# The kit's libraries give a few output pins timing groups of their own",
             "suppress_msg 1212"]
    lines += [f"read_liberty {path}" for path in libs]
    lines += ["", f"read_verilog {DESIGN}.v", f"link_design {DESIGN}", f"read_spef {DESIGN}.spef",
              f"read_sdc {sdc}", "",
              "# Checks that sign-off times beside setup and hold",
              "set sta_recovery_removal_checks_enabled 1",
              "set sta_gated_clock_checks_enabled 1", "",
              "report_worst_slack -max -digits 4",
              "report_worst_slack -min -digits 4",
              "puts \"report setup\"",
              "report_checks -path_delay max -format full_clock_expanded -digits 4",
              "puts \"report hold\"",
              "report_checks -path_delay min -format full_clock_expanded -digits 4", "",
              "# The constraints as the timer holds them, in sign-off's units",
              "set_cmd_units -time ns -capacitance fF -resistance kohm",
              f"write_sdc -no_timestamp -digits 6 effective_{mode}_{corner}.sdc",
              "puts \"session finished\""]
    with open(os.path.join(views, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return name


def run_session(views, script, log, threads):
    start = time.time()
    with open(os.path.join(views, log), "w") as handle:
        result = subprocess.run(["sta", "-no_splash", "-threads", str(threads), "-exit", script], cwd=views,
                                stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, time.time() - start


def read_session(views, log):
    """Worst setup and hold slack in ps, and the worst paths' ends."""
    text = read_text(os.path.join(views, log))
    if "session finished" not in text:
        raise ReadError(f"{log}: the session did not finish")
    errors = [line for line in text.splitlines()
              if line.startswith("Error") or re.match(r"Warning.*(not found|no .* matched)", line)]
    if errors:
        raise ReadError(f"{log}: {errors[0]}")
    slacks = {}
    for side in ("max", "min"):
        match = re.search(rf"^worst slack {side} (-?[0-9.]+)", text, re.M)
        if not match:
            raise ReadError(f"{log}: no worst {side} slack")
        slacks[side] = float(match.group(1))
    # The worst path of each side, over the path groups
    paths = []
    sections = re.split(r"^report (?:setup|hold)$", text, flags=re.M)
    if len(sections) != 3:
        raise ReadError(f"{log}: no setup and hold path report")
    for section in sections[1:]:
        found = re.findall(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s*(-?[0-9.]+)\s+slack \(", section, re.M | re.S)
        if not found:
            raise ReadError(f"{log}: a path report holds no path")
        start, end, slack = min(found, key=lambda path: float(path[2]))
        paths.append((start, end, float(slack)))
    return slacks, paths


# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------

def signoff_slacks(report):
    """{(mode, corner): {'max': ps, 'min': ps}}, the worst over registers and outputs."""
    try:
        items = json.loads(read_text(report))["checks"]["slack"]["items"]
    except (ValueError, KeyError, TypeError) as error:
        raise ReadError(f"{report}: no checks.slack.items ({error})")
    found = {}
    for item in items:
        match = re.fullmatch(r"(output_)?(setup|hold)/(\w+)/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*(-?[0-9.]+(?:e-?\d+)?) ns", item.get("text", ""))
        if not value:
            raise ReadError(f"{report}: cannot read the slack of {item['name']}: {item.get('text')}")
        side = "max" if match.group(2) == "setup" else "min"
        key = (match.group(3), match.group(4))
        slack = float(value.group(1)) * 1000
        found.setdefault(key, {}).setdefault(side, []).append(slack)
    return {key: {side: min(values) for side, values in sides.items()} for key, sides in found.items()}


def signoff_references(signoff, mode, corner):
    path = os.path.join(signoff, "timing", mode, corner, "sta.tsv")
    references = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "nearest" and len(fields) == 2:
            clock, pin = fields[1].split(",", 1)
            references[clock] = pin
    if not references:
        raise ReadError(f"{path}: no reference pins")
    return references


def handoff_references(path):
    text = read_text(path)
    references = {}
    for clock, pin in re.findall(r"-clock (\S+) -reference_pin \[get_pins \{([^}]*)\}\]", text):
        references.setdefault(clock, set()).add(pin)
    return references


def effective_lines(path):
    """The commands of a written SDC, continued lines joined, as a sorted list."""
    joined = read_text(path).replace("\\\n", " ")
    lines = [re.sub(r"\s+", " ", line).strip() for line in joined.splitlines()]
    return sorted(line for line in lines if line and not line.startswith("#"))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", nargs="?", help="views folder")
    parser.add_argument("--lint", nargs="+", metavar="SDC", help="static check of these files only")
    parser.add_argument("--clocks", nargs="*", default=[], help="clocks that every SDC must create")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--timing-libs", help="SEQ libraries without the clock gate's when condition")
    parser.add_argument("--signoff", default="build/signoff/full", help="sign-off run folder")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    try:
        if args.lint:
            return 1 if run_lint(args.lint, args.clocks) else 0
        if not args.views:
            parser.error("give the views folder, or --lint")
        if "shift" in args.modes and not (args.timing_libs and os.path.isdir(args.timing_libs)):
            raise ReadError(f"shift mode needs --timing-libs, and '{args.timing_libs}' is no folder")
        views = args.views
        runs = [(mode, corner) for mode in args.modes for corner in args.corners]
        sdcs = [os.path.join(views, f"{DESIGN}_{mode}_{corner}.sdc") for mode, corner in runs]
        failed = run_lint(sdcs, args.clocks)
        expected = signoff_slacks(os.path.join(args.signoff, "report.json"))
        scripts = {run: session_script(views, args.kit, args.timing_libs, *run) for run in runs}

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {run: pool.submit(run_session, views, scripts[run], f"sta_{run[0]}_{run[1]}.log", args.threads)
                       for run in runs}
            finished = {run: future.result() for run, future in futures.items()}

        rows = []
        for mode, corner in runs:
            code, seconds = finished[(mode, corner)]
            log = f"sta_{mode}_{corner}.log"
            if code != 0:
                raise ReadError(f"{log}: sta exited with {code}")
            slacks, paths = read_session(views, log)
            if (mode, corner) not in expected or set(expected[(mode, corner)]) != {"max", "min"}:
                raise ReadError(f"sign-off report holds no setup and hold slack of {mode} {corner}")
            signoff = expected[(mode, corner)]
            rows.append((mode, corner, slacks, signoff, seconds, paths))

            theirs = signoff_references(args.signoff, mode, corner)
            ours = handoff_references(os.path.join(views, f"{DESIGN}_{mode}_{corner}.sdc"))
            for clock in sorted(set(theirs) | set(ours)):
                if ours.get(clock) != {theirs.get(clock)}:
                    failed += 1
                    print(f"FAIL  {mode} {corner} reference of {clock}: {sorted(ours.get(clock, []))}"
                          f" in the hand-off SDC, {theirs.get(clock)} at sign-off")

            written = effective_lines(os.path.join(views, f"effective_{mode}_{corner}.sdc"))
            held = effective_lines(os.path.join(args.signoff, "timing", mode, corner, "effective.sdc"))
            if written != held:
                failed += 1
                extra = sorted(set(written) - set(held))
                missing = sorted(set(held) - set(written))
                print(f"FAIL  {mode} {corner} constraints as timed: {len(extra)} lines not in sign-off's,"
                      f" {len(missing)} of sign-off's missing")
                for line in (extra[:3] + missing[:3]):
                    print(f"      {line[:110]}")

        print()
        print(f"{'mode':6} {'corner':6} {'setup':>9} {'sign-off':>9} {'diff':>7}"
              f" {'hold':>9} {'sign-off':>9} {'diff':>7} {'time':>6}")
        for mode, corner, slacks, signoff, seconds, paths in rows:
            setup_diff = slacks["max"] - signoff["max"]
            hold_diff = slacks["min"] - signoff["min"]
            print(f"{mode:6} {corner:6} {slacks['max']:9.3f} {signoff['max']:9.3f} {setup_diff:7.3f}"
                  f" {slacks['min']:9.3f} {signoff['min']:9.3f} {hold_diff:7.3f} {seconds:5.0f}s")
            if abs(setup_diff) > args.tolerance or abs(hold_diff) > args.tolerance:
                failed += 1
                print(f"FAIL  {mode} {corner}: slack over {args.tolerance} ps from sign-off's")
        print("Slacks in ps. Sign-off's is the worst of its register and output checks.")
        print()
        for mode, corner, slacks, signoff, seconds, paths in rows:
            for side, (start, end, slack) in zip(("setup", "hold"), paths):
                print(f"{mode:6} {corner:6} {side:5} {slack:9.3f}  {start} to {end}")
        print(f"handoff sta: {failed} checks failed")
        return 1 if failed else 0
    except ReadError as error:
        print(f"ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
