.. ============================================================================
.. interface.rst    Ports, packets, registers and ordering rules
.. ============================================================================

=====================================
Read Splitter Interface Specification
=====================================

The read splitter accepts host reads from the command engine, issues them as
PCIe memory read requests on four ports, reassembles the completions and
returns every read in order on a 512-bit egress stream. This document gives
what is seen at the block's ports and registers, fully enough to verify the
block from it. All multi-bit fields are little-endian bit ranges of the port
that carries them.

1. Ports
========

The block has the ports below. Every valid/ready interface transfers a word
in each ``core_clk`` cycle in which valid and ready are both high, and the
sender holds valid and data until then.

.. table:: Port list

   ======================== ===== ======= ==================================================
   Port                     Dir   Width   Function
   ======================== ===== ======= ==================================================
   ``core_clk``             in    1       main clock, 1.4 GHz
   ``core_rst_n``           in    1       core reset, active low, asynchronous at the pin
   ``ref_clk``              in    1       timeout reference clock, 100 MHz, asynchronous
   ``ref_rst_n``            in    1       reference reset, active low, asynchronous at the pin
   ``desc_valid``           in    1       descriptor word valid
   ``desc_ready``           out   1       descriptor word accepted
   ``desc_data``            in    128     read descriptor or configuration packet
   ``status_valid``         out   1       status word valid
   ``status_ready``         in    1       status word accepted
   ``status_data``          out   64      done record or configuration reply
   ``egress_valid``         out   1       egress beat valid
   ``egress_ready``         in    1       egress beat accepted
   ``egress_data``          out   512     one 64-byte host-aligned chunk of a read
   ``egress_keep``          out   64      byte ``j`` of the beat belongs to the read
   ``egress_last``          out   1       last beat of the read
   ``egress_id``            out   16      read identifier of the descriptor
   ``egress_error``         out   1       the beat's data is not valid
   ``pcieN_req_valid``      out   1       request header valid (N = 0 to 3)
   ``pcieN_req_ready``      in    1       request header accepted
   ``pcieN_req_data``       out   128     one memory read request header
   ``pcieN_cpl_valid``      in    1       completion beat valid
   ``pcieN_cpl_sop``        in    1       first beat of a completion
   ``pcieN_cpl_eop``        in    1       last beat of a completion
   ``pcieN_cpl_data``       in    128     completion beat
   ``pcieN_cpl_credit``     out   1       one beat of credit, a pulse
   ``pcieN_cpl_active``     out   1       receiver out of reset, credits valid
   ``scan_en``              in    1       scan shift enable
   ``scan_in``              in    54      scan chain inputs
   ``scan_out``             out   54      scan chain outputs
   ======================== ===== ======= ==================================================

The scan ports carry no function in the RTL, where ``scan_out`` is driven
low. The chains are stitched in the layout.

2. Clocks and resets
====================

2.1 Clocks
----------

``core_clk`` times every port and all logic except the reference prescaler.
``ref_clk`` drives only the prescaler, whose output toggles every 100
``ref_clk`` cycles (1 us). The toggle is synchronized into ``core_clk`` by a
two-flop synchronizer, and each change of it is one tick. Timeouts and the
reset hold-off count ticks, so they scale with the ``ref_clk`` period and
with nothing else. The block is specified and timed with ``ref_clk`` at
100 MHz.

2.2 Reset lengths
-----------------

Both resets are asynchronous at the pins and are synchronized to their own
clock by a two-flop synchronizer, then distributed by one register stage as a
synchronous reset. A reset must be held low for at least the length below.
The block must be reset with both resets at power-up.

.. table:: Minimum reset lengths

   ============== ========================= =============================================
   Reset          Minimum low time          Basis
   ============== ========================= =============================================
   ``core_rst_n`` 8 ``core_clk`` cycles     2 synchronizer stages, 1 distribution stage,
                                            1 cycle to clear, 4 cycles of margin
   ``ref_rst_n``  4 ``ref_clk`` cycles      2 synchronizer stages, 1 distribution stage,
                                            1 cycle to clear
   ============== ========================= =============================================

