.. ============================================================================
.. 003_clock_tree_and_route.rst    Clock trees, routing, GDS and sign-off
.. ============================================================================

==================================================
Runs 4 to 7: Clock Tree, Routing and First Sign-off
==================================================

Runs 4 to 7 took the placed design through the clock trees, global and
detailed routing, a timing ECO on extracted parasitics and the GDS merge.
Each run changed what the one before it showed. Slack in this record is the
flow's own, at SS for setup and FF for hold; clock figures are from the
clock check (``make clock-check``), which measures nominal delays on the
routed netlist with its extracted parasitics.

1. Run 4: memories on a tree of their own
=========================================

The first tree left the memory clock pins to the tree builder. It gave the
22 macros a shallow tree of their own, so they were clocked 110 to 170 ps
ahead of the registers.

.. code-block:: text

   network latency  154.2  u_store.g_group[1].g_lane[1].u_bank...u_macro/clk
   network latency  295.3  u_control.u_splitter.g_queue[0].u_queue.read_ptr[0]/CLK
   hold violations  6,166 endpoints (SI 3,539, macro data 1,822, D 805), TNS -78.8 ns

Hold repair with a 10 ps margin stopped at its buffer cap after 22,655
buffers. Three causes stood behind the count: the early memory clocks, the
50 ps hold time of the memories' inputs, and scan links between flops of
different leaves of the tree.

2. Run 5: memories on the register tree
=======================================

The memory clock pins are now taken off the clock before the tree is built.
Each gets a buffer of its own beside the pin, fed from the input net of the
nearest leaf buffer on an ungated branch, so it sits at the registers'
latency. Hold repair at a 3 ps margin added 17,362 buffers at the tree.

Global routing ended without overflow, but detailed routing stopped at 882
markers. Of these, 769 lay on the pin edges of three register files, inside
the macro: where an M3 or M5 track crossed a 24 nm pin, the router dropped a
via on it, and the via's M4 enclosure came within the spacing rules of the
macro's own supply stripes, 48 nm further in. The fourth file, whose pins
happened to lie between tracks, had none.

A trial of the tree stage on the same placement then ordered each chain by
leaf clock net after the tree, keeping its flops and ports. Leaf changes
along the chains fell from 20,901 to 8,117, and hold buffers from 17,362 to
10,272.

3. Run 6: register files clear of the tracks
============================================

The floorplan now moves each register file, by less than a track period,
until no vertical track comes within 4 nm of its pins, and the chains are
ordered by leaf after the tree (leaf changes 21,102 to 8,200). Detailed
routing then closed with no marker in 48 s, and the final stage left setup
at +53.6 ps and hold at +2.2 ps. A first sign-off of timing alone, and the first clock
check, found three faults.

.. table:: Faults of run 6

   ============================== ============================================= ========================================
   Check                          Finding                                       Cause
   ============================== ============================================= ========================================
   Port buffers (sign-off)        104 ports meet logic with no buffer           no port buffering in the flow
   Hold in shift mode (sign-off)  -190.7 ps at SS, toggle path into the         both clocks from one source in shift;
                                  timeout unit's synchronizer                   the flow had no hold check there
   Clock skew (own check)         72.4 ps at SS against 60                      routing and hold buffers spread a tree
                                                                                built to 26 ps
   ============================== ============================================= ========================================

4. Run 7: the signed-off layout
===============================

Run 7 used the RTL of commit 0ad3e8c, in which the egress flags are cleared
in reset (the reset check had found them unknown), and the scripts of commit
b8d9a9b. The flow buffers every port after placement, builds the tree to a
25 ps bound and evens it out again after routing, keeps the hold check from
``ref_clk`` to ``core_clk`` (which is the shift-mode check), and keeps the
scan port buffers through the chain reorder.

.. table:: Before and after

   ================================== ============== ==============
   Figure                             Run 6          Run 7
   ================================== ============== ==============
   Setup slack, flow (ps)             +53.6          +27.6
   Hold slack, flow (ps)              +2.2           +5.6
   Router markers                     0              0
   Global routing overflow            0              0
   core_clk skew, SS (ps)             72.4           49.1
   core_clk insertion, SS (ps)        318.4          308.0
   Ports without a buffer             104            0
   ================================== ============== ==============

