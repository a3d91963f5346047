#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py    Shift simulation through every scan chain
# ==============================================================================
"""Usage: scan_shift.py --simulate CMD --netlist V --chains SCAN --package SV
                     --kit-models DIR --models V.. --work DIR [--seed N] [--jobs N]

CMD simulates a gate netlist from a file list (-f) and a top (--top). The
check passes only if every chain of the netlist shifts as the chain file says
and a faulty netlist copy and a faulty chain file are both caught.
"""

import argparse
import os
import random
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

SNAPSHOTS = 16
MARGIN = 64
PROBE_GROUP = 256
BENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------

class Chain:
    def __init__(self, index, clock, count):
        self.index = index
        self.clock = clock
        self.count = count
        self.flops = []


def read_chains(path):
    chains = {}
    chain = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the chain file: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s*", line)
        if header:
            index = int(header.group(1))
            if index in chains:
                raise CheckError(f"chain file line {number}: chain {index} listed twice")
            chain = Chain(index, header.group(2), int(header.group(3)))
            chains[index] = chain
        elif line[:1].isspace() and chain is not None:
            chain.flops.append(re.sub(r"\\(.)", r"\1", line.strip()))
        else:
            raise CheckError(f"chain file line {number}: cannot parse '{line}'")
    for chain in chains.values():
        if len(chain.flops) != chain.count:
            raise CheckError(f"chain {chain.index}: header gives {chain.count} flops, "
                             f"the file lists {len(chain.flops)}")
    return chains


def write_chains(chains, path):
    with open(path, "w") as handle:
        for index in sorted(chains):
            chain = chains[index]
            handle.write(f"chain {index} {chain.clock} {len(chain.flops)}\n")
            for flop in chain.flops:
                handle.write("  " + re.sub(r"([\[\]])", r"\\\1", flop) + "\n")


# ------------------------------------------------------------------------------
# Structure: links, inversions and expected polarity
# ------------------------------------------------------------------------------

def trace_chains(netlist, tracer, chains):
    """Per chain: the inversions of each link (scan_in to the first SI, each QN
    to the next SI, the last QN to scan_out) and the faults of the links."""
    width = netlist.ports.get("scan_in", (None, 0))[1]
    structure = {}
    listed = set()
    for index in range(width):
        faults = []
        chain = chains.get(index)
        if chain is None:
            structure[index] = ([], ["chain missing from the chain file"])
            continue
        links = []
        previous = ("port", f"scan_in[{index}]")
        for position, name in enumerate(chain.flops + [None]):
            if name is None:
                net = f"scan_out[{index}]"
            else:
                flop = netlist.by_name.get(name)
                if flop is None or "SI" not in flop.pins:
                    faults.append(f"flop {position} ({name}) is not a scan flop of the netlist")
                    links.append(0)
                    previous = ("flop", name)
                    continue
                if name in listed:
                    faults.append(f"flop {position} ({name}) is in another chain too")
                listed.add(name)
                net = flop.pins["SI"]
            kind, source, inversions = tracer.source(net)
            links.append(inversions)
            if kind == "port":
                found = ("port", source)
            elif kind == "pin" and source[1] == "QN":
                found = ("flop", source[0].name)
            else:
                found = ("other", source if kind == "open" else f"{source[0].name}/{source[1]}")
            if found != previous:
                place = "scan_out" if name is None else f"flop {position}"
                faults.append(f"{place} is fed by {found[0]} {found[1]}, not by {previous[0]} {previous[1]}")
            previous = ("flop", name)
        structure[index] = (links, faults)

    unlisted = [instance.name for instance in netlist.instances
                if "SI" in instance.pins and instance.name not in listed]
    extra = sorted(set(chains) - set(range(width)))
    return structure, unlisted, extra


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def scan_flops(netlist):
    return [instance.name for instance in netlist.instances if "SI" in instance.pins]


def write_probe(flops, path):
    lines = ["task automatic probe_flops(int fd, int cycle);"]
    for group in range(0, len(flops), PROBE_GROUP):
        members = flops[group:group + PROBE_GROUP]
        references = ", ".join(f"dut.{gate_netlist.escaped(name)}.QN" for name in members)
        lines.append(f'  $fwrite(fd, "state %0d {group // PROBE_GROUP} '
                     f'{"%b" * len(members)}\\n", cycle, {references});')
    lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")


def write_pattern(width, cycles, seed, path):
    generator = random.Random(seed)
    rows = [generator.getrandbits(width) for _ in range(cycles)]
    digits = (width + 3) // 4
    Path(path).write_text("".join(f"{row:0{digits}x}\n" for row in rows))
    return rows


