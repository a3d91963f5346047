.. ============================================================================
.. 009_port_defects.rst    Three port defects mended, release run of 1.1
.. ============================================================================

============================================================
Run 15: Three Port Defects Mended and the Release Run of 1.1
============================================================

Three defects were found at the ports of release 1.0 by driving them against
the interface specification. Each needed an RTL change, so the block was
synthesized and laid out again. The same run adds the CI gates on the final
layout and the report of the scan enable's settling time. Run 15 is the
layout of commit e98faf2, and its release run is described in
section 5.

1. Defects and tests
====================

Each defect has a test in the project's bench that fails on the RTL of
commit 15c6d3b and passes on the mended RTL (commit 21840f1 adds them).

.. table:: Defects, causes and tests

   ============================ ============================== ==============================
   Defect (interface section)   Cause and mend                 Test and its failure on 1.0
   ============================ ============================== ==============================
   Cutting stops at the fifth   Each port queue held 4         holdoff run: no reply to the
   queued request of one port   requests and the cut step      HOLDOFF read or write within
   (6.1, 2.4, 9)                waited while the target        100 cycles, behind five
                                port's queue was full. A cut   512-byte reads cut in the
                                request that finds its queue   hold-off. config run: 9, 9,
                                full, or its port with         0 and 9 requests issued with
                                requests already waiting, now  port 2 not ready, and 6, 1,
                                goes to an overflow store with 5 and 6 with port 1 limited
                                an entry for each release      to one tag, of 32 each
                                order queue index, and a mover
                                refills the queue (commit
                                be5ff11)
   Quarantine takes the         The two quarantine times were  timeout run (8-bit tags):
   TIMEOUT in force, not the    written from the TIMEOUT in    index 127 granted 10.81 ticks
   request's (3.2, 7.4)         force at that moment. Each tag after the header of a request
                                now keeps the TIMEOUT of its   with TIMEOUT 8, and the reuse
                                send (commit 433050d). The     leaves the egress with the
                                reference assertion now checks late completion's data. reset
                                every tag against its own      run (10-bit tags): the same
                                TIMEOUT                        at the sixth reuse
   Extra DWs of a completion    The words to write were        errors run: egress beat 0 of
   are written over the slot    counted from the Length, not   the read has 64 bytes that
   (7.2)                        from the bytes taken, and      differ from host memory, and
                                wrapped onto the slot's first  ``a_write_bound`` fails
                                chunk (commit 0a760ba)
   ============================ ============================== ==============================

The reference model's quarantine check now also holds a tag for its
request's own TIMEOUT. With it, the existing case of a poisoned completion
followed by a timeout also fails on 1.0, from the same defect. The time
limits of the new tests are loose (100 cycles against 13 seen for the reply,
1,500 against 134 for the cut). The 10-bit quarantine case uses TIMEOUT 30
and not the 255-to-1 example, because the reset run's tick is 35 cycles.
The variant of the third defect where the request does not end at the
slot's end writes chunks that are never read out, so only the assertion
sees it.

2. Size and scan
================

The overflow store and the TIMEOUT of each tag add 6,406 flops, so the 45
chains of 1.0 would have held 850 flops each, over the 800 limit. The chain
count is now 54, with 721 or 722 flops on each ``core_clk`` chain. The
outline stays frozen, as the locked die area requires. The floorplan and its
check held the netlist to 58 +- 1% of the core, which a larger netlist can no
longer meet in the same outline. They now hold the frozen outline and at most
65% of it.

.. table:: Size before and after

   ============================ ================== ==================
   Figure                       1.0 (run 14)       1.1 (run 15)
   ============================ ================== ==================
   Cells after synthesis        92,674             106,248
   Flops                        31,851             38,257
   Scan chains                  45, 11 to 724      54, 11 to 722
   Core filled at floorplan     57.98%             62.60%
   Logic cells after routing    124,036            142,616
   Hold buffers                 17,563             17,772
   Clock gates                  1,679              2,237
   Cell area, routed            20,784 um2         24,977 um2
   ============================ ================== ==================

3. Layout
=========

