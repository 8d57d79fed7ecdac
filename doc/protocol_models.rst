Protocol models
===============

Two Murphi models check the parts of the slice that keep protocol state: the
release and writeback messages, and the bank pipeline that reads and writes
the dirty flags, tags and counters. They are checked with rumur. ``make
model`` generates the C of each model into ``build/model/``, compiles it with
``cc -O2 -mcx16``, runs both on four threads and fails on any error. It runs
outside CI.

Release and writeback messages
------------------------------

``model/release_protocol.m`` follows every message between the tag pipeline,
the slice and memory. The tag pipeline sends writes, evicts and releases. The
ingress stamps each write with the open epoch of its scope as the ingress
sees it, and that view follows a release after a delay. A bank holds one
sector of one byte, with its dirty flag, tag, dirty and unacknowledged counts
and drain walker. Its writebacks travel to memory in creation order, and
memory applies them in that order and acknowledges them in any order. The
idle report takes two register steps to reach the sequencer. The sequencer
keeps the open epochs, the in-order queue of releases and the pending writes.

Each step is one rule, and each lag (the stamp, the closed mask to the bank,
the idle report and its wire, the acknowledge) is a rule that may fire at any
later time. The model therefore covers all lengths of these lags, not only
those of the built design. A write stays pending from its acceptance until the
sequencer's sampled report includes its lookup.

=============================== ===============================================
Check                           Rule in the model
=============================== ===============================================
Data                            A release completes only after memory holds
                                the newest byte written under its tag.
Newest bytes                    With the sector clean and nothing in flight,
                                memory holds the byte of the newest write.
Order                           Completions come in acceptance order across
                                scopes, each with the next epoch of its scope.
Stamps                          No write is stamped with an epoch that has
                                completed.
Counts                          The dirty and unacknowledged counts equal the
                                sector's flag and the writebacks in flight.
Unexpected messages             An acknowledge that finds its count at zero,
                                and a completion with no release outstanding,
                                are errors.
Deadlock                        From every reachable state a state with no
                                release outstanding can be reached (a rumur
                                ``liveness`` property). Because traffic is
                                bounded, this means that every release
                                completes once traffic stops.
=============================== ===============================================

The model has two scopes with three epochs each (two closed releases of one
scope can be outstanding together), three requests, three releases, a
two-entry ingress and a two-entry writeback link. It leaves out cycle timing,
byte masks, reads and fills, the limit of 256 unacknowledged writebacks,
resets, and the other seven banks. The reports of all banks take the same
path, and one bank therefore stands for eight.

Bank pipeline
-------------

``model/bank_pipeline.m`` steps the bank one clock edge per rule. It has the
input, lookup and data stages, the walker's read beside the data stage, the
dirty flags and tags, the data and mask SRAMs, the snapshot queue, the dirty
and unacknowledged counts, the ``epoch_idle`` register, ``hold``, ``wr_hold``
and the walker's wait count. The top side is the issue decision under the
holds it saw, releases, completions, and grants that take the oldest entry
to memory.

The pipeline follows the specification (Specification, Bank partition) with
the following choices.

* The flags and tags are read and written in the lookup cycle. The
  specification reads them one stage earlier and bypasses the access one
  ahead, which gives the same values while the walker does not claim a
  sector on the pins, in the input register or in the lookup register.
* The SRAM read returns the old word when the data stage writes the same row
  at that edge. We apply the one-ahead merge at that edge, and the data stage
  then carries only its SRAM write and its snapshot entry.
* The access on the pins is chosen at the edge that loads the input register,
  under the holds that the top saw when it loaded the issue register. This
  is the same timing without a register for the issue stage.
* ``wr_hold`` rises as in Specification, Snapshot queue, and an access with
  the likely mark reads the SRAM. The walker claims in a lookup cycle without
  an SRAM read, only when an entry is left after all reservations, and not
  for a sector on the pins or in the input or lookup register.
* The walker checks the live flag and tag of its candidate in the claim
  cycle, as the plan has it. The specification reads them a cycle earlier,
  which the knob ``WALKER_READ`` covers (counterexample 5).
* The starvation hold is asserted once the walker has waited the limit and
  stays asserted until its claim. The specification waits for a free entry
  before asserting it, which the model does not follow.

