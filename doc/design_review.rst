Design review
=============

The architecture plan was reviewed before design work against the
requirements alone. Concrete cases were worked through it cycle by cycle, its
area, track, timing and power budgets were recomputed, and only faults that
could be shown with a failing case were kept. Rows 1 to 10 are those
findings, and rows a to i are later findings against the plan and its first
fixes. Bench runs are named by the slice testbench's ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 35 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Back-to-back writes to one bank that never split, with the queue
       empty. Because the write hold reserved an entry for each write in
       flight, writes issued on half the cycles (34 to 39 GB/s), and at depth
       2 none issued.
     - serious
     - Entries are reserved only for likely splits, read from the tag flops
       one stage early, plus one for the write the bank cannot see.
     - ``+test=workload``, ``+test=splits``
   * - 2
     - A write stamped with a just-closed epoch hits a sector dirty under that
       epoch and does not split. The walker reads the sector a cycle before
       the write lands and cleans it, and the bytes of the write never reach
       memory.
     - serious
     - The walker never claims the sector of an access in the input or lookup
       register, rechecks the live flag and tag when it claims, and gets the
       one-ahead merge.
     - Murphi pipeline model, ``+test=walker``
   * - 3
     - A write and a release are accepted at one edge, and the write goes to a
       clean sector of an outer bank. Because the write counted as done after
       lookup, the sequencer saw all banks idle for two cycles.
     - serious
     - A write stays pending until its update can have reached the sampled
       idle report (Specification, Release sequencer).
     - Murphi message model, ``+test=release``
   * - 4
     - A valid and ready pair with a register at each end of the spine. The
       arbiter takes one head twice and pops the next entry unsent.
     - serious
     - Pull link. The bank reports its count, the arbiter grants one entry
       at a time with a buffer slot reserved, and the bank sends on the grant.
     - ``+test=wblink``
   * - 5
     - A split cleans new bytes of a sector allocated without a fetch, then a
       full fill writes older bytes from memory over them.
     - serious
     - A fill's ``be`` must cover only bytes the tag pipeline holds invalid.
       The bank's dirty check stays as a guard.
     - ``+test=hazards``, Interface, Operations
   * - 6
     - A core reset with writebacks outstanding. The port registers still take
       or send one transfer, the counts step below zero and the arbiter's
       total wraps.
     - serious
     - The synchronized reset gates the handshake outputs directly, an
       acknowledge with nothing outstanding is ignored and flagged, and memory
       drops acknowledges owed from before the reset.
     - ``+test=reset_core``
   * - 7
     - A fabric reset during a core register write clears the held address
       and data, and the core writes zero to address zero. A short reset can
       also take an old acknowledge as a new answer.
     - serious
     - The held registers have no reset, the acknowledge synchronizer is
       outside the fabric reset, and the first access after it waits for the
       acknowledge to stay low.
     - ``+test=reset_fabric``
   * - 8
     - The walker is disabled. A dirty sector of a closed epoch that no write
       touches keeps every later release waiting.
     - moderate
     - The walker cannot be disabled. ``CONTROL`` holds only the starvation
       limit.
     - ``+test=registers``
   * - 9
     - The spine's busiest cut carried about 2,250 nets against 1,160 tracks
       on M4 and M6 in a 45 um spine.
     - serious
     - Ingress and egress data bits placed under their pins (about 1,580
       nets) and a 70 um spine (about 2,470 usable tracks).
     - top global route, ``runs/`` (not met by the built design, see row h)
   * - 10
     - The IR-drop shares gave the top 2.0%, while the top alone can drop 1.3
       to 2.7% at about 1.6 W/mm2, depending on how the bumps are modelled.
     - moderate
     - 0.5% for the bank and 2.5% for the top, with each bump modelled as
       source points over its pad.
     - sign-off ``ir`` at both levels
   * - a
     - The plan's latency table takes 10 cycles port to port in the usual
       sense (request sampled at edge 0, response sampled at edge 10).
     - serious
     - The ingress register at the spine centre is merged into the ingress
       skid buffer, which lets a read accepted at edge t be sampled at
       t + 9.
     - ``+test=latency``
   * - b
     - Steady reads of one dirty sector of a closed epoch. The one idle slot
       made by ``hold`` arrives while the next read of that sector sits in the
       input register, and the walker stays blocked indefinitely.
     - serious
     - ``hold`` stays asserted, with a snapshot entry reserved, until the
       walker's claim succeeds.
     - ``+test=walker``
   * - c
     - Two writebacks of one sector are outstanding, and nothing orders them
       in memory.
     - serious
     - Memory applies writebacks of one bank and sector in port order, and
       the slice sends them in creation order.
     - ``+test=wblink``, ``+test=hazards``
   * - d
     - Because the tag pipeline has no way to replace a dirty sector, a legal
       fill mixes two addresses.
     - serious
     - Op 3 is an evict. It writes back the dirty bytes, cleans the sector and
       returns a response, after which the sector may be reassigned.
     - ``+test=hazards``, ``+test=random``
   * - e
     - The asynchronous assertion of ``rst_core_n`` reached the handshake
       gates and the synchronous resets untimed, and a port could take half
       a transfer.
     - serious
     - Two plain flops follow each reset synchronizer, and the last one drives
       the port gates and all synchronous resets.
     - ``+test=reset_core``, ``+test=reset_fabric``, and the timed path from
       the last reset flop to ``req1_ready`` in the top's placement report
   * - f
     - The plan's register list has a walker enable in ``CONTROL``, against
       the rule that the walker cannot be disabled.
     - minor
     - Already fixed by row 8. The register map has no such bit.
     - ``+test=registers``
   * - g
     - Found by the bank pipeline model. The walker reads the flag and tag of
       its candidate a cycle before the claim and skips only the sectors on
       the pins and in input and lookup. A split by the access in the data
       stage, or a claim by the walker in the cycle before, then lands
       between the read and the claim.
     - serious
     - The walker decides in the cycle of the read, against the pins, input,
       lookup and its claim of that cycle, which at the claim are the input,
       lookup and data stages and the previous claim. The RTL already worked
       this way, and the specification now describes it.
     - Murphi bank model (``WALKER_READ`` 2), ``+test=walker``
   * - h
     - The placed top's global route overflows in the middle of the spine.
       The centre cut carries 2,717 nets, because the response captures and
       writeback heads of four banks on each side reach the spine centre
       before they are merged.
     - serious
     - The response and writeback merges run along each half of the spine as
       AND-OR chains, one stage a bank, kept as separate modules until
       mapping. One bus per port and one writeback bus thus cross the cut on
       each side of the centre.
     - top global route, ``runs/``, slice-place-4
   * - i
     - The routed top misses setup by about 100 ps from the ``wbq_count``
       of each bank into the grant logic. The path holds the output arc of
       the bank (536 ps from its clock pin), about 200 ps of spine wire to
       the centre and 15 cells of grant logic in one cycle (slice-route-6).
     - serious
     - The arbiter registers the counts at the spine centre and subtracts
       the grants of the last two edges. An independent review of the change
       worked one bank draining alone, two banks in turn, counts rising with
       grants in flight, the first edges after reset and a core reset in
       mid-traffic, and found no over-grant, stranded entry or buffer
       overflow. The cost is one edge in the split loop of one bank
       (``wb_rate_one_bank`` 0.53 to 0.47).
     - ``+test=wblink``, slice-route-7