The clock check passes at every corner and mode of run 7.

.. table:: Clock check of run 7

   ====== ====== ================= ================= ===========
   Corner Mode   Insertion max     Insertion min     Skew
   ====== ====== ================= ================= ===========
   SS     func   308.0 ps          259.0 ps          49.1 ps
   TT     func   243.9 ps          203.5 ps          40.4 ps
   FF     func   210.9 ps          174.1 ps          36.8 ps
   SS     shift  308.0 ps          259.0 ps          49.1 ps
   TT     shift  243.9 ps          203.5 ps          40.4 ps
   FF     shift  210.9 ps          174.1 ps          36.8 ps
   ====== ====== ================= ================= ===========

The final layout holds 121,783 standard cells with logic: 31,851 scan flops,
16,163 hold buffers, 1,679 clock gates and 72,090 other cells, of which 8.6%
are SLVT. Their area is 20,651 um2 beside 24,063 um2 of macros, so the core
of 72,835 um2 is 61.4% full before taps and fillers. The grid takes 19.8% of
the M6 tracks and 19.7% of the M7 tracks, and is fed at 80 bumps on M7 (225
feed points). The GDS holds no shape above M7 (``make gds-check``), all 45
chains shift (``make scan-shift``), no one-bit output is unknown after reset
in the RTL or the netlist (``make reset-check``), and the final netlist was
proved equal to the RTL (``make prove``).

5. Areas and outline at RTL freeze
==================================

The RTL is frozen at commit 0ad3e8c. The outline is sized from the measured
areas below; the floorplan counts each flop at the size of its scan twin,
since every flop is swapped before placement.

.. table:: Measured areas at freeze

   ======================================== ======================
   Figure                                   Value
   ======================================== ======================
   Cells after synthesis                    92,871 (31,851 flops)
   Cell area after synthesis                15,384.1 um2
   Cell area with scan flops                18,195.0 um2
   Macro area (16 + 4 + 2 macros)           24,063.4 um2
   Core at 58% utilization, 3:2             330.588 x 220.320 um
   Core area                                72,835.1 um2 (58.02%)
   Die, with 2.16 um margins                334.908 x 224.640 um
   Cell area after routing, logic cells     20,651.3 um2 (61.4%)
   ======================================== ======================

6. Sign-off of run 7
====================

The whole ``signoff run`` of run 7 ran on the clean build. Its console lines
are kept in ``signoff_run7.txt``. The table below gives the state of each
check.

.. table:: Sign-off of run 7

   ============================= =================================================================
   Result                        Checks
   ============================= =================================================================
   passed                        lock, design, size, structure, equiv, lvs, coverage, placement,
                                 grid, antenna, macros, parasitics, corners, slack, electrical,
                                 power, routing, gatesim, bench, clocks, sdc, constrained,
                                 exceptions, drc, mutants, goals
   passed in a run of their own  rtl (the whole run lost it to an out-of-memory kill while a CI
                                 trial ran beside it), crossings (after a shift-mode entry that
                                 matched nothing was removed)
   failed                        ir: 6.93% on VDD, 7.65% on VSS, against 3%
   open                          record: runs/signoff.csv needs a run with --record
   ============================= =================================================================

The worst slack of the whole run is +34.8 ps for setup (func, SS) and +4.4 ps
for hold (FF); shift mode has +665.6 ps of setup. The routing check's tiles
found markers at their edges that did not recur with the other tile size, and
passed.

The IR drop is highest at the register files. Each draws 8.66 mW, the 7.66 mW
that its Liberty gives at the workload's activity plus the 1 mW that the
limits add, through the two M5 straps that cross it. The north and south edge rows lie 20 to 40 um from the nearest
bump row. Without the register files the worst drop is still 3.29% on VDD (a
bank) and 4.53% on VSS (the south edge), so the next run widens the grid's
share of M6 and M7 and brings bump rows nearer the edges.

The DRC deck ran on 157 of the die's 782 windows. Its 142,466 markers lie in
12 rules that stock blocks of the kit break too (the V4 to V6 enclosure rules
among them), which the command does not judge. The whole run took 3 h 28 min
with three jobs.