2.3 Behaviour in reset
----------------------

The reset takes effect at the third ``core_clk`` edge after ``core_rst_n``
falls and ends at the third edge after it rises. The port outputs come
from registers (``desc_ready`` from gates of registers), so ``desc_ready``,
``status_valid``, ``egress_valid``, ``egress_last``, ``egress_error``,
``pcieN_req_valid``, ``pcieN_cpl_credit`` and ``pcieN_cpl_active`` are low in
every cycle from the one that starts at the fourth edge after the fall up to
the one that starts at the third edge after the rise, and no port accepts or
offers a transfer then. ``pcieN_cpl_active`` rises in the cycle that starts
at the fourth edge after ``core_rst_n`` rises. The data, keep and ID outputs
are undefined until their stream's first transfer. A transfer taken at the fourth edge after the fall is
lost with the rest of the block's state. A completion beat that arrives
while ``pcieN_cpl_active`` is low is ignored.

The resets act as follows.

* ``core_rst_n`` alone clears every open read, queued request, tag, slot and
  configuration register. Reads in flight are lost, and no done record is
  sent for them. The reference prescaler keeps running.
* ``ref_rst_n`` alone clears the prescaler. Ticks stop while it is held, and
  resume when it ends, so every timeout and the hold-off are lengthened by
  the reset time. The reset can also cause one early tick. No core state is
  changed.
* Both together act as ``core_rst_n`` alone, with ticks starting when
  ``ref_rst_n`` ends.

2.4 Hold-off after a core reset
-------------------------------

Requests issued before a core reset can still be answered after it, up to
the host bound of section 7.4, which is 511 ticks at the largest
``TIMEOUT``. After every core reset, with or without a reference reset, the
block therefore issues no request until 512 ticks have passed since the end
of the core reset. During the hold-off every completion beat that enters the
input register is dropped, even if the hold-off has ended when it reaches the
header check, and each completion is counted in ``DROP_COUNT``. Descriptors
are accepted, reads are cut into requests and configuration packets are
answered, but no tag is granted. Software that knows that no request can be
outstanding (for example at power-up, with the links down) can end the
hold-off early by writing 1 to ``HOLDOFF``. Cutting stops once 128 requests
are held, and a configuration packet waits until every earlier read has been
cut (section 3.2). A packet behind more than 128 uncut requests is therefore
answered only after the hold-off has ended, so a ``HOLDOFF`` write that is
to end it early must be sent ahead of such reads.

2.5 Completion credit contract
------------------------------

Each receiver has 40 beats of completion credit. While
``pcieN_cpl_active`` is low the controller's credit count is zero. When
``pcieN_cpl_active`` falls, the controller drops the rest of any completion
in progress and sends none of its later beats. Within 40 cycles after
``pcieN_cpl_active`` rises the receiver sends 40 credit pulses, one a cycle,
and afterwards one pulse for each accepted beat. The controller starts a
completion only when it holds credit for all its beats, and then sends its
beats in consecutive cycles, with ``pcieN_cpl_valid`` high from the
``sop`` beat to the ``eop`` beat. A completion with a gap, or a ``sop`` beat
inside a completion, breaks the interface and its outcome is not specified.

3. Descriptor stream
====================

Each 128-bit descriptor word is one packet. Bits 127 to 124 give its kind.

.. table:: Packet kinds

   ============= ============================
   Kind          Packet
   ============= ============================
   ``0001b``     read descriptor
   ``0010b``     configuration packet
   other         unknown packet (answered)
   ============= ============================

3.1 Read descriptor
-------------------

A read descriptor asks for ``length`` bytes from host address ``address``.

.. table:: Read descriptor fields

   ============ ========== ===================================================
   Bits         Field      Meaning
   ============ ========== ===================================================
   [63:0]       address    host byte address of the first byte
   [95:64]      length     bytes, 1 to 2,097,152 (2 MB)
   [111:96]     read_id    returned on ``egress_id`` and in the done record
   [123:112]    reserved   ignored
   [127:124]    kind       ``0001b``
   ============ ========== ===================================================