def kit_models(args):
    return gate_netlist.kit_models(args.kit_models)


class Simulation:
    """One run of the bench on one netlist, started in the background."""

    def __init__(self, args, netlist, run_dir, cycles, seed):
        run_dir.mkdir(parents=True, exist_ok=True)
        self.run_dir = run_dir
        self.cycles = cycles
        self.width = netlist.ports["scan_in"][1]
        models = kit_models(args)
        views = run_dir / "cell_views.v"
        gate_netlist.write_cell_views(netlist, models, args.models, views)
        self.flops = scan_flops(netlist)
        write_probe(self.flops, run_dir / "scan_probe.svh")
        self.pattern = write_pattern(self.width, cycles, seed, run_dir / "pattern.hex")

        sources = [Path(args.package).resolve(), views.resolve(), *[model.resolve() for model in models],
                   *[Path(model).resolve() for model in args.models], netlist.path.resolve(), BENCH]
        file_list = run_dir / "files.f"
        file_list.write_text(f"+incdir+{run_dir.resolve()}\n" + "".join(f"{source}\n" for source in sources))
        self.trace_path = run_dir / "trace.txt"
        if self.trace_path.exists():
            self.trace_path.unlink()
        command = shlex.split(args.simulate) + [
            "-f", str(file_list.resolve()), "--top", "scan_shift_tb",
            f"+pattern={(run_dir / 'pattern.hex').resolve()}", f"+trace={self.trace_path.resolve()}",
            f"+cycles={cycles}", f"+snapshots={SNAPSHOTS}"]
        self.log_path = run_dir / "simulation.log"
        self.start = time.monotonic()
        self.log = open(self.log_path, "w")
        self.log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        self.log.flush()
        try:
            self.process = subprocess.Popen(command, stdout=self.log, stderr=subprocess.STDOUT,
                                            cwd=run_dir, start_new_session=True)
        except OSError as error:
            self.log.close()
            raise CheckError(f"simulator cannot be started: {error}")

    # A running simulator can have processes of its own, so its whole group
    # is stopped. A finished one is left alone, since its group id is free.
    def stop(self):
        if self.process.poll() is None:
            os.killpg(self.process.pid, signal.SIGKILL)
            self.process.wait()

    def finish(self):
        """Waits for the run; returns the pattern, the scan_out rows, the flop
        snapshots and the run time."""
        returncode = self.process.wait()
        self.log.close()
        seconds = time.monotonic() - self.start
        cycles = self.cycles
        log_text = self.log_path.read_text(errors="replace")
        if returncode != 0 or f"scan shift: {cycles} cycles simulated" not in log_text:
            tail = "\n".join(log_text.splitlines()[-15:])
            raise CheckError(f"simulation failed (exit {returncode}), see {self.log_path}:\n{tail}")

        outputs = {}
        states = {}
        flops = self.flops
        for line in self.trace_path.read_text().splitlines():
            fields = line.split()
            if fields[0] == "out" and len(fields) == 3 and len(fields[2]) == self.width:
                outputs[int(fields[1])] = fields[2][::-1]
            elif fields[0] == "state" and len(fields) == 4:
                cycle, group, bits = int(fields[1]), int(fields[2]), fields[3]
                members = flops[group * PROBE_GROUP:(group + 1) * PROBE_GROUP]
                if len(bits) != len(members):
                    raise CheckError(f"trace: snapshot group {group} has {len(bits)} bits, "
                                     f"expected {len(members)}")
                states.setdefault(cycle, {}).update(zip(members, bits))
            else:
                raise CheckError(f"trace: cannot parse '{line[:80]}'")
        if sorted(outputs) != list(range(cycles)):
            raise CheckError(f"trace: scan_out rows missing ({len(outputs)} of {cycles})")
        if len(states) != SNAPSHOTS or any(len(state) != len(flops) for state in states.values()):
            raise CheckError("trace: flop snapshots incomplete")
        return self.pattern, outputs, states, seconds


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def bit(row, index):
    return (row >> index) & 1


def observed_delay(pattern, outputs, index, cycles):
    """Delay and polarity that explain the defined scan_out bits, if any."""
    defined = [cycle for cycle in range(cycles) if outputs[cycle][index] in "01"]
    if not defined:
        return None
    first = defined[0]
    polarity = int(outputs[first][index]) ^ bit(pattern[0], index)
    for cycle in defined:
        if int(outputs[cycle][index]) != bit(pattern[cycle - first], index) ^ polarity:
            return None
    return first, polarity


