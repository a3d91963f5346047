.. ============================================================================
.. 005_memory_clock_pins.rst    Memory clock buffers for the skew limit
.. ============================================================================

=================================================
Run 10: Memory Clock Buffers for the Skew Limit
=================================================

Run 9 missed the core_clk skew limit of 60 ps at SS by 0.1 ps. Run 10
changes one setting, the buffer that drives each memory clock pin, and keeps
the RTL of commit 0ad3e8c and the power grid of run 9. Its scripts are those
of commit 487d8fa. Slack in this record is the flow's own, at SS for setup
and FF for hold, unless sign-off is named; clock figures are from the clock
check (``make clock-check``).

1. Where the skew came from
===========================

The clock check of run 9 put the latest sinks at the memories and the
earliest at the registers of the descriptor intake. The latest 22 of the
tree's 31,868 sinks were memory clock pins, up to 320.0 ps at SS, while no
register was later than 312.5 ps.

Each memory clock pin hangs on the register tree through a buffer of its own
beside the pin, fed from the input net of the nearest ungated leaf buffer.
A memory clock pin takes about 25 fF. Behind a BUFx8 the buffer alone took
40.6 ps at SS with an output slew of 43 ps, against about 30 ps for a leaf
buffer and its registers. The lines below are from a timing report of run 9
at SS, on the clock path of port 3's context file:

.. code-block:: text

     4   11.0   37.4   35.9  272.6 ^ clkbuf_8_66__f_core_clk/Y (BUFx4_ASAP7_75t_SL)
                39.7    4.8  277.5 ^ memory_clock_buffer_11/A (BUFx8_ASAP7_75t_SL)
     1   25.1   42.9   40.6  318.1 ^ memory_clock_buffer_11/Y (BUFx8_ASAP7_75t_SL)
                32.4    1.9  320.0 ^ u_receive.g_port[3].u_receiver.u_context.u_macro/rclk

The check's skew is the latest late arrival less the earliest early
arrival, with no credit for a shared path. At one corner the two arrivals of
a pin still differ, because the cell libraries give each input pin a range
of capacitance and the early arrival takes the lower end. At SS this counts
about 15 ps into the skew: the spread of the late arrivals alone was 45.4 ps
in run 9.

2. Fix
======

Run 10 drives each memory clock pin from a BUFx16f (``memory_clock_buffer``
in ``flow/settings.tcl``). Its input takes 2.3 fF in place of 0.85 fF, on a
net that carries about 11 fF. At SS the memory clock pins now arrive up to
9.6 ps earlier than in run 9 (one of the 28 is 0.1 ps later), and the
routed repair of the tree keeps both its rounds. The latest register and
the latest memory pin stand at 317.2 and 317.1 ps, the earliest register at
261.5 ps, and the late arrivals alone spread over 41.5 ps.

.. table:: Clock check, run 9 against run 10

   ====== ====== ===================== =====================
   Corner Mode   Run 9 skew, insertion Run 10 skew, insertion
   ====== ====== ===================== =====================
   SS     func   60.1 ps, 320.0 ps     55.7 ps, 317.2 ps
   TT     func   46.7 ps, 251.3 ps     44.5 ps, 250.6 ps
   FF     func   39.1 ps, 214.8 ps     40.4 ps, 216.0 ps
   SS     shift  60.1 ps, 320.0 ps     55.7 ps, 317.2 ps
   TT     shift  46.7 ps, 251.3 ps     44.5 ps, 250.6 ps
   FF     shift  39.1 ps, 214.8 ps     40.4 ps, 216.0 ps
   ====== ====== ===================== =====================

The layout figures of the two runs are given below.

.. table:: Run 10 against run 9

   ================================== ================ ================
   Figure                             Run 9            Run 10
   ================================== ================ ================
   Skew after routing, flow's count   65.5 ps          60.5 ps
   Skew after the routed repair       59.5 ps (1 of 2  55.6 ps (2 of 2
                                      rounds kept)     rounds kept)
   Setup slack, flow (ps)             +35.2            +18.9
   Hold slack, flow (ps)              +2.7             +1.9
   Setup slack, sign-off (ps)         +39.8            +22.3
   Hold slack, sign-off (ps)          +1.1             +1.1
   Router markers                     0                0
   Global routing overflow            0                0
   Logic cells, of them hold buffers  122,051, 16,037  121,916, 15,904
   Logic cell area (um2)              20,820.8         20,748.0
   Utilization, routed                61.6%            61.5%
   SLVT share of logic cells          10.3%            7.3%
   ================================== ================ ================

Setup slack fell because the memories now capture earlier. The worst path
at sign-off runs from a requester's issue length to the write data of port
3's context file, through the hold buffers that the memories' 50 ps hold
time calls for.

3. Recorded sign-off
====================

Run 10 had a whole ``signoff run`` in both modes, flat, made by ``make
signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``. It ended in SIGNOFF PASS:
28 checks passed and six do not apply (frozen, antenna, rebuilt, levels,
faults and record). The project's own checks ran first and all passed. The
run took 3 h 20 min, and its figures are in ``signoff.csv``. The console
output is kept in ``signoff_run10.txt``.

.. table:: Figures of run 10's whole sign-off run

   ============================== ==========================================
   Figure                         Value
   ============================== ==========================================
   Setup slack                    +22.3 ps (func, SS)
   Hold slack                     +1.1 ps (FF)
   Static IR drop at SS           2.47% on VDD, 2.70% on VSS (limit 3%)
   DRC                            passed on 157 of the die's 782 windows
   Power                          219.7 mW
   Coverage                       100% of lines, 99.75% of branches
   Mutants caught                 29 of 30 (all), 19 of 20 (control)
   Egress throughput              50.17 bytes a cycle
   ============================== ==========================================

The two surviving mutants are those of run 8, numbers 18 and 106. The
reasons why no testbench at the ports catches them are given in the README.
Hold slack at FF is 1.1 ps, so little margin is left for flat timing at
the top level.
