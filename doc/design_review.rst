.. ============================================================================
.. design_review.rst    Faults found in the plan and their fixes
.. ============================================================================

=====================
Design Review Record
=====================

The plan was reviewed against the requirements by reviewers who had no part
in it, working concrete cases through it. The table below lists every fault
that was shown, with its failing case, severity, fix and the test or run that
covers it. Cases R1 to R10 come from the first review of the plan, S1 to S5
from a second reading of the plan, P1 to P4 from the project's own
reading while writing the specification, C1 to C3 from the closing of
the routed block (run 12), and O1 to O5 from the review of the overflow
store and its mover, which release 1.1 added to the splitter (run 16).

1. Faults and fixes
===================

.. list-table:: Review cases
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tags return one every 8 to 11 cycles when the pool is empty, so a
       no-starvation window in cycles fires in a legal run.
     - serious
     - The bound counts grants: at most 3 to other ports, window 6 grants,
       with a cover of the same name.
     - assertion and cover in ``rs_tag_alloc``; bench runs ``workload`` and
       ``backpressure``
   * - R2
     - A straddling word with a one-cycle input gap is written 10 or 11
       cycles after its beat; the crossbar stage was not counted.
     - serious
     - Beats of a completion arrive in consecutive cycles (interface rule);
       the count includes the next-beat wait and the crossbar register.
     - write-bound and consecutive-beat assertions in ``rs_receiver``;
       bench runs ``workload`` and ``alignment``
   * - R3
     - A 3-bit generation wraps after 8 grants, so a late completion after a
       timeout or a core reset lands in a new read's slot.
     - serious
     - Quarantine after an ending with bytes remaining; no request for 512
       ticks after a core reset, completions dropped and counted.
     - bench runs ``timeout`` and ``reset``
   * - R4
     - Odd lengths never satisfy "byte count equals payload"; a dropped
       middle completion lets stale data pass; error completions carry no
       payload.
     - serious
     - Remaining byte count per tag, checked against Byte Count and lower
       address; mismatch and bad status end the slot with an error.
     - bench runs ``alignment`` and ``errors``
   * - R5
     - A core reset alone loses or doubles the completion credits.
     - serious
     - ``pcieN_cpl_active`` is low in reset, the controller's count is then
       zero, and the receiver returns its full 40 credits after it rises.
     - bench run ``reset`` with a credit-checking port model
   * - R6
     - A 7-bit index with a 3-bit generation sends Tag[9:8] = 00b in a quarter
       of grants.
     - serious
     - Tag = 256 + 128 x generation + index, generation modulo 6; an 8-bit tag
       mode.
     - header assertion in the bench, runs ``workload`` and ``config``
   * - R7
     - Striping restarted at each read sends every aligned 512-byte read to
       port 0.
     - serious
     - One port pointer carried across reads.
     - bench run ``small_reads``
   * - R8
     - The sizing rule could select 8 banks, below the needed rate.
     - serious
     - ``BANKS`` stays 16; 8 only if 16 cannot be signed off.
     - cell count of the first synthesis in the run records
   * - R9
     - Rotated macros have no pin access and the columns did not fit above
       the south strip.
     - serious
     - Upright macros in mirrored pairs facing channels, two rows of two
       pairs per column above a full-width south strip.
     - floorplan check in CI and a clean global route
   * - R10
     - The grant budget left out uncertainty and the scan flop's clock to
       output.
     - minor
     - About 540 ps of grant logic, with bank-has-free-tag and port
       eligibility registered.
     - placed timing of the grant path at SS, in the run records
   * - S1
     - Port 0 alone with tag limit 1; read A cut into A0 and A1; ports 1 to 3
       then take all 128 tags for a 2 MB read B; A1 never gets a tag and
       in-order release hangs.
     - serious
     - The release order queue holds exactly 128 requests from cutting until
       read-out, and cutting stops when it is full, so the oldest held
       request can always obtain a tag.
     - bench run ``config``
   * - S2
     - A completion with EP set passes every check and poisoned data leaves as
       good.
     - serious
     - EP is checked; the slot counts on and ends with cause ``POISONED``.
     - bench run ``errors``
   * - S3
     - Reads below 4 GB are sent as 4-DW requests with a zero upper address.
     - serious
     - 3-DW format when address[63:32] is zero; the host model rejects the
       wrong format.
     - header assertion in the bench, run ``alignment``
   * - S4
     - A port disabled while its queue holds requests strands them, and
       in-order release blocks.
     - serious
     - Enables steer only later reads; queued requests are still granted and
       issued.
     - bench run ``config``
   * - S5
     - With a long timeout, a completion issued before a core reset arrives
       after a hold-off of one default timeout and matches a new read.
     - serious
     - The hold-off after every core reset, with or without a reference
       reset, lasts 512 ticks, longer than the host bound at the longest
       programmable timeout (511 ticks).
     - bench run ``reset``
   * - P1
     - A host that splits a completion off a 64-byte boundary puts two
       rotations in one chunk, and the released data is wrong.
     - serious
     - A completion that leaves bytes remaining must end on a 64-byte
       boundary; otherwise the slot ends with ``MALFORMED``.
     - bench run ``errors``
   * - P2
     - A slot marked ended at the header stage can be read out before the
       words of the completion ahead of it are written.
     - serious
     - A slot ends only after its last accepted word has reached the SRAM.
     - receiver pipeline model; bench run ``workload``
   * - P3
     - The hold-off after the power-up reset keeps every run idle for 512 us.
     - minor
     - Software that knows no request is outstanding may end the hold-off by
       writing ``HOLDOFF``.
     - bench run ``reset`` (real hold-off) and all other runs (early end)
   * - P4
     - A configuration packet taken at the intake while earlier reads wait to
       be cut would change their request size and ports.
     - serious
     - A configuration packet waits until every earlier read has been cut.
     - bench run ``config``
   * - C1
     - ``desc_ready`` rose in the cycle that starts at the third edge after
       ``core_rst_n`` rises, one cycle before every other port output and
       against the reset behaviour of the interface (section 2.3). A
       descriptor taken then was handled correctly.
     - minor
     - ``desc_ready`` is held low for one more cycle by a register of the
       reset, so it first rises at the fourth edge.
     - first-cycle check of every bench run
   * - C2
     - The resets were tested alone and together only for ``core_rst_n``
       across the tick transfer, and never from a random register state.
     - serious
     - ``ref_rst_n`` alone and both resets at minimum length in each cycle
       of the tick transfer, an access on every input port in the first
       cycle after each core reset, and starts from random and unknown
       register states.
     - bench run ``reset``; ``make reset-sweep``
   * - C3
     - The layout's hold repair read hold up to 3.7 ps (5.4 ps at a memory
       address pin) more optimistically than sign-off, because the router's
       extraction gives short nets more capacitance than OpenRCX. The 8 ps
       margin left 4.9 ps at sign-off in run 11.
     - serious
     - The final stage extracts with OpenRCX before each hold repair and adds
       each endpoint's difference to the hold uncertainty of its clock pin.
     - final stage of run 12 and its sign-off
   * - O1
     - A port whose requests wait in the overflow store gets one request
       into its queue every three cycles, because the mover lets a port have
       one move in flight. With ports 0 and 1 and 128 requests held, the 128
       headers take 177 cycles after the outputs are released, and 368 with
       port 0 alone, against one grant a cycle.
     - serious
     - A port is picked while its queue count plus its moves in flight is
       below the queue depth (commit f82dff1): 126 and 253 cycles.
     - bench run ``config``, case ``grants_back_to_back``; assertion
       ``a_move_room``; run 16
   * - O2
     - No bench run moved a request whose rebuilt address needs the carry
       above bit 21. With the carry taken out of the rebuilt address, all 12
       runs still passed, while a read across the 4 GB line then issued
       ``0x00000000FFC00200`` for ``0x0000000100000200``.
     - minor
     - The RTL is correct. A bench case moves the requests of reads across
       a 4 MB line, the 4 GB line and the top of the address space through
       the store, at every request size.
     - bench run ``config``, case ``rebuilt_address_carry``
   * - O3
     - No bench run cut a request while its port's list in the store was
       empty and a move of that port was still in flight. Without the
       in-flight terms in the store's busy condition, all 12 runs still
       passed, while a stress case pushed port 2's index 54 before 50.
     - minor
     - The RTL is correct. A bench case holds the request outputs of the
       even and the odd ports in turn, 16 to 32 cycles at a time, while a
       read of 256 requests is cut.
     - bench run ``config``, case ``cut_behind_last_move``
   * - O4
     - A ``HOLDOFF`` write sent after a core reset behind a read of 129
       requests of 512 bytes was answered only when the hold-off ended by
       itself, 7,311 cycles later, because cutting stops at 128 held and the
       packet waits for the cut. Interface section 2.4 did not say so.
     - minor
     - Interface section 2.4 states that such a packet is answered after the
       hold-off, and that a ``HOLDOFF`` write to end it early must come
       ahead of such reads.
     - bench run ``holdoff``, case ``holdoff_write_behind_held_read``
   * - O5
     - The store's 5,120 flops and 256 clock gates take 1,933 um2, and the
       netlist fills 62.62% of the core frozen at RTL freeze, against the
       58% target.
     - serious
     - None meets the target. Three synthesis attempts reached at best
       60.06%. Reading the length, first-request flag and address bits 8 to
       6 from the release order queue entry of the same index would save
       1,792 flops (0.9 points) and was not built. The miss is listed.
     - floorplan check; ``runs/010_grant_rate.rst``, section 3

