.. ============================================================================
.. integration.rst    Notes for integrating the read splitter
.. ============================================================================

============================
Read Splitter Integration
============================

The read splitter is delivered as one hard block with its own power grid, for
a chip whose metal stack ends at M7. These notes give what the chip team
needs to place, connect, time and test it. Every figure below comes from
run 16, the run of release 1.2 (commit b1d3864, layout scripts of d01980d), unless the text
names another run.

1. Views
========

``make views`` derives the views from the final routed database and writes
them into ``build/views/``. Each file depends only on the folder itself and
on the installed ASAP7 kit. ``make views-check`` compares them with the final
netlist and DEF and with each other (``doc/checks.rst``, section 2), and
``MANIFEST.txt`` gives each file's SHA-256, the commit, the run and the
versions of the tools that made it.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``read_splitter.gds``
     - layout, M1 to M7, top cell ``read_splitter``
   * - ``read_splitter.lef``
     - abstract for placement and routing
   * - ``read_splitter_CORNER.lib``
     - timing model of mode ``func`` at SS, TT and FF
   * - ``read_splitter_shift_CORNER.lib``
     - timing model of mode ``shift`` at SS, TT and FF
   * - ``*.exceptions.txt``
     - boundary paths through each path exception, one file a model
   * - ``read_splitter.v``
     - final netlist with scan, without fillers and taps
   * - ``read_splitter.spef``
     - OpenRCX parasitics of the final layout
   * - ``read_splitter_MODE_CORNER.sdc``
     - flat constraints of each mode and corner
   * - ``read_splitter.scan``
     - scan chains in shift order
   * - ``bumps.txt``
     - bump centres of VDD and VSS
   * - ``stack/``
     - derivation of the M7 technology and of the timing libraries, with
       their manifests
   * - ``MANIFEST.txt``
     - size and SHA-256 of every file, release, commit, run and tool versions

The LEF abstract gives VDD and VSS as pins on the block's M7 straps alone,
117 of each, 0.544 um wide, and nothing on the lower layers. The block is
routed on M1 to M7 over its whole area, so each of these layers is an
obstruction over the whole die with only the pin shapes cut out, and the chip
can route over no part of the block. The 1,957 signal pins lie on M5 (1,848)
and M6 (109).

The timing models are extracted from the final layout with its OpenRCX
parasitics, each mode and corner in a session of its own with only that
corner's libraries loaded, so that no delay of another corner enters it.
Each is written from the flat SDC of its mode and corner without the input
driving cell, so that the chip's own drivers are not counted twice. The
``func`` models hold ``scan_en`` low and the ``shift`` models hold it high.
Section 9 gives how the models treat the path exceptions.

The SDC files are flat: they source nothing and hold no variable,
procedure or loop, and every value is written as a number. Each one gives the
port budgets from the clock edge at one named register clock pin, the one
whose clock arrival lies nearest the mean arrival of the tree's registers at
that corner, and its comments give that pin's arrival and the mean. The table
lists the pins, the early and late clock arrival at each, with derates, and
the mean. Both modes use the same pins.

.. list-table:: Reference pins of the core_clk port budgets
   :header-rows: 1
   :widths: 8 62 16 14

   * - Corner
     - Reference pin
     - Early to late, ps
     - Mean, ps
   * - SS
     - ``u_store.u_rotation.entries[705][0]$_DFFE_PP_/CLK``
     - 300.3 to 344.9
     - 322.6
   * - TT
     - ``u_control.u_splitter.g_queue[2].u_queue.entries[292]$_DFFE_PP_/CLK``
     - 233.6 to 272.4
     - 253.0
   * - FF
     - ``u_control.u_splitter.u_order.g_entry[42].tag[3]$_DFF_P_/CLK``
     - 199.4 to 232.3
     - 215.9

The ``ref_clk`` reference is ``u_ref_reset.stage2$_DFF_P_/CLK``,
24.9, 18.9 and 15.8 ps from the pin at SS, TT and FF. ``make views-sta`` reads each flat SDC with the
netlist and SPEF of the view folder and the kit's libraries in a plain
OpenSTA session, which sources none of the project's scripts. In run
16 its worst setup and hold slacks lie within 0.005 ps of sign-off's
at every mode and corner, and the constraints as timed equal sign-off's line
for line.

The kit gives one set of extraction rules, so one SPEF serves all corners.

2. Placement and pins
=====================

