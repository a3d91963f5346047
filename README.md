# Read DMA Splitter

The read splitter is the bonded-link read engine of a quad-port PCIe Gen5 NVMe
SSD controller. It cuts host reads of up to 2 MB into 512-byte memory read
requests, stripes them over four Gen5 x4 ports, reassembles the completions in
a 64 KB buffer of 16 SRAM banks and returns every read in order on a 512-bit
egress stream. It is one flat hard block on the ASAP7 kit with the metal stack
cut at M7, clocked at 1.4 GHz, with 22 SRAM macros and about 106,000 cells.

![Floorplan: bank columns west and east, port strip south, crossbar and control in the centre](doc/images/read_splitter.png)

The picture shows the floorplan of the final layout, with the macros
labelled by bank group and lane and the standard cells coloured by unit,
made by `make picture`.

## Release 1.2

Release 1.2 (file `VERSION`) is the layout of run 16. It mends the overflow
store's mover of release 1.1, which let a port with requests waiting in the
store take one request every three cycles: the held requests are granted one
a cycle again. The release restores the floorplan's 58% utilization target,
which the netlist misses, and holds the routed clock tree to the 60 ps skew
target. It was built by `make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release
VIEWS_RUN=16` in a clone of commit b1d3864 with an empty build folder. The
sign-off command ended in **SIGNOFF PASS** under the release bars, with
29 checks passed, five not applicable and its record check passed
against the record of run 15, and the project's own checks passed beside it.
Its figures lie within 2% of run 15's, which [runs/signoff.csv](runs/signoff.csv)
still holds: the run that was to record run 16's figures was stopped
unfinished.
**The block is not signed off**, because the utilization target is
missed (see Status). The record is in
[runs/010_grant_rate.rst](runs/010_grant_rate.rst) and the console lines in
[runs/signoff_run16.txt](runs/signoff_run16.txt). The hand-off views and how
to integrate the block are in [doc/integration.rst](doc/integration.rst).

Release 1.1 is run 15 at commit c033149 and release 1.0 is run 14 at commit
e6ed937: `git checkout` the commit and `make signoff SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--release` rebuild either, with the record of that commit.

## Targets and results

Every figure is from run 16 (commit b1d3864, layout scripts of d01980d).

| Target | Specification | Measured |
|---|---|---|
| Clock | core_clk 0.714 ns | setup +19.7 ps at SS, hold +1.0 ps at FF, both modes (sign-off) |
| Tag grants | 1 per cycle | 128 held requests issued in 126 cycles on two ports, 253 on one (bench run `config`) |
| Egress throughput | 45 bytes/cycle | 50.17 bytes/cycle in the sustained run (sign-off bench) |
| Cells | about 80,000 (ceiling 160,000) | 106,572 after synthesis, 144,491 with logic after routing |
| SLVT share | 28% at most | 13.1% of the cells with logic (`make vt-check`) |
| Outline | 3:2 rectangle at 58% utilization, die 75,150 to 75,320 um2 frozen at RTL freeze | die 334.908 x 224.640 um (75,233.7 um2), core 1.500:1, 62.62% filled at the floorplan: **missed** ([flow/pending](flow/pending)) |
| Scan chains | 800 flops at most | 54 chains of 11 to 722 flops, all shift (`make scan-shift`) |
| Insertion delay, skew | 380 ps, 60 ps | 351.4 ps and 58.3 ps at SS in both modes (`make clock-check`) |
| Grid share of M6, M7 tracks | recorded | 38.5%, 38.5% |
| Nothing above M7 | required | no GDS shape above M7 (`make gds-check`) |
| Static IR drop | 3% per rail | 2.50% VDD, 2.74% VSS at SS (sign-off) |
| Power | recorded | 222.8 mW at SS on the sustained workload (sign-off) |
| DRC | no class of error beyond a stock block's | passed on 157 of 782 windows (sign-off) |
| Router markers, overflow | 0 | 0 markers, 0 overflow (`make route-check`) |
| Outputs after reset | none unknown | 17 one-bit outputs defined in RTL and netlist (`make reset-check`) |
| Resets | each alone and together at minimum length, across the tick transfer, from random starts | bench run `reset` and `make reset-sweep` pass |
| Coverage | 90% of lines and branches | 100% of lines, 99.77% of branches (sign-off) |
| Mutants | the sign-off command's bars | 29 of 30 and 18 of 20 caught (sign-off) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC by mode | all written from the final layout and checked (`make views-check`); the flat SDC timed alone within 0.005 ps of sign-off (`make views-sta`) |

## Status

Closed:
- Specification, interface, review record, integration notes and the
  project's checks in [doc/](doc/).
