.. ============================================================================
.. protocol_models.rst    Model checks of the tag lifecycle
.. ============================================================================

==================================
Read Splitter Tag Lifecycle Models
==================================

The tag lifecycle of the read splitter is checked with two Murphi models,
explored exhaustively by Rumur. The message model follows whole reads,
requests and completions between the block and a host. The pipeline model
follows one completion receiver cycle by cycle, from the table read at the
header stage to the bank write and the release of the slot. The models were
written before the RTL, and the rules they needed are listed in section 5.

1. Running the models
=====================

``make model`` installs Rumur from the Debian package ``rumur`` if it is
missing, generates each verifier, compiles it with ``cc -std=c11 -O2 -mcx16
-lpthread`` and runs it on 2 threads with a limit of 300 s. The target fails
if a property fails, if a deadlock or a liveness violation is found, or if a
run exceeds the limit. Output goes to ``build/model/``. The models are not run
in CI.

Each model holds the rules of section 5 as constants at its top. Setting one
of them to the value of the original plan gives the counterexample listed
for it in section 4.

2. Message model
================

2.1 Scope
---------

``model/tag_messages.m`` contains the open-read queue, the splitter with its
port pointer, the release order queue, the per-port request output stages,
the tag allocator with its generations, the slot of every tag with its
remaining count, cause, quarantine flag and written chunks, the timeout and
quarantine timers, the hold-off and the core reset. A host answers every
request it has been sent with completions split on 64-byte boundaries, in
order for each tag. It can delay them, interleave tags and ports, lose any of
them, end a request with UR, send a malformed completion and carry on, or
poison a completion. A completion is received whole, in one step.

Time is kept in ticks. A tick is a step of its own, and the sweep finds every
timeout before the next tick. The model is sized as below.

.. table:: Message model size

   ======================== ======================================================
   Item                     Value
   ======================== ======================================================
   Tag indexes              2 (symmetric)
   Ports                    2
   Open reads               2, each of 1 or 2 requests
   Requests held            2, equal to the tag count as in the interface rules
   Request length           1 or 2 chunks of 64 bytes, at chunk offset 0
   Request output stage     1 request per port
   Generation               modulo 2 (8-bit tag mode)
   Host requests in flight  3 (symmetric)
   ``TIMEOUT``              1 tick, so a slot times out 2 ticks after its issue
   Host bound               a completion arrives within 3 ticks of its request
   Hold-off                 4 ticks
   Core resets              at most 1 a run, at any point
   ======================== ======================================================

The 8-bit tag mode is the case checked, because a generation modulo 2
accepts every completion that a generation modulo 6 accepts, and its wire
tag repeats after two grants of an index. The 10-bit mode is therefore
covered.

2.2 Properties
--------------

The model fails on any of the following.

.. table:: Message model properties

   ============================== ============================================================
   Property                       Check
   ============================== ============================================================
   Ownership                      an accepted completion was sent for the request that owns
                                  the slot
   Data                           an accepted completion writes only chunks of its own request,
                                  and a slot released with cause ``OK`` has every chunk written
   Order                          the slot released is the oldest request of the oldest open
                                  read
   One ending                     a slot ends only while outstanding (an ending of an ended
                                  slot is an error)
   Unexpected message             a completion, release or quarantine step in a slot state not
                                  listed for it is an error
   Deadlock                       every reached state has a transition to a different state
   Liveness                       from every reached state, a state with no open read can be
                                  reached
   ============================== ============================================================

A reset ends every read, so with a reset always at hand the deadlock and
liveness checks could never fail. One reset is allowed in a run. Every
state without a reset can be reached again after it (reset, then the
hold-off), and there no reset remains to hide a stuck read.

3. Pipeline model
=================

3.1 Scope
---------

``model/receiver_pipeline.m`` is one receiver, updated once a cycle. Each
cycle the host presents one beat or none, and the allocator, the timeout
sweep and the release each present one event or none. The model contains
the registers and tables below.

.. table:: Pipeline model registers and tables

   ======================== ==============================================================
   Item                     Function
   ======================== ==============================================================
   Table read stage         input register of the beat, addresses the slot table and the
                            tag context register file (read registered, old data on a
                            write in the same cycle)
   Header stage             acceptance, checks, the slot update at the last beat
   Current completion       accepted, header verdict, beat count
   Word stages              3 stages from ``wr_*`` to the bank write (``XBAR_LATENCY``)
   Ended flags              carried in the word stages, set at the bank write
   Slot table               state, remaining count, cause, quarantine
   Tag context              generation and length, written at the grant
   Pool                     free, granted or quarantined
   ======================== ==============================================================

