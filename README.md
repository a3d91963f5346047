# Read DMA Splitter

The read splitter is the bonded-link read engine of a quad-port PCIe Gen5 NVMe
SSD controller. It cuts host reads of up to 2 MB into 512-byte memory read
requests, stripes them over four Gen5 x4 ports, reassembles the completions in
a 64 KB buffer of 16 SRAM banks and returns every read in order on a 512-bit
egress stream. It is one flat block on the ASAP7 kit with the metal stack cut
at M7, clocked at 1.4 GHz, with 22 SRAM macros and about 93,000 cells.

![Routed layout: bank columns west and east, port strip south](doc/images/read_splitter.png)

The picture shows the routed layout of run 7 (signal and clock wiring over the
cells and macros, supply grid hidden), made by `make picture`.

## Targets and results

Figures come from the runs in [runs/](runs/runs.rst). Layout figures are from
run 7: RTL of commit 0ad3e8c, scripts of commit b8d9a9b, built from a clean
tree (the CI build of the same commits gave a bit-identical final DEF).
Sign-off figures are from the whole `signoff run` of that layout, excerpted
in [runs/signoff_run7.txt](runs/signoff_run7.txt).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | core_clk 0.714 ns | setup +34.8 ps at SS, hold +4.4 ps at FF, both modes, sign-off | 7 |
| Egress throughput | 45 bytes/cycle | 50.17 bytes/cycle, sustained run | bench, a9c7e6f |
| Cells | about 80,000 (ceiling 160,000) | 92,871 after synthesis; 121,783 with logic after routing, 16,163 of them hold buffers | 7 |
| SLVT share | 28% at most | 8.6% of logic cells (`make vt-check`) | 7 |
| Outline | 3:2 at 58% | core 330.6 x 220.3 um (1.500), 58.02% at the floorplan, 61.4% routed | 7 |
| Scan chains | 800 flops at most | 45 chains, 11 to 724 flops, all shift (`make scan-shift`) | 7 |
| Insertion delay, skew | 380 ps, 60 ps | 308.0 ps, 49.1 ps at SS; every corner and mode passes (`make clock-check`) | 7 |
| Grid share of M6, M7 tracks | recorded | 19.8%, 19.7% | 7 |
| Nothing above M7 | required | no GDS shape above M7 (`make gds-check`) | 7 |
| Static IR drop | 3% per rail | **missed**: 6.93% VDD, 7.65% VSS at SS, sign-off | 7 |
| Router markers, overflow | 0 | 0 markers, 0 overflow | 7 |
| Outputs after reset | none unknown | 17 one-bit outputs defined in RTL and netlist (`make reset-check`) | 7 |
| Coverage | 90% of lines and branches | 100% of lines, 99.75% of branches | 7 |

## Status

RTL freeze is declared at commit 0ad3e8c. From here on, an RTL change needs
a reason from a report, a review or a failing test, named in its commit. The
areas and outline at freeze are recorded in
[runs/003_clock_tree_and_route.rst](runs/003_clock_tree_and_route.rst).

Closed:
- Specification, interface, review record and integration notes in [doc/](doc/).
- Protocol models of the tag lifecycle (`make model`, outside CI), whose rules
  the RTL follows.
- The RTL of every unit at full size (`BANKS` = 16, 22 macros).
- The flow from RTL to GDS: synthesis, floorplan, grid fed at bumps on M7,
  scan insertion and stitching, placement, clock trees with the memories on
  the register tree, routing, a timing ECO on extracted parasitics, fillers
  and the GDS merge with the derived layer map.
- Equivalence of the final netlist with the RTL (`make prove`).
- The testbench: 12 runs pass in the sign-off command's bench check
  (Verilator) and in the four-state simulator, the allocator's no-starvation
  cover fires in the sustained run, and each counterexample of the protocol
  models is a directed case. Coverage is 100% of lines and 99.75% of
  branches; the one branch not taken is the saturation of the receiver's
  slot index at 63.
- The project's own checks, each seen to fail on a bad input: GDS layers,
  SLVT share, floorplan targets, clock tree, scan shift, reset, power
  sources (described under Build and test).

