Interface
=========

The slice ``l2s_slice`` holds 64 KB of L2 data as eight banks of 256 sectors.
A sector is 32 bytes, and the neighboring tag pipeline names it by bank
(0 to 7) and sector (0 to 255). The slice keeps data, dirty byte masks and
release epochs. It knows nothing of addresses. This document gives what can be
seen at the ports and registers, and is the reference for the testbench.

All ports other than the AHB-Lite port are on ``clk_core``. A transfer on a
valid and ready pair happens at a rising edge of ``clk_core`` at which both are
high. Because outputs change only after a rising edge, the figures below
count rising edges.

Ports
-----

Request ports (p = 0, 1)
~~~~~~~~~~~~~~~~~~~~~~~~

============================ ===== ================================================
Port                         Dir   Meaning
============================ ===== ================================================
``req{p}_valid``             in    request present
``req{p}_ready``             out   the slice takes the request at this edge
``req{p}_op[1:0]``           in    0 read, 1 write, 2 fill, 3 evict
``req{p}_bank[2:0]``         in    bank
``req{p}_sector[7:0]``       in    sector in the bank
``req{p}_scope``             in    0 system, 1 peer (writes)
``req{p}_id[7:0]``           in    returned with the response
``req{p}_be[31:0]``          in    byte enable (writes and fills)
``req{p}_wdata[255:0]``      in    write data, byte i in bits 8i+7 to 8i
============================ ===== ================================================

``req{p}_ready`` is a register. It is high whenever the two-entry ingress
buffer of the port has room and the core side is out of reset. The tag pipeline
may drop ``req{p}_valid`` or change the request before it is taken.

Response ports (p = 0, 1)
~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ====================================================
Port                     Dir   Meaning
======================== ===== ====================================================
``rsp{p}_valid``         out   response present for one cycle (no ready)
``rsp{p}_id[7:0]``       out   the request's ``id``
``rsp{p}_rdata[255:0]``  out   the sector's 32 bytes
======================== ===== ====================================================

Reads and evicts return a response on the port that took them. Writes and
fills return nothing. The tag pipeline must take a response in the cycle in
which it is valid.

Writeback and acknowledge ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================== ===== ==================================================
Port                       Dir   Meaning
========================== ===== ==================================================
``wb_valid``               out   writeback present
``wb_ready``               in    memory takes it at this edge
``wb_bank[2:0]``           out   bank
``wb_sector[7:0]``         out   sector
``wb_scope``               out   scope of the tag written back
``wb_epoch[2:0]``          out   epoch of the tag written back
``wb_mask[31:0]``          out   dirty bytes (memory writes these and no others)
``wb_data[255:0]``         out   sector data
``wb_ack_valid``           in    one writeback has reached memory
``wb_ack_bank[2:0]``       in    its bank
``wb_ack_scope``           in    its scope
``wb_ack_epoch[2:0]``      in    its epoch
========================== ===== ==================================================

Once ``wb_valid`` is high it stays high, with ``wb_*`` unchanged, until
``wb_ready`` takes the writeback. A core reset drops it.

Memory acknowledges each writeback once, with the bank, scope and epoch that
the writeback carried, in any order and after any delay. It must apply two
writebacks of the same bank and sector in the order in which the port sent
them, because the later one carries newer bytes. At most 256 writebacks are
unacknowledged at any time, and the slice sends no more until an acknowledge
arrives.

Release ports
~~~~~~~~~~~~~

========================== ===== ==================================================
Port                       Dir   Meaning
========================== ===== ==================================================
``rel_valid``              in    release request
``rel_ready``              out   the slice takes the release at this edge
``rel_scope``              in    scope to release
``rel_done_valid``         out   the oldest release has completed (one cycle)
``rel_done_scope``         out   its scope
``rel_done_epoch[2:0]``    out   the epoch that it closed
========================== ===== ==================================================

The tag pipeline may drop ``rel_valid`` or change ``rel_scope`` before the
release is taken.

AHB-Lite port
~~~~~~~~~~~~~