Two bypasses are modelled. A slot update made at the header stage is
forwarded into the table read of the next completion for the same tag, and
a timeout that ends a slot is forwarded in the same way (rule 5.7). No stall
is modelled, since the plan has none in the receiver.

Requests are 1 or 2 words long, and every beat carries one word. The host
sends the completions of the current grant of each tag with one of four
fault sets (none, poisoned, every header fault at once, wrong beat count
with a wrong Byte Count). It also sends stale completions: any generation
during the hold-off, and the previous generation while the slot is open.
The message model shows that no other stale completion arrives (rules 5.1
to 5.5). The generation counts modulo 2, which is enough because a stale
beat reaches the header stage within 2 cycles, and a tag needs at least 5
cycles to be released and granted again.

3.2 Properties
--------------

A reference slot, updated in one step per completion by the rules of the
interface specification, runs beside the pipelined one. The model fails on
any of the following.

.. table:: Pipeline model properties

   ============================== ============================================================
   Property                       Check
   ============================== ============================================================
   Release after writes           when the release reads a slot, no accepted word of it is
                                  still on its way to the banks
   No write after reuse           a word lands only while its slot is open or ending and of
                                  the generation it was accepted for
   No underflow                   the remaining count never goes below zero
   Cause                          the cause of every completion equals the first failing
                                  check of the reference slot
   One ending                     a completion ends only an open slot, an ended flag only
                                  marks an ending slot
   Stale data                     no stale completion is accepted
   ============================== ============================================================

4. Results
==========

4.1 Runs
--------

The runs below were made on 2 threads with the models as delivered.

.. table:: Model runs

   ==================== ============= ============= ========= ================
   Model                States        Rules fired   Time      Result
   ==================== ============= ============= ========= ================
   tag_messages         1,066,214     11,034,846    71 s      no error
   receiver_pipeline    12,828,340    34,776,911    218 s     no error
   ==================== ============= ============= ========= ================

The pipeline model is within the limit with about 80 s to spare on an idle
machine, and a heavily loaded machine can push it past 300 s.

4.2 Counterexamples
-------------------

Each constant of section 5 was set back to the plan's choice, one at a time,
and the model was run again. Every change but one gave a counterexample,
summarized below.

.. table:: Counterexamples of the plan's choices

   ====================== ======================================================== ==========================
   Change                 Counterexample                                           Property failed
   ====================== ======================================================== ==========================
   Quarantine counted     A 128-byte request gets a malformed first completion.    Ownership
   from the release       The slot is released at once and is free 2 ticks later.
                          The index is granted on port 1 and on port 0 again,
                          with the same 8-bit wire tag. The host's second
                          completion, 2 ticks after the request, is accepted.
   Quarantine by cause    The first completion is poisoned, the second is late,    Ownership
                          and the slot times out with cause ``POISONED`` and
                          bytes remaining. It is freed without quarantine and
                          granted twice more. The late completion is accepted.
   Hold-off of            A request is sent and the core is reset. The hold-off    Ownership
   ``TIMEOUT`` + 1 ticks  ends after 2 ticks, the index is granted with the
                          same generation, and the old completion is accepted.
   Deadline counted       The request waits in the port's output stage and times   Ownership
   from the grant         out before it is sent. Its slot is released and
                          quarantined, the index is reused twice, and the old
                          request is sent and answered into the later slot.
   No completion bypass   A 2-word request is answered by two 1-beat completions   Cause
                          back to back. The second reads the count from before
                          the first and ends the slot with ``MISMATCH``.
   No timeout bypass      The timeout ends a slot in the cycle in which the        One ending
                          first beat of its completion reads the slot table.
                          The completion is accepted and ends the slot again.
   Ended flag one         The ended flag is set while the last word is in the      No write after reuse
   stage early            bank register, so the release can read the slot
                          before the write.
   Cause decided at the   A completion with Length 2 ends after 1 beat and         Cause
   header                 carries a wrong Byte Count. The slot ends with
                          ``MISMATCH`` where the checks give ``MALFORMED``.
   Hold-off tested at     A pre-reset completion is taken in the last cycle of     Stale data
   the header stage       the hold-off and checked after it. Its tag has been
                          granted in between with the same generation.
   4 requests held        Two reads are cut into 4 requests. Both tags go to the   Deadlock
   with 2 tags            later requests of port 1, and the oldest request, on
                          port 0, never obtains a tag, so no slot is released.
   ====================== ======================================================== ==========================