- RTL of every unit at full size, frozen at commit 0ad3e8c, with one fix
  from a failing reset test (commit 2df9fd6), the three port defects of
  1.0 mended (commits 0a760ba, 433050d, be5ff11) and the overflow store's
  move rate mended (commit f82dff1), each with a bench test that fails on
  the RTL before the mend. The overflow store and its mover were reviewed
  as the plan was (rows O1 to O5 of the review record).
- Flow from RTL to GDS at the frozen outline, and sign-off in both modes
  under the release bars.
- CI gates on the final layout: router markers and wiring faults
  (`make route-check`), setup at SS and hold at FF in both modes on the
  OpenRCX parasitics (`make timing-check`), and coverage.
- Hand-off views, each checked (`make views-check`, `make views-sta`), and
  the settling time of `scan_en` (`make scan-en-budget`).
- Equivalence of the final netlist with the RTL (`make prove`).
- Testbench, coverage and mutants as in the table, and the project's own
  checks, each seen to fail on a bad input
  ([doc/checks.rst](doc/checks.rst)).

Open, with the reasoning in the files linked:
- **The block is not signed off**, because its utilization target is
  missed. The netlist fills 62.6% of the frozen core against 58%, since the
  mends of release 1.1 added 6,409 flops and the overflow store's read
  logic. Three synthesis attempts (for area, with the smallest cell sizes,
  and with constant and equal registers removed) reached at best 60.06% and
  are recorded in [runs/010](runs/010_grant_rate.rst), section 3. The miss
  is listed in [flow/pending](flow/pending), and the locked outline is
  unchanged.
- The PCIe inputs keep only 1.0 to 2.0 ps of hold at FF inside the block,
  not the 8 ps margin of the other paths, because the final stage picks
  the reference pins of the port budgets before its clock repair moves the
  tree ([runs/010](runs/010_grant_rate.rst), section 4).
- Three mutants survive although both draws pass their bars. One is the
  inverted clock on a tag gate of the splitter's order queue, reasoned
  unreachable from the ports in [runs/007](runs/007_closing_release.rst),
  section 7. Two have no better test yet: the timeout unit's send match of
  one tag stuck at 1, and the overflow store's write of entry 111 enabled
  without a push ([runs/010](runs/010_grant_rate.rst), section 6).
- `scan_en` must settle 1,764.6 ps before a capture edge at SS, three
  `core_clk` cycles, because the flow repairs no setup on it
  ([doc/integration.rst](doc/integration.rst), section 8).
- No test catches the tick synchronizer cut to one stage, which only
  delays each tick by one cycle.
- The bench's 12 runs take 70 s in the sign-off command, over its guide of
  40 s.
- `desc_ready` comes from gates of registers, not from one register.
- 21,018 hold buffers, and no spare cells for a metal-only ECO.
- The views' remaining limits are in [doc/integration.rst](doc/integration.rst),
  section 9.
- The final stage keeps its hold ECO, which found no endpoint short of hold
  on run 16.
- [runs/signoff.csv](runs/signoff.csv) still holds run 15's figures, since
  the record of run 16 was not finished.
- A failing check would stand in [signoff/pending](signoff/pending), which
  is empty. [flow/pending](flow/pending) lists only the missed utilization.

## Build and test

    make ci

is the test command of every landing. It runs the sign-off command's lock,
design, bench, mutant and coverage checks, the sustained run in the
four-state simulator, the reset sweep, and the flow at full size to GDS,
with the checks of the placed and final layouts (router markers, and setup
and hold on the final parasitics), the views and the equivalence proof. It
ends with a count of the steps that passed and failed. Its last run on a
clean clone, of commit c033149, took 92 minutes.

`make signoff` builds the layout from a clean checkout and runs the whole
`signoff run` with the project's own checks beside it and the fresh timing
session of the views after it. With `SIGNOFF_FLAGS=--release` it applies the
release bars and compares the figures with [runs/signoff.csv](runs/signoff.csv);
figures that have moved are first recorded by a run with `--record`, since
the command refuses the two together. `make views` writes the hand-off views
into `build/views/`, and `make picture` draws the floorplan.

The build needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools of [tools/README.rst](tools/README.rst),
OpenROAD, OpenSTA and KLayout with its Python module, Verilator, Python 3
and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. `build/` may be a link to
a cache folder.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | testbench, reference model and simulation models of the macros |
| model/ | Murphi models of the tag lifecycle |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | stack derivation, layout stages, views, GDS stream, picture and checks |
| tools/ | commands of the tools, synthesis script, layout hooks and proof script |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | specification, interface, review record, integration notes, checks |
| runs/ | run table and run records |
| tests/ | scan shift and reset benches, and inputs that the checks are seen to fail on |
