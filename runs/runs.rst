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
   ===== ============================ ========== ======== ========== ====== ========= ===== ============

Area is the cell and macro area: from synthesis for run 1, and as placed for
runs 2 and 3. "est" marks the synthesis tool's estimate of the layout.