The block is a 3:2 rectangle of 334.908 x 224.640 um with its long side
horizontal. The PCIe ports lie on the south edge in the order 0, 1, 2, 3 from
west to east, so the four controllers sit south of the block in that order.
``core_clk`` and ``ref_clk`` enter on the south edge between ports 1 and 2.
The egress, descriptor and status ports lie on the north edge, the egress in
the centre. Scan inputs lie on the west edge and scan outputs on the east
edge. The signal pins are on M5 and M6.

3. Clocks
=========

``core_clk`` must arrive at the pin with the insertion delay of the PCIe
controllers and the buffer fabric. The table gives the block's insertion
delay from the ``core_clk`` pin to its registers and memories, by corner,
read by ``make clock-check`` on the final layout without derates. The two
modes have the same tree and the same figures.

.. table:: core_clk insertion delay inside the block, func and shift

   ====== ============ ============ ============ ====== ==============
   Corner Earliest     Latest       Mean of the  Skew   Specified
          register     sink         port regs
   ====== ============ ============ ============ ====== ==============
   SS     293.1 ps     351.4 ps     322.6 ps     58.3   380 ps, 60 ps
   TT     230.7 ps     277.5 ps     253.0 ps     46.8   380 ps, 60 ps
   FF     195.9 ps     238.0 ps     215.9 ps     42.1   380 ps, 60 ps
   ====== ============ ============ ============ ====== ==============

The latest sinks are the memories' clock pins. The mean is sign-off's mean
clock arrival at the registers that face the ports, with derates, which the
port budgets of the SDC are measured from (section 8). The chip's tree should
balance its own registers that face the block to that mean. ``ref_clk``
reaches its 11 registers in 24.9 ps at SS, 18.9 ps at TT and 15.8 ps at FF
(mean arrival with derates).

Hold inside the block is repaired to a margin of 8 ps on OpenRCX parasitics
at FF, which is how sign-off reads it. The margin leaves some slack where the
chip's flat timing reads hold inside the block slightly worse than the
block's own timing. The port inputs did not get that margin in run 16. The
final stage picks the reference pins of the port budgets before its clock
repair moves the tree, so its hold repair timed the input paths against
another pin than those of section 1. Sign-off found 1.0 to 2.0 ps of hold
slack at FF on its five worst paths, from ``pcie3_cpl_data[79]``, ``[64]``
and ``[18]`` and ``pcie2_req_ready``, so these inputs keep their 0 ps hold
budget (section 8) with almost no margin inside the block.

``ref_clk`` is asynchronous to ``core_clk``, and the only crossing is the
tick synchronizer inside the block.

4. Resets
=========

Both resets are asynchronous at the pins, and each is synchronized to its own
clock by a two-flop synchronizer inside the block. The table gives their
minimum low times (interface specification, section 2.2).

.. table:: Resets

   ============== ==================== =========================================
   Reset          Minimum low time     Alone
   ============== ==================== =========================================
   ``core_rst_n`` 8 ``core_clk``       clears every open read, queued request,
                  cycles               tag, slot and configuration register
   ``ref_rst_n``  4 ``ref_clk`` cycles clears the prescaler, so ticks stop while
                                       it is held; no core state changes
   ============== ==================== =========================================

Both resets together act as ``core_rst_n`` alone, with ticks starting when
``ref_rst_n`` ends. The block must be reset with both at power-up. Every port
output is low from the cycle that starts at the fourth ``core_clk`` edge after
``core_rst_n`` falls up to the one that starts at the third edge after it
rises (interface specification, section 2.3). After a core reset the block
issues no request for 512 ticks from the end of the reset (512 us at the
100 MHz ``ref_clk``) unless software ends the hold-off (interface
specification, section 2.4).

The SDC bounds each reset's wire from the pin to its synchronizer's first
stage to 714 ps and gives it no hold check. The chip should treat the resets
as asynchronous inputs.

5. Scan
=======

The block has full scan with 54 chains. Chain ``i`` runs from
``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge, and
``read_splitter.scan`` lists its flops in shift order, from ``scan_in``.
``scan_en`` high selects shift. Every clock gate passes the clock while
``scan_en`` is high.

.. table:: Scan chains

   ======== ============ ============ ================================================
   Chains   Clock        Flops        Contents
   ======== ============ ============ ================================================
   0 to 52  ``core_clk`` 721 or 722   the block's registers, grouped by clock leaf
   53       ``ref_clk``  11           the prescaler and the ``ref_rst_n`` synchronizer
   ======== ============ ============ ================================================

