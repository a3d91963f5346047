# Read DMA Splitter

The read splitter is the bonded-link read engine of a quad-port PCIe Gen5 NVMe
SSD controller. It cuts host reads of up to 2 MB into 512-byte memory read
requests, stripes them over four Gen5 x4 ports, reassembles the completions in
a 64 KB buffer of 16 SRAM banks and returns every read in order on a 512-bit
egress stream. It is one flat block on the ASAP7 kit with the metal stack cut
at M7, clocked at 1.4 GHz, with 22 SRAM macros and about 93,000 cells.

![Placed layout: bank columns west and east, port strip south](doc/images/read_splitter.png)

The picture shows the placed design of run 3 (macros, and the cell density as
a map), made by `make picture`.

## Targets and results

Figures come from the runs in [runs/](runs/runs.rst). Layout figures are from
run 3 (RTL of commit 9f606ef, scripts of commit d4dc605) at placement, before
the clock tree; later stages are not built yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | core_clk 0.714 ns | setup WNS +26.2 ps at SS after placement, ideal clocks | 3 |
| Egress throughput | 45 bytes/cycle | 50.17 bytes/cycle, sustained run | bench, a9c7e6f |
| Cells | about 80,000 (ceiling 160,000) | 92,892 after synthesis | 3 |
| SLVT share | 28% at most | 7.7% of placed cells | 3 |
| Outline | 3:2 at 58% | 330.6 x 220.3 um, 58.02% | 3 |
| Scan chains | 800 flops at most | 45 chains, 11 to 724 flops | 3 |
| Grid share of M6, M7 tracks | recorded | 19.8%, 19.7% | 3 |
| Nothing above M7 | required | stack has M1 to M7 only; GDS not built | - |
| Insertion delay, skew | 380 ps, 60 ps | no clock tree yet | - |
| Static IR drop | 3% per rail | not run | - |
| Hold at SS and FF | 0 ps | no clock tree yet | - |

## Status

Closed:
- Specification, interface, review record and integration notes in [doc/](doc/).
- Protocol models of the tag lifecycle (`make model`, outside CI), whose rules
  the RTL follows.
- The RTL of every unit at full size (`BANKS` = 16, 22 macros).
- Constraints for the `func` and `shift` modes, the derived M7 stack,
  synthesis, floorplan, power grid, scan stitching and placement, with placed
  timing met at 0.714 ns.
- Equivalence of the placed, scan-stitched netlist with the RTL.
- The testbench: 12 runs pass in the sign-off command's bench check
  (Verilator) and in the four-state simulator (commit 2eda510), the
  allocator's no-starvation cover fires in the sustained run, and each counterexample of the protocol
  models is a directed case. The mutant check passes: 29 of 30 mutants drawn
  over all modules and 19 of 20 in control logic are caught (commit 770d3c4).

Open:
- Coverage is taken from RTL freeze on.
- Two mutants survive although both draws pass their bars: an inverted clock
  on the tag register of one release-queue entry, which cannot be seen at the
  ports, and a stuck term of the receiver's word-slot select on port 0, which
  no test reaches yet.
- Clock tree, routing, GDS, the above-M7 check, IR drop and the full
  sign-off run. Each open check is listed in [signoff/pending](signoff/pending).
- RTL freeze is not declared.
- The block is not signed off.

## Build and test

The test command of every landing is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
sustained run in the four-state simulator with its cover, the flow at full
size through placement, a stage check (slack, unconstrained endpoints,
supplies and macros), the floorplan check, the early sign-off on the placed
DEF and the equivalence proof of the placed netlist. `make model` runs the
protocol models and `make cover` the sustained run in the four-state
simulator, where the allocator's fairness cover prints when it fires.

The build needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools described in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout, Verilator, Python 3 and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7`. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | testbench, reference model and simulation models of the macros |
| model/ | Murphi models of the tag lifecycle |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | stack derivation, floorplan, grid, scan, placement, reports and checks |
| tools/ | commands of the tools, synthesis script and proof script |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | specification, interface, review record, integration notes |
| runs/ | run table and run records |
| tests/cases/ | inputs that the project's own checks are seen to fail on |
