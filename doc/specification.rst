Specification
=============

Tonguefish-L2S is the data side of one GPU L2 cache slice. It holds 64 KB as
eight banks of 256 sectors of 32 bytes, keeps a dirty byte mask and a release
epoch for each sector, and writes dirty data back to memory so that a release
completes only when everything written before it in its scope has reached
memory. Tag lookup, misses and fills stay in the neighboring tag pipeline,
which sends requests already resolved to bank and sector.

The top level ``l2s_slice`` is a horizontal spine between two rows of four
banks. The bank is a hardened partition ``l2s_bank``, built once and placed
eight times, and each copy contains nine 128x64 1R1W register-file macros
(``fakeregfile_128x64`` of the ASAP7 platform). The spine carries the two
request ports to the banks, the responses back, the writebacks out to memory,
and the release sequencer. Everything runs on ``clk_core`` (1.06 GHz, 943.4 ps)
except the AHB-Lite register port, which runs on ``clk_fabric`` (400 MHz,
asynchronous). The ports, the outcome of each operation and the register map
are given in Interface, and this document does not repeat them.

Sizes below are derived from the estimates of the requirements (22,000 cells
for a bank and 18,000 for the top), and each floorplan section ends with the
figures of the built design.

The SRAM model of the kit has one typical corner only (0.7 V, 25 C, a flat
218 ps read and 50 ps setup and hold), and any figure that rests on SRAM
timing is therefore an estimate.

Bank partition
--------------

Storage
~~~~~~~

Sectors 2r and 2r+1 share row r of each macro, which gives all nine macros
the same row address. Data macros 0 to 3 hold the even sectors (64 bits each) and
macros 4 to 7 the odd ones. Macro 8 holds the dirty byte masks of both sectors
of a row, 32 bits each with the even sector in the low half, and is written
under its bit mask. For each sector, flops hold a dirty flag and the 4-bit
tag (scope and 3-bit epoch). Because the mask word is valid only while the
dirty flag is set, the SRAMs need no initialization after reset.

Pipeline
~~~~~~~~

One access enters per cycle and does not stall once the top has issued it.
Edges are counted from the edge t at which the request was accepted, as in
Interface, Read latency and throughput.

======== ====================== ==========================================================
Edge     Register loaded        Work in the cycle before the edge
======== ====================== ==========================================================
t + 1    issue register (top)   crossbar decision, drives ``acc_*``
t + 2    input                  likely-split mark from the tag flops for the access on
                                the pins
t + 3    lookup                 flag and tag read for the access in the input register
t + 4    data stage, SRAM       split decision, flag and tag written back, counters
         read, counters         updated, snapshot entry claimed, SRAM read enables
t + 5    out (``rd_*``), idle   one-ahead merge, fill mask, SRAM write of data and mask,
         register               snapshot queue write
======== ====================== ==========================================================

All SRAM writes happen at the edge that loads the out register, and all
SRAM reads one edge earlier. The SRAM read data, the merge and the fill mask
form the bank's critical path, about 400 ps of the 943 ps period (an estimate,
since 218 ps of it is the SRAM model).

Writes and splits
~~~~~~~~~~~~~~~~~

A write splits when its sector is dirty under a tag other than the write's
stamped scope and epoch. The old bytes and old mask then go to the snapshot
queue as a writeback of the old tag, and the sector keeps only the new bytes
(mask = ``be``) under the new tag. Because a split reads the row at t + 4 and
writes it at t + 5, the queue gets the old bytes. A write that is not marked as
a likely split needs no read. To a sector that is already dirty under the
write's tag it sets the mask bits under ``be`` (ones written under the bit mask
``be``, which ORs them in). To a clean sector it writes the whole mask half as
``be``.

The flags and tags are read in the input stage and written back from the
lookup stage a cycle later. When the access one ahead names the same sector,
the lookup takes the new flag and tag of that access instead of the value it
read. Back-to-back writes to one sector thus see each other's tag without
waiting.

Fills and evicts
~~~~~~~~~~~~~~~~

A fill reads the mask at t + 4 and writes only the bytes under ``be`` that the
merged old mask shows clean (all of ``be`` if the sector is clean). It changes
no flag, mask or tag. The dirty check is a guard only. The tag pipeline must
send fills whose ``be`` covers only bytes it holds invalid, because after a split,
evict or walker writeback the newest bytes are clean and a fill from memory
may be older.

