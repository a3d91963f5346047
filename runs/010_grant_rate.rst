.. ============================================================================
.. 010_grant_rate.rst    Mover rate mended, utilization target missed
.. ============================================================================

=================================================================
Run 16: Grants From a Backlog Mended and the Utilization Target
=================================================================

The overflow store of release 1.1 let a port have one move in flight, so a
port whose requests waited in the store got one request into its queue
every three cycles. The mover now picks a port in every cycle while its
queue count plus its moves in flight is below the queue depth. The RTL
change needed a new synthesis and layout, run 16. The same run restores the
58% utilization target in the floorplan check, the settings and the
documents, where release 1.1 had replaced it by a 65% limit.

1. Grant rate
=============

The test is ``grants_back_to_back`` in the config run. It holds the request
outputs of the enabled ports, cuts one 8,192-byte read into 128 requests of
64 bytes with every completion withheld, releases the outputs after 600
cycles and counts the cycles to the 128th header. The bound is 128 cycles
with two ports, one grant a cycle, and 256 with one port, which is granted at
most every second cycle (interface section 6.2).

.. table:: Cycles to the 128th header

   ======================== ============== ============== ==============
   PORT_ENABLE              1.0 (e6ed937)  1.1 (cd66981)  mended (f82dff1)
   ======================== ============== ============== ==============
   0x3, bound 128           126            177 (fails)    126
   0x1, bound 256           253            368 (fails)    253
   ======================== ============== ============== ==============

Every port still receives its requests in cut order. A move lands in its
third cycle, the port's list is read from its head, and a cut request goes
straight to the queue only while the port has nothing in the store or on its
way from it. The new assertion ``a_move_room`` holds that a move never lands
on a full queue, even without a pop in its cycle. The whole bench passes on
the mended RTL in the four-state simulator.

2. Review of the store and the mover
====================================

The overflow store, the mover and this change were reviewed as the plan
was. The cases and their results are rows O1 and after in the review record
(``doc/design_review.rst``).

3. Utilization
==============

The core was frozen at RTL freeze to 58% of the cell and macro area of that
netlist (18,195 um2 of cells and 24,063 um2 of macros), with every flop at
the size of its scan twin. The mended netlist takes 21,544 um2 of cells and
fills 62.62% of that core. The mends of release 1.1 added 6,409 flops
(2,336 um2 as SDFHx1), mostly the store's 128 entries of 33 bits and their
links, and the per-tag timeout, together with the store's read logic. At
58% the 38,260 flops alone would leave 4,235 um2 for all other cells,
against the 7,598 um2 that they take.

Three synthesis attempts were run on the mended RTL, each a synthesis of
its own into a scratch folder with one change to the synthesis script, and
measured as the floorplan stage measures the fill.

.. table:: Synthesis attempts at the 58% target

   ==================================== ======== ========= ======== ================
   Attempt                              Cells    Registers Fill     Estimated slack
   ==================================== ======== ========= ======== ================
   Flow as committed                    106,594  38,260    62.62%   -1,675 ps
   Goal area                            106,490  38,260    62.57%   -1,213 ps
   Goal area, smallest sizes allowed    112,832  38,260    60.78%   -4,518 ps
   As above, constant and equal         109,872  37,423    60.06%   -4,499 ps
   registers removed
   ==================================== ======== ========= ======== ================

The slacks are synthesis's own estimate, before any repair. The smallest
sizes (the ``xp`` cells) are left out of the flow for pin access, and with
them the estimate is four times worse, so repair would take back part of
their area. Registers that synthesis removes cannot be paired by the
sign-off command's RTL check. None of the three reaches 59%, so the target
is missed, and ``flow/pending`` lists it under ``floorplan_utilization``.
Holding the store's entries in a register-file macro was not tried. An
estimate, not a build, of what it would save is about 1,800 um2: the 4,224
entry flops (1,540 um2), their 128 clock gates (34 um2) and a read
multiplexer of 33 bits from 128 entries (about 500 um2), less the macro's
281 um2. The fill would still be near 60%.

4. Layout
=========

The first layout of the mended RTL (run 16a, scripts of de5666e) routed with
no overflow and no router marker, but its clock tree came out three levels
deeper than run 15's (10 to 12 against 7 to 9, 6,346 buffers against
5,568), and the clock check read 61.1 ps of skew at SS against the 60 ps
target. The routed tree had 69.3 ps before the final stage's clock repair.
Its first round took it to 60.7 ps. The second reached 57.9 ps but was
undone, because it left hold 4.2 ps short with the SDC's 8 ps hold
uncertainty, and the hold repair that follows it never got to pad those
paths.

.. code-block:: text

   CTS-0904 Round 1 kept: skew of core_clk 60.7 ps, ... hold slack 0.9 ps
   CTS-0905 Round 2 undone: skew of core_clk 57.9 ps, ... hold slack -4.2 ps
   FAIL  SS  func   insertion 351.5 ps max, 290.4 min (limit 380), skew 61.1 ps (limit 60)

