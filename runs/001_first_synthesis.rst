.. ============================================================================
.. 001_first_synthesis.rst    First synthesis at full size
.. ============================================================================

====================================
Run 1: First Synthesis at Full Size
====================================

The first synthesis of the whole RTL (commit 07f8109) decides the bank count
and the size of the outline. It ran at the SS corner with LVT first, SLVT
allowed and every flop mapped to a cell with a scan twin.

.. table:: Synthesis figures

   ========================== ============ ====================
   Figure                     Plan         Run 1
   ========================== ============ ====================
   Cells                      80,000       90,651
   Registers                  not planned  31,756
   Cell and macro area (um2)  37,000       39,195.5
   Macro area (um2)           24,063       24,063
   SLVT cells                 28% at most  2.5%
   Estimated slack at 714 ps  0            +2 ps
   ========================== ============ ====================

The count is 13% over the plan, mostly in the release order queue (8,201
flops in the splitter, 128 entries of 58 bits) and the lane buffers of the
release unit. It is below the 110,000 cells that a flat sign-off run fits on
this machine, so ``BANKS`` stays 16, as the specification requires (review
case R8). The outline follows the measured area at 58% utilization.

The register count sets the scan chains: 31,756 flops in chains of at most
800, with about 10% to spare, need 44 chains for ``core_clk`` and one for the
11 ``ref_clk`` flops, so the block has 45 scan ports.

The estimate leaves 184 high-fanout nets unbuffered, which layout repairs, so
its slack is not a layout figure. Run 3 gives the placed figure.
