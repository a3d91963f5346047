.. ============================================================================
.. 008_release_1_0.rst    Hand-off views and the release run of 1.0
.. ============================================================================

==================================================
Run 14: Hand-off Views and the Release Run of 1.0
==================================================

Run 13 passed sign-off under the release bars, but its views were not yet
what a chip team can take as they are. The LEF carried the whole grid in its
supply pins and blocked no layer properly, the constraints sourced a helper
of the sign-off command's install, the timing models left the path
exceptions unexplained and had no shift mode, and nothing listed what the
view folder holds. Run 14 is the release run of 1.0, made from a clean clone
of commit e6ed937 with an empty build folder, after these were fixed. The
RTL and the layout scripts are those of run 13, so the layout is the same.

1. LEF abstract
===============

``write_abstract_lef -bloat_occupied_layers`` put every grid shape of VDD and
VSS into the supply pins (19,191 VDD shapes, 19,074 of them below M7, and
94,318 vias) and blocked each routing layer with one rectangle over the die,
without cutting the pins out, although its comment said it did. With the
lower grid taken out of the supply nets in memory it still blocked each
layer whole, and it also blocked the implant layers. The abstract is now
written by ``flow/abstract.tcl`` from the database, and
``flow/check_abstract.py`` checks it against the final DEF and the GDS.

.. table:: LEF abstract before and after

   ============================ ======================= =======================
   Item                         Run 13                  Run 14
   ============================ ======================= =======================
   Size                         13.5 MB                 0.42 MB
   VDD shapes                   19,191 on M1 to M7      117 M7 straps
   VSS shapes                   all grid layers         117 M7 straps
   Obstruction on M5            one rectangle, pins     1,851 rectangles, 1,848
                                not cut out             pin shapes cut out
   Obstruction on M7            one rectangle           471 rectangles, 234
                                                        straps cut out
   ============================ ======================= =======================

2. Timing models
================

The views now include a model of ``shift`` at each corner beside ``func``.
In shift mode OpenSTA passes no rising edge through a clock gate whose SE is
held high, since the kit's clock gate has a ``when`` condition on its clock
arc, and sign-off times with copies of the sequential libraries without it.
``flow/stack/derive_timing_libs.tcl`` writes such copies (ten clock gates
in each of six libraries, byte-identical to the copies that sign-off makes),
and every view session and the fresh timing session read them. With the
kit's libraries OpenSTA left 43,660 endpoints of shift mode unconstrained,
against 2 with the copies. The router's own model of shift mode came out
the same with either.

Each model session now reports the boundary paths through every path
exception that it applies. The two exceptions between the clocks cover one
path inside the block and no boundary path, so the model loses nothing by
leaving them out. The resets' setup checks were optimistic. The model had
subtracted the clock tree's delay from the check that the exception bounds
without it, and it related ``ref_rst_n`` to the 10 ns ``ref_clk``. A check
in a parent session with the model instantiated and propagated clocks gave
the following slacks at SS.

.. table:: Reset setup slack at SS in a parent session, ps

   ============== ========== ============= =============
   Reset          Block      Model, run 13 Model, run 14
   ============== ========== ============= =============
   ``core_rst_n`` 657.5      928.1         657.5
   ``ref_rst_n``  676.7      9,994.3       676.7
   ============== ========== ============= =============

The session now raises each reset's setup check after the model is
written, so that it stands for the 714 ps bound. With ideal clocks at the
parent the raised checks are conservative by the model's clock tree delay.
This parent check was run by hand and is not part of ``make views-check``.

3. Flat SDC
===========

The project SDC takes its port budgets from the clock edge at the register
whose arrival lies nearest the tree's mean, which a helper of the sign-off
command finds at run time. ``flow/handoff_sdc.tcl`` sets up a session as
sign-off's is, one mode and corner with that corner's libraries alone, lets
the helper pick its pins, and ``flow/flatten_sdc.tcl`` writes the SDC out
with every command flat and the pins and arrivals as numbers. The router's
timer put the mean 0.01 ps from sign-off's and picked another register, so
this runs in OpenROAD on the DEF. ``make views-sta`` times each flat SDC in a
plain OpenSTA session that reads only the view folder and the kit.

.. table:: Worst slack of the flat SDC in a fresh OpenSTA session against sign-off, run 14, ps

   ====== ====== ========= ======== ======== ========
   Mode   Corner Setup     Sign-off Hold     Sign-off
   ====== ====== ========= ======== ======== ========
   func   SS     29.860    29.860   16.588   16.588
   func   TT     120.930   120.930  11.636   11.636
   func   FF     167.321   167.320  8.043    8.044
   shift  SS     652.924   652.920  16.588   16.588
   shift  TT     673.704   673.700  11.636   11.636
   shift  FF     683.611   683.610  8.043    8.044
   ====== ====== ========= ======== ======== ========

The differences, at most 0.004 ps, are the rounding of sign-off's report to
five digits. The check fails beyond 1 ps.

The constraints as OpenSTA holds them (``write_sdc``) equal sign-off's line
for line at every mode and corner. With one budget loosened from 285 to
200 ps the worst slack did not move, and only that comparison failed, so
both are kept.

4. Release run
==============

Run 14 was made from a clean clone of commit e6ed937 with an empty build
folder:

.. code-block:: text

   git clone <repository> && cd <clone>
   make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release VIEWS_RUN=14

The flow rebuilt every stage to GDS in 14 min, and its final DEF and
netlist are byte for byte those of run 13. The sign-off command ended in
``SIGNOFF PASS read_splitter: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` after 9,321 s, with its record check comparing 19
figures with ``runs/signoff.csv`` and passing. The project's own checks,
the new view checks among them, passed beside it (``own checks: 0 failed``),
and ``make views-sta`` passed after it. The whole run took 178 min. The
console lines are in ``signoff_run14.txt``.

.. table:: Figures of run 14

   ============================== ==========================================
   Figure                         Run 14
   ============================== ==========================================
   Setup slack                    +29.9 ps at SS, func
   Hold slack                     +8.0 ps at FF
   Shift setup, hold              +652.9 ps at SS, +8.0 ps at FF
   Cells                          92,674 after synthesis, 124,036 placed
   Cell area                      20,784.2 um2 with the logic cells
   Power                          219.6 mW at SS, 163.5 mW of it in memories
   Static IR drop                 2.48% VDD, 2.70% VSS
   Coverage                       100% of lines, 99.75% of branches
   Mutants                        29 of 30, 19 of 20 caught
   Bench                          12 runs in 46 s
   DRC                            passed on 157 of 782 windows
   ============================== ==========================================

No figure moved from run 13, so ``runs/signoff.csv`` is unchanged. It holds
run 13's slack and run 11's other figures, which run 14's record check
found within 2% (slack within 2% of the period). The hand-off folder of
run 14 holds the 28 files that doc/integration.rst lists, with its
manifest naming commit e6ed937, a clean tree and run 14.

The worst-path report had failed on shift mode in run 13, where its session
read the kit's sequential libraries in place of sign-off's copies. With the
timing copies (commit 8b11675, after the release commit) every shift path
reads sign-off's slack to 0.01 ps on run 14's layout.

5. What was not run
===================

- A CI rehearsal of ``make ci`` on a clean clone was not made in this
  session. The release run built the same flow and views from a clean
  clone, but the bench, cover and early steps of CI ran only in the sign-off
  command there.
- The parent-session check of the reset arcs (section 2) was run by hand in
  a scratch session and is not in a make target.
- Whether the model writer carries the SDC's derates into the tables was
  not checked.
- The abstract was read back by OpenROAD and by the project's checks, but
  not placed and routed at a chip level.