================================ ==============================================
Check                            Rule in the model
================================ ==============================================
Queue                            A split, evict or walker claim never finds the
                                 queue full (entries queued and claimed).
SRAM reads                       Every read, merge included, returns the bytes
                                 and mask of a reference model that applies each
                                 access at its lookup.
Fills                            A fill writes exactly the bytes under ``be``
                                 that are not dirty.
Lost or duplicated data          One write, chosen freely, carries a marked
                                 value. Memory receives the marked bytes at most
                                 once and only under that write's tag, and with
                                 the bank drained memory holds the newest bytes.
Counts                           The dirty count equals the flags of each tag.
                                 The unacknowledged count equals the writebacks
                                 claimed, queued and unacknowledged. Neither
                                 steps below zero.
Starvation                       Under ``hold``, with a free entry, the walker
                                 claims within 3 cycles.
================================ ==============================================

The model has two sectors that share one row, two byte lanes, one scope with
two epochs, a queue of depth 2 and a starvation limit of 1 cycle. Byte
enables are 01 and 11 for writes (enough to tell a replaced mask from a
merged one) and 11 for fills, and the marked write covers both bytes. Fills
go only to the lower sector, which the walker prefers, and evicts only to the
upper one. With both kinds to both sectors the model ran past five minutes.
It leaves out reads (fills and evicts use the read port in the same way), the
second scope (a tag of the other scope behaves like another epoch),
acknowledge delay (memory acknowledges as it takes an entry, and the message
model covers late acknowledges), the timing of the pull link, resets and scan.
A write may carry any epoch of its scope that has not completed, which covers
the stamp lag and writes that waited in the ingress.

Results
-------

These are from one run of ``make model`` on four threads, which took 3.5
minutes in all. The run times are those reported by rumur.

==================== ============ ============== ========= ======
Model                States       Rules fired    Run time  Errors
==================== ============ ============== ========= ======
release_protocol     2,771,380    12,926,243     59 s      none
bank_pipeline        8,071,818    33,044,258     141 s     none
==================== ============ ============== ========= ======

Each model has rule knobs that we set the wrong way to see the failure that
each rule prevents. The counterexamples below come from those runs. None of
them is a fault of the interface. Counterexamples 1 and 3 show rules that
the plan did not state and the specification now has. Counterexample 5 is a
fault of the specification.

Counterexamples
---------------

Each case is given at the slice's ports for the testbench, with a bank built
with ``DEPTH`` 2 where the queue matters. Memory acknowledges each writeback
30 cycles after taking it, so that an early completion shows.

**1. A release completes inside its stamp lag** (``COMPLETE_AFTER_STAMP``
false). A release of scope 0 whose epoch no write has used completes at once. A
write accepted one edge later is stamped with that epoch, and its bytes
therefore belong to a release that has already completed. The plan left this
open. The specification closes it, since a release joins the in-order queue one
edge after acceptance, when the writes of its stamp lag are counted. Replay:
rel_valid for scope 0 taken at edge r with nothing dirty, then a write of scope
0 to bank 0, sector 0, ``be`` 0x1 taken at r + 1. The completion of (0, 0) must
follow the acknowledge of the writeback (bank 0, sector 0, scope 0, epoch 0).

**2. A release completes on a stale idle report** (``PENDING_UNTIL_REPORT``
false). This is Design review, row 3, found again. A write of scope 0 is
accepted, the release of scope 0 follows, the write passes lookup, and the
sequencer completes the release before the idle report shows the new dirty
sector. Replay: a write of scope 0 to bank 7, sector 0, ``be`` 0x1 and a
release of scope 0 taken at the same edge. The completion of (0, 0) must
follow the acknowledge of that sector's writeback.

**3. A split takes the entry of the write on the pins** (``COUNT_PINS``
false). The plan reserved entries only for likely splits in the input and
lookup registers. The write on the pins is then not counted at all, and
``wr_hold`` rises a cycle late. Four back-to-back writes to one sector with
alternating tags (the first to a clean sector, the next three splits) fill a
queue of two and the last split finds it full. Replay with ``DEPTH`` 2 and
``wb_ready`` low: writes to bank 2, sector 0, ``be`` 0x1, of scope 0, 1, 0
and 1, taken from port 0 at four consecutive edges. A write may wait on
``wr_hold``, but none may be lost. After ``wb_ready`` rises, the three
writebacks (scopes 0, 1 and 0) must arrive once each, in that order, each
with the bytes of its write, and the sector stays dirty under scope 1.