The last row confirms the sizing rule of the interface specification
(section 6.1): no more requests may be held than there are tags. As a check
of the deadlock and liveness checks themselves, a quarantine that never
ends was also run, and it deadlocks.

The last case was found by a first version of the pipeline model, which had
a separate input register ahead of the table read stage. The delivered model
merges the two to stay within the run time. The hold-off window then closes
before a grant can reopen the tag, and the unchanged model with the check at
the header stage ran 300 s without a counterexample. The RTL has the input
register, so rule 5.6 applies.

With the generation check removed from acceptance, the message model
finds no error. Within the host bound, quarantine and the hold-off alone
keep stale completions away from a later request. The generation covers a
host that answers later than the bound, for 1 further grant of the index in
8-bit mode and 5 in 10-bit mode.

5. Rules for the specification
==============================

The models pass with the rules below, which the interface specification and
the RTL must follow.

5.1 **Host bound.** The block tolerates a completion that arrives up to
2 x ``TIMEOUT`` + 1 ticks after its request was sent. A later completion
can be accepted by a later request of the same tag index.

5.2 **Quarantine length.** A tag whose slot ended with bytes remaining stays
out of the pool until ``TIMEOUT`` + 1 ticks after the later of its release
and its deadline.

5.3 **Quarantine condition.** The quarantine depends on the remaining count,
not on the cause. A slot that ends with bytes remaining is quarantined even
if its cause is ``POISONED`` (``tag_quarantine`` is the count not being zero
at the ending).

5.4 **Deadline.** The deadline counts from the tick in which the request
header is accepted on ``pcieN_req``, not from the grant. A request that
waits in its output stage does not time out.

5.5 **Hold-off length.** The hold-off after a core reset is longer than the
host bound at the largest ``TIMEOUT``: 2 x 255 + 1 = 511 ticks, so it
becomes 512 ticks.

5.6 **Hold-off sampling.** A completion beat taken while the hold-off is in
force is dropped, even if the hold-off has ended when the beat reaches the
header check. The hold-off is sampled with the beat at the input register.

5.7 **Timeout bypass.** A timeout that ends a slot in the cycle in which a
completion reads that slot's state is forwarded into the check, in the same
way as the slot update of a completion just before it.

5.8 **Slot update at the last beat.** A completion's checks on its header
are made at its first beat, and its effect on the slot (count, cause,
ending) takes place at its last beat, when the beat count is known. A
timeout before the last beat wins. The beat at the header stage in the
timeout cycle is still written, and later beats are dropped.

5.9 **Writes of failing completions.** Words of a completion that fails
checks 1 to 3 at its header are not written. Beats beyond the header's
Length are not written.

5.10 **Ended flag.** The ending of a slot travels through the same stages as
the words, so ``tag_ended`` rises in the cycle after the bank write of the
slot's last word.

5.11 **First failure.** A slot keeps the cause of its first failing check in
time. A later error, mismatch or timeout ends the slot but does not replace
an earlier ``POISONED``.

6. Test cases
=============

Each counterexample becomes a directed bench case, listed below. Rules 5.1
to 5.5 need the 8-bit tag mode (``TAG_MODE`` = 0) and the other tags held
outstanding by the bench, so that one index is reused.

