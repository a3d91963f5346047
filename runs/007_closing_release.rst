.. ============================================================================
.. 007_closing_release.rst    Reset sweeps, hold correlation and release run
.. ============================================================================

=====================================================================
Runs 12 and 13: Reset Sweeps, Hold as Sign-off Reads It, Release Run
=====================================================================

Run 11 passed sign-off, but the flow's hold repair read hold more
optimistically than sign-off, and the reset tests covered only part of what
the requirements ask. Runs 12 and 13 close both. Run 12 carries the RTL
change that the new reset tests called for and the new final stage; it was
stopped in its sign-off when the die outline turned out to follow the
netlist. Run 13 is the release run, made from a clean clone of commit
365de6a with the outline frozen. Slack in this record is sign-off's unless
the flow is named.

1. Reset tests
==============

The reset test (bench run ``reset``) now covers each case of the interface
specification, section 2.3, at the minimum reset lengths of section 2.2:

* ``ref_rst_n`` alone, placed at every ``ref_clk`` edge from two before the
  prescaler toggle changes to three ``core_clk`` cycles after, for both
  toggle levels (26 resets), with reads in flight. After each, the
  configuration is read back in the first cycle, a read is offered, and a
  timeout probe that spans the reset must land between one tick early and
  no tick lost.
* Both resets together, with the synchronizer cleared at each core edge
  from two before the toggle reaches its first stage to four after, for
  both levels (14 resets), in traffic, each followed by a full timeout and a
  ``DROP_COUNT`` check.
* A ``ref_rst_n`` sweep inside the 512-tick hold-off, whose end is checked
  to the tick against the early ticks that the bench's copy of the
  prescaler counts.
* In every bench run, each input port (descriptors, the four completion
  ports, ``egress_ready`` and ``status_ready``) is driven in the cycle that
  starts at the third edge after ``core_rst_n`` rises. Every port output
  must be low in that cycle, no beat may be taken, and the outputs must be
  known from the next cycle on.

``make reset-sweep`` runs the bench from an all-unknown register state in
the four-state simulator, from three random states in two-state mode
(seeds 1, 2 and 3), with a slow reference clock, and the whole reset test in
four states. A copy whose hold-off counter keeps its start state through
the reset must fail, and does::

   PASS  fault_holdoff_start: caught, ERROR [cycle 4683, 3344019] port 0:
         request issued 317.67 ticks after the core reset, inside the hold-off
   reset sweep: 7 runs, 0 failed

1.1 Finding: desc_ready one cycle early
---------------------------------------

The first-cycle check failed in every core reset of the first run::

   ERROR [cycle 52, 37485] first cycle after the core reset: desc_ready 1
   status_valid 0 egress_valid 0 req_valid 0000 cpl_credit 0000
   cpl_active 0000, all must be low

``desc_ready`` followed the reset register, which falls at the third edge
after the rise, so it rose one cycle before every other port output. A
descriptor taken then was handled correctly, since the logic was out of
reset by the edge that took it, but the interface promises otherwise. The
RTL now holds ``desc_ready`` low for one more cycle with a register of the
reset (``rs_desc_intake.sv``, commit 2df9fd6), and the check passes in all
twelve bench runs. This is the only RTL change since the freeze; it adds one
flop.

1.2 Planted faults
------------------

Each new sweep was seen to fail on a fault planted in a scratch copy of the
RTL. All runs are of the extended bench in the four-state simulator.

.. table:: Planted faults

   ====================================== ================ =============================================
   Fault                                  Run              First lines of the failure
   ====================================== ================ =============================================
   Prescaler count not cleared by         ``reset``        hold-off did not end 512 ticks after the core
   ``ref_rst_n``                                           reset: 491.99 ticks seen, expected 497.95 to
                                                           515.01
   Completion beats taken while           ``reset``        port 0: 41 credits held, more than the 40 of
   ``cpl_active`` is low                                   the receiver
   Hold-off counter not cleared by the    ``reset_start``, hold-off did not end 512 ticks after the core
   core reset                             random start     reset: 317.74 ticks seen, expected 484.95 to
                                                           528.58
   Core reset synchronizer of one stage   ``reset_both``   first cycle after the core reset: ...
                                                           cpl_active 1111, all must be low
   Core reset also taken from             reference reset  reply 2006000000000001, expected register 06
   ``ref_rst_n``                          sweep            write 0 status 0 value 00000000
   ====================================== ================ =============================================

