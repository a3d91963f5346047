# Read DMA Splitter

The read splitter is the bonded-link read engine of a quad-port PCIe Gen5 NVMe
SSD controller. It cuts host reads of up to 2 MB into 512-byte memory read
requests, stripes them over four Gen5 x4 ports, reassembles the completions in
a 64 KB buffer of 16 SRAM banks and returns every read in order on a 512-bit
egress stream. It is one flat hard block on the ASAP7 kit with the metal stack
cut at M7, clocked at 1.4 GHz, with 22 SRAM macros and about 93,000 cells.

![Floorplan: bank columns west and east, port strip south, crossbar and control in the centre](doc/images/read_splitter.png)

The picture shows the floorplan of the final layout, with the macros
labelled by bank group and lane and the standard cells coloured by unit,
made by `make picture`.

## Release 1.0

Release 1.0 (file `VERSION`) is the layout of run 14, built by `make signoff
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release VIEWS_RUN=14` from a clean clone of
commit e6ed937 into an empty build folder. The sign-off command ended in
**SIGNOFF PASS** under the release bars, with 29 checks passed, five not
applicable and its record check passed. The project's own checks passed
beside it, and the fresh timing session of the hand-off SDC after it. The
console lines are in [runs/signoff_run14.txt](runs/signoff_run14.txt) and the
record in [runs/008_release_1_0.rst](runs/008_release_1_0.rst). The
hand-off views and how to integrate the block are in
[doc/integration.rst](doc/integration.rst). The commits after e6ed937 change
only the documents and the worst-path report script.

## Targets and results

Every figure is from run 14.

| Target | Specification | Measured |
|---|---|---|
| Clock | core_clk 0.714 ns | setup +29.9 ps at SS, hold +8.0 ps at FF, both modes (sign-off) |
| Egress throughput | 45 bytes/cycle | 50.17 bytes/cycle in the sustained run (sign-off bench) |
| Cells | about 80,000 (ceiling 160,000) | 92,674 after synthesis, 124,036 with logic after routing |
| SLVT share | 28% at most | 9.4% of the cells with logic (`make vt-check`) |
| Outline | 3:2 at 58%, die 75,150 to 75,320 um2 | die 334.908 x 224.640 um (75,233.7 um2), core 1.500:1, 57.98% at the floorplan |
| Scan chains | 800 flops at most | 45 chains of 11 to 724 flops, all shift (`make scan-shift`) |
| Insertion delay, skew | 380 ps, 60 ps | 336.2 ps and 56.0 ps at SS in both modes (`make clock-check`) |
| Grid share of M6, M7 tracks | recorded | 38.5%, 38.5% |
| Nothing above M7 | required | no GDS shape above M7 (`make gds-check`) |
| Static IR drop | 3% per rail | 2.48% VDD, 2.70% VSS at SS (sign-off) |
| Power | recorded | 219.6 mW at SS on the sustained workload (sign-off) |
| DRC | no class of error beyond a stock block's | passed on 157 of 782 windows (sign-off) |
| Router markers, overflow | 0 | 0 markers, 0 overflow |
| Outputs after reset | none unknown | 17 one-bit outputs defined in RTL and netlist (`make reset-check`) |
| Resets | each alone and together at minimum length, across the tick transfer, from random starts | bench run `reset` and `make reset-sweep` pass |
| Coverage | 90% of lines and branches | 100% of lines, 99.75% of branches (sign-off) |
| Mutants | the sign-off command's bars | 29 of 30 and 19 of 20 caught (sign-off) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC by mode | all written from the final layout and checked (`make views-check`); the flat SDC timed alone within 0.004 ps of sign-off (`make views-sta`) |

## Status

Closed:
- Specification, interface, review record, integration notes and the
  project's checks in [doc/](doc/).
- RTL of every unit at full size, frozen at commit 0ad3e8c with one fix
  since (commit 2df9fd6, from a failing reset test).
- Flow from RTL to GDS at the frozen outline, and sign-off in both modes
  under the release bars.
- Hand-off views, each checked (`make views-check`, `make views-sta`): GDS,
  LEF abstract with the supplies on the M7 straps, timing models of both
  modes at SS, TT and FF, netlist, OpenRCX SPEF, flat SDC of each mode and
  corner, scan chains, bump points, stack scripts and a manifest.
- Equivalence of the final netlist with the RTL (`make prove`).
- The worst-path report (`make worst-paths`) in both modes, each path's
  slack within 0.01 ps of sign-off's, now that it reads the same
  sequential libraries as sign-off.
- Testbench, coverage and mutants as in the table, and the project's own
  checks, each seen to fail on a bad input
  ([doc/checks.rst](doc/checks.rst)).

Open, with the reasoning in the files linked:
- Two mutants survive although both draws pass their bars: an inverted
  clock on one tag gate of the splitter's order queue, and one term of port
  0's word-slot select stuck at 1. By reasoning, not proof, no test at the
  ports can catch them ([runs/007](runs/007_closing_release.rst), section 7).
- No test catches the tick synchronizer cut to one stage, which only
  delays each tick by one cycle.
- The bench's 12 runs take 46 s in the sign-off command, over its
  guide of 40 s.
- `desc_ready` comes from gates of registers, not from one register.
- 17,563 hold buffers (6.1% of the logic area) are the next area and power
  job ([runs/007](runs/007_closing_release.rst), section 5).
- The views' remaining limits are in [doc/integration.rst](doc/integration.rst),
  section 9.
- A failing check would stand in [signoff/pending](signoff/pending) or
  [flow/pending](flow/pending). Both are empty.

## Build and test

    make ci

is the test command of every landing. It runs the sign-off command's lock,
design, bench and mutant checks, the sustained run in the four-state
simulator, the reset sweep, and the flow at full size to GDS, with the
checks of the placed and final layouts, the views and the equivalence proof.
It ends with a count of the steps that passed and failed. It took an hour
from a clean clone before the views of release 1.0 were added, and the views
add about 20 minutes, three sessions at a time.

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