def check_chain(index, chain, links, pattern, outputs, states, cycles):
    """Simulation faults of one chain: its scan_out stream and its flops."""
    faults = []
    count = len(chain.flops)
    polarity = (count + sum(links)) & 1

    wrong = []
    for cycle in range(cycles):
        got = outputs[cycle][index]
        want = "x" if cycle < count else str(bit(pattern[cycle - count], index) ^ polarity)
        if got.lower() != want:
            wrong.append((cycle, got, want))
    if wrong:
        cycle, got, want = wrong[0]
        found = observed_delay(pattern, outputs, index, cycles)
        seen = "no constant delay" if found is None else \
            f"delay {found[0]}, {'inverted' if found[1] else 'true'}"
        faults.append(f"scan_out wrong in {len(wrong)} cycles, first {cycle} ({got} for {want}); "
                      f"observed {seen}")

    misplaced = []
    for cycle in sorted(states):
        parity = 0
        for position, name in enumerate(chain.flops):
            parity ^= 1 ^ (links[position] & 1)
            source = cycle - 1 - position
            want = "x" if source < 0 else str(bit(pattern[source], index) ^ parity)
            got = states[cycle].get(name, "?").lower()
            if got != want:
                misplaced.append(position)
    if misplaced:
        positions = sorted(set(misplaced))
        listed = ", ".join(str(position) for position in positions[:6])
        faults.append(f"flop state wrong at {len(positions)} positions ({listed}"
                      f"{', ...' if len(positions) > 6 else ''})")
    return faults, polarity


def run_check(args, label, netlist, chains, simulation, cycles):
    """The whole check on one netlist and chain file; returns the failed chains."""
    cells, _ = gate_netlist.cell_ports(netlist, kit_models(args), args.models)
    tracer = gate_netlist.Tracer(netlist, gate_netlist.outputs_by_cell(cells))
    structure, unlisted, extra = trace_chains(netlist, tracer, chains)
    pattern, outputs, states, _ = simulation
    failed = {}
    print(f"{label}: chain clock      flops links inverted result")
    for index in sorted(structure):
        links, faults = structure[index]
        chain = chains.get(index)
        if chain is None:
            print(f"{label}: {index:5d} {'-':9s} {'-':>6s} {'-':>5s} {'-':>8s} FAIL  {faults[0]}")
            failed[index] = ["missing"]
            continue
        simulation_faults, polarity = check_chain(index, chain, links, pattern, outputs, states, cycles)
        result = "pass" if not faults and not simulation_faults else "FAIL"
        print(f"{label}: {index:5d} {chain.clock:9s} {len(chain.flops):6d} {sum(links):5d} "
              f"{'yes' if polarity else 'no':>8s} {result}")
        for fault in faults:
            print(f"{label}:       structure: {fault}")
        for fault in simulation_faults:
            print(f"{label}:       simulation: {fault}")
        if result == "FAIL":
            failed[index] = (["structure"] if faults else []) + (["simulation"] if simulation_faults else [])
    for index in extra:
        print(f"{label}: chain {index} has no scan port")
        failed[index] = ["structure"]
    if unlisted:
        print(f"{label}: {len(unlisted)} scan flops are in no chain, first {unlisted[0]}")
        failed["unlisted"] = ["structure"]
    return failed


# ------------------------------------------------------------------------------
# Faulty inputs
# ------------------------------------------------------------------------------