An evict of a dirty sector reads it like a split, queues its bytes and mask as
a writeback of its tag, clears the dirty flag and returns the bytes on
``rd_*`` at t + 5, together with the queue write. An evict of a clean sector
returns the bytes only. The tag pipeline must evict a dirty sector, and wait
for the response, before it fills the sector with another address.

One-ahead merge
~~~~~~~~~~~~~~~

The SRAM model returns the old word when a read and a write of one row share
an edge. Because the access one ahead writes at the same edge at which the
current access reads, the out stage merges the bytes and mask bits written by
that access into the read data when both touch the same sector. The compare is
made in the lookup stage and registered, to keep it off the critical path.
Writes two or more ahead have already landed. Walker reads get the same merge.

Snapshot queue
~~~~~~~~~~~~~~

The queue holds ``DEPTH`` entries (a parameter of ``l2s_bank``, 2 to 6,
default 4) of 300 bits each (data 256, mask 32, sector 8, scope 1, epoch 3),
clock-gated per entry. Entries leave in creation order through the writeback
link described below.

Because the bank does not stall after issue, entries are reserved before a
write or evict issues. While an access is on the input pins, the bank reads its
tag flops for it and marks it as a likely split when the sector is dirty under
another tag (for an evict, dirty at all) or when an access ahead of it in the
bank names the same sector. The mark travels with the access, and an access
with the mark reads the SRAM whether or not it splits.

``wr_hold`` is a bank register that the top reads in the cycle after it
changes. When ``hold`` and ``wr_hold`` are both low, the top may load a write
at the same edge at which the bank loads ``wr_hold`` high, and the bank cannot
yet see it. At each edge the bank loads ``wr_hold`` high when

    F − L − U − W < 1

