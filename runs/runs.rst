.. ============================================================================
.. runs.rst    Table of the layout runs
.. ============================================================================

=============
Run Records
=============

Every run that decided something is listed below, with the stage it reached
and its figures. Slack is at SS with 5% derates, 25 ps of setup uncertainty
and ideal clocks until the tree is built. Hold, overflow and DRC counts wait
for the clock tree and routing. Each run has a short record in this folder.

.. table:: Runs

   ===== ============================ ========== ======== ========== ====== ========= ===== ============
   Run   Inputs                       Stage      WNS (ps) TNS (ps)   Hold   Overflow  DRC   Area (um2)
   ===== ============================ ========== ======== ========== ====== ========= ===== ============
   1     RTL of 07f8109               synthesis  +2 (est) n/a        n/a    n/a       n/a   39,195.5
   2     RTL of 07f8109, placement    placement  -688.6   n/a        n/a    n/a       n/a   43,284
         without setup repair
   3     RTL of 9f606ef, scripts of   placement  +26.2    0.0        n/a    n/a       n/a   43,644
         d4dc605
   4     first tree, memories on a    clock tree +3.7     0.0        -7.4   n/a       n/a   46,122
         tree of their own
   5     memories on the register     detailed   +49.1    0.0        +0.9   0         882   not read
         tree                         routing
   6     register files clear of the  final      +53.6    0.0        +2.2   0         0     not read
         tracks, chains by leaf
   7     RTL of 0ad3e8c, scripts of   final      +27.6    0.0        +5.6   0         0     44,715
         b8d9a9b
   8     grid at 40% of M6 and M7,    final      +48.7    0.0        +6.8   0         0     45,037
         scripts of 9f5b42e
   9     0.544 um straps at half the  final      +35.2    0.0        +2.7   0         0     44,884
         pitch, scripts of 28ea5eb
   10    BUFx16f at the memory clock  final      +18.9    0.0        +1.9   0         0     44,811
         pins, scripts of 487d8fa
   11    hold repaired to 8 ps on the final      +18.9    0.0        +7.5   0         0     44,815
         extracted layout, scripts of
         6d12e48
   12    RTL of 2df9fd6, hold repair  final      +38.3    0.0        +12.0  0         0     44,997
         on OpenRCX slack and hold
         ECO, scripts of 1cf5cc1
   13    outline frozen, release run, final      +21.9    0.0        +8.0   0         0     44,848
         scripts of 365de6a
   14    release 1.0, views for the   final      +21.9    0.0        +8.0   0         0     44,848
         hand-off, scripts of e6ed937
   15a   RTL of be5ff11, 54 chains,   global     n/a      n/a        n/a    32 edges  n/a   n/a
         scripts of 6574bad           route
   15    pins clear of the context    final      +11.8    0.0        +8.1   0         0     49,041
         files, release 1.1, scripts
         of e98faf2
   16a   RTL of f82dff1, 58% target   final      +12.8    0.0        +8.1   0         0     not read
         restored, scripts of
         de5666e
   16    clock rounds judged without  final      +12.3    0.0        +8.1   0         0     48,817
         hold uncertainty, release
         1.2, scripts of d01980d
   ===== ============================ ========== ======== ========== ====== ========= ===== ============

Area is the cell and macro area: from synthesis for run 1, as placed for
runs 2 and 3, after the tree for run 4, and routed (logic cells and macros,
without taps and fillers) for runs 7 to 16. "est" marks the synthesis tool's
estimate of the layout. From run 4 on, setup slack is the flow's at SS and
hold slack its worst over SS and FF, with propagated clocks; runs 5 to 16
give the figures after routing, and runs 12 to 16 give hold as the repair
read it, with OpenRCX's correction. Sign-off read +1.0 ps of hold at FF on
run 16, at port inputs that the repair timed against another reference pin.
Run 16a failed the clock check on 61.1 ps of skew. Run 15a stopped in its first global
route, before any timing report. DRC is the router's marker count. Runs 4 to
7 are described in `003_clock_tree_and_route.rst`, with the sign-off of run
7, runs 8 and 9 in `004_power_grid.rst`, with the recorded sign-off of
run 8, run 10 in `005_memory_clock_pins.rst`, run 11 in
`006_hold_margin_and_views.rst`, each with its recorded sign-off, runs
12 and 13 in `007_closing_release.rst`, with the release run, run 14,
the release run of 1.0 with the hand-off views, in `008_release_1_0.rst`,
runs 15a and 15, with the three port defects mended and the release run
of 1.1, in `009_port_defects.rst`, and runs 16a and 16, with the mover's
rate mended, the utilization target and the release run of 1.2, in
`010_grant_rate.rst`.