======================== =====
Port                     Dir
======================== =====
``ahb_hsel``             in
``ahb_haddr[11:0]``      in
``ahb_htrans[1:0]``      in
``ahb_hwrite``           in
``ahb_hsize[2:0]``       in
``ahb_hwdata[31:0]``     in
``ahb_hready``           in
``ahb_hreadyout``        out
``ahb_hrdata[31:0]``     out
``ahb_hresp``            out
======================== =====

All are on ``clk_fabric`` and behave as in AMBA 3 AHB-Lite. Each access is
taken as a 32-bit access to the word at ``haddr[11:2]``, and ``hsize`` is not
checked.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== =====================================================
Port                Dir   Meaning
=================== ===== =====================================================
``clk_core``        in    core clock, 1.06 GHz
``clk_fabric``      in    fabric clock, 400 MHz, asynchronous to ``clk_core``
``rst_core_n``      in    core reset, asserted low, asynchronous assertion
``rst_fabric_n``    in    fabric reset, asserted low, asynchronous assertion
``scan_en``         in    scan shift enable, low in functional mode
``scan_in[39:0]``   in    scan chain inputs
``scan_out[39:0]``  out   scan chain outputs
=================== ===== =====================================================

Chains 0 to 31 run through the banks (bank b holds chains 4b to 4b+3), chains
32 to 38 through the top's core registers, and chain 39 through its fabric
registers. ``scan_en`` must be low in functional operation, and ``scan_out``
then has no meaning.

Operations
----------

Each bank holds, for each sector, the 32 data bytes, a dirty byte mask, a
dirty flag and a tag. The tag is the scope and 3-bit epoch of the writes that
dirtied the sector. A sector is dirty when its flag is set, and then its mask
says which bytes are newer than memory. A clean sector has no valid mask.

Each write is stamped on acceptance with the open epoch of its ``scope``. We
call the scope and epoch of the stamp the tag of the write.

======= ========================================================================
op      Outcome
======= ========================================================================
read    Returns the sector's 32 bytes as they stand after all earlier accesses
        to that bank, dirty or clean.
write   Writes the bytes under ``be``. If the sector is dirty under another tag,
        the write splits it first. The old bytes and old mask leave as a
        writeback of the old tag, and the sector keeps only the new bytes
        (mask = ``be``) under the write's tag. Otherwise the mask becomes the
        old mask OR ``be`` and the tag becomes the write's. A write with ``be``
        zero to a clean sector changes nothing. One to a sector dirty under
        another tag still splits it, and leaves the sector dirty with an
        empty mask under the write's tag.
fill    Writes each byte under ``be`` that the sector does not hold dirty.
        It changes no flag, mask or tag.
evict   If the sector is dirty, its bytes and mask leave as a writeback of its
        tag and the sector becomes clean. A response then returns the sector's
        bytes (as a read would) once the writeback is queued. The tag
        pipeline must evict a dirty sector and wait for this response before
        it fills the sector with another address.
======= ========================================================================

A fill's ``be`` must cover only bytes that the tag pipeline holds invalid. The
bank's dirty check is only a guard, because after a split, an evict or a
walker writeback the newest bytes are clean, and a fill from memory may be
older than them.

Data that a write or fill does not touch keeps its value. The data of a clean
sector that has not been written since power-up is unknown. Dirty flags are
cleared by a core reset, but data is not.

Writebacks
~~~~~~~~~~

A writeback leaves the slice in three cases: a write that splits a sector, an
evict of a dirty sector, and the drain walker. The walker runs in each bank
at all times. It looks for the lowest dirty sector whose tag is a closed epoch
(released and not yet completed), sends its bytes and mask as a writeback of
that tag, and marks the sector clean. The sector's data stays.

Writebacks of one bank leave the ``wb`` port in the order in which the bank
created them. Writebacks of different banks are interleaved round-robin.

Each byte that a write dirties reaches memory in a writeback of the write's
tag. A byte written again after its sector's writeback goes out again, under
the same tag or another.

Release and completion
~~~~~~~~~~~~~~~~~~~~~~

Each scope has one open epoch. After a core reset both open epochs are 0. A
release of scope s, accepted at edge r, closes the open epoch e of scope s and
opens epoch e + 1 (mod 8).