A read with length 0 or above 2 MB, or a read that arrives while no port is
enabled, is finished at once. It produces no egress beat, and its done
record, in read order, gives the cause ``BAD_LENGTH`` or ``NO_PORT``
(``BAD_LENGTH`` where both apply).
A read whose last byte lies beyond address 2^64 - 1 wraps to address 0.

The block holds up to 64 open reads. An open read is freed when its done
record enters the two-word status output stage (section 4.2), so up to 66
reads can have been taken whose done records have not yet been accepted.
``desc_ready`` is low while 64 reads are open.

3.2 Configuration packet
------------------------

A configuration packet reads or writes one register.

.. table:: Configuration packet fields

   ============ ========== ===================================================
   Bits         Field      Meaning
   ============ ========== ===================================================
   [31:0]       value      value to write
   [111:32]     reserved   ignored
   [119:112]    register   register address
   [120]        write      1 to write, 0 to read
   [123:121]    reserved   ignored
   [127:124]    kind       ``0010b``
   ============ ========== ===================================================

A configuration packet waits in the intake until every earlier read has been
cut into requests. It waits in the two-word input stage, so one more packet
is taken and ``desc_ready`` then falls. It then takes effect
and its reply is queued. Request size and port enables apply to the reads
that follow it. Tag limits and ``TAG_MODE`` apply from the next grant.
``REQUESTER_ID`` applies to requests granted after the packet takes effect,
and a request granted before it but not yet sent may carry either value. The
timeout applies to requests sent after it takes effect.

3.3 Registers
-------------

The registers are listed below. A write with a value outside the range
leaves the register unchanged and is answered with status ``RANGE``. Bits
outside a register's width read as 0 and are ignored on write.

.. table:: Register map

   ======= ================ ====== ============ ===========================================
   Addr    Name             Width  Reset        Function
   ======= ================ ====== ============ ===========================================
   0x00    ``REQ_SIZE``     2      3            largest request, 64 << value bytes
   0x01    ``PORT_ENABLE``  4      0xF          bit N enables port N for later reads
   0x02    ``TAG_LIMITS``   32     0x80808080   byte N is port N's tag limit, 1 to 128
   0x03    ``TIMEOUT``      8      50           completion timeout in ticks, 1 to 255
   0x04    ``TAG_MODE``     1      1            1 for 10-bit tags, 0 for 8-bit tags
   0x05    ``REQUESTER_ID`` 16     0            Requester ID of every request
   0x06    ``HOLDOFF``      1      1            reads 1 during the hold-off; write 1 to end it
   0x07    ``DROP_COUNT``   16     0            dropped completions, wraps; read-only
   ======= ================ ====== ============ ===========================================

A write of 0 to ``HOLDOFF`` has no effect. A write to ``DROP_COUNT`` is
answered with status ``READ_ONLY``. Any other address is answered with
status ``UNKNOWN``.

4. Status stream
================

Each 64-bit status word is a done record or a reply. Bits 63 to 60 give its
kind.

4.1 Done record
---------------

One done record is sent for every read, in read order, after its last egress
beat has been accepted (or at once for a read finished without beats).

.. table:: Done record fields

   ============ ========== ===================================================
   Bits         Field      Meaning
   ============ ========== ===================================================
   [15:0]       read_id    the descriptor's read identifier
   [55:16]      reserved   0
   [59:56]      cause      first error of the read in address order, or 0
   [63:60]      kind       ``0001b``
   ============ ========== ===================================================

4.2 Reply
---------

One reply is sent for every configuration or unknown packet, in descriptor
order among replies.

.. table:: Reply fields

   ============ ========== ===================================================
   Bits         Field      Meaning
   ============ ========== ===================================================
   [31:0]       value      the register after the packet (0 if unknown)
   [32]         write      the packet's write bit
   [47:33]      reserved   0
   [55:48]      register   the packet's register address (0xFF if unknown kind)
   [59:56]      status     0 ``OK``, 1 ``UNKNOWN``, 2 ``RANGE``, 3 ``READ_ONLY``
   [63:60]      kind       ``0010b``
   ============ ========== ===================================================