The first layout of the new netlist (run 15a) stopped at global routing with
32 gcell edges short of tracks, all in one column at x = 250.2 to 250.8 um,
beside the east edge of port 2's context register file. The pin placer had
put twelve of port 2's request data pins at the east end of the port's span,
under the file, and their wires had to leave sideways through the 2.16 um
margin below it. The pins of each port now stay clear of the ground under
its context file (commit 6e1a70a), and the second layout routed with
no overflow and no router marker. The hold ECO of the final stage found no
endpoint short of hold in this layout.

.. table:: Layout before and after

   ============================ ================== ==================
   Figure                       Run 14             Run 15
   ============================ ================== ==================
   Setup at SS, sign-off        +29.9 ps           +20.1 ps
   Hold at FF, sign-off         +8.0 ps            +8.1 ps
   Shift setup at SS            +652.9 ps          +664.9 ps
   core_clk insertion, skew SS  336.2, 56.0 ps     305.4, 48.5 ps
   Power at SS                  219.6 mW           225.4 mW
   Static IR drop               2.48%, 2.70%       2.53%, 2.75%
   Bench, sign-off runs         46 s               62 s
   ============================ ================== ==================

The worst setup path at SS runs from a port's overflow count through the
mover's round-robin pick and the 128-entry read of the overflow store into
the lookup registers. The bench's throughput figures did not move (50.17
bytes a cycle in the sustained run). Its runs are about 1.5 times slower in
the simulator on the mended RTL with the same cycle counts, and the new
cases add about 12,000 cycles.

4. CI gates and the scan enable
===============================

CI now fails on a router marker or wiring fault in the final layout
(``route-check``) and on negative setup at SS or hold at FF of the final
layout in either mode, timed on the OpenRCX parasitics (``timing-check``),
unless ``flow/pending`` lists it, and it runs the coverage check. On run 15
``timing-check`` read +20.09 ps of setup at SS and +8.07 ps of hold at FF in
``func``, and +664.86 and +8.07 ps in ``shift``, the same as sign-off. The
stage check now judges inputs without an input delay beside the two reset
pins.

``make scan-en-budget`` found that ``scan_en`` reaches its SE pins up to
719.3 ps after its port at SS, so it must be stable 887.2 ps before a
capture edge, two ``core_clk`` cycles at 1.4 GHz. The 360 ps port budget
that the integration notes gave for it was never timed, because every mode
holds ``scan_en`` constant. The notes now give the arrivals and the
settling time.

5. Release run
==============

The release run was ``make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release
VIEWS_RUN=15`` in a clone of commit 487752c. That clone built its layout
stages at commit e98faf2 into an empty build folder, and 487752c adds only
the tests, the release number and the record, so no stage was built again.
The figures had been recorded before by ``signoff run --only
bench,size,placement,routing,power,slack,exceptions,constrained --record``
on another build of the same scripts, whose final DEF and netlist are
byte-equal to the clone's. All eight checks passed there.

The sign-off command ended in SIGNOFF PASS under the release bars, with 29
checks passed, five not applicable and the record check passed on 19
figures, in 11,418 s. The project's own checks passed beside it. The
console lines are in ``signoff_run15.txt``.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 3873 s
   PASS  mutants      2 of 2 items passed, 9758 s
   PASS  ir           2 of 2 items passed, 10260 s
   PASS  routing      6 of 6 items passed, 11418 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS read_splitter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage is 100% of lines and 99.77% of branches (428 of 429). Mutants
caught are 28 of 30 and 18 of 20. The survivors are listed in section 6.
The drop is 2.53% on VDD and 2.75% on VSS at 225.4 mW.

6. Not run or left open
=======================

- The bench's runs take 62 s in the sign-off command, over its 40 s
  guide; the mended splitter alone made them about 1.5 times slower.
- The hold-buffer recovery and spare cells of a metal-only ECO are not
  done.
- Four mutants survive in this draw, although both bars pass:

  - 18 (all): the inverted clock on a tag gate of the order queue, as in
    run 13's record.
  - 28 (all): ``timeout_hit`` of tag 114 inverted in the slot state.
  - 98 (control): the timeout unit's match of a sent tag stuck at 1.
  - 103 (control): the overflow store's write of entry 111 enabled
    without a push. It would overwrite the oldest held request while
    that request waits in the overflow store with all 128 held, which no
    test makes at index 111.

  None has a better test yet. Mutant 107 of 1.0 is now caught.
- The one-stage tick synchronizer cut is still caught by no test.
- ``make worst-paths`` and ``make hold-cells`` were not run on this layout.