**4. The walker reads stale bytes** (``WALKER_MERGE`` false). This is
Design review, row 2, found again. A write stamped with a just-released epoch
lands in a sector, and the walker claims the sector in the cycle in which the
write is in the data stage. Without the one-ahead merge the walker's read
misses the write's bytes and mask, and the claim cleans them. In the model
the sector was clean before the write. Replay, in the form of the review:
set the starvation limit to 255, write bank 0, sector 0, ``be`` 0x1 in scope
0, keep bank 0 busy with reads of sector 2 from port 1 up to edge r, release
scope 0 at r, and write bank 0, sector 0, ``be`` 0x2 in scope 0 from port 0
at r + 1 (stamped with the released epoch), then leave bank 0 idle. The
walker's first free slot then falls while that write is in the data stage.
One writeback of scope 0, epoch 0 must carry mask 0x3 and both bytes.

**5. The walker claims on a flag read a cycle early** (``WALKER_READ`` 1).
The specification has the walker read its candidate's flag and tag in the
cycle before the claim, and skip only the sectors on the pins and in the
input and lookup registers. Two updates of the flag and tag fall after
that read and are not skipped: the lookup of the access now in the data
stage, and the claim of the walker in the cycle before. The model finds both.
In the first, a write of epoch 0 dirties sector 0, epoch 0 is released, and a
write of epoch 1 splits the sector. The walker has read the sector as dirty
under epoch 0, claims it in the next cycle and decrements the dirty count of
epoch 0 a second time. In the slice it would send the new bytes under the
old tag and clear them. In the second, the walker claims a sector in two
consecutive cycles and sends it twice. Replay: set the starvation limit to 255,
write bank 0, sector 0, ``be`` 0x1 in scope 0, release scope 0, keep bank 0
busy with reads of sector 2 from port 0 for 20 cycles, then write bank 0,
sector 0, ``be`` 0x2 in scope 1 on the next edge and leave bank 0 idle. Exactly
one writeback of scope 0 (mask 0x1) may appear for sector 0, and the scope 1
bytes must stay dirty until a release of scope 1. The smallest fix is to also
skip the sector of the access in the data stage and the sector that the walker
claimed in the cycle before. With that (``WALKER_READ`` 2) the model passes,
and the walker then needs up to 4 cycles under ``hold`` instead of 3 in the
model, which leaves out reads (see Other results for the bound at the bank's
ports). The run
took 208 s for 12,608,502 states. The bank RTL makes the walker's decision in
the cycle of the read, against the pins, the input and lookup registers and its
claim of that cycle. At the claim these are the input, lookup and data stages
and the claim before. This is the fix above, and the specification now
describes it.

Other results
-------------

With the live check (``WALKER_READ`` 0) the walker claims within 3 cycles of
``hold`` rising when an entry is free, and a bound of 2 fails. The RTL's form
(``WALKER_READ`` 2) passes with a bound of 4 in the model, which has no reads.
At the bank's ports ``hold`` stays high for at most eight cycles once an entry
is free for the walker. Counted from the first edge h at which it is high, it
stays four cycles, or five when the access taken at h names the candidate
sector. An evict or split of the candidate taken at edge h - 3 to h makes it
five to eight cycles (eight at h), because the walker then waits for its next
candidate. The bank testbench checks a bound in its starvation trials, where
an entry is always free and the candidate is read in every cycle that carries
no write elsewhere. It measures the first unbroken run of ``hold`` less the
claim cycle, through which ``hold`` stays high, fails above 4, and saw 4,
4, 2, 4 and 3 cycles in the five trials that raise ``hold`` (seed 4). At a
starvation limit of 1 the bank raises ``hold`` once more for one cycle after
the claim, while its candidate is still stale, which costs an access slot but
breaks no rule.

With the walker allowed to claim the sector of the input register
(``WALKER_SKIPS_INPUT`` false) the bank model still passes (8,706,288 states,
159 s), and that exclusion is therefore a margin in the modelled pipeline. It
is needed in the specification's pipeline, which reads the flags in the input
stage.
