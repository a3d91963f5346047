# Read DMA Splitter

The read splitter is the bonded-link read engine of a quad-port PCIe Gen5 NVMe
SSD controller. It cuts host reads of up to 2 MB into 512-byte memory read
requests, stripes them over four Gen5 x4 ports, reassembles the completions in
a 64 KB buffer of 16 SRAM banks and returns every read in order on a 512-bit
egress stream. It is one flat block on the ASAP7 kit with the metal stack cut
at M7, clocked at 1.4 GHz, with 22 SRAM macros and about 93,000 cells.

![Floorplan: bank columns west and east, port strip south, crossbar and control in the centre](doc/images/read_splitter.png)

The picture shows the floorplan of the final layout, with the macros
labelled by bank group and lane and the standard cells coloured by unit,
made by `make picture`.

## Targets and results

Figures come from the runs in [runs/](runs/runs.rst). Layout and sign-off
figures are from run 13, the release run, built by `make signoff` from a
clean clone of commit 365de6a (RTL of commit 2df9fd6) and signed off by
`signoff run signoff/read_splitter.toml --out build/signoff/full -j 4
--release` on that build, since the command refuses `--release` together
with `--record`. It ended in SIGNOFF PASS, 29 checks passed and five not
applicable, with its record check passed; its figures are in
[runs/signoff.csv](runs/signoff.csv), its console lines in
[runs/signoff_run13.txt](runs/signoff_run13.txt) and its record in
[runs/007_closing_release.rst](runs/007_closing_release.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | core_clk 0.714 ns | setup +29.9 ps at SS, hold +8.0 ps at FF, both modes, sign-off | 13 |
| Egress throughput | 45 bytes/cycle | 50.17 bytes/cycle, sustained run | 13, sign-off bench |
| Cells | about 80,000 (ceiling 160,000) | 92,674 after synthesis (sign-off's count); 124,036 with logic after routing | 13 |
| SLVT share | 28% at most | 9.4% of logic cells (`make vt-check`) | 13 |
| Outline | 3:2 at 58%, die 75,150 to 75,320 um2 | core 330.6 x 220.3 um (1.500), die 334.908 x 224.640 um (75,233.7 um2), 57.98% at the floorplan | 13 |
| Scan chains | 800 flops at most | 45 chains, 11 to 724 flops, all shift (`make scan-shift`) | 13 |
| Insertion delay, skew | 380 ps, 60 ps | 336.2 ps, skew 56.0 ps at SS in both modes (`make clock-check`) | 13 |
| Grid share of M6, M7 tracks | recorded | 38.5%, 38.5% | 11 (grid unchanged since) |
| Nothing above M7 | required | no GDS shape above M7 (`make gds-check`) | 13 |
| Static IR drop | 3% per rail | 2.48% VDD, 2.70% VSS at SS, sign-off | 13 |
| DRC | no class of error beyond a stock block's | passed on 157 of 782 windows, sign-off | 13 |
| Router markers, overflow | 0 | 0 markers, 0 overflow | 13 |
| Outputs after reset | none unknown | 17 one-bit outputs defined in RTL and netlist (`make reset-check`) | 13 |
| Resets | each alone and together at minimum length, across the tick transfer, from random starts | bench run `reset` and `make reset-sweep` pass | 13 |
| Coverage | 90% of lines and branches | 100% of lines, 99.75% of branches, sign-off | 13 |
| Hand-off views | LEF, Liberty at SS, TT, FF | written from the final layout, one session a corner, and checked (`make views-check`) | 13 |

## Status

RTL freeze was declared at commit 0ad3e8c, with the outline, and the one
RTL change since (commit 2df9fd6, `desc_ready` held low one cycle past the
core reset) came from a failing reset test. The outline of the freeze is
kept by the floorplan.

Closed:
- Specification, interface, review record and integration notes in [doc/](doc/).
- Protocol models of the tag lifecycle (`make model`, outside CI), whose rules
  the RTL follows.
- The RTL of every unit at full size (`BANKS` = 16, 22 macros).
- The flow from RTL to GDS: synthesis, floorplan at the frozen outline, grid
  fed at bumps on M7 (0.544 um M6 and M7 straps on 38.5% of the tracks, M5
  straps over the macros, each bump feeding the straps under its pad), scan
  insertion and stitching, placement, clock trees with the memories on the
  register tree, routing, a timing ECO on extracted parasitics whose hold
  repair reads OpenRCX parasitics as sign-off does, a scripted hold ECO for
  endpoints that the repair cannot reach, fillers and the GDS merge with the
  derived layer map.
- The release run of run 13, flat, in both modes: SIGNOFF PASS under the release bars with 29 checks passed and five not applicable, its record check comparing 19 figures with runs/signoff.csv; the project's own checks passed beside it.
- Hold read as sign-off reads it: the flow's reading of sign-off's twenty
  worst FF endpoints lies within 0.12 ps of sign-off's in run 13
  (`make hold-compare`), against up to 4.1 ps in run 11.
- The reset tests that the requirements ask for, each planted fault of
  [runs/007_closing_release.rst](runs/007_closing_release.rst) caught but one.
- The hand-off views of [doc/integration.rst](doc/integration.rst): a LEF
  abstract and a Liberty view at each of SS, TT and FF, each corner written
  in a session of its own, with the final netlist, SPEF, GDS and SDC beside
  them in `build/views/` (`make views`).
- Equivalence of the final netlist with the RTL (`make prove`).
- The testbench: 12 runs pass in the sign-off command's bench check
  (Verilator) and in the four-state simulator, the allocator's no-starvation
  cover fires in the sustained run, and each counterexample of the protocol
  models is a directed case. Coverage is 100% of lines, 99.75% of branches; the one branch not taken
  is the saturation of the receiver's slot index at 63.
- The project's own checks, each seen to fail on a bad input: GDS layers,
  SLVT share, floorplan targets, clock tree, scan shift, reset, reset
  sweep, views and hold compare; the power source check compares two files
  (described under Build and test).

Open:
- Two mutants survive, although both draws pass their bars (29 of 30 and 19 of 20 caught):
  an inverted clock on the tag gate of entry 93 of the splitter's order
  queue, and the term `beat_valid && !beat_sop` of port 0's word-slot select
  stuck at 1. By reasoning, not proof, no testbench at the ports can catch
  either; the reasoning is in
  [runs/007_closing_release.rst](runs/007_closing_release.rst).
- The tick synchronizer cut to one stage is not caught by any test, since it
  only delays each tick by one core cycle.
- The bench's twelve runs take 48 s together in the sign-off
  command, over its guide of 40 s, which slows the gate-level and mutant
  runs.
- `desc_ready` comes from gates of registers, not one register as the other
  port outputs.
- The Liberty views leave out the path exceptions with `-through` or `-to`
  (the router warns of it), so they may be tighter than the block; the
  resets have a setup check only, and there is no view of the shift mode
  (doc/integration.rst, section 1).
- 17,563 hold buffers (6.1% of the logic area, 1.4% of the power at TT),
  most on scan steps between clock leaves (6,781) and on memory write data
  (5,554), are the next area and power job (`make hold-cells`, counted in
  the run record).
- `make worst-paths` fails on the shift mode: one setup endpoint with
  3.6 ns of slack reads 4.1 ps off sign-off, and its hold session finds no
  path at FF; the cause is not found.
- A check that fails would stand as a row of
  [signoff/pending](signoff/pending) (the command's checks) or of
  [flow/pending](flow/pending) (the project's own checks). Both lists are
  empty.

## Build and test

The test command of every landing is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
sustained run in the four-state simulator with its cover, the reset sweep,
and the flow at
full size through detailed routing, the timing ECO and the GDS. On the
placed layout it runs a stage check (slack, unconstrained endpoints,
supplies and macros), the floorplan check and the early sign-off; on the
final layout the GDS layer, SLVT, power source, reset, scan shift, clock
tree and views checks and the equivalence proof of the final netlist. It
took about an hour from a clean clone. The closing line counts the steps that
passed and failed.

`make signoff` builds the layout from a clean checkout to GDS and runs the
whole `signoff run` with the project's own checks beside it. The release run
is `make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release` from a clean clone:
`--release` applies the release bars, under which nothing may be open, and
compares the run's figures with runs/signoff.csv. The command refuses it
together with `--record`, so figures that have moved are first recorded in
a run of their own (`SIGNOFF_FLAGS=--record`, or `signoff run ... --only
CHECKS --record`) and committed. Run 13 took about 2 h 50 min (17 min of flow, 2 h 33 min of the sign-off command) in all. `make hold-compare`, `make
hold-cells` and `make worst-paths` then read the sign-off run's reports. `make views` writes the
hand-off views into `build/views/`. `make model` runs the protocol models and `make cover`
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
| `reset-sweep` | the bench's resets from an unknown and three random register states, a slow reference clock and the whole reset test, RTL in the simulator | an RTL copy whose hold-off counter keeps its start state through reset |
| `hold-compare` | sign-off's 20 worst FF hold endpoints beside the router's reading of the final layout, raw and as the repair read it | a list with a pin that does not exist |
| `reset-check` | no one-bit output unknown after reset, flags low in reset, RTL and netlist | an RTL copy without the credit counters' reset, a netlist copy with an open D pin |
| `power-sources` | the committed bump feed points equal the grid stage's | - |
| `views-check` | LEF and Liberty views against the final netlist and DEF: macro size, pins and directions, a clock arc on every output, setup and hold checks on every timed input, no minimum period over the clock, delays rising from FF to TT to SS | a set with a renamed pin and the SS view standing for the FF view |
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