Done records and replies share the stream. A reply is queued when its
packet takes effect, and done records when reads finish, so the order of a
reply against any done record is free. Back-pressure on the status stream
stops the release of further reads once one done record waits. Status words
leave through an output stage of two words, and a reply that finds the stage
full waits in the intake. While it waits, the intake
still takes read descriptors, but it holds the next configuration or unknown
packet, and every packet behind it. The descriptor stream's input stage of two
words then fills, and ``desc_ready`` falls.

5. Egress stream
================

A read leaves as one beat for each 64-byte host-aligned chunk that it
touches, in ascending address order, and reads leave in descriptor order.
Byte ``j`` of ``egress_data`` (bits ``8j+7`` to ``8j``) is the host byte at
the chunk's base address plus ``j``. ``egress_keep[j]`` is set for the bytes
of the read, so only the first and last beats of a read can have bytes
cleared. ``egress_last`` marks the read's last beat, and ``egress_id`` is its
``read_id`` on every beat.

``egress_error`` is set on every beat whose request slot ended with an error.
The data of such a beat is not valid. The other beats of the read carry good
data, and the done record gives the cause.

6. Requests
===========

6.1 Cutting and striping
------------------------

Each read is cut into requests of at most ``64 << REQ_SIZE`` bytes that end
on multiples of that size, so no request crosses a 512-byte (or 4 KB) host
boundary. The requests of a read are assigned to the enabled ports in turn,
from one port pointer that carries on from read to read. Each request goes to
the first enabled port at or after the pointer, and the pointer then moves to
the port after that one (port 3 is followed by port 0). The pointer starts at
port 0 after reset and is kept through changes of the port enables.

Each port keeps its own queue. Port enables only steer the cutting of later
reads. A request already queued for a port is still granted a tag and issued
after the port is disabled, and a disabled port still accepts completions for
its outstanding tags.

The block holds at most 128 requests that have been cut and whose slots have
not yet been read out, counted together. Cutting stops while 128 are held.
Because the pool has 128 tags, the oldest held request can always obtain a
tag, so later reads never take every tag ahead of an earlier request.

6.2 Tags
--------

A tag index ``i`` (0 to 127) is granted to at most one request at a time.
Each index has a generation ``g`` that counts modulo 6 and advances at every
grant of the index. The tag on the wire is built as follows.

.. table:: Wire tag

   ============= =============================== ===========================
   ``TAG_MODE``  Tag[9:0]                        Values
   ============= =============================== ===========================
   1 (10-bit)    256 + 128 x ``g`` + ``i``       256 to 1023, Tag[9:8] never 00b
   0 (8-bit)     128 x (``g`` mod 2) + ``i``     0 to 255, Tag[9:8] = 00b
   ============= =============================== ===========================

The allocator grants at most one tag a cycle. Among ports that have a queued
request and fewer outstanding tags than their limit, it picks one by
round-robin. A port is not granted in the cycle after its own grant, so one
port alone is granted at most every second cycle, and two or more eligible
ports can be granted in every cycle. It then picks a pool bank (tag indexes 32b to 32b + 31) by
round-robin among banks with a free index, and takes the lowest free index of
that bank. While a port stays eligible, at most three grants go to other
ports before it is granted. A port's requests are granted in its queue order.
A tag is outstanding on its port from its grant until its slot is read out,
so a tag in quarantine does not count.

After a core reset every generation is 0, and the port and pool-bank
round-robins start at port 0 and bank 0.

6.3 Request header
------------------

Each request is one beat on ``pcieN_req_data``. Bits [31:0] hold the TLP's
first DW, [63:32] the second, [95:64] the third and [127:96] the fourth, each
as a 32-bit value in PCIe bit numbering (bit 31 of the first DW is Fmt[2]).
A request whose address has bits [63:32] equal to zero uses the 3-DW format,
and bits [127:96] are then zero.