The scan flops have an inverted output, so a chain inverts when its length
and the inverters on its links add up to an odd number. Chains 0, 3, 6, 9,
12, 15, 18, 21, 24, 28, 31, 34, 37, 40, 43, 46, 49 and 53 invert
(``make scan-shift``, which shifts every chain of the final netlist). In shift mode
both clocks run at 200 MHz from one source. The table gives the scan ports'
timing from the ``shift`` models at each corner, at the first entry of each
table (fastest transition, least load). The ``func`` models give the same
figures.

.. list-table:: Scan port timing in shift mode, ps
   :header-rows: 1
   :widths: 10 24 22 24 20

   * - Corner
     - ``scan_in[0:52]`` setup / hold
     - ``scan_out[0:52]`` clock to output
     - ``scan_in[53]`` setup / hold
     - ``scan_out[53]`` clock to output
   * - SS
     - -93.5 / 237.0
     - 403.4 to 532.6
     - 754.4 / -583.1
     - 342.5 to 351.9
   * - TT
     - -93.5 / 198.5
     - 308.0 to 395.1
     - 497.8 / -411.4
     - 252.4 to 263.9
   * - FF
     - -94.3 / 177.9
     - 254.3 to 320.9
     - 358.2 / -302.8
     - 200.5 to 211.9

The setup and hold figures are the worst over the chains, relative to the
clock at the block's pin. Sign-off of ``shift`` found
+667.2 ps of setup slack at SS and
+1.0 ps of hold slack at FF.

6. Power
========

The block has one supply, VDD, and ground, VSS. The grid is fed from bumps
on a staggered 40 um lattice over the block: 48 VDD and 40 VSS bumps with
16 um pads, VSS offset from VDD by 20 um in x and y, the lattice centred on
the core. ``bumps.txt`` gives the bump centres in microns from the die
origin. The chip's bump array must land on these points, and each pad must
join the M7 straps of its net under it over their whole length under the
pad. The M6 and M7 straps, 0.544 um wide, take 38.5% of the tracks of each
layer (156 on M6, 234 on M7).

Sign-off's static analysis at SS, with ideal supplies at the straps under
the pads, found a drop of 2.50%
(15.8 mV) on VDD and 2.74%
(17.3 mV) on VSS against the specification's 3% a
rail, at 222.8 mW of power on the sustained workload of the
testbench. The memories' power, 163.4 mW of it, is
taken from their Liberty views and from the specification's figures of
3.0 mW a 256x128 memory and 1.0 mW a register file, since the kit's memories
have no characterized power, so the drop near them is an estimate. The chip
team must allow for the drop above the block.

7. Metal stack
==============

The chip's technology is the ASAP7 kit cut at M7. ``stack/derive_stack.tcl``
derives it from the installed kit (``tclsh derive_stack.tcl KIT_DIR OUT_DIR``):
it removes the layers V7, M8, V8, M9, V9 and Pad, with their vias, via rules,
tracks, extraction tables and layer map entries, and ``STACK_MANIFEST.txt``
lists what it changed in each file. ``stack/derive_timing_libs.tcl`` writes
copies of the kit's LVT and SLVT sequential libraries at SS, TT and FF
without the ``when`` condition of the clock gate's clock arc (ten clock
gates a library), under which OpenSTA passes no rising edge through a clock
gate whose SE is held high, as shift mode holds it. ``TIMING_MANIFEST.txt``
lists those changes. ``make views-check`` runs both copies alone on the kit
and compares their manifests with the build's.

8. Port budgets
===============

The port budgets give the time outside the block, from the clock edge at
the reference pin of section 1. The table lists them for mode ``func``.
Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives
5 fF. Cell and net delays are derated by 5% early and late, and the
memories' cells by 10%, since they have a typical view alone.

.. list-table:: Port budgets in func mode
   :header-rows: 1
   :widths: 44 16 20 20

   * - Ports
     - Clock
     - Outside the block, max
     - Min
   * - PCIe ports, in and out
     - ``core_clk``
     - 285 ps
     - 0 ps
   * - egress stream, in and out
     - ``core_clk``
     - 320 ps
     - 0 ps
   * - descriptor and status streams
     - ``core_clk``
     - 360 ps
     - 0 ps
   * - ``scan_in[0:52]``, ``scan_out[0:52]``
     - ``core_clk``
     - 360 ps
     - 0 ps
   * - ``scan_in[53]``, ``scan_out[53]``
     - ``ref_clk``
     - 360 ps
     - 0 ps
   * - ``core_rst_n``, ``ref_rst_n``
     - none
     - 714 ps inside, to the synchronizer
     - no hold check