Open:
- Static IR drop misses 3% on both rails (6.93% VDD, 7.65% VSS). The worst
  points are the six register files, which draw 7.67 mW each (their
  Liberty's 6.7 mW plus the 1 mW that the limits add) through two M5 straps,
  and the north and south edge rows, 20 to 40 um from the nearest bump row.
  Away from the register files the worst is 3.29% and 4.53%. The grid needs
  a larger M6 and M7 share and bump rows nearer the edges.
- runs/signoff.csv is not recorded, so the record check is open.
- `make signoff` was not run as one command: its steps (the clean build to
  GDS, the own checks and the whole run) were run one by one on the same
  build.
- Two mutants survive although both draws pass their bars (whole run of
  run 7): an inverted clock on the tag register of one release-queue entry,
  which cannot be seen at the ports, and a stuck term of the receiver's
  word-slot select on port 0. Each needs a better test. A third, the clear
  value of port 1's `held_load` inverted, was set aside by the command's
  rule without proof.
- `desc_ready` is the AND of two registers, not one register as the other
  port outputs.
- The block is not signed off. Each open item is a row of
  [signoff/pending](signoff/pending).

Passed in the whole run of run 7: lock, design, size, structure, equiv,
lvs, coverage, placement, grid, antenna, macros, parasitics, corners, slack
(36 items, every mode and corner), electrical, power, routing, gatesim,
bench, clocks (port registers near the mean arrival, clock-pin slew), sdc,
constrained, exceptions, drc (157 of the die's 782 windows; the markers lie
in 12 rules that stock blocks break too), mutants and goals; rtl and
crossings passed in a run of their own (see
[runs/signoff_run7.txt](runs/signoff_run7.txt)).


## Build and test

The test command of every landing is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
sustained run in the four-state simulator with its cover, and the flow at
full size through detailed routing, the timing ECO and the GDS. On the
placed layout it runs a stage check (slack, unconstrained endpoints,
supplies and macros), the floorplan check and the early sign-off; on the
final layout the GDS layer, SLVT, power source, reset, scan shift and clock
tree checks and the equivalence proof of the final netlist. It took about
50 minutes from a clean clone. The closing line counts the steps that
passed and failed.

`make signoff` builds the layout from a clean checkout to GDS, runs the
project's own checks and then the whole `signoff run`, which takes about two
hours at this size. `make model` runs the protocol models and `make cover`
the sustained run in the four-state simulator, where the allocator's
fairness cover prints when it fires. `make picture` draws the layout.

The project's own checks stand beside the sign-off command and do not
repeat its checks.

| Target | Checks | Fails on |
|---|---|---|
| `gds-check` | no GDS shape on V7, M8, V8, M9, V9 or Pad | a GDS made at run time with an M8 shape |
| `vt-check` | SLVT at most 28% of the cells with logic | `tests/cases/check_vt_bad.def` (30%) |
| `floorplan-check` | 3:2 outline, 58% utilization, pin sides and order, macros, chains, layers | `tests/cases/check_floorplan_bad.def` |
| `clock-check` | core_clk insertion at most 380 ps and skew at most 60 ps at every corner and mode; clock-path slew where the SDC limits it | a run with a 5 ps slew limit and tightened bounds |
| `scan-shift` | every chain shifts with its length and polarity, in chain-file order | a netlist copy with a cut link and swapped flops, a chain file with a flop left out |
| `reset-check` | no one-bit output unknown after reset, flags low in reset, RTL and netlist | an RTL copy without the credit counters' reset, a netlist copy with an open D pin |
| `power-sources` | the committed bump feed points equal the grid stage's | - |
| `stage-check` | placed slack and constraints against the pending list | `tests/cases/stage_report_bad.rpt` |

The build needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools described in [tools/README.rst](tools/README.rst),
OpenROAD, OpenSTA and KLayout with its Python module, Verilator, Python 3
and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. `build/` may be a link to
a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | testbench, reference model and simulation models of the macros |
| model/ | Murphi models of the tag lifecycle |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | stack derivation, layout stages, GDS stream, picture, reports and checks |
| tools/ | commands of the tools, synthesis script, layout hooks and proof script |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | specification, interface, review record, integration notes |
| runs/ | run table and run records |
| tests/ | scan shift and reset benches, and inputs that the own checks are seen to fail on |
