.. ============================================================================
.. 006_hold_margin_and_views.rst    Hold margin and hand-off views
.. ============================================================================

=============================================
Run 11: Hold Margin and Hand-off Views
=============================================

Run 10 passed sign-off with 1.1 ps of hold slack at FF, which leaves almost
nothing for the chip's flat timing, where the clock comes through the
chip's own tree. Run 11 keeps the RTL of commit 0ad3e8c and every setting of
run 10 but one: the timing ECO on the extracted layout repairs hold to a
margin of 8 ps in place of 0 (``routed_hold_margin`` in
``flow/settings.tcl``). Its scripts are those of commit 6d12e48. The same
run is the first to write the hand-off views (``make views``) and to check
them (``make views-check``). Slack in this record is the flow's own, at SS
for setup and FF for hold, unless sign-off is named.

1. Hold repair
==============

The stages up to the routed tree repair are those of run 10 and gave the
same layout. The timing ECO then found 57 endpoints below the margin and
added 57 hold buffers in its first round, which it kept; its second and
third rounds added one buffer each and were undone, since they gained
nothing. The flow's hold slack rose from +1.9 to +7.5 ps and its setup
slack stayed at +18.9 ps.

At sign-off the hold slack at FF rose from +1.1 to +4.9 ps. The worst hold
endpoint is now the write data of port 0's context file, which run 10 had
at 4.9 ps already: the flow's extraction, which prices most nets quickly,
read it above the margin. Setup at sign-off is unchanged at +22.3 ps.

.. table:: Run 11 against run 10

   ================================== ================ ================
   Figure                             Run 10           Run 11
   ================================== ================ ================
   Setup slack, flow (ps)             +18.9            +18.9
   Hold slack, flow (ps)              +1.9             +7.5
   Setup slack, sign-off (ps)         +22.3            +22.3
   Hold slack, sign-off, FF (ps)      +1.1             +4.9
   Hold slack, sign-off, TT (ps)      +7.2             +11.8
   Hold slack, sign-off, SS (ps)      +16.8            +19.6
   Router markers                     0                0
   Logic cells, of them hold buffers  121,916, 15,904  121,973, 15,961
   Logic cell area (um2)              20,748.0         20,751.3
   Utilization, routed                61.5%            61.5%
   SLVT share of logic cells          7.3%             7.3%
   core_clk insertion, skew at SS     317.2, 55.7 ps   317.2, 55.7 ps
   ================================== ================ ================

2. Hand-off views
=================

``flow/views.tcl`` writes the LEF abstract and one Liberty view for each
of SS, TT and FF, each in a router session of its own with only that
corner's cell libraries loaded. The timing views model the ``func`` mode
from its constraints without the input driving cell. ``make views`` copies
the final netlist, SPEF, GDS and both SDC files beside them. The four
sessions took 78 s together.

``make views-check`` (``flow/check_views.py``) reads the views against the
final netlist and DEF. On run 11:

.. code-block:: text

   LEF      read_splitter 334.908 x 224.64 um, 1939 signal pins, power VDD, ground VSS
   netlist  1939 ports; inputs connected to nothing, not timed: desc_data[121], desc_data[122], desc_data[123]
   Liberty FF read_splitter_FF: 1939 pins, 1230 clock-to-output arcs, median 249.5 ps, 703 setup and 701 hold checks
   Liberty TT read_splitter_TT: 1939 pins, 1230 clock-to-output arcs, median 301.7 ps, 703 setup and 701 hold checks
   Liberty SS read_splitter_SS: 1939 pins, 1230 clock-to-output arcs, median 397.7 ps, 703 setup and 701 hold checks
   PASS  views: 0 failures

It fails on a set in which the SS view stands for the FF view and a pin of
the TT view is renamed, as it must. The router warns that the timing views
leave out path exceptions with ``-through`` or ``-to``; the integration
notes list this and the other limits of the views.

3. Recorded sign-off
====================

Run 11 had a whole ``signoff run`` in both modes, flat, made by ``make
signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` from commit 6d12e48. It
ended in SIGNOFF PASS: 28 checks passed and six do not apply (frozen,
antenna, rebuilt, levels, faults and record). The project's own checks,
the views check among them, ran first and all passed. The whole command
took 3 h 15 min, of which the sign-off command took 2 h 35 min. Its figures
are in ``signoff.csv`` and its console output is kept in
``signoff_run11.txt``.

.. table:: Figures of run 11's whole sign-off run

   ============================== ==========================================
   Figure                         Value
   ============================== ==========================================
   Setup slack                    +22.3 ps (func, SS)
   Hold slack                     +4.9 ps (FF, both modes)
   Static IR drop at SS           2.47% on VDD, 2.70% on VSS (limit 3%)
   DRC                            passed on 157 of the die's 782 windows
   Power                          219.7 mW
   Coverage                       100% of lines, 99.75% of branches
   Mutants caught                 29 of 30 (all), 19 of 20 (control)
   Egress throughput              50.17 bytes a cycle
   ============================== ==========================================

The surviving mutants are again numbers 18 and 106, whose reasons are
given in the README.