.. table:: Request header fields

   ========= ======== ========================================================
   DW        Bits     Field
   ========= ======== ========================================================
   0         31:29    Fmt, ``001b`` (4-DW) or ``000b`` (3-DW)
   0         28:24    Type, ``00000b`` (memory read)
   0         23       Tag[9]
   0         19       Tag[8]
   0         9:0      Length in DW (1 to 128)
   0         other    0 (TC, attributes, TH, TD, EP, AT)
   1         31:16    ``REQUESTER_ID``
   1         15:8     Tag[7:0]
   1         7:4      Last DW byte enables (0000b for a 1-DW request)
   1         3:0      First DW byte enables
   2         31:0     4-DW: address[63:32]; 3-DW: address[31:2], 00b
   3         31:0     4-DW: address[31:2], 00b; 3-DW: 0
   ========= ======== ========================================================

Length covers the DWs from address[63:2] to the DW of the last byte. The
byte enables mark the requested bytes of the first and last DW.

7. Completions
==============

7.1 Completion beats
--------------------

Beat 0 of a completion carries its 3-DW header in bits [95:0] (DW 0 in
[31:0]) and the first payload DW in [127:96]. Each later beat carries four
payload DWs, the lowest in [31:0]. Payload DW 0 holds the bytes from
``lower address`` rounded down to a multiple of 4, so a completion of ``L``
payload DW has ``ceil((3 + L) / 4)`` beats. Within a DW, byte ``k`` is bits
``8k+7`` to ``8k``. The receiver reads the fields below and ignores the
rest.

