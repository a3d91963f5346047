.. ============================================================================
.. 002_first_placement.rst    First placement and setup repair
.. ============================================================================

=====================================
Runs 2 and 3: Placement at 0.714 ns
=====================================

Run 2 placed the first synthesis on the designed floorplan with scan flops,
stitched chains and clock gates in, and with only design-rule repair. Run 3
added setup repair before the tree and changed the chain order.

1. Run 2
========

The paths below were the worst at SS after placement.

.. code-block:: text

   -688.6  scan_in[1] -> u_control.u_prescaler.count[3]/SI       (core_clk port into a ref_clk chain)
    -63.0  u_receive.u_tag_state.g_tag[39].row_ended -> u_control.u_splitter.u_order.head[41]
    -38.6  u_core_reset.rst -> desc_ready
    -36.9  u_release.rot_rd_chunk[0] -> u_release.rotation_value[1]
    -31.8  u_receive.g_port[0].u_receiver.head_same_current -> ...current_write

The first line is a constraint fault. The chain of the eleven ``ref_clk``
flops took scan port 1, whose delays the SDC gives on ``core_clk``. The
stitcher now gives the chains of the smaller clock the highest port index, and
both SDCs time ``scan_in[44]`` and ``scan_out[44]`` on ``ref_clk``.

The other paths are logic that the placement had not yet repaired: the
release decides to take the next queue entry through a 128-to-1 lookup of the
slot-ended flags, and the rotation lookup is combinational. Both were within
about 9% of the period. The placement stage now runs setup repair before the
tree, with SLVT allowed where LVT misses, so that placed timing shows what the
RTL leaves.

2. Run 3
========

Run 3 used the RTL with the model-checked timeout and receiver rules (commit
9f606ef) and the scripts of commit d4dc605.

.. table:: Before and after

   ============================ ============= =============
   Figure                       Run 2         Run 3
   ============================ ============= =============
   Worst setup slack (ps)       -688.6        +26.2
   Total negative slack (ps)    not read      0.0
   Components (cells, taps)     not read      113,026
   Utilization after repair     60%           60%
   SLVT share of cells          not read      7.7%
   Scan chains                  45 (ref on 1) 45 (ref on 44)
   ============================ ============= =============

The worst paths left are the release order queue's head update (+26.2 ps) and
the rotation lookup (+31.8 ps). The grid takes 19.8% of the M6 tracks and
19.7% of the M7 tracks. The placed, scan-stitched netlist was proved equal to
the RTL with ``scan_en`` held low, and the early sign-off passed its lock,
tap, sdc, constrained and exceptions checks on the placed DEF.

Not run: clock tree, routing, hold at the fast corner and IR drop, which the
next stages cover.