A write of scope s accepted at edge t is stamped with epoch e if
t <= r + 1, and with epoch e + 1 if t >= r + 2. The one-cycle stamp lag is
the time that the release takes from its west pins to the ingress buffers.

The release of (s, e) completes when all bytes dirtied by writes stamped
(s, e) have been sent in writebacks, those writebacks have been acknowledged,
and all older releases have completed. Completions come on ``rel_done_*``
strictly in the order in which the releases were accepted, across both
scopes. A release of an epoch that no write used still waits for all older
releases.

``rel_ready`` is low while either scope has seven closed epochs not yet
completed, and at most eight epochs of a scope are therefore live (the open
one included). It is also low during a core reset.

Read latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read accepted at edge t, with no other request to its bank ahead of it, has
``rsp{p}_valid`` high at edge t + 9. The latency is 9 cycles for all banks
and both ports.

================ ======================================================
Edge             Register
================ ======================================================
t                ingress buffer, in the spine under the port's pins
t + 1            issue register beside the bank
t + 2 to t + 5   bank input, lookup, data and output registers
t + 6            response capture beside the bank
t + 7            per-port merge at the spine centre
t + 8            egress register, under the north pins
================ ======================================================

The response register loaded at edge t + 8 is sampled by the tag pipeline at
edge t + 9.

A bank takes one access per cycle, including back-to-back writes to one
sector. Each port takes one request per cycle. Requests of the two ports to
different banks do not wait for each other, and the slice therefore sustains
two requests a cycle (64 bytes a cycle, or 67.8 GB/s at 1.06 GHz).

Requests to one bank issue in the order of acceptance. Of two accepted at the
same edge, port 0 goes first. Each port issues its requests in order, and a
waiting request also holds back the requests behind it on that port.
Responses on a port therefore return in request order.

A request waits before issue, while the ingress buffer holds it, when:

* the other port holds an older request to the same bank, issued in this
  cycle or still waiting (of two accepted at one edge, port 0's is older),
* the bank holds all access (``hold``) until its drain walker has claimed the
  SRAM read port, or
* it is a write or evict, and the bank's snapshot queue could not take a
  split.

A write that does not split does not wait for the snapshot queue while the
queue has two or more free entries, whatever the number of writes in flight.
A split waits only when the queue, less the entries reserved for likely
splits already in flight, is full.

Conflicts on one resource
-------------------------

================================================== ==========================================
Case                                               Outcome
================================================== ==========================================
Both ports to one bank at one edge                 Port 0 issues first, port 1 a cycle later
                                                   (its latency is 10 cycles).
Both ports to one sector at one edge               Applied in port order, port 0's first. A
                                                   read or evict on port 1 returns a write on
                                                   port 0, and one on port 0 does not see a
                                                   write on port 1. A write on port 1 of the
                                                   other scope splits port 0's write, whose
                                                   bytes leave under its tag.
Read after a write to one sector                   The read returns the written bytes, in
                                                   any cycle after the write, however close.
Back-to-back writes to one sector                  Applied in order. Each sees the mask and
                                                   tag that the one before left. No wait.
Write and release of its scope at one edge         The write belongs to the released epoch.
Write one cycle after the release                  Released epoch (stamp lag).
Write two or more cycles after the release         The new open epoch.
Release while its scope's counts are at zero       Completes with no writeback once all older
                                                   releases have completed.
                                                   ``rel_done_valid`` is high at edge r + 4
                                                   when no release is older, or at the edge
                                                   after the older one's. Writes of its
                                                   scope taken from r + 2 on carry the new
                                                   epoch and do not hold it.
Writes of both scopes to one sector                The second splits the sector, and the
                                                   bytes of the first scope leave under their
                                                   tag.
Fill over dirty bytes                              Those bytes are kept and the rest are
                                                   filled.
Fill over bytes cleaned by a split or walker       The fill writes them. The tag pipeline must
                                                   not send such a fill.
Walker and a write to the same sector              The walker does not claim a sector that
                                                   an access in flight in the bank will
                                                   touch. The write either lands first and
                                                   its bytes leave with the walker's
                                                   writeback, or it lands after and its
                                                   bytes stay dirty.
Walker and a split of the same sector              Either comes first. The old bytes leave
                                                   once under their tag, in the walker's
                                                   writeback or the split's, and the new
                                                   bytes stay dirty under the write's tag.
Walker and an evict of the same sector             Either comes first. The bytes leave once
                                                   under their tag, in the walker's writeback
                                                   (counted in ``WALKS``) or the evict's
                                                   (``SPLITS``), and the evict returns them.
Evict of a clean sector                            Only the response, and no writeback.
Acknowledge with nothing outstanding               Ignored. The bank's bit in ``ERROR`` is set.
                                                   An acknowledge error that arrives while a
                                                   write to ``ERROR`` clears its bit may be
                                                   cleared or kept.
Acknowledge and a split of its tag at one edge     Both count when both reach the counts of
                                                   the bank at one edge. The acknowledge
                                                   retires a writeback already sent, and the
                                                   release of the tag waits for the
                                                   acknowledge of the new one.
Two writebacks of one sector outstanding           Sent in creation order. Memory applies them
                                                   in port order, and may acknowledge in any.
AHB access to a core register during core reset    ERROR response, nothing written. An
                                                   access whose address phase is sampled at
                                                   one of the first four edges of
                                                   ``clk_fabric`` after ``rst_core_n`` falls
                                                   may instead be served normally once the
                                                   core side leaves reset.
AHB access to a core register as core reset ends   ERROR, nothing written, when its address
                                                   phase is sampled at one of the first two
                                                   edges of ``clk_fabric`` after the core
                                                   side leaves reset (three when a
                                                   synchronizer resolves late). Served
                                                   normally from the next edge on.
AHB access during fabric reset                     Not taken.
================================================== ==========================================

The slice testbench checks each row. The table below names its runs by
their ``+test=`` argument, and in quotes the cases that a run prints by name.
No run is known to drive two of the clauses: an acknowledge error that arrives
during a clear of ``ERROR``, and an access at the first edges of
``clk_fabric`` of a short core reset.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Runs and named cases
   * - Both ports to one bank
     - ``latency``
   * - Both ports to one sector
     - ``hazards``, case "both ports on one sector at one edge, every pair of
       operations"
   * - Read after write, back-to-back writes
     - ``hazards``, ``splits``
   * - Writes around a release
     - ``release``, writes at offsets -1 to 3 from the release and
       counterexamples 1 and 2
   * - Release with its counts at zero
     - ``release``, cases "release with its counts at zero" (alone, behind an
       older release that memory holds up, and with writes of its scope from
       two edges after it)
   * - Writes of both scopes to one sector
     - ``splits`` (counterexample 3, split storms), ``hazards``
   * - Fills
     - ``hazards``
   * - Walker and a write
     - ``walker`` (writes stamped with the just-closed epoch, counterexample 4)
   * - Walker and a split
     - ``walker``, counterexample 5
   * - Walker and an evict
     - ``walker``, cases "walker and an evict of one sector" (the evict from
       one edge before the release to nine after, so that both orders occur)
   * - Evicts of clean sectors
     - ``hazards``, ``splits`` ("clean evict ahead of plain writes")
   * - Acknowledges
     - ``wblink`` (stray acknowledges), and cases "acknowledge in the cycle of
       a split of its sector and tag" (the acknowledge from two edges before
       to four after the split's)
   * - Two writebacks of one sector
     - ``splits``
   * - AHB accesses and core resets
     - ``reset_core``, and case "AHB access in the cycle a core reset ends"
   * - Fabric resets
     - ``reset_fabric``

Registers
---------

The registers are mapped on the AHB-Lite port at the addresses below. Each
access to a core register crosses into the core clock domain and back, and
therefore has four or five wait states (``ahb_hreadyout`` low), or up to seven
when its address phase is sampled at the edge that ends another core-register
access. ``ID`` is in the fabric
domain and answers with no wait state. Unmapped addresses also answer with no
wait state and an OKAY response. Their reads return zero and their writes are
ignored. Writes to read-only registers are ignored, and only ``hwdata[7:0]``
reaches ``CONTROL``. Bits outside the listed fields read as zero. Event
counters count one cycle after the event.

======= ============= ====== ==============================================================
Offset  Name          Access Fields
======= ============= ====== ==============================================================
0x000   ``ID``        RO     0x4C325301
0x004   ``CONTROL``   RW     [7:0] walker starvation limit in cycles, reset 32
                             (0 acts as 1)
0x008   ``EPOCH0``    RO     scope 0: [2:0] open epoch, [10:8] oldest live epoch,
                             [18:16] closed epochs not yet completed (0 to 7)
0x00C   ``EPOCH1``    RO     scope 1, as ``EPOCH0``
0x010   ``READS``     RO     reads accepted
0x014   ``WRITES``    RO     writes accepted
0x018   ``FILLS``     RO     fills accepted
0x01C   ``EVICTS``    RO     evicts accepted
0x020   ``SPLITS``    RO     writebacks made by splits and evicts
0x024   ``WALKS``     RO     writebacks made by the drain walker
0x028   ``RELEASES``  RO     releases accepted
0x02C   ``HOLDS``     RO     cycles in which a port's oldest request waited on ``hold`` or
                             ``wr_hold`` of its bank (one a cycle, however many ports wait)
0x030   ``ERROR``     W1C    [7:0] bank b received an acknowledge with nothing outstanding
======= ============= ====== ==============================================================

The oldest live epoch is the epoch of the scope's oldest release not yet
completed, or the open epoch when there is none. Counters are 32 bits wide,
wrap, and are cleared by a core reset. A core reset also returns ``CONTROL``
to 32 and clears ``ERROR``.

When the walker of a bank has waited for the SRAM read port for the
starvation limit, it holds all access to the bank until it has claimed its
sector. The walker counts the cycles in which it has a candidate and does not
claim. The count restarts at a claim or when no candidate is left, not when
the candidate changes. Completion is therefore bounded under any traffic.

Resets
------

``rst_core_n`` is synchronized to ``clk_core`` and passed through two more
registers before it reaches the core logic, so that both of its edges are
timed. The core side is in reset from two to four edges after
``rst_core_n`` falls until the same delay after it rises. While it is in
reset, ``req{p}_ready``, ``rel_ready``, ``wb_valid``, ``rsp{p}_valid`` and
``rel_done_valid`` are low, and all dirty flags, tags, counters, queues and
epochs are cleared. Writebacks not yet sent are lost, and memory must drop the
acknowledges still owed for writebacks sent before the reset. The fabric side
keeps running and answers a core-register access with ERROR. Because the
fabric side sees the core reset through a synchronizer, one access that starts
just after the core reset ends can still end with ERROR (see Conflicts on one
resource).

``req{p}_ready`` rises at the edge at which the core side leaves reset, and
``rel_ready`` one edge later, both at most eight edges after ``rst_core_n``
rises. A request in the first cycle of ``req{p}_ready`` is taken and served
normally.

``rst_fabric_n`` clears the AHB-Lite side alone, and the core registers keep
their values. The fabric logic leaves reset four edges of ``clk_fabric``
after ``rst_fabric_n`` rises (five when the synchronizer resolves late). An
address phase before then is ignored, with ``ahb_hreadyout`` high. The
fabric logic is held in reset from just after the second rising edge of
``clk_fabric`` that follows the fall of ``rst_fabric_n``. An address phase
sampled at the first such edge is still taken, and a write to a core register
then stores the ``ahb_hwdata`` driven in its data phase, once or not at all.
An address phase sampled at the second edge is dropped, because its data phase
falls in reset. A master that is reset by the same signal drives IDLE, and this
case therefore matters only for a master on another reset. A core-register
access cut by a fabric reset takes effect once or not at all. After a fabric
reset the first core-register access waits, with ``ahb_hreadyout`` low, until
any handshake that the reset cut has ended on the core side, and is then served
normally.

The slice testbench names these cases.

* ``+test=reset_core`` runs "core reset alone in mid-traffic"
  (``rst_fabric_n`` high throughout, writebacks outstanding), "request on each
  port and a release in the first cycle of ready after a core reset" (a read
  on port 0, a write on port 1 and a release, each taken in the first cycle of
  its ready), and "AHB access in the cycle a core reset ends" (``clk_fabric``).