.. table:: Completion header fields used

   ========= ======== ========================================================
   DW        Bits     Field
   ========= ======== ========================================================
   0         31:29    Fmt, ``010b`` with data, ``000b`` without
   0         23, 19   Tag[9], Tag[8]
   0         14       EP (poisoned)
   0         9:0      Length in DW
   1         15:13    Completion status: 000b SC, 001b UR, 100b CA, other
   1         11:0     Byte Count (remaining bytes, this completion's included)
   2         15:8     Tag[7:0]
   2         6:0      Lower address
   ========= ======== ========================================================

7.2 Acceptance
--------------

A completion is accepted only if its tag index ``Tag[6:0]`` is outstanding
on this port and its whole 10-bit tag equals the one sent. Any other
completion (unknown, stale, of another port or another generation, for a slot
that has already ended, or during the hold-off) is dropped with its data and
counted once in ``DROP_COUNT``.

The receiver keeps the remaining byte count of each outstanding tag, which
starts at the request's length. An accepted completion is checked in the
order below. A slot keeps the cause of its first failure in time, so a later
error, mismatch or timeout ends a poisoned slot but leaves its cause
``POISONED``.

.. table:: Completion checks

   ===== =========================================== ============ ==============
   Order Check                                       Cause        Slot
   ===== =========================================== ============ ==============
   1     status is SC                                UR, CA,      ends at once
                                                     BAD_STATUS
   2     Fmt has data, Length is 1 to 128, the       MALFORMED    ends at once
         beats match Length, and a completion
         whose Byte Count exceeds the bytes it
         carries ends on a 64-byte boundary
   3     Byte Count equals the remaining count, and  MISMATCH     ends at once
         lower address equals the next byte's
         address [6:0]
   4     EP is 0                                     POISONED     counts on
   ===== =========================================== ============ ==============

An accepted completion covers ``n = min(Byte Count, 4 x Length - lower
address[1:0])`` bytes, which are written to the slot and subtracted from the
remaining count. A poisoned completion is counted in the same way, and its
slot ends with cause ``POISONED`` when the count reaches zero. A slot whose
count reaches zero ends without error. A slot that ends at once stops
counting, and later completions for its tag are dropped and counted.

7.3 Timeout
-----------

A request's deadline is ``TIMEOUT + 1`` ticks after its header is accepted
on ``pcieN_req`` (``TIMEOUT`` as in force then), so a request that waits in
its output stage does not time out. Every tag is checked against its
deadline at least once every 128 cycles, and a slot still open after its
deadline ends with cause ``TIMEOUT``. A completion's header checks are made
at its first beat, and its effect on the slot (count, cause, ending) takes
place at its last beat. A completion that ends the slot in the same cycle as
the timeout wins. Otherwise the timeout wins: the beat in the header stage in
that cycle is still written, and the completion's later beats are dropped.
A completion accepted at its first beat is not counted in ``DROP_COUNT``,
even if a timeout cuts it later.

7.4 Tag return and quarantine
-----------------------------

A tag returns to the pool after its slot has been read out. Read-out is the
release unit's read of the slot from the reassembly buffer, which runs ahead
of the egress. At most 11 chunks can have been read whose egress beats have
not yet been accepted. If the slot ended with bytes still remaining, whatever
its cause, completions for it may still be in flight. The tag then stays out
of the pool until ``TIMEOUT + 1`` ticks after the later of its read-out and
its deadline (quarantine).

The host must answer a request within ``2 x TIMEOUT + 1`` ticks of its
header (the host bound). Within that bound a late completion always finds
its tag in quarantine, or its slot ended, and is dropped and counted. A
completion later than the bound can still be dropped by the generation
check, but this is not guaranteed. ``TIMEOUT`` here is the one in force when
the request's header was accepted, as for its deadline.

7.5 Write latency
-----------------

Every payload byte of an accepted completion is written into the reassembly
buffer within 9 ``core_clk`` cycles after the beat that carries it is taken
from ``pcieN_cpl_data``. Bank conflicts never delay a write.

8. Errors
=========

Each slot and each read carries one 4-bit cause.

.. table:: Error causes

   ====== ================ ==================================================
   Code   Name             Meaning
   ====== ================ ==================================================
   0      ``OK``           no error
   1      ``UR``           completion status Unsupported Request
   2      ``CA``           completion status Completer Abort
   3      ``BAD_STATUS``   any other status but SC
   4      ``POISONED``     a completion had EP set
   5      ``MISMATCH``     Byte Count or lower address differs (a lost completion)
   6      ``MALFORMED``    no data, bad Length, or beats that do not match Length
   7      ``TIMEOUT``      no answer within the timeout
   8      ``NO_PORT``      no port enabled when the read was cut
   9      ``BAD_LENGTH``   read length 0 or above 2 MB
   ====== ================ ==================================================

9. Ordering and contention
==========================

The outcome is specified below wherever requests meet on one address or
resource.

.. table:: Contention outcomes

   ================================= ==========================================================
   Case                              Outcome
   ================================= ==========================================================
   Two completions for one tag       Taken in arrival order on the port. Each is checked
                                     against the count left by the one before.
   Completions on two ports at once  Independent. Each port writes a different bank in
                                     every cycle.
   Completion racing its timeout     As in 7.3. The slot ends once, with one cause.
   Configuration behind reads        Waits until every earlier read is cut (3.2).
   Reads behind configuration        Cut with the new request size and port enables.
   Back-pressure on egress           Holds the release. Completions are still accepted and
                                     written. Once 128 requests are held, cutting stops,
                                     then the intake fills and ``desc_ready`` falls.
   Back-pressure on status           As in 4.2.
   All ports disabled                Later reads end at once with ``NO_PORT``, or with
                                     ``BAD_LENGTH`` where both apply (3.1). Queued
                                     requests still issue (6.1).
   Port disabled, requests queued    The queued requests are granted and issued (6.1).
   Tag limit reached                 The port is not eligible until one of its slots is read
                                     out (6.2). Other ports go on.
   Tag limit lowered below the       No tag is taken back. The port is not eligible until its
   outstanding count                 count falls below the new limit.
   Pool empty                        No grant. Grants resume as tags return, round-robin.
   Request output not ready          The port's granted requests wait in order. The port is
                                     not eligible while its output stage is full.
   Two writes and a release read     Writes win. The release read of that bank waits.
   on one bank
   ================================= ==========================================================
