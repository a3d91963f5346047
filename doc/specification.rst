.. ============================================================================
.. specification.rst    Read splitter block specification
.. ============================================================================

===================================
Read Splitter Block Specification
===================================

The read splitter is the bonded-link read engine of a quad-port PCIe Gen5
NVMe controller. It takes host reads of up to 2 MB from the command engine,
cuts them into memory read requests, spreads the requests over four Gen5 x4
ports, reassembles the completions in a 64 KB buffer and returns each read,
in order, on a 512-bit egress stream. It is one flat block on the ASAP7 kit
with the metal stack cut at M7, clocked at 1.4 GHz. The ports, packets,
registers and ordering rules are given in the interface specification, which
is part of this document.

1. Performance
==============

Four Gen5 x4 links carry 4 x 15.75 GB/s = 63 GB/s, which is 45 bytes per
``core_clk`` cycle at 1.4 GHz. A port receives one 16-byte beat a cycle. A
64-byte completion takes five beats because its 12-byte header shares the
first beat, so one port carries at most 64 / 5 = 12.8 bytes a cycle
(17.9 GB/s), above the link rate. The block must return at least 45 bytes a
cycle on the egress with completions offered back to back on all four ports.

The pool of 128 tags of 512 bytes covers 64 KB in flight, which hides a read
latency of about 1 us at the full rate of 63 GB/s.

.. table:: Performance targets

   ================================= ================ ==========================
   Figure                            Target           Basis
   ================================= ================ ==========================
   Egress throughput, sustained run  45 bytes/cycle   four links at 1.4 GHz
   Tag grants                        1 per cycle      requests issue back to back
   Completion beat to SRAM           9 cycles at most section 5.3
   Grant latency of an eligible port 3 grants         round-robin over 4 ports
   ================================= ================ ==========================

2. Data flow
============

Data flows from the north edge to the south edge and back. A descriptor
enters at the north and is recorded in the open-read table. The splitter cuts
each read into requests of at most the configured size that never cross a
512-byte host boundary, and assigns them to the enabled ports in turn from
one port pointer that carries on from read to read. Each port asks the tag
allocator for a tag, sends a one-beat read request and later receives
completions on its credited input at the south edge. The receiver checks the
completion header against the tag context, rotates the data to 16-byte host
alignment and writes whole words through the lane crossbar into the
reassembly banks. The release unit reads finished slots in request order and
drives the egress at the north edge.

3. Units
========

The block is built from the units below. The cell counts are planning
estimates, and the counts of the first synthesis are recorded in the run
records.

.. table:: Units

   ====================== ================== =========================================== =======
   Unit                   Module             Function                                    Cells
   ====================== ================== =========================================== =======
   Descriptor intake      ``rs_desc_intake`` skid buffer, packet decode, registers       2,000
   Open-read table        ``rs_open_reads``  64 reads in two 64x64 register files        3,000
   Splitter               ``rs_splitter``    cutting, striping, port queues, overflow    5,000
                                             store, release order queue
   Tag allocator          ``rs_tag_alloc``   4 x 32 free bits, one grant a cycle,        3,000
                                             generations, tag limits
   Requester (x4)         ``rs_requester``   request header, tag context write           4,000
   Receiver (x4)          ``rs_receiver``    credits, header checks, rotation            20,000
   Slot state             ``rs_tag_state``   remaining counts, causes, slot end          (in receiver)
   Store (x16 banks)      ``rs_store``       lane crossbar, bank registers, rotation     26,000
                                             store
   Release                ``rs_release``     in-order read-out, de-rotation, egress      9,000
   Timeout                ``rs_timeout``     reference tick, deadlines, sweep, hold-off  3,500
   Status                 ``rs_status``      done records, replies, drop count           1,500
   Wrappers               ``rs_*``           SRAMs, clock gates, synchronizers, resets   3,000
   ====================== ================== =========================================== =======

The bank count ``BANKS`` is 16. Eight banks would cap the block near 40 bytes
a cycle, below the 45 needed, so 8 is used only if the 16-bank design cannot
be signed off on the sign-off machine (about 110,000 synthesized cells).
With ``BANKS`` = 8 the sustained run returns at least 40 bytes a cycle.

4. Memories
===========

The block holds 22 macros, each behind a wrapper module. They have a typical
timing view only, so sign-off derates them by 10%.

