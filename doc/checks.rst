.. ============================================================================
.. checks.rst    The project's own checks beside sign-off
.. ============================================================================

================
Project Checks
================

The sign-off command (``signoff run signoff/read_splitter.toml``) judges the
block. The checks below stand beside it and judge what it does not: the
layout against the floorplan targets, the scan chains, the reset behaviour
of the netlist and the hand-off views. None repeats a check of the sign-off
command. Each one has been seen to fail on the bad input given in its row,
and ``make ci`` or ``make own-checks`` runs the bad input every time. A
check that fails would stand as a row of ``flow/pending``.

1. Checks of the layout and netlist
===================================

The table lists the make targets that check the final layout and netlist.

.. list-table:: Layout and netlist checks
   :header-rows: 1
   :widths: 16 50 34

   * - Target
     - Checks
     - Fails on
   * - ``gds-check``
     - no GDS shape on V7, M8, V8, M9, V9 or Pad
     - a GDS made at run time with an M8 shape
   * - ``vt-check``
     - SLVT at most 28% of the cells with logic
     - ``tests/cases/check_vt_bad.def`` (30%)
   * - ``floorplan-check``
     - frozen 3:2 outline filled to 58% +- 1% unless ``flow/pending``
       lists ``floorplan_utilization``, pin sides and order, macros,
       chains, layers
     - ``tests/cases/check_floorplan_bad.def`` with an empty pending list
       (11.25% filled, pins on wrong sides)
   * - ``clock-check``
     - core_clk insertion at most 380 ps and skew at most 60 ps at every
       corner and mode, and clock-path slew where the SDC limits it
     - a run with a 5 ps slew limit and tightened bounds
   * - ``scan-shift``
     - every chain shifts with its length and polarity, in chain-file order
     - a netlist copy with a cut link and swapped flops, and a chain file
       with a flop left out
   * - ``reset-check``
     - no one-bit output unknown after reset and flags low in reset, in the
       RTL and the netlist
     - an RTL copy without the credit counters' reset, and a netlist copy
       with an open D pin
   * - ``reset-sweep``
     - the bench's resets from an unknown and three random register states,
       a slow reference clock and the whole reset test, RTL in the simulator
     - an RTL copy whose hold-off counter keeps its start state through
       reset
   * - ``power-sources``
     - the committed bump feed points equal the grid stage's
     - not applicable (a comparison of two files)
   * - ``stage-check``
     - placed slack, unconstrained endpoints and inputs without an input
       delay besides the two reset pins, against the pending list
     - ``tests/cases/stage_report_bad.rpt``
   * - ``route-check``
     - no router marker and no wiring fault in the final layout, against the
       pending list
     - ``tests/cases/route_report_bad.rpt``
   * - ``timing-check``
     - setup at SS and hold at FF of the final layout in both modes, on the
       OpenRCX parasitics of the views, against the pending list
     - ``tests/cases/timing_report_bad.rpt``
   * - ``scan-en-budget``
     - a report, not a gate: the worst ``scan_en`` arrival at the scan flops
       and clock gates at SS and FF, and its settling time
     - ``tests/cases/scan_en_budget_bad.rpt`` (no SE pin found)
   * - ``hold-compare``
     - sign-off's 20 worst FF hold endpoints beside the router's reading of
       the final layout, raw and as the repair read it
     - a list with a pin that does not exist

2. Checks of the hand-off views
===============================

``make views-check`` runs the checks below on the view folder that ``make
views`` writes. ``make views-sta`` needs a finished sign-off run, so it runs
after ``make signoff``.

.. list-table:: View checks
   :header-rows: 1
   :widths: 16 50 34

   * - View
     - Checks
     - Fails on
   * - Liberty, ``func``
     - one cell of the design's name with the netlist's pins and directions,
       a clock arc on every output, setup and hold on every timed input, no
       hold on the resets, no minimum period over the clock, delays rising
       from FF to TT to SS, and no boundary path through an exception that
       the model leaves out
     - a renamed pin, the SS view standing for the FF view, and an exception
       report with a boundary path through a left-out exception
   * - Liberty, ``shift``
     - the same, with setup and hold on every scan input
     - a renamed scan input, the SS view standing for the FF view, a report
       with a boundary path through a reset bound, and a truncated report
   * - LEF
     - one macro named as the design and as the GDS top cell, the die's size,
       VDD and VSS pins holding exactly the M7 straps of the final DEF and
       nothing else, every port as a pin, and an obstruction on each of M1
       to M7 that covers the die with the pins cut out
     - a VDD strap moved to M6, a renamed macro, and a GDS of another top
       cell
   * - SDC
     - no ``source``, variable, procedure, ``expr`` or loop, and a
       ``create_clock`` of each clock
     - a copy with an ``expr``, a copy without ``ref_clk``, and the project
       SDC
   * - Stack scripts
     - the copies in the view folder run alone on the kit and write the
       manifests of the build
     - a copy that also cuts M7
   * - Manifest
     - every file of the folder listed with its size and SHA-256, and the
       release, commit, run, kit and tool lines present
     - a folder with a changed file
   * - SDC in a fresh session (``make views-sta``)
     - each mode and corner timed by OpenSTA from the view folder and the
       kit alone: worst setup and hold within 1 ps of sign-off's, the same
       reference pins, and the constraints as timed equal to sign-off's
     - a flat SDC with one budget loosened from 285 ps to 200 ps