.. table:: Directed bench cases

   ========================== ======================================================== =====================================================
   Case                       Stimulus                                                 Expected outcome
   ========================== ======================================================== =====================================================
   late_after_malformed       ``TIMEOUT`` = 1. A 128-byte read gets a malformed        The late completion is dropped and counted in
                              first completion. Two further reads reuse the index,     ``DROP_COUNT``. The last read returns its own data
                              the last on the first port. The second 64 bytes of       without ``egress_error``.
                              the first request arrive 2 ticks after it was sent.
   poisoned_then_timeout      A 128-byte read gets a poisoned first completion, and    Done record cause ``POISONED``. The tag is
                              the second is withheld past the timeout, then sent       quarantined. The late completion is dropped and
                              after two reuses of the index.                           counted.
   holdoff_after_reset        ``TIMEOUT`` = 255. A request is sent, then the core      No grant for 512 ticks. The old completion is
                              alone is reset. The old completion arrives 300 ticks     dropped and counted, and the new read is correct.
                              later, with a new read waiting.
   request_stalled            ``pcie0_req_ready`` is held low for 3 x (``TIMEOUT``     No timeout before the header is taken. The read
                              + 1) ticks with one request granted, then released.      completes without error.
   back_to_back_same_tag      An 8-byte read at host address 60 is answered by two     Done record cause ``OK``, 8 correct bytes.
                              1-beat completions (4 bytes each), the second starting
                              in the cycle after the first.
   timeout_at_table_read      ``TIMEOUT`` = 1. A completion's first beat is sent in    Cause ``TIMEOUT``. The completion is dropped and
                              each cycle around the tick that times its tag out.       counted. No write to the slot after ``tag_ended``.
   ended_with_last_write      A 64-byte read is answered by one completion, with       ``tag_ended`` rises 3 cycles after the last word on
                              egress always ready.                                     ``wr_*``. The egress beat holds the data.
   beat_count_and_byte_count  A completion whose header says Length 2 ends after 1     Done record cause ``MALFORMED``.
                              beat and has a wrong Byte Count.
   holdoff_edge               A request is sent and the core alone is reset. The       The pre-reset completion is dropped and counted.
                              old completion arrives in the cycle before ``HOLDOFF``   The new read is correct.
                              is written 1, and a new read is granted the same index
                              at once.
   tags_fewer_than_held       ``TAG_LIMITS`` and a bench that withholds completions    Every read completes in order. No grant goes to a
                              leave 2 free tags while reads for alternate ports are    later request while the oldest held request has no
                              cut faster than they complete.                           tag.
   ========================== ======================================================== =====================================================

The cases run in the bench as listed below. Where a case names an internal
signal, the bench checks its effect at the ports (egress data and error flag,
done cause and ``DROP_COUNT``).

.. table:: Bench runs of the cases

   ========================== ====================== ==========================================
   Case                       Bench run              Checked at the ports
   ========================== ====================== ==========================================
   late_after_malformed       errors                 cause, drop count, data of the reused index
   poisoned_then_timeout      timeout                cause ``POISONED``, drop count, reuse
   holdoff_after_reset        holdoff                first grant after 512 ticks, drop count
   request_stalled            timeout                no timeout while the header waits
   back_to_back_same_tag      errors                 cause ``OK`` and data
   timeout_at_table_read      timeout                every cycle offset; cause, drop count
   ended_with_last_write      errors                 data of the released beat
   beat_count_and_byte_count  errors                 cause ``MALFORMED``
   holdoff_edge               reset                  drop count and data of the new read
   tags_fewer_than_held       backpressure           no grant ahead of the oldest held request
   ========================== ====================== ==========================================

The late completion of poisoned_then_timeout is sent inside the host bound,
because a correct block cannot reuse the index twice within it.

7. Limits of the models
=======================

The models leave out the following, which are covered by simulation or by
argument.

* The round-robin choice of port and pool bank, the lowest-index choice and
  the tag limits. Any free tag can go to any eligible port, which contains
  every choice the allocator can make.
* The 10-bit tag mode, which is covered by the 8-bit mode (section 2.1).
* Changes of ``TIMEOUT``, port enables and request size while requests are
  outstanding. One ``TIMEOUT`` of 1 tick is modelled, and rules 5.1 to 5.5
  are stated for any value.
* Request offsets within a chunk, lengths above 2 chunks, and the 4 KB and
  512-byte cut rules. Byte Count and lower address are checked in chunks.
* Completion credits, ``pcieN_cpl_active`` and the reference reset.
* In the pipeline model, other ports (whose completions never reach this
  receiver), the rotation stage (which delays words and ended flags alike),
  the separate input register (see 4.2), bank conflicts of the release
  (writes win and the release only waits), and lost completions (checked in
  the message model).
* The ``HOLDOFF`` write that ends the hold-off early.
* More than one core reset in a run.