2. Cases without a fault
========================

The review of the overflow store and the mover also worked the cases below,
by reasoning and by simulation of the 12 bench runs and of stress cases with
a scoreboard of every queue push. The stress cases and the scoreboard are not
part of the bench. None of them showed a fault.

.. table:: Overflow store cases without a fault

   ============================== ==============================================
   Case                           What was run
   ============================== ==============================================
   Cut order at every queue       scoreboard of every push against cut order,
                                  address, length and index, with the head
                                  taken while its successor is linked, the
                                  store refilled with moves in flight and
                                  random PORT_ENABLE and REQ_SIZE changes
   Room at landing                ``a_move_room`` and the queue assertions;
                                  the landing term taken out of the room test
                                  fails 6 of the 12 runs
   Lost or repeated requests      every cut pushed exactly once, no entry
                                  written while its index waits
   Address rebuild                carries, wraps at 4 GB and 2^64, unaligned
                                  first requests
   Grants from a backlog          128 headers with port sets 0x3, 0x4, 0x5,
                                  0x7, 0x9, 0xE and 0xF, within one a cycle
                                  (one every second cycle for one port)
   Fetch against lookups          600 one-request reads on 2, 3 and 4 ports,
                                  with and without a 200-cycle hold; the
                                  fetch waits only while the store drains
   Core reset during a move       six resets with moves in flight, two seeds
   ============================== ==============================================
