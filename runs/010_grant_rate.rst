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