.. table:: Memories

   ==================== ===== ====================== =============== ================
   Use                  Count Macro                  Size (um)       Wrapper
   ==================== ===== ====================== =============== ================
   Reassembly banks     16    ``fakeram_256x128``    16.72 x 84.0    ``rs_sram_256x128``
   Tag context          4     ``fakeregfile_128x64`` 8.36 x 33.6     ``rs_regfile_128x64``
   Open reads           2     ``fakeregfile_64x64``  8.36 x 28.0     ``rs_regfile_64x64``
   ==================== ===== ====================== =============== ================

All macro pins lie on the left edge on M4, and the macros use M1 to M4 only.
The register files run both ports on ``core_clk``. The IR analysis takes
3 mW for each 256x128 macro and 1 mW for each register file.

5. Reassembly buffer
====================

5.1 Slots and banks
-------------------

Tag ``t = 32g + i`` belongs to pool bank ``g``, and its 512-byte slot lies in
bank group ``g`` (four banks, lanes 0 to 3). Chunk ``k`` (64 bytes, 0 to 7)
of the slot is row ``8i + k`` of the group, one 16-byte word per lane, so each
bank holds 32 slots of 8 rows. A slot holds the bytes of its request at the
offsets of their host addresses within the 512-byte window.

5.2 Lane schedule
-----------------

In every cycle port ``p`` owns lane ``(p + c) mod 4`` of every group, where
``c`` counts cycles. The four ports therefore always write four different
banks, and writes never conflict. The first word of a chunk takes the lane
that its port owns in that cycle and later words take the following lanes, so
the chunk is stored rotated. Its 2-bit rotation is kept in a store of 1,024
entries for the release unit. Completions split only on 64-byte boundaries,
so each chunk is written by one completion, one word a cycle, and never waits
for its lane. The release reads any bank that no port writes in that cycle,
and runs ahead lane by lane to reach 64 bytes a cycle.

5.3 Write latency
-----------------

A payload byte is written into its bank within 9 cycles of the beat that
carries it. The stages are listed below, counted from the cycle in which the
beat is on ``pcieN_cpl_data`` (cycle 0).

.. table:: Completion write stages

   ===== ============================ ==============================================
   Cycle Stage                        Work
   ===== ============================ ==============================================
   0     port                         beat on the port, taken at the end of the cycle
   1     input register               header fields, tag context and slot state read
   2     header stage                 context and slot state arrive, acceptance and
                                      checks, rotation of the beat's lower bytes
   3     next beat                    the next beat completes a straddling word
   4     word out                     rotated word on the write bus
   5     crossbar register            lane selection, in the centre
   6     bank register                at the macro pins; the SRAM writes at the end
   ===== ============================ ==============================================

A byte is therefore in its SRAM at most 6 cycles after its beat, or 5 when
its word does not straddle two beats, which leaves 3 cycles of the 9-cycle
bound unused. The assertion ``a_write_bound`` in the receiver checks the
bound for every accepted beat in every simulation, and the interface
assertions ``a_beats_consecutive`` and ``a_completion_starts`` check the
consecutive-beat rule on which it rests.

6. Tags and ordering
====================

The allocator keeps a 32-bit free vector for each pool bank. In one cycle it
picks a port by round-robin among ports with a queued request, below their
tag limit and with room in their request stage, picks a pool bank by
round-robin among banks with a free tag, takes the first free bit and clears
it. Bank-has-free-tag and port eligibility are registered, which leaves about
540 ps for the grant logic (section 9).

While a port stays eligible, at most three grants go to other ports before it
is granted. The no-starvation assertion in the allocator counts grants, not
cycles, because tags return one at a time when the pool is short. Its window
is 6 grants, twice the worst case, following "Liveness and safety properties:
SVA assertion classes, s_eventually simulation bounds and fairness
constraints", section 3, and its cover of the same name fires when a port
waits through three grants of other ports.

Each port has a request queue of four entries. A cut request goes straight
to its port's queue while that queue has room and the port has no request in
the overflow store or on its way from it. Otherwise the request is written to
the overflow store, which has one entry for each release order queue index
and keeps a list for each port in cut order. An entry holds the read's slot in
the open-read table, address bits 21 to 6, a first-request flag and the
length (33 bits). A mover takes the oldest entry of a port whose queue count
plus moves in flight is below four, one port a cycle by round-robin, so a
port can take a move in every cycle. Each move looks up the read's address in
the open-read table and pushes the rebuilt request in its third cycle, in
the port's cut order. Every request after the first of a read starts on
a 64-byte boundary, and a read is shorter than 4 MB, so the upper address bits
are the read's, plus one where bits 21 to 6 have wrapped. Cutting therefore
waits only for a free release order queue entry. The mover's lookup has
priority over the fetch of the next read, and the fetched address is kept in a
register so that a lookup does not overwrite it.

