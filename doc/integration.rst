.. ============================================================================
.. integration.rst    Notes for integrating the read splitter
.. ============================================================================

============================
Read Splitter Integration
============================

The read splitter is delivered as one hard block with its own power grid, for
a chip whose metal stack ends at M7. These notes give what the chip team
needs to place, connect, time and test it.

1. Views
========

The views below are derived from the final routed database of the block by
``make views``, which writes them to ``build/views/``; ``make views-check``
compares them with the final netlist and DEF and with each other. The README
names the run and commit of the delivered layout.

.. table:: Hand-off views

   =========================== ==============================================
   View                        Use
   =========================== ==============================================
   GDS                         layout, M1 to M7 only
   LEF                         abstract for placement and routing
   Liberty (SS, TT, FF)        timing views, one per corner
   Verilog netlist             final netlist with scan chains
   SPEF                        parasitics of the final layout, all corners
   SDC (``func``, ``shift``)   constraints by mode
   Stack script                derives the M7 technology from the kit
   =========================== ==============================================

The LEF abstract blocks every routing layer that the block uses over its
whole area, with the pins cut out; the VDD and VSS pins hold the block's
whole grid, of which the chip joins only the M7 straps (section 4).

Each Liberty view is written in a session of its own with only that
corner's cell libraries loaded, so that no delay of another corner enters
it. It models the ``func`` mode: ``scan_en`` is held low and the shift
mode has no view. The view is written from the functional constraints
without their input driving cell, so that the chip's own drivers are not
counted twice. Three limits of the views are known:

- The path exceptions with ``-through`` or ``-to`` are left out of the
  model, which may therefore be tighter than the block.
- The resets ``core_rst_n`` and ``ref_rst_n`` have a setup check only,
  from their maximum delay of one ``core_clk`` period; they are
  asynchronous at the pins (section 3).
- ``desc_data[123:121]`` are connected to nothing inside the block and have
  no check.

The kit gives one set of extraction rules, so one SPEF serves all corners.

2. Placement and pins
=====================

The block is a 3:2 rectangle with its long side horizontal. The PCIe ports lie
on the south edge in the order 0, 1, 2, 3 from west to east, so the four
controllers sit south of the block in that order. ``core_clk`` and ``ref_clk``
enter on the south edge between ports 1 and 2. The egress, descriptor and
status ports lie on the north edge, the egress in the centre. Scan inputs lie
on the west edge and scan outputs on the east edge.

3. Clocks and resets
====================

``core_clk`` must arrive at the pin with the insertion delay of the PCIe
controllers and the buffer fabric. Inside the block the tree is specified at
no more than 380 ps of insertion delay and 60 ps of skew; the README gives
the figures of the delivered layout. The Liberty views carry the tree's
delay in their clock-to-output arcs and input checks. Hold inside the block
is repaired to a margin of 8 ps on the extracted layout at FF, so that
the block keeps some hold slack where the chip's flat timing reads it
slightly worse than the block's own. The repair reads hold with OpenRCX
parasitics, as sign-off does, so the margin holds at sign-off too.
``ref_clk`` is asynchronous to
``core_clk``, and the only crossing is the tick synchronizer inside the
block.

Both resets are asynchronous at the pins and must be held low for at least 8
``core_clk`` cycles (``core_rst_n``) and 4 ``ref_clk`` cycles
(``ref_rst_n``). Every port output is low from the cycle that starts at the
fourth ``core_clk`` edge after ``core_rst_n`` falls up to the one that starts
at the third edge after it rises (interface specification, section 2.3).
``ref_rst_n`` alone stops the ticks and changes no other state. After a core
reset the block issues no request for 512 us unless software ends the
hold-off (interface specification, section 2.4).

4. Power
========

The grid is fed from VDD and VSS bumps on a staggered 40 um array on M7 over
the block: 48 VDD and 40 VSS bumps with 16 um pads, VSS offset from VDD by
20 um in x and y, the lattice centred on the core. The grid stage writes the
bump centres to ``build/pdn/bumps.txt``, in microns from the die origin. The
chip's bump array must land on these points, and each pad must join the M7
straps of its net under it over their whole length under the pad. The block's
static IR drop budget is its share of the 3% per rail of the specification,
and the chip team must allow for the drop above the block.

5. Test
=======

The block has full scan with the chains given in the netlist, each of at most
800 flops and one clock. In shift mode both clocks run at 200 MHz with
``scan_en`` high. The clock gates pass the clock while ``scan_en`` is high.