Four rounds in place of two (d084077) changed nothing in the flow, since the
round that no clock wins is the last. The trial behind that commit had
reached 57.4 ps, but it timed the routed database without the flow's free
scan enable, so fewer hold checks judged its rounds. The final stage now judges the clock rounds
with no hold uncertainty and restores it before the hold repair (d01980d).
On the same routed database the second and third rounds then stand, the
hold repair pads the 4.2 ps with 526 more hold cells, and the clock check
reads 58.3 ps at SS.

.. table:: Run 16a and run 16

   ============================ ================== ==================
   Figure                       Run 16a            Run 16
   ============================ ================== ==================
   core_clk insertion SS        351.5 ps           351.4 ps
   core_clk skew SS, TT, FF     61.1, 49.8, 44.1   58.3, 46.8, 42.1
   Setup at SS, timing check    +19.74 ps          +19.69 ps
   Hold at FF, timing check     +2.22 ps           +1.55 ps
   Hold at FF, sign-off         not run            +0.97 ps
   ============================ ================== ==================

The worst hold path at FF in both runs starts at an input port
(``pcie3_cpl_data[79]`` into its receiver's input register in run 16). The
final stage reads the SDC, and with it picks the reference pin of the port
budgets (the register clock pin whose arrival lies nearest the mean), before
its clock repair moves the tree. In run 16 it picked
``u_receive.g_port[3].u_receiver.head_held``, while on the final layout the
pin nearest the mean is ``u_store.u_rotation.entries[705][0]``, which the
views and sign-off use. The hold repair therefore timed the port paths
against another clock edge than sign-off does, which is the likely reason
why they were left at 1.0 to 2.0 ps by sign-off (1.55 ps by the project's
timing check, whose reference pin differs again) and not at the 8 ps
margin. Reading the SDC
again after the clock repair would remove that difference. It was not done
for this release.

.. table:: Run 15 and run 16

   ============================ ================== ==================
   Figure                       Run 15             Run 16
   ============================ ================== ==================
   Cells after synthesis        106,248            106,572
   Flops                        38,257             38,260
   Logic cells after routing    142,616            144,491
   Hold buffers (HB cells)      17,772             21,018
   Cell area, routed            24,977 um2         24,754 um2
   Setup at SS, sign-off        +20.1 ps           +19.7 ps
   Hold at FF, sign-off         +8.1 ps            +1.0 ps
   Shift setup at SS            +664.9 ps          +667.2 ps
   core_clk insertion, skew SS  305.4, 48.5 ps     351.4, 58.3 ps
   Power at SS                  225.4 mW           222.8 mW
   Static IR drop               2.53%, 2.75%       2.50%, 2.74%
   scan_en settling at SS       887.2 ps           1,764.6 ps
   Bench, sign-off runs         62 s               70 s
   ============================ ================== ==================

The deeper tree makes ``scan_en`` slower as well. The flow repairs no setup
on it, and it must now settle 1,764.6 ps before a capture edge at SS, three
``core_clk`` cycles (``make scan-en-budget``). The hold ECO of the final
stage found no endpoint short of hold.

5. Release run
==============

The release run was ``make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release
VIEWS_RUN=16`` in a clone of commit b1d3864 with an empty build folder, so
every stage from synthesis on was built in it. Its final DEF and netlist are
byte-equal to those of a second build of the same scripts. The sign-off
command compared its figures with the record of run 15, all within 2%.

The sign-off command ended in SIGNOFF PASS under the release bars, with 29
checks passed, five not applicable and the record check passed on 19
figures, in 10,327 s. The project's own checks passed beside it, and
``make views-sta`` after it. The console lines are in ``signoff_run16.txt``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 3290 s
   PASS  coverage     3 of 3 items passed, 3318 s
   PASS  mutants      2 of 2 items passed, 10327 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS read_splitter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage is 100% of lines and 99.77% of branches. Mutants caught are 29 of
30 and 18 of 20. Mutant 28 of run 15 is now caught, and 18, 98 and 103
survive. The bench's and the exceptions' figures did not move. A run of
``signoff run --only size,placement,routing,power,slack,constrained
--record`` on the second build was to write run 16's figures into
``runs/signoff.csv``. It was stopped unfinished after 63 minutes, in the
constrained check's audit, with size, placement, routing, power and slack
passed, so the record still holds run 15's figures.

6. Not run or left open
=======================

- The 58% utilization target is missed (section 3), so the block is not
  signed off.
- The port inputs keep only 1.0 to 2.0 ps of hold at FF (section 4). The
  final stage does not read the SDC again after its clock repair.
- ``scan_en`` must settle three ``core_clk`` cycles before a capture edge.
- The bench's runs take 70 s in the sign-off command, over its 40 s guide.
  The cases of this run add 3,214 cycles to the config run and 8,778 to the
  holdoff run, whose new case waits out a whole hold-off.
- Three mutants survive in this draw, although both bars pass: 18, the
  inverted clock on a tag gate of the order queue; 98, the timeout unit's
  match of a sent tag stuck at 1; and 103, the overflow store's write of
  entry 111 enabled without a push. None has a better test yet.
- The hold-buffer recovery and the spare cells of a metal-only ECO are not
  done. Hold buffers rose to 21,018.
- ``make worst-paths`` and ``make hold-cells`` were not run on run 16.
- ``runs/signoff.csv`` still holds run 15's figures (section 5).