Each port is granted in its own request order, and the release order queue
records the port of every request. The release unit follows that queue, so
reads leave in descriptor order and each read in address order. A tag returns
to the pool after its slot has been read out, that is, once the release unit
has read the slot's last chunk from the banks. This read runs at most 11
chunks ahead of the accepted egress beats. Each lane reserves an entry of its
8-word return buffer for every word it reads and frees it when the word is
taken into a beat, and the beat register and the two registers of the egress
stage hold 3 more beats. The queue holds 128 entries, one for each request
from its cutting until its slot is read out, which bounds how far later
requests run ahead of the oldest one.

7. Configuration, timeouts and errors
=====================================

Configuration packets travel in the descriptor stream and take effect in
stream order, once every earlier read has been cut. The reference domain
holds only a prescaler that toggles every 1 us. The toggle crosses into
``core_clk`` through a two-flop synchronizer, and every change of it is a
tick. A sweep checks one tag a cycle against its deadline, so each tag is
seen every 128 cycles (91 ns). Each tag keeps the ``TIMEOUT`` of its send,
which sets both its deadline and the length of its quarantine. Errors mark the slot, the read is still
released in order with ``egress_error`` on the beats of that slot, and the
done record gives the first cause.

After every core reset the block issues no request for 512 ticks from the
end of the reset, longer than the host bound at the longest programmable
timeout (2 x 255 + 1 ticks), because requests issued before the reset can
still be answered. Completions that arrive meanwhile are dropped and counted.

8. Clocks, resets and test
==========================

.. table:: Clocks

   ============ ========== =============================== =====================
   Clock        Period     Domain                          Source pin
   ============ ========== =============================== =====================
   ``core_clk`` 0.714 ns   all logic but the prescaler     south edge, centre
   ``ref_clk``  10 ns      prescaler                       south edge, centre
   ============ ========== =============================== =====================

``core_clk`` drives a balanced tree with at most 380 ps of insertion delay
and 60 ps of skew, to match the PCIe controllers and the buffer fabric. The
SRAM clock pins hang on the register tree, not on a tree of their own: each
has a buffer beside it, fed from the input of the nearest leaf buffer on an
ungated branch, so that it is clocked with the registers around it. Clock
gates are the kit's ICG cells behind ``rs_clock_gate``, with the test enable
on ``scan_en``.

Each reset is synchronized to its own clock and then distributed as a
synchronous reset, because the kit has no scan flop with an asynchronous
reset. Reset lengths and the behaviour of each reset are given in the
interface specification, section 2.

The block has full scan with 54 chains, 53 on ``core_clk`` and one on
``ref_clk``. In scan shift mode both clocks run at 200 MHz from one source
with ``scan_en`` high, and no chain holds more than 800 flops.
Chains are stitched by location after placement and ordered by leaf of the
clock tree once it is built, so that most shift paths see no skew.

9. Timing budgets
=================

The budgets below follow from the period, the external delays and 25 ps of
setup uncertainty at SS, 0.63 V, 100 C. Hold is checked at SS and FF with
8 ps of uncertainty, and all paths carry 5% of on-chip variation.

.. table:: Timing budgets

   ============================== ============================================= ========
   Path                           Derivation                                    Inside
   ============================== ============================================= ========
   PCIe port input or output      714 - 285 - 25                                404 ps
   Egress input or output         714 - 320 - 25                                369 ps
   Descriptor and status          714 - 360 - 25                                329 ps
   SRAM read to register          714 - 25 - 240 (clock to output, +10%)        about
                                  - setup                                       430 ps
   Tag grant                      714 - 25 - 77 (scan flop clock to output)     about
                                  - setup and local skew                        540 ps
   ============================== ============================================= ========

Every port is registered next to its pin, and every valid/ready interface is
registered on both sides of the handshake, because the outside and inside
budgets add up to more than one period. LVT is the main threshold flavour,
and SLVT is limited to 28% of the cells.

10. Floorplan
=============

