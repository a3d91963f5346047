# Read DMA Splitter

The read splitter is the bonded-link read engine of a quad-port PCIe Gen5 NVMe
SSD controller. It cuts host reads of up to 2 MB into 512-byte memory read
requests, stripes them over four Gen5 x4 ports, reassembles the completions in
a 64 KB buffer of 16 SRAM banks and returns every read in order on a 512-bit
egress stream. It is one flat block on the ASAP7 kit with the metal stack cut
at M7, clocked at 1.4 GHz, with 22 SRAM macros and about 93,000 cells.

![Routed layout: bank columns west and east, port strip south](doc/images/read_splitter.png)

The picture shows the routed layout of run 9 (signal and clock wiring over the
cells and macros, supply grid hidden), made by `make picture`.

## Targets and results

Figures come from the runs in [runs/](runs/runs.rst). Layout figures are from
run 9: RTL of commit 0ad3e8c, scripts of commit 28ea5eb. Run 9 has had
sign-off runs of the slack, drc, power and ir checks alone; the last whole
`signoff run` is that of run 8 (scripts of commit 9f5b42e), made by
`make signoff`, recorded in [runs/signoff.csv](runs/signoff.csv) and
excerpted in [runs/signoff_run8.txt](runs/signoff_run8.txt). Runs 8 and 9
differ only in the pitch and width of the M6 and M7 straps
([runs/004_power_grid.rst](runs/004_power_grid.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | core_clk 0.714 ns | setup +39.8 ps at SS, hold +1.1 ps at FF, both modes, sign-off | 9 |
| Egress throughput | 45 bytes/cycle | 50.17 bytes/cycle, sustained run | 8, sign-off bench |
| Cells | about 80,000 (ceiling 160,000) | 92,871 after synthesis; 122,051 with logic after routing, 16,037 of them hold buffers | 9 |
| SLVT share | 28% at most | 10.3% of logic cells (`make vt-check`) | 9 |
| Outline | 3:2 at 58% | core 330.6 x 220.3 um (1.500), 58.02% at the floorplan, 61.6% routed | 9 |
| Scan chains | 800 flops at most | 45 chains, 11 to 724 flops, all shift (`make scan-shift`) | 9 |
| Insertion delay, skew | 380 ps, 60 ps | **missed**: 320.0 ps, skew 60.1 ps at SS in both modes; TT and FF pass (`make clock-check`) | 9 |
| Grid share of M6, M7 tracks | recorded | 38.5%, 38.5% | 9 |
| Nothing above M7 | required | no GDS shape above M7 (`make gds-check`) | 9 |
| Static IR drop | 3% per rail | 2.46% VDD, 2.70% VSS at SS, sign-off (power and ir alone) | 9 |
| DRC | no class of error beyond a stock block's | passed on 157 of 782 windows, sign-off (drc alone) | 9 |
| Router markers, overflow | 0 | 0 markers, 0 overflow | 9 |
| Outputs after reset | none unknown | 17 one-bit outputs defined in RTL and netlist (`make reset-check`) | 9 |
| Coverage | 90% of lines and branches | 100% of lines, 99.75% of branches | 8 |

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
- The flow from RTL to GDS: synthesis, floorplan, grid fed at bumps on M7
  (0.544 um M6 and M7 straps on 38.5% of the tracks, M5 straps over the
  macros, each bump feeding the straps under its pad), scan insertion and
  stitching, placement, clock trees with the memories on the register tree,
  routing, a timing ECO on extracted parasitics, fillers and the GDS merge
  with the derived layer map.
- Static IR drop within 3% per rail: 2.31% VDD and 2.55% VSS in run 8's whole
  run, 2.46% VDD and 2.70% VSS in run 9's run of power and ir.
- runs/signoff.csv, recorded by run 8's whole run (`make signoff` with
  `SIGNOFF_FLAGS=--record`, run as one command).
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
- Run 9 has no whole `signoff run` yet. Run 8's whole run passed every
  check but drc, whose deck allows M6 and M7 at most 0.64 um wide (rules
  M6.W.2 and M7.W.2) and found 185 markers on its 1.088 um straps. Run 9
  keeps 0.544 um straps at half the pitch; of its sign-off checks only
  slack, drc, power and ir have run, and all four passed. The block is
  signed off only by a whole run of run 9 that ends in SIGNOFF PASS,
  followed by `--record`.
- core_clk skew is 60.1 ps at SS against 60 in run 9 (both modes; `make
  clock-check`, listed in [flow/pending](flow/pending), the list of the
  project's own checks). The tree leaves the builder at 15.3 ps; routing
  brings it to 65.5 ps and the routed repair back to 59.5 ps by the flow's
  own count. Run 8, with half as many M6 and M7 straps, measured 52.7 ps.
  A setting of the tree builder alone (its skew bound at 15 ps in place of
  25) gave the same tree.
- Two mutants survive although both draws pass their bars (whole run of
  run 8, as of run 7): an inverted clock on the tag gate of one
  release-queue entry, and a stuck term (`beat_valid && !beat_sop` at 1)
  of port 0's word-slot select. Each needs a better test or a proof. By
  reasoning, not proof: the first moves one entry's tag write half a cycle
  earlier, which shows only if that entry were read in the cycle after its
  write; the second differs only in cycles with a `sop` beat or with no
  beat, where the slot's word count is already zero unless a completion has
  a gap, which the interface forbids (interface specification, section 2.5).
  A third, the clear value of port 1's `held_load` inverted, was set aside
  by the command's rule without proof.
- `desc_ready` is the AND of two registers, not one register as the other
  port outputs.
- Each open item that a check fails is a row of
  [signoff/pending](signoff/pending) (the command's checks) or of
  [flow/pending](flow/pending) (the project's own checks).

Passed in the whole run of run 8: lock, size, placement, structure, design,
grid, lvs, equiv, parasitics, electrical, slack (36 items, every mode and
corner), corners, bench, crossings, coverage, rtl, power, macros, ir,
gatesim, exceptions, constrained, clocks (port registers near the mean
arrival, clock-pin slew), sdc, routing, mutants and goals (see
[runs/signoff_run8.txt](runs/signoff_run8.txt)).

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
project's own checks and then the whole `signoff run`, which took 2 h 57 min
with four jobs in run 8 (`make signoff SIGNOFF_JOBS=4`, and
`SIGNOFF_FLAGS=--record` to write runs/signoff.csv). `make model` runs the protocol models and `make cover`
the sustained run in the four-state simulator, where the allocator's
fairness cover prints when it fires. `make picture` draws the layout.

The project's own checks stand beside the sign-off command and do not
repeat its checks.

| Target | Checks | Fails on |
|---|---|---|
| `gds-check` | no GDS shape on V7, M8, V8, M9, V9 or Pad | a GDS made at run time with an M8 shape |
| `vt-check` | SLVT at most 28% of the cells with logic | `tests/cases/check_vt_bad.def` (30%) |
| `floorplan-check` | 3:2 outline, 58% utilization, pin sides and order, macros, chains, layers | `tests/cases/check_floorplan_bad.def` |
| `clock-check` | core_clk insertion at most 380 ps and skew at most 60 ps at every corner and mode; clock-path slew where the SDC limits it; a run over a limit is OPEN, not failed, where flow/pending lists its key `read_splitter:clock-check:CORNER/MODE` | a run with a 5 ps slew limit and tightened bounds |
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