The bench as committed before these tests passed with the first two faults.
One fault is not caught: the tick synchronizer cut to one stage only delays
each tick by one core cycle, which no port shows. The timeout probes are
coarse, because the design checks each timeout only every 128 cycles (3.7
ticks at the bench's 0.25 ns reference period); the hold-off check is the
finer one. The bench's reference clock is faster than ``core_clk`` in these
runs, so a toggle pulse can be too short for the synchronizer, which the
bounds allow for and which cannot happen at 10 ns.

The twelve bench runs now take 48 s together in the sign-off command's
bench check, over its guide of 40 s (43 s before), which slows its
gate-level and mutant runs. The random-start and sweep-only tests
(``reset_start``, ``reset_reference``, ``reset_both``) run in ``make
reset-sweep`` only, because the sign-off bench takes twelve runs at most.

2. Hold as sign-off reads it
============================

2.1 Cause
---------

Run 11's flow repaired hold to 8 ps, but sign-off read 4.9 ps at the worst
endpoint and 7.2 to 8.3 ps at the next nineteen. The two differ in their
parasitics and, slightly, in their timer. With sign-off's own SPEF read into
the router's timer on run 11's layout, the worst endpoint read 5.45 ps
against sign-off's 4.91 ps, and with the router's SPEF it read 7.53 ps. The
router's extraction gives short nets 10 to 30% more capacitance than OpenRCX
(0.273 against 0.225 fF on the last data net of the worst path, 0.259
against 0.197 fF on its launching leaf net), which slows the data and reads
as hold slack. Its options ``-context_depth``, ``-cc_model`` and
``-coupling_threshold`` left every one of the twenty slacks unchanged, and
the via resistances were the same in both (17.2, 11.8 and 8.2 ohm a cut).
The corner libraries, the memory derates and the memories' timing views are
the same in both.

2.2 Fix
-------

Before each of its two hold repairs, the final stage writes the layout,
extracts it with OpenRCX in OpenROAD (``flow/extract_rcx.tcl``, the rules
and via resistances that sign-off uses), reads that SPEF, and for each
endpoint within 14 ps adds the router's optimism to the hold uncertainty of
its clock pin. The repair then aims its 8 ps margin at the slack that
sign-off reads. ``make hold-compare`` reads sign-off's twenty worst FF
endpoints beside the router's reading of the final layout, raw and with the
added uncertainty.

In run 11 the flow read nineteen of sign-off's twenty worst endpoints 0.2 to
4.1 ps higher than sign-off did, the most at memory pins.

.. table:: Worst 20 hold endpoints at FF, run 11 (ps)

   ======================================================================== ===== ========
   Endpoint                                                                 Flow  Sign-off
   ======================================================================== ===== ========
   u_receive.g_port[0].u_receiver.u_context.u_macro/wdata_in[26]            7.53  4.91
   u_control.u_splitter.u_order.g_entry[67].fields[30]$_DFF_P_/SI           8.05  7.15
   u_store.g_group[3].g_lane[2].u_bank.access_data[46]$_DFF_P_/SI           8.35  7.45
   u_control.u_splitter.u_order.g_entry[95].fields[37]$_DFF_P_/SI           8.28  7.68
   u_control.u_intake.reply_data[5]$_SDFFE_PP0P_/SI                         8.11  7.87
   u_receive.u_tag_state.g_tag[115].row_cause[3]$_SDFFE_PP0P_/SI            8.56  7.87
   u_control.u_splitter.u_order.g_entry[74].fields[30]$_DFF_P_/SI           8.73  7.90
   u_control.u_splitter.g_queue[1].u_queue.entries[283]$_DFFE_PP_/SI        8.45  7.91
   u_control.u_splitter.g_queue[0].u_queue.entries[244]$_DFFE_PP_/SI        8.46  7.97
   u_control.u_splitter.u_order.g_entry[30].tag_valid$_SDFF_PP0_/SI         8.25  7.98
   u_store.g_group[3].g_lane[3].u_bank.g_macro[0].u_sram.u_macro/addr_in[2] 12.06 8.00
   u_control.u_splitter.u_order.g_entry[5].tag_valid$_SDFF_PP0_/SI          8.56  8.05
   u_control.u_splitter.u_order.g_entry[69].fields[34]$_DFF_P_/SI           8.40  8.07
   u_control.u_splitter.u_order.g_entry[74].fields[32]$_DFF_P_/SI           8.96  8.14
   u_control.u_tag_alloc.generation[91][0]$_SDFFE_PP0P_/SI                  8.55  8.19
   u_store.u_rotation.entries[706][0]$_DFFE_PP_/SI                          8.85  8.19
   u_receive.g_port[0].u_receiver.in_data[61]$_DFF_P_/SI                    9.23  8.25
   u_store.g_group[0].g_lane[2].u_bank.access_data[56]$_DFF_P_/SI           8.18  8.25
   u_control.u_splitter.u_order.g_entry[127].tag_valid$_SDFF_PP0_/SI        8.92  8.26
   u_control.u_splitter.u_order.g_entry[113].fields[13]$_DFF_P_/SI          9.09  8.28
   ======================================================================== ===== ========

In run 13, sign-off's twenty worst endpoints at FF lie between 8.04 and 8.38 ps.
The router's raw reading of them is still up to 1.87 ps higher, but the
reading that the repair used, with the added uncertainty, lies within 0.12 ps
of sign-off's at every one (``make hold-compare`` on the release build).

.. table:: Worst 20 hold endpoints at FF, run 13 (ps)

   ======================================================================== ====== ====== ========
   Endpoint                                                                 Router Repair Sign-off
   ======================================================================== ====== ====== ========
   u_release.u_egress.out_data[531]$_DFFE_PP_/SI                            8.30   8.05   8.04
   u_receive.u_tag_state.g_tag[107].row_ended$_SDFFE_PP0P_/SI               8.34   8.07   8.06
   u_control.u_splitter.g_queue[1].u_queue.entries[79]$_DFFE_PP_/SI         8.86   8.07   8.07
   u_receive.g_port[1].u_receiver.u_context.u_macro/wdata_in[26]            9.90   7.96   8.08
   u_control.u_splitter.g_queue[0].u_queue.entries[89]$_DFFE_PP_/SI         8.52   8.10   8.10
   u_receive.u_tag_state.g_tag[115].row_ended$_SDFFE_PP0P_/SI               8.55   8.11   8.11
   u_control.u_tag_alloc.generation[31][2]$_SDFFE_PP0P_/SI                  8.83   8.13   8.12
   u_control.u_intake.u_skid.out_data[33]$_DFFE_PP_/SI                      8.48   8.14   8.14
   u_control.u_splitter.u_order.g_entry[59].fields[0]$_DFF_P_/SI            8.17   8.15   8.15
   u_control.g_requester[1].u_requester.u_output.skid_data[14]$_DFFE_PP_/SI 8.42   8.16   8.16
   u_control.u_splitter.u_order.g_entry[101].fields[22]$_DFF_P_/SI          8.78   8.21   8.23
   u_control.u_tag_alloc.eligible[3]$_SDFF_PP0_/SI                          8.77   8.24   8.24
   u_receive.g_port[0].u_receiver.held_data[29]$_DFFE_PP_/SI                8.33   8.26   8.25
   u_release.g_lane[0].u_fifo.g_entry[2].entry[69]$_DFF_P_/SI               8.63   8.33   8.30
   u_control.u_splitter.u_order.g_entry[60].fields[37]$_DFF_P_/SI           8.65   8.27   8.30
   u_control.u_timeout.g_deadline[116].value[5]$_DFF_P_/SI                  9.07   8.32   8.33
   u_control.u_splitter.u_order.g_entry[61].fields[20]$_DFF_P_/SI           9.25   8.34   8.34
   u_receive.u_tag_state.g_tag[75].row_ended$_SDFFE_PP0P_/SI                8.54   8.34   8.36
   u_store.g_group[1].g_lane[3].u_bank.access_data[72]$_DFF_P_/SI           10.25  8.39   8.38
   u_store.g_group[1].g_lane[3].u_bank.read_data[12]$_SDFF_PP0_/SI          8.98   8.38   8.38
   ======================================================================== ====== ====== ========

2.3 Hold ECO
------------

In run 12 the first repair found port 0's context write data
(``u_receive.g_port[0].u_receiver.u_context.u_macro/wdata_in[26]``) at
-2.5 ps with OpenRCX's correction and could not mend it: its driver, a full
adder, sits 1.4 um from the memory pin in rows full of cells, and the
repair found no room for a hold cell (``No room was found in the rows for
more hold cells``). Because the worst slack did not move, each round was
undone, with the 2,296 buffers that it had placed for other endpoints. The
final stage now gives each endpoint still below zero after a repair a hold
cell (HB2xp67) in the place of the nearest filler wide enough, and the
router wires the changed nets again. In run 12 that took the endpoint to
+15.6 ps with 132 ps of setup slack left, in 3.7 s of routing and with no
wiring fault, and the next repair round kept its 2,294 buffers. An
OpenROAD timing run of run 12's final layout with OpenRCX parasitics at FF
read +12.02 ps as its worst hold slack, and sign-off's slack check on the
same layout (``--only slack --record``) gave +38.6 ps of setup and +12.0 ps
of hold.

3. Outline
==========

Run 12's own checks failed one: the bump feed points of its grid no longer
equalled the committed copy that sign-off reads. The floorplan sized the
core from the synthesized area each time, so the one-flop RTL change made
the die two sites narrower (334.800 in place of 334.908 um) and moved the
bump lattice, which is centred on the core, by 0.054 um. The outline is
now frozen at the core of RTL freeze, 330.588 x 220.320 um, and the
floorplan stops on a netlist that would need a core more than 1% wider
(commit 365de6a). With it, the grid stage writes the committed feed points
again, byte for byte. Run 12's sign-off was stopped there, and run 13 was
started from a clean clone.

4. Release run
==============

Run 13 was made from a clean clone of commit 365de6a with an empty build
folder:

.. code-block:: text

   git clone <repository> && cd <clone>
   make signoff SIGNOFF_JOBS=4 "SIGNOFF_FLAGS=--release --record"

The flow rebuilt every stage to GDS in 17 min. The sign-off command then
refused the two flags together (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), and was run
again by hand on the same build with the Makefile's command line and
``--release`` alone:

.. code-block:: text

   signoff run signoff/read_splitter.toml --out build/signoff/full -j 4 --release

Its record check compared the run's main figures with ``runs/signoff.csv``
as committed at 365de6a: the slack of run 12, recorded in a run of its own
(``signoff run signoff/read_splitter.toml --only slack --record`` on run 12's
layout, commit 296dfc5), and run 11's other figures. The project's own
checks ran beside the command, as ``make signoff`` runs them, and all
passed. The same ``--only slack --record`` run on run 13's build gave the
slack that is now committed in ``runs/signoff.csv``.

The command ended in ``SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, in about 2 h 50 min (17 min of flow, 2 h 33 min of the sign-off command). Every check's state and the time
at which it ended follow.

.. table:: Checks of run 13's release run

   =========== ===== =======
   Check       State Seconds
   =========== ===== =======
   lock        PASS  0
   design      PASS  155
   bench       PASS  3064
   coverage    PASS  2084
   mutants     PASS  9195
   gatesim     PASS  6033
   size        PASS  126
   equiv       PASS  1015
   rtl         PASS  2857
   structure   PASS  150
   crossings   PASS  581
   frozen      N/A   0
   placement   PASS  137
   macros      PASS  2922
   grid        PASS  222
   routing     PASS  7826
   antenna     N/A   83
   power       PASS  4098
   ir          PASS  5465
   drc         PASS  9045
   lvs         PASS  1782
   corners     PASS  2539
   parasitics  PASS  2529
   slack       PASS  2539
   clocks      PASS  6354
   electrical  PASS  2529
   sdc         PASS  6357
   constrained PASS  6354
   exceptions  PASS  6351
   rebuilt     N/A   0
   levels      N/A   0
   goals       PASS  0
   faults      N/A   0
   record      PASS  0
   =========== ===== =======

Setup and hold at every corner and mode follow, in ps, with the port
outputs' own checks.

.. table:: Slack of run 13 at sign-off (ps)

   ===== ====== ====== ===== ============ ===========
   Mode  Corner Setup  Hold  Output setup Output hold
   ===== ====== ====== ===== ============ ===========
   func  SS     +29.9  +16.6 +85.6        +93.3
   func  TT     +120.9 +11.6 +148.5       +63.5
   func  FF     +167.3 +8.0  +183.5       +43.6
   shift SS     +652.9 +16.6 +2994.0      +93.3
   shift TT     +673.7 +11.6 +3212.5      +63.5
   shift FF     +683.6 +8.0  +3343.4      +43.6
   ===== ====== ====== ===== ============ ===========

.. table:: Figures of run 13's release run

   ============================== ==========================================
   Figure                         Value
   ============================== ==========================================
   Setup slack                    +29.9 ps (func, SS)
   Hold slack                     +8.0 ps (FF, both modes)
   Static IR drop at SS           2.48% VDD, 2.70% VSS (limit 3%)
   DRC                            passed on 157 of 782 windows
   Power                          219.6 mW
   Coverage                       100% of lines, 99.75% of branches
   Mutants caught                 29 of 30 and 19 of 20 caught
   Egress throughput              50.17 bytes a cycle
   Cells after routing            124,036, logic area 20784.2 um2
   ============================== ==========================================

Its console lines are kept in ``signoff_run13.txt``.

5. Hold cells by class
======================

``make hold-cells`` traces each hold buffer of run 13's final layout
forward, through buffers, inverters and logic, to the endpoints that it
delays, and prices it at TT under the activity of sign-off's workload run.
It counts 17,563 buffers: 14,878 delay cells placed by hold repair, 240 hold
buffers later sized to another buffer, and 2,445 port and repair buffers
that hold repair sized to delay cells. The logic cells total 124,036 and
20,784.2 um2, and the design draws 174.9 mW at TT, memories included.

.. table:: Hold buffers of run 13 by the class of endpoint they serve

   ============================ ======= ========== ============= ============= ============== ============ ========== ========
   Class                        Buffers Area (um2) Of logic area Internal (uW) Switching (uW) Leakage (uW) Total (uW) Of power
   ============================ ======= ========== ============= ============= ============== ============ ========== ========
   scan SI, after a leaf change 6781    434.12     2.09%         81.4          52.2           2.64         136.2      0.08%
   scan SI, within one leaf     0       0.00       0.00%         0.0           0.0            0.00         0.0        0.00%
   scan SI, from a scan-in port 151     11.21      0.05%         0.0           0.0            0.07         0.1        0.00%
   macro inputs                 5849    497.15     2.39%         200.1         449.1          1.43         650.7      0.37%
   functional D and enables     3492    250.43     1.20%         502.9         715.4          0.87         1219.2     0.70%
   scan enable                  44      2.57       0.01%         0.0           0.0            0.02         0.0        0.00%
   output ports                 1213    70.74      0.34%         59.2          321.7          0.42         381.4      0.22%
   shared                       33      2.20       0.01%         2.3           5.7            0.01         8.0        0.00%
   total                        17563   1268.42    6.10%         846.0         1544.1         5.46         2395.6     1.37%
   ============================ ======= ========== ============= ============= ============== ============ ========== ========

No hold buffer sits on a scan step inside one clock leaf: every scan
buffer serves a step between flops on different leaf buffers or clock
gates, where the skew between leaves meets a flop-to-flop path of no logic.
Of the memory buffers, 5,042 serve the SRAMs' write data (``wd_in``) and 512
the register files' (``wdata_in``), whose 50 ps hold time in the memories'
typical-only views is longer than the clock-to-output of the flops that
feed them (46 ps at FF on the path of section 2.3).
The buffers take 6.1% of the logic area and 1.4%
of the power; the scan buffers cost area but almost no power, since scan
data toggles only with the functional data. Nothing was changed for them.
These are the candidates for the next area and power work: chain order by
clock leaf, and memory input timing views with their real hold times.

6. Worst paths
==============

``make worst-paths`` takes the worst endpoints from sign-off's own timing
facts of run 13, times each path again in OpenROAD from sign-off's inputs,
and holds every slack to sign-off's within 1 ps. Stages count logic cells,
buffers and hold buffers between launch and capture. It passed for both
``func`` groups. For ``shift`` it failed: one setup endpoint, a clock-gate
enable behind ``pcie2_req_ready`` with 3.6 ns of slack, read 4.1 ps below
sign-off, and the hold session found no path to the five worst shift
endpoints at FF. Sign-off lists the same five endpoints and slacks for
``shift`` at FF as for ``func`` (8.04 to 8.10 ps), so the ``func`` table
stands for both. The cause of the two shift misreadings was not found.

The ten worst setup paths of ``func`` at SS follow.

.. table:: Worst setup paths, func at SS, run 13

   ====  ================================================  ===============================================================  ========  ===============  ============  =======  ==========  ===========  =====================
   rank  start                                             end                                                              slack ps  here-signoff ps  stages l/b/h  wire ps  wire share  distance um  class
   ====  ================================================  ===============================================================  ========  ===============  ============  =======  ==========  ===========  =====================
   1     u_control.u_tag_alloc.eligible[1]$_SDFF_PP0_      u_control.u_tag_alloc.granted_address[42]$_DFFE_PP_/D            29.9      -0.00            10/3/3        12.6     2%          46           grant loop
   2     u_control.u_tag_alloc.eligible[1]$_SDFF_PP0_      u_control.u_tag_alloc.granted_address[45]$_DFFE_PP_/D            30.9      +0.00            10/3/3        11.7     2%          45           grant loop
   3     scan_in[25]                                       u_store.g_group[0].g_lane[0].u_bank.access_data[125]$_DFF_P_/SI  31.3      -0.00            0/0/6         0.3      0%          21           port budget
   4     desc_data[54]                                     u_control.u_intake.u_skid.out_data[54]$_DFFE_PP_/D               32.3      +0.00            1/1/4         1.7      0%          22           port budget
   5     u_receive.g_port[1].u_receiver.u_context.u_macro  u_receive.g_port[1].u_receiver.current_chunk[2]$_DFFE_PP_/D      32.4      +0.00            11/0/1        9.2      2%          67           macro clock-to-output
   6     u_control.u_tag_alloc.eligible[1]$_SDFF_PP0_      u_control.u_tag_alloc.granted_address[40]$_DFFE_PP_/D            32.6      +0.00            10/3/3        11.3     2%          43           grant loop
   7     u_control.u_tag_alloc.eligible[1]$_SDFF_PP0_      u_control.u_tag_alloc.granted_address[43]$_DFFE_PP_/D            33.1      -0.00            10/3/3        12.7     2%          47           grant loop
   8     egress_ready                                      clockgate$_287/ENA                                               35.6      -0.00            2/3/1         10.0     2%          64           port budget
   9     egress_ready                                      clockgate$_269/ENA                                               35.7      -0.00            2/3/1         10.0     2%          60           port budget
   10    egress_ready                                      clockgate$_239/ENA                                               37.1      +0.00            2/3/1         9.9      2%          63           port budget
   ====  ================================================  ===============================================================  ========  ===============  ============  =======  ==========  ===========  =====================

The ten worst hold paths at FF follow.

.. table:: Worst hold paths, func at FF, run 13

   ====  =====================================================================  ========================================================================  ========  ===============  ============  =======  ==========  ===========  ==========================================
   rank  start                                                                  end                                                                       slack ps  here-signoff ps  stages l/b/h  wire ps  wire share  distance um  class
   ====  =====================================================================  ========================================================================  ========  ===============  ============  =======  ==========  ===========  ==========================================
   1     u_release.u_egress.out_data[519]$_DFFE_PP_                             u_release.u_egress.out_data[531]$_DFFE_PP_/SI                             8.0       -0.00            0/0/0         0.1      0%          3            other: capture clock +29 ps against launch
   2     u_receive.u_tag_state.g_tag[121].row_cause[0]$_SDFFE_PP0P_             u_receive.u_tag_state.g_tag[107].row_ended$_SDFFE_PP0P_/SI                8.1       -0.00            0/0/0         0.1      0%          1            other: capture clock +34 ps against launch
   3     u_control.u_splitter.g_queue[0].u_queue.entries[320]$_DFFE_PP_         u_control.u_splitter.g_queue[1].u_queue.entries[79]$_DFFE_PP_/SI          8.1       -0.00            0/0/0         0.2      1%          2            other: capture clock +29 ps against launch
   4     u_control.g_requester[1].u_requester.iss_length[6]$_DFFE_PP_           u_receive.g_port[1].u_receiver.u_context.u_macro/wdata_in[26]             8.1       -0.00            3/0/0         1.5      2%          18           other: capture clock +42 ps against launch
   5     u_control.u_splitter.g_queue[1].u_queue.entries[255]$_DFFE_PP_         u_control.u_splitter.g_queue[0].u_queue.entries[89]$_DFFE_PP_/SI          8.1       -0.00            0/0/0         0.2      1%          2            other: capture clock +30 ps against launch
   6     u_receive.u_tag_state.g_tag[115].row_cause[1]$_SDFFE_PP0P_             u_receive.u_tag_state.g_tag[115].row_ended$_SDFFE_PP0P_/SI                8.1       -0.00            0/0/0         0.4      1%          6            other: capture clock +39 ps against launch
   7     u_control.u_tag_alloc.generation[85][2]$_SDFFE_PP0P_                   u_control.u_tag_alloc.generation[31][2]$_SDFFE_PP0P_/SI                   8.1       -0.00            0/0/0         0.1      0%          1            grant loop
   8     u_control.u_intake.u_skid.skid_data[51]$_DFFE_PP_                      u_control.u_intake.u_skid.out_data[33]$_DFFE_PP_/SI                       8.1       -0.00            0/0/0         0.2      1%          5            other: capture clock +30 ps against launch
   9     u_control.u_splitter.u_order.g_entry[123].fields[37]$_DFF_P_           u_control.u_splitter.u_order.g_entry[59].fields[0]$_DFF_P_/SI             8.1       -0.00            0/0/0         0.2      1%          3            other: capture clock +31 ps against launch
   10    u_control.g_requester[1].u_requester.u_output.skid_data[29]$_DFFE_PP_  u_control.g_requester[1].u_requester.u_output.skid_data[14]$_DFFE_PP_/SI  8.2       -0.00            0/0/0         0.1      0%          2            other: capture clock +30 ps against launch
   ====  =====================================================================  ========================================================================  ========  ===============  ============  =======  ==========  ===========  ==========================================

The worst setup paths of ``shift`` at SS are resets and scan ports with
hundreds of picoseconds in hand.

.. table:: Worst setup paths, shift at SS, run 13

   ====  ==========================  =========================================  ========  ===============  ============  =======  ==========  ===========  ===========
   rank  start                       end                                        slack ps  here-signoff ps  stages l/b/h  wire ps  wire share  distance um  class
   ====  ==========================  =========================================  ========  ===============  ============  =======  ==========  ===========  ===========
   1     core_rst_n                  u_core_reset.stage1$_DFF_P_/D              652.9     +0.00            0/0/1         0.5      1%          12           port budget
   2     ref_rst_n                   u_ref_reset.stage1$_DFF_P_/D               672.3     +0.00            0/1/0         0.0      0%          2            port budget
   3     u_ref_reset.stage2$_DFF_P_  scan_out[44]                               2994.0    +0.00            4/0/4         52.8     7%          393          port budget
   4     scan_in[44]                 u_control.u_prescaler.toggle$_DFFE_PP_/SI  3470.2    +0.00            0/3/0         55.9     5%          361          port budget
   5     pcie2_req_ready             clockgate$_936/ENA                         3618.7    -4.07            2/2/1         6.6      1%          56           port budget
   ====  ==========================  =========================================  ========  ===============  ============  =======  ==========  ===========  ===========

What limits each class, and what would be tried next for a faster grade:

* Grant loop. The tag allocator's pick from ``eligible`` to
  ``granted_address`` takes ten logic levels and leaves 30 ps; the pick
  could be split over two cycles, or the next round-robin pointer computed
  a cycle ahead.
* Port budgets. ``egress_ready`` and ``desc_data`` reach clock-gate enables
  and skid registers after 285 ps of input delay. Registering
  ``egress_ready`` before the gates, or a smaller budget agreed with the
  chip, would gain most. ``scan_in`` steps are hold-padded and would gain
  from a budget of their own.
* Memory clock-to-output. The context file's read data reaches the
  receiver's chunk register after the memory's 240 ps clock-to-output and
  eleven logic levels. A register on the read data would move the logic to
  the next cycle.
* Wire across the macro field. No path of either table is limited by wire:
  it takes 2% of the delay at most, and no start lies more than 67 um from
  its end.
* Hold. Every worst hold path is a scan step or a short path whose capture
  clock arrives 29 to 42 ps after its launch clock, padded to the 8 ps
  margin. Chains ordered by clock leaf would remove most of the scan steps'
  padding.

7. Surviving mutants
====================

Two mutants survive in every draw since run 8, and both draws still pass
their bars. By reasoning, not proof, no testbench at the ports can catch
either.

* An inverted clock on the tag gate of entry 93 of the splitter's order
  queue writes the entry's tag half a cycle early. A stored tag is read only
  as the entry behind the head, a grant to that entry in the same cycle is
  bypassed, and a push never writes it while more than one entry is stored
  (``rtl/rs_order_queue.sv``).
* The term ``beat_valid && !beat_sop`` of port 0's word-slot select stuck at
  1 acts only in idle cycles after a completion with fewer beats than its
  Length needs. Its extra word writes stay in the buffer of that
  completion's tag, whose read ends with ``MALFORMED`` and error-flagged
  beats (interface specification, sections 5, 7.2 and 8), and the tag is in
  quarantine long after the writes end (section 7.4). They can delay a
  bank's release read, whose cycle is not specified (section 9). A directed
  case of such completions on port 0, run outside the repository, gave
  output traces equal to the design's in every cycle. The RTL assertion
  ``a_write_before_end`` of ``rs_receive.sv`` fails on it at once, but the
  mutant runs leave assertions out. Only a gap or a ``sop`` beat inside a
  completion would show the mutant at the ports, and the interface forbids
  both (section 2.5).

A third mutant, the clear value of port 1's ``held_load`` inverted, is set
aside by the command's rule without proof.