The core is a 3:2 rectangle, sized at RTL freeze to 58% utilization. The
macros take 24,063 um2 (16 x 1,404.5, 4 x 280.9 and 2 x 234.1). At RTL freeze
the cells took 18,195 um2, with every flop counted at the size of its scan
twin, so the core is 330.6 x 220.3 um (72,835 um2) and the die 334.9 x
224.6 um. The outline is kept for every later netlist, so that the block's
size and bump lattice do not move, and the target stays 58% +- 1% of it.
The present cells take 21,544 um2, which fills 62.6% of the core, so the
target is missed. The overflow store and the per-tag timeout of release 1.1
added 6,409 flops, which take 2,336 um2 at the size of their scan twins, and
the store's read logic. At 58%, the 38,260 flops (13,946 um2) would leave
4,235 um2 for all other cells, against the 7,598 um2 that they take.

.. table:: Floorplan regions

   ============================ ==================================================
   Region                       Contents
   ============================ ==================================================
   South strip, full width      the four port blocks, west to east, each with its
   (about 35 um)                requester, receiver and tag context register file
   West column                  banks of lanes 0 and 1: two rows of two mirrored
                                pairs, each pair facing a vertical channel
                                (about 87 x 172 um)
   East column                  banks of lanes 2 and 3, arranged the same way
   Channels (about 10 um)       bank input registers, read registers and address
                                logic, at the macro pins
   Centre                       lane crossbar, tag allocator, timeout sweep,
                                release read scheduler
   North strip                  descriptor intake, splitter, open-read register
                                files, egress stage, status
   ============================ ==================================================

The regions guide the placement of the macros, the pins and the port
blocks. The logic in the centre and the north strip is placed without fences,
so the placer sets it by its connections: in the final layout the splitter
fills the west half of the centre and reaches into the port strip between
ports 0 and 1, the lane crossbar lies at the north edge, and the tag state
lies east of the splitter, above the port strip. The README's picture shows each unit's cells as placed.

The 256x128 macros stay upright, because their M4 pins cannot be reached on a
rotated, horizontal edge. Each register file stands where no M3 or M5 track
crosses its 24 nm pins, since a via dropped on such a pin breaks the spacing
to the file's own supply stripes. The columns sit flush with the core's west and east
edges so that no short rows are left. The PCIe ports lie on the south edge in
the order 0, 1, 2, 3 from west to east, and the egress, descriptor and status
ports on the north edge, with the egress in the centre.

11. Power grid and metal stack
==============================

The product drops M8, M9 and their vias. A build script derives the
technology from the installed kit by removing M8, M9, V7 and V8 from the
technology LEF, the RC settings and the layer lists, so the kit's decks still
apply. The grid uses M1 and M2 rails, M5 straps over the rows and macros, and
M6 and M7 straps fed by VDD and VSS bumps on a staggered 40 um array. The
grid's share of the M6 and M7 tracks starts near 20% and is set by the IR
result, at most 3% drop per rail at SS. Lane buses and clock trunks use the
rest of M5 to M7.

The grid as built (``flow/pdn.tcl``):

- M1 and M2 rails on every row; M5 straps 0.12 um wide, a VDD and VSS pair
  every 5.4 um over the rows.
- Over each macro its own M5 straps, a pair every 1.08 um, joined to the
  macro's M4 supply pins below and to the M6 straps above. A register file
  draws up to 8.7 mW at SS on an 8.36 um width, which the 5.4 um straps
  cross only once or twice a net.
- M6 and M7 straps 0.544 um wide, a VDD and a VSS strap every 2.72 um on
  each layer: 38.5% of the tracks of each layer. At a 5.44 um pitch (19.8%)
  the drop at SS was 6.9% on VDD and 7.7% on VSS. The kit's deck allows M6
  and M7 at most 0.64 um wide (rules M6.W.2 and M7.W.2), so the share comes
  from the number of straps, not their width.
- Bumps on the staggered 40 um array, VSS offset from VDD by 20 um in x and
  y. The 20 um lattice of both nets is centred on the core: 48 VDD and 40 VSS
  bumps, the outer ones 10 to 35 um from the core edge. A bump's 16 um pad
  feeds each M7 strap of its net that lies wholly under it, along the
  strap's length under the pad. The grid stage writes the bump centres to
  ``build/pdn/bumps.txt`` and the feed points, at most 2 um apart along each
  strap, to the sign-off configuration's power sources
  (``signoff/power_sources.toml``).
