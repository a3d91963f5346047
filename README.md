# Read DMA Splitter

The read splitter is the bonded-link read engine of a quad-port PCIe Gen5 NVMe
SSD controller. It cuts host reads of up to 2 MB into 512-byte memory read
requests, stripes them over four Gen5 x4 ports, reassembles the completions in
a 64 KB buffer of 16 SRAM banks and returns every read in order on a 512-bit
egress stream. It is one flat block on the ASAP7 kit with the metal stack cut
at M7, clocked at 1.4 GHz, with 22 SRAM macros and about 93,000 cells.

![Routed layout: bank columns west and east, port strip south](doc/images/read_splitter.png)

The picture shows the routed layout of run 11 (signal and clock wiring over the
cells and macros, supply grid hidden), made by `make picture`.

## Targets and results

Figures come from the runs in [runs/](runs/runs.rst). Layout figures are from
run 11: RTL of commit 0ad3e8c, scripts of commit 6d12e48. Its whole `signoff
run`, made by `make signoff`, ended in SIGNOFF PASS; it is recorded in
[runs/signoff.csv](runs/signoff.csv) and excerpted in
[runs/signoff_run11.txt](runs/signoff_run11.txt). Run 11 differs from run 10
only in the hold margin of the timing ECO on the extracted layout, 8 ps in
place of 0, and is the first run whose hand-off views were written and
checked ([runs/006_hold_margin_and_views.rst](runs/006_hold_margin_and_views.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | core_clk 0.714 ns | setup +22.3 ps at SS, hold +4.9 ps at FF, both modes, sign-off | 11 |
| Egress throughput | 45 bytes/cycle | 50.17 bytes/cycle, sustained run | 11, sign-off bench |
| Cells | about 80,000 (ceiling 160,000) | 92,849 after synthesis (sign-off's count); 121,973 with logic after routing, 15,961 of them hold buffers | 11 |
| SLVT share | 28% at most | 7.3% of logic cells (`make vt-check`) | 11 |
| Outline | 3:2 at 58% | core 330.6 x 220.3 um (1.500), 58.02% at the floorplan, 61.5% routed | 11 |
| Scan chains | 800 flops at most | 45 chains, 11 to 724 flops, all shift (`make scan-shift`) | 11 |
| Insertion delay, skew | 380 ps, 60 ps | 317.2 ps, skew 55.7 ps at SS in both modes (`make clock-check`) | 11 |
| Grid share of M6, M7 tracks | recorded | 38.5%, 38.5% | 11 |
| Nothing above M7 | required | no GDS shape above M7 (`make gds-check`) | 11 |
| Static IR drop | 3% per rail | 2.47% VDD, 2.70% VSS at SS, sign-off | 11 |
| DRC | no class of error beyond a stock block's | passed on 157 of 782 windows, sign-off | 11 |
| Router markers, overflow | 0 | 0 markers, 0 overflow | 11 |
| Outputs after reset | none unknown | 17 one-bit outputs defined in RTL and netlist (`make reset-check`) | 11 |
| Coverage | 90% of lines and branches | 100% of lines, 99.75% of branches, sign-off | 11 |
| Hand-off views | LEF, Liberty at SS, TT, FF | written from the final layout, one session a corner, and checked (`make views-check`) | 11 |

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
- The whole sign-off of run 11 in both modes, flat: SIGNOFF PASS, 28 checks
  passed and six not applicable, recorded in runs/signoff.csv (`make
  signoff` with `SIGNOFF_FLAGS=--record`, run as one command). The
  project's own checks passed in the same run.
- Static IR drop within 3% per rail: 2.47% VDD and 2.70% VSS in run 11.
- core_clk insertion delay and skew within 380 ps and 60 ps at every corner
  and mode: 317.2 ps and 55.7 ps at SS in runs 10 and 11, after the memory
  clock pins got stronger buffers. Run 9 had missed the skew limit by 0.1 ps.
- Hold repaired to a margin on the extracted layout: sign-off's hold slack
  at FF is 4.9 ps in run 11, against 1.1 ps in run 10.
- The hand-off views of [doc/integration.rst](doc/integration.rst): a LEF
  abstract and a Liberty view at each of SS, TT and FF, each corner written
  in a session of its own, with the final netlist, SPEF, GDS and SDC beside
  them in `build/views/` (`make views`).
- Equivalence of the final netlist with the RTL (`make prove`).
- The testbench: 12 runs pass in the sign-off command's bench check
  (Verilator) and in the four-state simulator, the allocator's no-starvation
  cover fires in the sustained run, and each counterexample of the protocol
  models is a directed case. Coverage is 100% of lines and 99.75% of
  branches; the one branch not taken is the saturation of the receiver's
  slot index at 63.
- The project's own checks, each seen to fail on a bad input: GDS layers,
  SLVT share, floorplan targets, clock tree, scan shift, reset and views;
  the power source check compares two files (described under Build and
  test).

Open:
- Two mutants survive, although both draws pass their bars: an inverted
  clock on the tag gate of entry 93 of the splitter's order queue (mutant
  18), and the term `beat_valid && !beat_sop` of port 0's word-slot select
  stuck at 1 (mutant 106). By reasoning, not proof, no testbench at the
  ports can catch either. Mutant 18 writes the entry's tag half a cycle
  early. A stored tag is read only as the entry behind the head, a grant to
  that entry in the same cycle is bypassed, and a push never writes it while
  more than one entry is stored (rtl/rs_order_queue.sv). Mutant 106 acts
  only in idle cycles after a completion with fewer beats than its Length
  needs. Its extra word writes stay in the buffer of that completion's tag,
  whose read ends with MALFORMED and error-flagged beats (interface
  specification, sections 5, 7.2 and 8), and the tag is in quarantine long
  after the writes end (section 7.4). They can delay a bank's release read,
  whose cycle is not specified (section 9). A directed case of such
  completions on port 0, run outside the repository, gave output traces
  equal to the design's in every cycle; the RTL assertion
  `a_write_before_end` of rs_receive.sv fails on it at once, but the mutant
  runs leave assertions out. Only a gap or a `sop` beat inside a completion
  would show the mutant at the ports, and the interface forbids both
  (section 2.5). A third mutant, the clear value of port 1's `held_load`
  inverted, was set aside by the command's rule without proof.
- `desc_ready` is the AND of two registers, not one register as the other
  port outputs.
- The Liberty views leave out the path exceptions with `-through` or `-to`
  (the router warns of it), so they may be tighter than the block; the
  resets have a setup check only, and there is no view of the shift mode
  (doc/integration.rst, section 1).
- Hold slack at FF is 4.9 ps at sign-off in run 11. The flow repaired hold
  to 8 ps on its own extraction, which read the worst endpoint, the write
  data of port 0's context file, at least 2.6 ps better than sign-off does.
- A check that fails would stand as a row of
  [signoff/pending](signoff/pending) (the command's checks) or of
  [flow/pending](flow/pending) (the project's own checks). Both lists are
  empty, since no check fails in run 11.

## Build and test

The test command of every landing is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
sustained run in the four-state simulator with its cover, and the flow at
full size through detailed routing, the timing ECO and the GDS. On the
placed layout it runs a stage check (slack, unconstrained endpoints,
supplies and macros), the floorplan check and the early sign-off; on the
final layout the GDS layer, SLVT, power source, reset, scan shift, clock
tree and views checks and the equivalence proof of the final netlist. It
took about an hour from a clean clone. The closing line counts the steps that
passed and failed.

`make signoff` builds the layout from a clean checkout to GDS, runs the
project's own checks and then the whole `signoff run`, which took 3 h 15 min
with four jobs in run 11 (`make signoff SIGNOFF_JOBS=4`, and
`SIGNOFF_FLAGS=--record` to write runs/signoff.csv). `make views` writes the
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