def faulty_netlist(netlist, chains, path):
    """Cuts the link into the middle flop of the first chain and swaps two
    flops of the last chain. Returns the two chain indexes."""
    indexes = sorted(chains)
    cut_chain = chains[indexes[0]]
    swap_chain = chains[indexes[-1]]
    if len(indexes) < 2 or len(swap_chain.flops) < 5 or len(cut_chain.flops) < 2:
        raise CheckError("too few chains or flops for the faulty netlist")

    middle = cut_chain.flops[len(cut_chain.flops) // 2]
    rewire = {(middle, "SI"): "scan_check_open"}

    # Flops i and j trade places: each takes the other's SI net, and the
    # flops after them take each other's SI nets
    i, j = 1, len(swap_chain.flops) - 2
    flops = swap_chain.flops
    pins = {name: netlist.by_name[name].pins["SI"] for name in (flops[i], flops[i + 1], flops[j], flops[j + 1])}
    rewire[(flops[i], "SI")] = pins[flops[j]]
    rewire[(flops[j], "SI")] = pins[flops[i]]
    rewire[(flops[i + 1], "SI")] = pins[flops[j + 1]]
    rewire[(flops[j + 1], "SI")] = pins[flops[i + 1]]
    gate_netlist.write_netlist(netlist, path, rewire)
    return cut_chain.index, swap_chain.index


def faulty_chains(chains, path):
    """Leaves out one flop of the middle chain and lowers its count to match."""
    indexes = sorted(chains)
    target = chains[indexes[len(indexes) // 2]]
    copy = {}
    for index, chain in chains.items():
        duplicate = Chain(index, chain.clock, chain.count)
        duplicate.flops = list(chain.flops)
        copy[index] = duplicate
    shortened = copy[target.index]
    del shortened.flops[len(shortened.flops) // 2]
    shortened.count = len(shortened.flops)
    write_chains(copy, path)
    return target.index


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulate", required=True, help="simulator command for gate netlists")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--package", required=True, help="rs_pkg.sv, for the chain count")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="+", required=True, help="clock gate and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once (1 or 2)")
    args = parser.parse_args()

    # A terminated check takes its simulations with it
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(1))

    work = Path(args.work)
    inputs = work / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    runs = []
    try:
        # Private copies, so that a flow run cannot change them under the check
        netlist_path = inputs / Path(args.netlist).name
        chains_path = inputs / Path(args.chains).name
        try:
            shutil.copyfile(args.netlist, netlist_path)
            shutil.copyfile(args.chains, chains_path)
        except OSError as error:
            raise CheckError(f"cannot copy the inputs: {error}")
        chains = read_chains(chains_path)
        if not chains:
            raise CheckError("the chain file lists no chain")
        netlist = gate_netlist.Netlist(netlist_path)
        if "scan_in" not in netlist.ports:
            raise CheckError("the netlist has no scan_in port")
        width = netlist.ports["scan_in"][1]
        cycles = max(len(chain.flops) for chain in chains.values()) + MARGIN

        # The good and the faulty netlist run side by side
        faulty_path = work / "faulty" / "read_splitter_faulty.v"
        faulty_path.parent.mkdir(parents=True, exist_ok=True)
        cut, swapped = faulty_netlist(netlist, chains, faulty_path)
        bad_netlist = gate_netlist.Netlist(faulty_path)
        runs.append(Simulation(args, netlist, work / "good", cycles, args.seed))
        if args.jobs < 2:
            good = runs[0].finish()
        runs.append(Simulation(args, bad_netlist, work / "faulty", cycles, args.seed))
        if args.jobs >= 2:
            good = runs[0].finish()
        bad = runs[1].finish()
        print(f"scan shift: good netlist simulated in {good[3]:.0f} s, faulty netlist in {bad[3]:.0f} s")

        failed = run_check(args, "good", netlist, chains, good, cycles)
        passed = width - len([key for key in failed if isinstance(key, int) and key < width])

        bad_failed = run_check(args, "faulty netlist", bad_netlist, chains, bad, cycles)
        netlist_caught = (set(bad_failed) == {cut, swapped}
                          and "simulation" in bad_failed[cut] and "simulation" in bad_failed[swapped])

        # Faulty chain file: one flop left out, count lowered, on the good run
        short_path = work / "faulty" / "read_splitter_short.scan"
        shortened = faulty_chains(chains, short_path)
        short_failed = run_check(args, "faulty chain file", netlist, read_chains(short_path), good, cycles)
        # The flop left out is also reported as in no chain
        chains_caught = (set(short_failed) == {shortened, "unlisted"}
                         and "simulation" in short_failed[shortened])
    except (CheckError, gate_netlist.NetlistError) as error:
        print(f"scan shift: ERROR {error}")
        print("scan shift: 0 passed, 1 failed (check could not run)")
        return 1
    finally:
        for run in runs:
            run.stop()

    print(f"scan shift: cut link in chain {cut} and swapped flops in chain {swapped} "
          f"{'caught' if netlist_caught else 'NOT caught'} by simulation")
    print(f"scan shift: flop left out of chain {shortened} in the chain file "
          f"{'caught' if chains_caught else 'NOT caught'} by simulation")
    print(f"scan shift: run time {time.monotonic() - start:.0f} s")
    caught = int(netlist_caught) + int(chains_caught)
    print(f"scan shift: {width} chains, {passed} passed, {width - passed} failed, "
          f"{caught} of 2 faulty inputs caught")
    return 0 if not failed and caught == 2 else 1


if __name__ == "__main__":
    sys.exit(main())