In mode ``shift`` both clocks have a period of 5 ns, every data and scan
port has 1,000 ps outside the block and 0 ps for hold, and the resets keep
their bound.

``scan_en`` has no budget. Sign-off holds it at 0 in ``func`` and at 1 in
``shift`` by case analysis, and the timing models hold it constant, so no
mode times it. ``make scan-en-budget`` times it on the final layout in
``func`` with the case analysis taken off, from a change at the port 360 ps
after the ``core_clk`` edge at the reference pin. The table gives its latest
arrival at the scan flops' and clock gates' SE pins, counted from that edge.

.. table:: scan_en arrival at the SE pins, func, ps

   ====== ================ ======== ============== ============== =========
   Corner Loads            Pins     Latest arrival Port to pin    Setup
                                                   (late)         slack
   ====== ================ ======== ============== ============== =========
   SS     scan flops       38,260   2,251.3        1,544.2        -1,320.9
   SS     clock gates      2,237    2,241.8        1,534.6        -1,410.6
   FF     scan flops       38,260   1,448.2        856.4          -599.1
   FF     clock gates      2,237    1,447.8        856.1          -639.3
   ====== ================ ======== ============== ============== =========

At SS ``scan_en`` must be stable 1,764.6 ps before the capturing ``core_clk``
edge at the reference pin: 1,531.5 ps from the port to the worst clock gate's
SE pin and 233.1 ps of that gate's setup need with the clock uncertainty.
A tester must therefore change ``scan_en`` at least three ``core_clk``
cycles before a capture edge at 1.4 GHz, and in shift mode at 200 MHz one
cycle is enough. The flow repairs hold on ``scan_en`` and not setup, so its
wires are not sped up.

9. What the views leave out
===========================

Sign-off applies six path exceptions, four in ``func`` and two in ``shift``.
The table gives how the models treat each one, as ``make views`` found it
and wrote it into the ``*.exceptions.txt`` files. A boundary path is one
that starts at an input or ends at an output.

.. list-table:: Path exceptions in the timing models
   :header-rows: 1
   :widths: 40 10 12 38

   * - Exception
     - Modes
     - Boundary paths
     - Model
   * - ``set_max_delay 714 -ignore_clock_latency -from`` the resets
     - both
     - 2
     - setup check raised, as below
   * - ``set_false_path -hold -from`` the resets
     - both
     - 2
     - kept, so the resets have no hold check
   * - ``set_max_delay 714 -ignore_clock_latency -from ref_clk -to core_clk``
     - func
     - 0
     - left out; its one path is the tick toggle into the synchronizer
   * - ``set_false_path -hold -from ref_clk -to core_clk``
     - func
     - 0
     - left out; the same path

The two exceptions between the clocks cover only the path from the
prescaler's toggle to the first stage of the tick synchronizer inside the
block, so leaving them out of the models loses nothing at the boundary.
The sign-off record counts eight exceptions and
ten excepted endpoints over both modes. The layout
flow applies three more, between the clocks and from ``scan_en``, only while
it leaves the scan enable free, and neither sign-off nor the views read them.

The model gives each reset a setup check against the clock of its
synchronizer, from which it subtracts the clock tree's delay, and relates
``ref_rst_n`` to the 10 ns ``ref_clk``. Both would let the chip deliver a
reset later than the block's bound allows. The setup check of each reset is
therefore raised after the model is written, so that at a clock edge at the
block's pin it stands for the 714 ps bound (at SS in ``func``, 42.6 ps
against ``core_clk`` and 9,325.2 ps against ``ref_clk``). With propagated
clocks at the chip the raised checks give the block's own slack exactly.
With ideal clocks, the timer subtracts the model's clock tree delay, and the
checks are conservative by that much. The resets are asynchronous at the
pins, so the chip may also take them as false paths.

Other limits of the views:

- ``desc_data[123:121]`` are connected to nothing inside the block and have
  no check.
- The memories have typical views only, so paths through them are
  estimates at SS and FF, derated by 10%.
- The models are written from sessions with the SDC's derates. Whether the
  writer carries the derates into the tables was not checked.
- Recovery, removal and clock gating checks are settings of the timer,
  which ``views-sta`` turns on as sign-off does; the flat SDC does not set
  them.