* ``+test=reset_fabric`` runs "fabric reset alone in mid-traffic"
  (``rst_core_n`` high throughout, core requests taken while ``rst_fabric_n``
  is low and in the core cycles in which the fabric side leaves reset), and
  "AHB read of 000", "AHB write of 004" and "AHB read of 004 in the first
  fabric cycle after a fabric reset" (address phase at the fifth edge of
  ``clk_fabric`` after ``rst_fabric_n`` rises).

Bank partition boundary
-----------------------

The hardened partition ``l2s_bank`` is placed eight times. Its ports are
registered inside it. The top drives ``acc_*`` from its issue register beside
the partition and captures ``rd_*`` beside it. The narrow control signals
(``hold``, ``wr_hold``, ``wbq_count``, ``epoch_idle`` and the events) and the
writeback entry cross the spine to their registers at the spine centre in one
cycle.

======================== ===== ============================================================
Port                     Dir   Meaning
======================== ===== ============================================================
``acc_valid``            in    access present
``acc_op[1:0]``          in    operation
``acc_sector[7:0]``      in    sector
``acc_scope``            in    stamped scope
``acc_epoch[2:0]``       in    stamped epoch
``acc_port``             in    request port, returned with the response
``acc_id[7:0]``          in    request id, returned with the response
``acc_be[31:0]``         in    byte enable
``acc_wdata[255:0]``     in    write data
``hold``                 out   take no access to this bank in the next cycle
``wr_hold``              out   take no write or evict to this bank in the next cycle
``rd_valid``             out   response (reads and evicts)
``rd_port``              out   its port
``rd_id[7:0]``           out   its id
``rd_data[255:0]``       out   sector data
``wbq_count[2:0]``       out   snapshot queue entries not yet sent
``wbq_grant``            in    send one entry
``wbq_valid``            out   the granted entry
``wbq_sector[7:0]``      out
``wbq_scope``            out
``wbq_epoch[2:0]``       out
``wbq_mask[31:0]``       out
``wbq_data[255:0]``      out
``ack_valid``            in    one of this bank's writebacks was acknowledged
``ack_scope``            in
``ack_epoch[2:0]``       in
``closed[15:0]``         in    bit 8s + e: epoch e of scope s is closed and not completed
``epoch_idle[15:0]``     out   bit 8s + e: no dirty sector and no unacknowledged writeback
``ev_split``             out   a split or evict writeback was made (one cycle)
``ev_walk``              out   a walker writeback was made (one cycle)
``err_ack``              out   an acknowledge found nothing outstanding (one cycle)
``starve_limit[7:0]``    in    walker starvation limit from ``CONTROL``
``clk_core``             in
``rst_n``                in    synchronous reset, asserted low
``scan_en``              in
``scan_in[3:0]``         in
``scan_out[3:0]``        out
======================== ===== ============================================================

An access on ``acc_*`` sampled at edge t is in the lookup register of the
bank at edge t + 1. A read or evict gives ``rd_valid`` at edge t + 3. The
input register of the bank is loaded at t, and the bank therefore adds four
registers. ``hold`` and ``wr_hold`` are bank registers. The top reads them in
the cycle after they change and loads no access, or no write or evict, into the
issue register at the end of that cycle.

``rd_port``, ``rd_id`` and ``rd_data`` are loaded only at an edge that sets
``rd_valid``, and hold their values between responses, so that the response
wires to the spine do not toggle while a bank is idle.

``wbq_grant`` sampled high at edge g makes the bank load its oldest unsent
entry into the ``wbq_*`` registers, with ``wbq_valid`` high, and drop it from
``wbq_count``, at the same edge g. The top sets ``wbq_grant`` for edge g only
if ``wbq_count`` as loaded at edge g-3, less the grants that the bank samples
at edges g-2 and g-1, is at least one. Because the count falls only by grants,
the top cannot grant more entries than ``wbq_count`` shows, less the grant that
the bank has not yet counted.
