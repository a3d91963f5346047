#!/usr/bin/env python3
# ==============================================================================
# reset_check.py    Four-state reset check of the control outputs
# ==============================================================================
"""Usage: reset_check.py --simulate CMD --simulate-gates CMD --interface RST
                      --rtl SV.. --netlist V --kit-models DIR --models V..
                      --work DIR [--jobs N]

Each CMD simulates from a file list (-f) and a top (--top), the second with
the specify blocks of the cells off. The check passes only if no 1-bit output
of the port table is X or Z after the reset, in the RTL and in the netlist,
and a faulty RTL copy and a faulty netlist copy are both caught.
"""

import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan"))
import gate_netlist  # noqa: E402

BENCH = Path(__file__).resolve().parent / "reset_tb.sv"

# RTL fault: the completion credit counters of every receiver keep no reset
RTL_FAULT_FILE = "rs_receiver.sv"
RTL_FAULT_LINE = "credits_owed <= CREDIT_W'(CREDITS);"
RTL_FAULT_OUTPUTS = {f"pcie{port}_cpl_credit" for port in range(4)}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Output list
# ------------------------------------------------------------------------------

def spec_controls(path):
    """The 1-bit outputs of the port table, with N expanded to the ports."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the interface document: {error}")
    controls = []
    for name, width in re.findall(r"^\s*``(\w+)``\s+out\s+(\d+)\s", text, re.MULTILINE):
        if width != "1":
            continue
        if "pcieN" in name:
            controls.extend(name.replace("pcieN", f"pcie{port}") for port in range(4))
        else:
            controls.append(name)
    if not controls:
        raise CheckError("no 1-bit outputs found in the port table")
    return controls


def bench_controls():
    text = BENCH.read_text()
    match = re.search(r"string\s+names\s*\[CONTROLS\]\s*=\s*'\{(.*?)\};", text, re.DOTALL)
    if not match:
        raise CheckError("cannot read the output names of the bench")
    return re.findall(r'"(\w+)"', match.group(1))


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

class Run:
    """One bench run in the background."""

    def __init__(self, simulate, label, sources, run_dir, expect_failure):
        self.label = label
        self.expect_failure = expect_failure
        run_dir.mkdir(parents=True, exist_ok=True)
        file_list = run_dir / "files.f"
        file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in [*sources, BENCH]))
        command = shlex.split(simulate) + ["-f", str(file_list.resolve()), "--top", "reset_tb"]
        self.log_path = run_dir / "simulation.log"
        self.log = open(self.log_path, "w")
        self.log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        self.log.flush()
        self.start = time.monotonic()
        try:
            self.process = subprocess.Popen(command, stdout=self.log, stderr=subprocess.STDOUT,
                                            cwd=run_dir, start_new_session=True)
        except OSError as error:
            self.log.close()
            raise CheckError(f"{label}: simulator cannot be started: {error}")

    # A running simulator can have processes of its own, so its whole group
    # is stopped. A finished one is left alone, since its group id is free.
    def stop(self):
        if self.process.poll() is None:
            os.killpg(self.process.pid, signal.SIGKILL)
            self.process.wait()

    def finish(self, controls):
        """Per output: (X samples after reset, first, samples not low in
        reset, first). A faulty copy may also end on an RTL assertion."""
        returncode = self.process.wait()
        self.log.close()
        self.seconds = time.monotonic() - self.start
        text = self.log_path.read_text(errors="replace")
        results = {}
        for name, *numbers in re.findall(r"^reset output (\w+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", text, re.MULTILINE):
            results[name] = tuple(int(number) for number in numbers)
        summary = re.search(r"^reset run: (\d+) core edges, core reset released after edge (\d+), (\d+) edges checked$",
                            text, re.MULTILINE)
        complete = summary is not None and set(results) == set(controls)
        if not complete or (returncode != 0 and not self.expect_failure):
            tail = "\n".join(text.splitlines()[-15:])
            raise CheckError(f"{self.label}: simulation failed (exit {returncode}), see {self.log_path}:\n{tail}")
        self.returncode = returncode
        self.summary = summary.group(0)
        return results


def report(label, controls, results):
    """Prints a table of the outputs; returns the names that fail."""
    failed = []
    print(f"{label}: output             X after reset  first  not low in reset  first  result")
    for name in controls:
        unknown, unknown_first, not_low, not_low_first = results[name]
        result = "pass" if unknown == 0 and not_low == 0 else "FAIL"
        if result == "FAIL":
            failed.append(name)
        first = str(unknown_first) if unknown else "-"
        low_first = str(not_low_first) if not_low else "-"
        print(f"{label}: {name:18s} {unknown:13d} {first:>6s} {not_low:17d} {low_first:>6s}  {result}")
    return failed


# ------------------------------------------------------------------------------
# Faulty copies
# ------------------------------------------------------------------------------

def faulty_rtl(rtl, folder):
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    hits = 0
    for source in rtl:
        source = Path(source)
        text = source.read_text()
        if source.name == RTL_FAULT_FILE:
            lines = text.splitlines(keepends=True)
            kept = [line for line in lines if line.strip() != RTL_FAULT_LINE]
            hits = len(lines) - len(kept)
            text = "".join(kept)
        copy = folder / source.name
        copy.write_text(text)
        copies.append(copy)
    if hits != 1:
        raise CheckError(f"RTL fault: '{RTL_FAULT_LINE}' found {hits} times in {RTL_FAULT_FILE}, expected once")
    return copies


def faulty_netlist(netlist, tracer, controls, path):
    """Opens the D pin of the first control output flop. Returns the output."""
    for name in controls:
        kind, source, _ = tracer.source(name)
        if kind == "pin" and source[1] == "QN" and "D" in source[0].pins:
            gate_netlist.write_netlist(netlist, path, {(source[0].name, "D"): "reset_check_open"})
            return name, source[0].name
    raise CheckError("no control output is driven by a flop in the netlist")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulate", required=True, help="simulator command for the RTL")
    parser.add_argument("--simulate-gates", required=True, help="simulator command for gate netlists")
    parser.add_argument("--interface", required=True, help="doc/interface.rst")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, package first")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="+", required=True, help="clock gate and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once")
    args = parser.parse_args()

    # A terminated check takes its simulations with it
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(1))

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    runs = []
    try:
        controls = bench_controls()
        listed = spec_controls(args.interface)
        if sorted(controls) != sorted(listed):
            missing = sorted(set(listed) - set(controls))
            extra = sorted(set(controls) - set(listed))
            raise CheckError(f"bench and port table differ: not checked {missing}, not in the table {extra}")
        package = Path(args.rtl[0])
        if package.name != "rs_pkg.sv":
            raise CheckError("the RTL list must begin with rs_pkg.sv")

        # Netlist, kit cells and faulty copy
        inputs = work / "inputs"
        inputs.mkdir(parents=True, exist_ok=True)
        netlist_path = inputs / Path(args.netlist).name
        try:
            shutil.copyfile(args.netlist, netlist_path)
        except OSError as error:
            raise CheckError(f"cannot copy the netlist: {error}")
        netlist = gate_netlist.Netlist(netlist_path)
        kit_models = gate_netlist.kit_models(args.kit_models)
        views = inputs / "cell_views.v"
        cells = gate_netlist.write_cell_views(netlist, kit_models, args.models, views)
        tracer = gate_netlist.Tracer(netlist, gate_netlist.outputs_by_cell(cells))
        faulty_path = work / "netlist_faulty" / "read_splitter_faulty.v"
        faulty_path.parent.mkdir(parents=True, exist_ok=True)
        broken_output, broken_flop = faulty_netlist(netlist, tracer, controls, faulty_path)
        gate_sources = [package, views, *kit_models, *args.models]

        # RTL runs, then netlist runs, as many at once as --jobs allows
        rtl_copies = faulty_rtl(args.rtl, work / "rtl_faulty" / "rtl")
        plans = [
            (args.simulate, "rtl", [*args.rtl, *args.models], work / "rtl", False),
            (args.simulate, "faulty rtl", [*rtl_copies, *args.models], work / "rtl_faulty", True),
            (args.simulate_gates, "netlist", [*gate_sources, netlist_path], work / "netlist", False),
            (args.simulate_gates, "faulty netlist", [*gate_sources, faulty_path], work / "netlist_faulty", True),
        ]
        results = []
        for plan in plans:
            if len(runs) - len(results) >= max(args.jobs, 1):
                results.append(runs[len(results)].finish(controls))
            runs.append(Run(*plan))
        while len(results) < len(runs):
            results.append(runs[len(results)].finish(controls))
        rtl, rtl_bad, gate, gate_bad = results
    except (CheckError, gate_netlist.NetlistError) as error:
        print(f"reset check: ERROR {error}")
        print("reset check: 0 passed, 1 failed (check could not run)")
        return 1
    finally:
        for run in runs:
            run.stop()

    for run in runs:
        print(f"reset check: {run.label} simulated in {run.seconds:.0f} s, exit {run.returncode}; {run.summary}")
    rtl_failed = report("rtl", controls, rtl)
    gate_failed = report("netlist", controls, gate)
    rtl_bad_failed = report("faulty rtl", controls, rtl_bad)
    gate_bad_failed = report("faulty netlist", controls, gate_bad)

    rtl_caught = RTL_FAULT_OUTPUTS <= set(rtl_bad_failed)
    gate_caught = broken_output in gate_bad_failed
    print(f"reset check: credit counters without reset in the RTL copy "
          f"{'caught' if rtl_caught else 'NOT caught'} on {', '.join(sorted(RTL_FAULT_OUTPUTS))}")
    print(f"reset check: open D pin of {broken_flop} in the netlist copy "
          f"{'caught' if gate_caught else 'NOT caught'} on {broken_output}")
    print(f"reset check: run time {time.monotonic() - start:.0f} s")
    total = 2 * len(controls)
    failures = len(rtl_failed) + len(gate_failed)
    caught = int(rtl_caught) + int(gate_caught)
    print(f"reset check: {total} output checks (rtl and netlist), {total - failures} passed, {failures} failed, "
          f"{caught} of 2 faulty copies caught")
    return 0 if failures == 0 and caught == 2 else 1


if __name__ == "__main__":
    sys.exit(main())