where F is ``DEPTH`` less the entries in the queue and the claim in the data
stage, L (0 to 3) is the number of likely splits in the lookup register, the
input register and on the input pins (a walker claim in the lookup cycle counts
in place of the lookup's), U is 1 while ``hold`` and ``wr_hold`` are both low
(the unseen write), and W is 1 while the walker holds a reservation. The 1 on
the right keeps an entry for the write that the top may load after seeing
``wr_hold`` low. In all the rule counts up to six entries ahead (three likely
splits, the unseen write, the next write and the walker). A stream of writes
that do not split therefore never waits while two or more entries are free, at
any depth, and a split waits only when the queue is full in this sense. The
testbench measures both (Design review, row 1).

Drain walker
~~~~~~~~~~~~

The walker picks the lowest dirty sector whose tag is a closed epoch (a bit
of ``closed[15:0]``) by a registered find-first over the flags and tags, and
holds it as its candidate. It reads the candidate's flag and tag, and
decides, in the cycle before the claim. It claims in a lookup cycle in which
the access there does not read the SRAM (no access, or a write without the
likely mark), only when an entry is left after all reservations above, and
only when, in the deciding cycle, no access on the pins or in the input or
lookup register names its sector and the walker is not claiming it already.
In the claim cycle those accesses stand one stage further on (input, lookup
and data stage), and no update of the flag or tag therefore falls between the
read and the claim. A claim clears the dirty flag, reads the row at the next
edge with the one-ahead merge, and writes the queue entry at the edge after
that.

The walker cannot be disabled. When its candidate has waited
``starve_limit`` cycles (``CONTROL``, reset 32), the walker reserves a
snapshot entry (W above), and the bank asserts ``hold`` as soon as an entry is
free for it and keeps it asserted until the claim is done. The walker counts
the cycles in which it has a candidate and does not claim. The count restarts
at a claim or when no candidate is left, not when the candidate changes.
``hold`` stops all new accesses, and the walker gets the slot once the
accesses in flight have left the lookup stage. ``hold`` stays high for at
most eight cycles once an entry is free for the walker. Counted from the
first edge h at which it is high, it stays four cycles, or five when the
access taken at h names the candidate sector. An evict or split of the
candidate taken at edge h - 3 to h makes it five to eight cycles (eight at h),
because the walker then waits for its next candidate. This bounds release
completion under any traffic, including a steady stream of reads of the
candidate sector (Design review, row b).

Counters and idle report
~~~~~~~~~~~~~~~~~~~~~~~~

For each of the 16 scope and epoch pairs the bank keeps a dirty-sector count
(at most 256) and an unacknowledged-writeback count. The second can exceed 256
by the entries claimed and not yet sent, at most ``DEPTH`` in the bank and four
in the writeback arbiter's output buffer, and both counts are therefore 9 bits
wide. A
write with a nonzero ``be`` to a clean sector adds one to the dirty count of
its tag. A split moves one sector of the old tag from its dirty count to its
writeback count and adds one to the dirty count of the new tag. An evict of a
dirty sector and a walker claim move one sector from the dirty count to the
writeback count. An acknowledge decrements the writeback count, and one that
finds it at zero changes nothing and pulses ``err_ack``. Bit 8s + e of
``epoch_idle`` is set when both counts of (s, e) are zero, and is a register.

Bank ports and budgets
~~~~~~~~~~~~~~~~~~~~~~

The ports of the bank are listed in Interface, Bank partition boundary. The
bank registers each port at its pin. On the top side the access, the response
and ``rst_n`` are registered beside the bank (the issue register, the response
capture and the reset flop of the bank), and those paths therefore cross only
the short wire between two registers. We give them 150 ps of the period
outside the bank. For an input this covers the clock-to-output of the scan
flop in the top (about 100 ps for SDFHx1 at the slow corner in the Liberty of
the kit), some 20 um of wire and a buffer, and an allowance for skew between
the clock branch of the top and the clock tree of the bank. For an output the
same 150 ps covers the wire, the setup of the flop in the top (about 40 ps)
and the skew, with margin.

The writeback entry and the narrow control signals instead cross the spine
in one cycle between a bank register and logic or a register at the spine
centre, over up to 260 um of wire (about 200 ps). The bank must drive those
outputs straight from a register at the pin, within 150 ps of its clock, into
the 45 fF of that wire (0.173 fF/um, the kit's mean signal wire). Those
inputs arrive from a register in the spine, which takes about 400 ps with the
wire, and the bank captures them within the rest.

The scan ports meet no register in the top. In ``func`` the slice gives the
tester a fifth of the period (188.7 ps) at its west pins, and a chain through
bank 3 or 7 then crosses about 500 um of the slice (about 460 ps with
repeaters). That leaves 665 ps outside the bank, so each chain starts and ends
at a flop beside its pins.

.. list-table::
   :header-rows: 1
   :widths: 44 16 12 12

   * - Ports
     - Constraint
     - Outside
     - Inside
   * - ``acc_*``, ``rst_n``
     - input delay
     - 150 ps
     - 765 ps
   * - ``rd_*``
     - output delay
     - 150 ps
     - 765 ps
   * - ``hold``, ``wr_hold``, ``wbq_count``, ``wbq_valid`` and the entry,
       ``epoch_idle``, ``ev_split``, ``ev_walk``, ``err_ack``
     - output delay
     - 765 ps
     - 150 ps
   * - ``wbq_grant``, ``ack_*``, ``closed``, ``starve_limit``
     - input delay
     - 400 ps
     - 515 ps
   * - ``scan_in``, ``scan_out``
     - input and output delay
     - 665 ps
     - 250 ps

Inside means the period less the outside part and the 28 ps setup
uncertainty. In ``shift`` mode all ports have the 10 ns period.

Top level
---------

Ingress
~~~~~~~

Each request port has a two-entry skid buffer, which lets ``req{p}_ready``
be a register. The data bits of the buffer are placed in the spine under
their north pins, and its control at the spine centre. The read pointer is
one-hot, and each group of 32 data bits with their four byte enables has its
own copy of it, as do the other fields. An accepted write is
stamped with the open epoch of its scope. Each entry counts the other port's
entries that were taken before it, for the ordering rule below.

Request crossbar
~~~~~~~~~~~~~~~~

A 2:1 select in front of the issue register of each bank chooses between the
head requests of the two ports. Requests to one bank issue in order of
acceptance, and of two accepted at one edge port 0 goes first. A port's head
waits while its bank shows ``hold``, or ``wr_hold`` for a write or evict, and a
waiting head holds back the requests behind it on that port. Because the choice
of port for each bank depends only on the ingress registers, ``hold`` and
``wr_hold``, which come straight from registers in the bank, reach only the
valid bit of the issue register and the ingress pops. All waiting happens
before issue. Each port therefore gets at most one response a cycle, and
responses do not collide.

Response path
~~~~~~~~~~~~~

The bank's ``rd_*`` is captured beside the bank and gated by ``rd_port`` into
one of two AND-OR chains per half of the spine, one per port. A chain starts
at the outer column, north bank first, and each bank ORs its gated capture
into the bus from the banks further out. A single bus per port thus runs
between columns. The two halves meet in a merge register at the spine centre,
and the merged response is registered again in the egress register under the
north pins. The chains need no arbitration because at most one bank returns
a response to a port in any cycle. Each stage is a separate module
(``l2s_spine_merge``, one AO21 gate a bit), which synthesis keeps apart until
mapping so that it cannot be rebalanced into a tree at the centre. The
merge register's clock enable and valid bit come from copies of the captured
valid and port bits, so that they do not wait for the buffers of the 264-bit
select beside each bank.

Writeback link
~~~~~~~~~~~~~~

Because a plain valid and ready pair cannot span the spine with a register at
each end (Design review, row 4), the banks are drained by a pull link. The
arbiter at the spine centre registers each bank's ``wbq_count`` once more
beside it, so that the bank's output arc and the spine wire end at a register
(Design review, row i). That registered count lacks the grants of the last two
edges, one still in the grant register and one that the bank has taken but that
the register does not show yet, and the arbiter subtracts both. It grants one
entry a cycle, round robin, to a bank with entries not yet granted, and
reserves a slot in its output buffer for each grant. The bank samples the
grant at the next edge and loads the entry into its ``wbq_*`` registers at
that edge, and the entry reaches the buffer through an AND-OR chain along each
half of the spine one edge later. Each stage of the chain gates its bank's
entry with its own copy of the arbiter's ``sending`` register, a register
beside the stage that is loaded from the grant. It is high in the cycle after
the grant and in no other, exactly as the bank's ``wbq_valid``, and an
assertion compares the two in every bench run. The bank's own ``wbq_valid``
leaves the bank late in the cycle, and its buffer tree of 300 loads made the
outer stages the slowest path into the buffer in make-signoff-3. In the same
way the grant logic reads a copy of the grant register kept beside it, and
``wbq_grant`` itself drives only the banks and the stage copies, because the
buffers of its long wire came before the grant logic in make-signoff-11. An
assertion compares the copy with ``wbq_grant``.

Two grants are thus in flight (the grant register and the bank's ``wbq_*``
registers) and one entry sits at the port. The grant does not count a pop of
the same cycle, to keep ``wb_ready`` out of the grant loop. The buffer
therefore has four entries, and one bank alone drains its queued entries at
one a cycle. Its read pointer is one-hot, so that the port's select is one
AND-OR gate a bit, and each group of 32 data bits with their four mask bits
has its own copy of the pointer, as do the other fields. One pointer register
drove the whole port through 13 buffers in make-signoff-3. A new entry can be granted two edges after the bank counts it.
A bank fed by a stream of splits cycles its four reserved entries around a loop
of nine edges (count, grant, the bank's count, ``wr_hold``, issue, input,
lookup, the queue write and the next count), and it thus drains at 4/9 of an
entry a cycle in steady state (``wb_rate_one_bank`` reads 0.47 over 40 splits).
The arbiter sends nothing while 256 writebacks are unacknowledged. Because
entries of one bank leave in creation order, two writebacks of one sector reach
memory in the order in which they were made, and memory must apply them in port
order (Design review, row c).

Release sequencer
~~~~~~~~~~~~~~~~~

The release port registers sit at the west end of the spine. Per scope the
sequencer keeps the open epoch and up to seven closed ones, which are all the
live values of the 3-bit epoch. Accepted releases enter one in-order queue of
up to 14 entries across both scopes, and ``closed[15:0]`` goes to all banks.
``rel_ready`` is low while either scope has seven closed epochs, and during a
core reset.

A release accepted at edge r updates the scope's open epoch register at edge
r + 1, and that register feeds the ingress stamps over the spine. Writes
accepted at r and r + 1 are therefore stamped with the released epoch, and
writes from r + 2 on with the new one. This is the one-cycle stamp lag of
Interface, Release and completion.

The idle report of a bank lags the write that it must include. We define this
lag once, here.

    IDLE_LAG, 5 edges in the current RTL: bank input, lookup, counter update,
    the bank's idle register, and the sequencer's idle register.

The edges are counted from the edge i that loads the write into the issue
register. The sequencer ANDs the reports of the eight banks into its idle
register, which first includes the write at edge i + IDLE_LAG. It counts a
write stamped (s, e) as pending from its acceptance until that edge, whether
the write waits in the ingress buffer or not. A write counted only until its
lookup would be missed for two cycles (Design review, row 3). The stamp of a
write accepted at edge a is registered at a and reaches the pending counters
at a + 1, which keeps the request pins off the counter paths. While it sits
in that register, the write already blocks the completion of its epoch.

A release joins the in-order queue one edge after it is accepted, when every
write that it must wait for is already counted. The head release (s, e)
completes when no write of (s, e) is pending and the sequencer's idle
register shows bit 8s + e. The epoch then leaves ``closed``, and
``rel_done_*`` pulses for one cycle from a register at the west end.

Registers and clock crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave runs on ``clk_fabric`` at the west end. ``ID`` is in the
fabric domain. Each access to a core register crosses by a four-phase
request and acknowledge handshake with two-flop synchronizers on both sides.
The address and data are held stable in fabric registers for the whole
handshake and are sampled by the core only after its request synchronizer,
and they are therefore qualified crossings. The reset state of the core is
synchronized into the fabric domain, and a core-register access during a core
reset ends with an ERROR response. The register map and wait states are in
Interface, Registers.

A fabric reset alone clears the AHB side. The held address and data have no
reset, and the acknowledge synchronizer is outside ``rst_fabric_n``. A
handshake cut by the reset therefore cannot show the core a cleared address.
After a fabric reset the first core-register access waits, with
``ahb_hreadyout`` low, until the synchronized acknowledge has been low long
enough to cover the longest access of the core side and both synchronizers.

``CONTROL`` sits at the west end, and each bank reads the starvation limit
from a copy registered beside it, since the far banks' ``starve_limit`` pins
allow 400 ps from a register. A write therefore reaches the walkers one edge
after ``CONTROL`` takes it, and in a core reset the copies take the reset value
one edge after ``CONTROL``, as the banks' resets do.

Resets
~~~~~~

Each reset passes through a two-flop synchronizer with asynchronous assertion,
then two more plain flops, so that both of its edges are timed. The last plain
flop drives all synchronous resets of the top and gates ``req{p}_ready``,
``rel_ready`` and ``wb_valid`` directly, so that no port takes a transfer while
the logic behind it is in reset. Because ASAP7 scan flops have no asynchronous
reset, only the synchronizers use one.

The ``rst_n`` of each bank is that flop registered once more beside the bank,
and a bank therefore enters and leaves reset one edge after the top. This is
harmless because the first request that the top accepts after a reset reaches a
bank input register two edges later still, and a bank's outputs in the extra
cycle meet top logic that is already in reset. The fabric reset has the same
structure on ``clk_fabric`` at the west end. What a reset of one domain does is
given in Interface, Resets.

Read latency
------------

A read accepted at edge t has ``rsp{p}_valid`` sampled high at edge t + 9 for
all banks (the requirements, Physical requirements). No register is added for
the outer banks, and each long wire has a full cycle.

====== ====================== ================================ ===============================
Edge   Register               Placed                           Longest wire before it
====== ====================== ================================ ===============================
t      ingress buffer         spine, under the port's pins     north pin to spine, about 90 um
t + 1  issue register         spine, beside the bank           up to about 390 um
t + 2  bank input             bank, at its pins                a few um
t + 3  lookup                 bank
t + 4  SRAM read              bank macros
t + 5  bank out (``rd_*``)    bank, at its pins                in-bank, about 400 ps of logic
t + 6  response capture       spine, beside the bank           a few um
t + 7  per-port merge         spine centre                     up to about 260 um
t + 8  egress                 spine, under the port's pins     up to about 130 um
t + 9  sampled by the tag      outside                         spine to north pin, about 90 um
       pipeline
====== ====================== ================================ ===============================

The 390 um wire runs from the ingress bit under the easternmost request pin
to the far end of the west outer bank. With the M6 figures of the platform
(about 12 ohm and 0.18 fF per um) it has about 4.6 kOhm and 69 fF, and two or
three repeaters keep it well inside the cycle. The 260 um wire into the merge
is the one that the architecture plan already gave a full cycle.

Port budgets
------------

The external delays are those of the requirements, Physical requirements. The
inside figure is the period less the external delay and the setup
uncertainty (28 ps on ``clk_core``, 75 ps on ``clk_fabric``).

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - Interface
     - External
     - Inside
     - Path inside the slice
   * - request in, response out
     - 380 ps
     - 535 ps
     - north pin over the north bank on M7, about 90 um, to or from a register
       in the spine
   * - writeback out, ``wb_ready`` and acknowledge in
     - 470 ps
     - 445 ps
     - south pin over the south bank, then to the output buffer at the spine
       centre
   * - release
     - 520 ps
     - 395 ps
     - west pins to registers at the spine's west end
   * - AHB-Lite (``clk_fabric``)
     - 1.25 ns
     - 1.175 ns
     - west pins to the AHB slave at the west end

Every input and output has a minimum delay of zero, against the 8 ps hold
uncertainty. Because a minimum delay counts from the mean clock arrival of the
registers, an input that goes straight to registers misses hold on each
register clocked after the mean. At both levels such an input therefore gets a
delay cell (``HB4xp67``) in place of a plain port buffer, wherever all loads of
the port buffer are D pins of registers, and hold repair adds to it where a
register is clocked later still. Other inputs get hold buffers from the
repair alone.

Floorplan
---------

Bank
~~~~

The macro is 8.36 x 33.6 um, or 12.36 x 37.6 = 464.7 um2 with its 2 um halo,
and the nine take 4,180 um2. For the cells we follow the estimate of 22,000
in the requirements. About 4,400 of them are flops (1,280 for flags and tags,
1,200 for the snapshot queue, some 1,500 in the pipeline and port registers,
and 290 in the counters), at 0.36 um2 each as SDFHx1, or 1,600 um2. The other
17,600 cells at about 0.11 um2 add 1,950 um2, and with repair buffers we
expect about 3,600 um2. At 56% of the area left by the macros and halos
(the requirements, Physical requirements) the bank needs
3,600 / 0.56 + 4,180 = 10,610 um2. We take 124 x 86 um (10,664 um2), which
puts the estimated cells at 55.5%. The cell area is an estimate until
synthesis, and the outline is fixed at RTL freeze.

The snapshot queue depth moves the cell area most, by about 150 um2 an entry
(300 flops and their select and gating). In the fixed outline the utilization
would be as follows.

======= ================= ============
DEPTH   cell area (um2)   utilization
======= ================= ============
2       3,300             51%
4       3,600             56%
6       3,900             60%
======= ================= ============

The nine macros sit in one row along the bank's far edge, 9 x 12.36 = 111.2 um
of the 124 um width and 37.6 um of the height. They are placed in mirrored
pairs (MY beside R0) so that two pin edges share each channel, with the mask
macro in the middle. Because their pins are on M4 and they block M1 to M4
only, pin escapes climb to M5 in the channels and over the macros. The lookup
logic, flag and tag flops and counters fill the centre of the remaining 48.4 um
band, and the snapshot queue and port registers lie along the edge that faces
the spine. All 944 bank pins are on that edge, on M5, which offers 2,583 tracks
over 124 um (2.7 tracks a pin).

As built, the bank is larger than this estimate. Synthesis gives 31,218
cells at DEPTH 4 (5,046 flops), and every depth from 2 to 6 lies between
29,756 and 33,212, because the flag and tag read ports and the walker's
per-sector closed-epoch lookup are most of the bank (runs/, bank-depth-sweep).
DEPTH stays at 4, since at DEPTH 2 the write reservations leave the walker no
entry outside its starvation hold. The placed cells take 4,245 um2, and the
die for 56% is 136.08 x 90.18 um. It is wider than 124 um because the macro
row needs about 134 um of core width for five pin channels that each hold an
M5 strap pair (runs/, bank-floorplan-2 and bank-place-3).

The 56% is the floorplan figure, fixed at RTL freeze with the outline. It is
the area of the cells of the placed, scan-inserted netlist over the area left
by the macros and their halos, and it was 55.8% in run bank-place-3. The
routed figure is higher because it also counts the clock tree and the hold
buffers. Both figures are given in the status table of Tonguefish-L2S
(Status).

Slice
~~~~~

Four banks make a row, with 8 um plain channels between them (the limit is
10 um). The north row is placed R0 and the south row MX, so that the pin edge
of each bank faces the spine. The spine is 70 um tall and holds all the top
logic and the horizontal buses. The channels carry no signal wire. M1 to M6
are blocked in them, so the port buses cross the banks on M7 and step sideways
only in the margin at the die edge. With a 3 um margin at each edge the slice
is 4 x 124 + 3 x 8 + 6 = 526 um wide and 2 x 86 + 70 + 6 = 248 um tall,
which is 130,450 um2 and 2.1:1.

The height of the spine is set by its tracks, not by its cells. The busiest
cut, beside the spine centre, serves four banks and carries the nets below.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Nets across the busiest cut
     - Count
   * - request buses outward, 2 x 312
     - 624
   * - response buses inward after the per-port merge, 2 x 266
     - 532
   * - writeback head inward, merged like a response (one grant at a time)
     - 301
   * - control (``hold``, ``wr_hold``, ``wbq_count``, grants, acknowledges,
       ``closed``, idle reports, events, reset, scan)
     - about 120
   * - Total
     - about 1,580

The horizontal layers over a 70 um spine, at the pitches of the technology
LEF of the kit, give the tracks below. M2 is counted at half because cell pins
and local wiring take much of it, and we expect 70% of the total to be usable
after power straps, vias and pin access.

===================== ========== ================
Layer                 Pitch      Tracks in 70 um
===================== ========== ================
M2 (at half)          36 nm      972
M4                    48 nm      1,458
M6                    64 nm      1,093
Total                            3,523
Usable at 70%                    about 2,470
===================== ========== ================

The cut then uses about 64% of the usable tracks. The top's global route must
show no overflow in the spine (Design review, row 9).

As built, with the bank at 136.08 x 90.18 um and 8.2 um channels, the slice
is 575.4 x 256.5 um (2.24:1) with a 70.2 um spine. The first global route of
the placed top overflowed in the middle 200 um of the spine. Counting the net
spans at the centre cut gave 2,717 nets, not 1,580, because the RTL then
merged the response captures and the writeback heads of all four banks on
each side at the spine centre (runs/, slice-place-3). The merges now run
along the spine as chains, as described in Response path and Writeback link.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen from commit 7d82ab7, and the outlines below are fixed with
it. They follow from 56% of the area left by the macros and halos in the bank
and from the floorplan of the slice. After freeze, an RTL change needs a
reason from a report, a review or a failing test, and its commit records it.

============== ============ ============= ============== =====================
Level          Width (um)   Height (um)   Area (um2)     Source
============== ============ ============= ============== =====================
``l2s_bank``   136.080      90.180        12,271.7       runs/, bank-place-3
``l2s_slice``  575.424      256.500       147,596.3      runs/, slice-place-4
============== ============ ============= ============== =====================

Pins and layers
~~~~~~~~~~~~~~~

Request and response pins sit on the north edge above the two middle banks
and reach the spine over the north row on M7. Writeback and acknowledge pins
sit on the south edge above the two middle banks of the south row in the same
way. Release, AHB-Lite, clocks, resets and scan enter the spine at its west
end. The pin counts are in Integration notes, Pins.

============== ================= ================
Level          Signal routing    Power
============== ================= ================
``l2s_bank``   M1 to M6          M1, M5, M6
``l2s_slice``  M1 to M7          M7, M8, M9
============== ================= ================

M8 and M9 carry power only. Over the banks the top has M7 alone for signals.

Clocking
--------

``clk_core`` enters at the west end of the spine. The banks take it from a
separate branch, which consists of a buffer trunk along the middle of the
spine to the centre, one buffer for each half and a leaf buffer beside the
clock pin of each bank. All banks therefore see the same path. The flops of
each bank sit a whole bank tree below that pin, and the registers of the top
must then be clocked that much later. The figure is the mean register
insertion that the view step of the bank writes beside each Liberty model
(278.7 ps at SS for the bank of make-signoff-3). The ``max_clock_tree_path``
of the model is the latest flop (316.8 ps, 38 ps past the mean), and an
earlier flow that balanced against it left the banks 47 ps ahead of the
registers of the top (final-checks-1).

The pin drives one strong buffer, which feeds the trunk of the banks and a
second buffer for the tree of the top, so that delay added on one side does
not move the other. The tree builder makes the tree of the top, and it
balances the free registers among themselves and the clock gates among
themselves, but not the registers behind a gate against the free ones. The
clock stage therefore measures the mean arrival of each group of registers
(those behind one clock gate, or on one leaf of the free tree) and puts delay
buffers ahead of each early group until every group is within about half a
buffer of the latest. In slice-cts-2 that took 209 buffers and narrowed the
groups' means from 426 to 531 ps down to 518 to 545 ps at SS. Then the earlier
side, banks or top, gets buffers ahead of its branch until the top's registers
are clocked within 15 ps of the flops of the banks (five buffers ahead of the
top in slice-cts-2).

Inside the bank, the macros get an early branch about 50 ps ahead of the flops
that drive them. The clock-to-output of the flops alone then covers the 50 ps
input hold of the SRAM, which would otherwise take buffers on some 1,300 macro
inputs, and the SRAM read data starts earlier into the critical path. Setup
into the macros loses the 50 ps and has room for it.

The ungated flops behind the spine outputs also get an early branch, about
60 ps ahead of the mean, because those outputs have only 150 ps inside the
bank. The flops of ``hold`` and ``wr_hold`` take their inputs through the tag
select of ``acc_sector``, which needs the time more than their outputs do, so
the bank's ECO gives each of them one or two buffers of its own on that branch
(bank-eco-3).

``clk_fabric`` clocks only the AHB side at the west end and is asynchronous to
``clk_core``. Each crossing between the two is a synchronizer or a qualified
crossing (see Registers and clock crossing). Clock gates use one ICG wrapper
whose test enable is ``scan_en``, so that all gated registers shift in
``shift`` mode.

Power grid
----------

The grid of the bank uses the M1 rails of the cells and straps on M5 and M6,
with its supply pins on M6. The M4 supply stripes of the macros meet the M5
straps over them. The top adds M7 straps over the banks, which land on the
banks' M6 pins, and an M8 and M9 mesh fed at the bump positions. Each bump is
modelled as source points spread over its pad, not as one point.

The static drop may be 3% of the supply per rail. The bank gets 0.5% and the
top 2.5% (3.5 mV and 17.5 mV of the 0.7 V nominal supply), because the drops
add and the long path of the top from the bumps dominates (Design review, row
10). Each macro is taken at 1.2 mW, which makes 86 mW for the macros. The
slice is estimated at 0.15 to 0.2 W in all, or 1.2 to 1.5 W/mm2 over its
0.130 mm2. These power figures are estimates until the sustained workload
gives the activity.

Modes and scan
--------------

================ =========== ================ ================
Mode             ``scan_en`` ``clk_core``     ``clk_fabric``
================ =========== ================ ================
``func``         0           943.4 ps         2.5 ns
``shift``        timed input 10 ns            10 ns
================ =========== ================ ================

In ``shift`` mode ``scan_en`` is high while the chains shift and falls for the
capture cycle, so it is timed as an input at both levels. At the slice it
has one delay against each clock. A path from one clock's delay to the other
clock's registers is bounded by one shift period, because the tester changes
``scan_en`` only between clock pulses.

The design is full scan. Each bank has four chains (``scan_in[3:0]``,
``scan_out[3:0]``) of about 1,100 flops at the estimated flop count. The slice
has 40 chains. Chains 4b to 4b + 3 run through bank b, chains 32 to 38 through
the top's core registers and chain 39 through its fabric registers. The RTL
declares the scan ports at both levels and ties ``scan_out`` low, and the
chains are stitched after synthesis.
