Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again after the changes to lookup entry,
credits, descriptors and requests that the second round of cases called for.
Each row is a fault shown by a concrete case, with the fix that went into the
plan and the test or run that covers it. Test names are runs of the partition
testbench (``port:``) or the cluster testbench (``cluster:``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One request a VL. Back-to-back 66-byte packets on one VL meet an
       8-cycle request loop, so the VL gets 3 beats in 8 cycles (102 Gb/s)
       and lookup latency grows past 41 cycles.
     - serious
     - Several requests outstanding, each with a tag, grants of a VL in
       request order. Five in flight cover a 13-cycle loop.
     - ``port:small_vl`` (one beat a cycle, ``max_lookup_cycles``)
   * - R2
     - A request that gives the length in blocks cannot time the crossbar.
       66 and 98-byte packets are both two blocks but three and four beats.
     - serious
     - The request carries the length in beats.
     - ``cluster:workload`` (the scheduler model books from
       ``sched_req_beats`` and checks for overlap)
   * - R3
     - Eight FIFOs of 16 descriptors hold 128 entries, but 128 blocks hold
       at most 64 packets, so half the entries are never written.
     - serious
     - A shared store of 64 descriptors (``DESC_DEPTH`` = 8 a VL, shared),
       linked per VL. Every entry is reachable and none can overflow. The
       second round replaced the per-VL FIFOs (case S3).
     - ``port:credits`` (fill with two-block packets and grants held),
       coverage of the store
   * - R4
     - Request lanes named the port by cycle parity alone. A scheduler that
       leaves reset one cycle after the cluster books every request of port
       ``2k`` for port ``2k+1``.
     - serious
     - Every lane word carries a port bit.
     - ``cluster:lanes`` (scheduler reset released late, core reset
       mid-traffic)
   * - R5
     - Credits for a dropped VL15 packet returned as VL7 credits let a sender
       overrun VL7.
     - serious
     - Drops on VL 8 to 15 return nothing and count as errors.
     - ``port:drops``
   * - R6
     - Credits of a dropped packet counted from PktLen return phantom credits
       or too few.
     - serious
     - Credits are counted from the beats that arrive.
     - ``port:drops`` (PktLen too large and too small)
   * - R7
     - Packets that end at beat 0 or 1 leak blocks and take lookups, so
       table writes wait for ever.
     - serious
     - Beat 0 is written only once beat 1 shows that the packet goes on, and
       a packet that ends before its third beat is dropped unwritten.
     - ``port:drops`` (1 and 2-beat packets with table writes running)
   * - R8
     - Credit shares could not change safely, and power-up advertised
       nothing.
     - serious
     - Absolute per-VL limits, maxima changed only while disabled and
       drained, core copies kept through a ring reset, first limits sent at
       enable.
     - ``port:credits``, ``port:resets``
   * - R9
     - With level ``L`` fixed in bank ``L mod 8``, a dense /48 with 1,024
       /64 subnets needs 65 words in bank 7.
     - serious
     - Start classes: three key bits at a programmable offset choose a trie
       whose root is in bank ``c``. The second round changed how lookups
       enter (case S1).
     - ``port:tables`` (dense and random tables, at most 64 words a bank)
   * - R10
     - Static shares of 16 blocks cap the MTU at 512 bytes.
     - serious
     - One shared pool of 128 blocks with a free list and links. Any one VL
       can carry 4 KB packets, while the maxima add up to at most 120 blocks
       (case S5), so two 4 KB VLs at once are refused.
     - ``port:credits`` (4 KB packets on VL0 with shorter packets on the
       other VLs)
   * - R11
     - Stations balanced to the partition's internal latency miss hold on
       short hops at the fast corner.
     - serious
     - Top stations and partition port registers share one clock arrival.
     - flat hold at FF across both levels (first full layout pass)
   * - R12
     - Output delays counted from the clock pin leave no room for the south
       outputs.
     - serious
     - Budgets count from the mean clock arrival at the port registers, and
       the port-register skew limit binds.
     - the top's clock-tree run and sign-off's clocks check (first full
       layout pass)
   * - R13
     - The beat map put the BTH in beat 0.
     - minor
     - The BTH is at bytes 48 to 59, in beat 1.
     - ``port:workload`` (66-byte packets, every field checked)
   * - R14
     - The south row is crossed by 332 wires, not 280.
     - minor
     - Figure corrected to 11% of the M7 tracks.
     - the routed top's track check (first full layout pass)
   * - R15
     - A gated counter with a synchronous reset keeps stale credits when its
       gate stays closed through reset.
     - minor
     - Clock gates are enabled during reset.
     - ``port:resets``, the four-state reset simulation
   * - R16
     - Ring-domain counters cannot count core events one by one.
     - minor
     - Counters count in the core domain and the ring reads a snapshot.
     - ``port:drops`` (counter read over the ring equals the count)
   * - R17
     - The top's cell budget left out flow-added buffers.
     - minor
     - Synthesized counts exclude them, and the run records give them.
     - the top's run record after repair
   * - R18
     - SRAM inputs driven straight from flops miss the macros' 50 ps hold.
     - minor
     - Hold cells at SRAM inputs are budgeted.
     - the partition's hold-buffer count in its run record
   * - R19
     - Rows of 7.8 um beside the banks get no taps, and west-edge M4 pins
       cannot escape past the banks.
     - minor
     - Rows beside macros are at least 14 um or blocked, and west pins use
       M6 in the partition's own bands or M4 clear of the banks.
     - the floorplan check in CI, sign-off's placement check

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Lookups that enter the ring in arrival order block behind a start
       class whose slot is busy. With 3-beat packets back to back and the
       classes 0,3,6,0,4,7,2,6,1,5,0 repeated, the wait grows without bound
       (a cycle model showed 2,802 cycles after 2,200 lookups).
     - serious
     - Lookups wait in an 8-entry window and the oldest one whose start bank
       has a free slot enters, so start classes and their balance are kept.
       Results carry a sequence number and leave through a reorder stage in
       arrival order.
     - ``port:classes`` (that pattern at full rate, ``max_lookup_cycles``),
       the ring cycle model's worst wait
   * - S2
     - Each VL's credits were held only to the free blocks, so five VLs of
       32 credits each advertise 160 credits against 128 blocks.
     - serious
     - The sum of unused credits over all VLs stays within the free blocks.
     - ``port:credits`` (five VLs, grants held)
   * - S3
     - Two credits a free FIFO entry never let an idle VL reach the 34
       blocks of a 2 KB packet, so the sender waits for ever.
     - serious
     - Descriptors live in one shared store of 64 entries, and credits are
       bounded by blocks alone.
     - ``port:credits`` (a 2 KB packet on an idle VL)
   * - S4
     - One blocked VL can hold all eight outstanding requests, so another VL
       waits behind it.
     - serious
     - Twelve requests outstanding, one reserved for each VL and four shared.
     - ``port:blocked``
   * - S5
     - With maxima that add up to more than the buffer (66 blocks for each of
       two VLs), credit raised a little at a time left both VLs with 64
       unused credits, neither enough for a 4 KB packet, and the sender
       stopped (testbench ``credits`` run, seed 2). Raising only whole steps
       in strict turn still stops once a VL keeps a remainder too small for
       its next packet, because credit cannot be taken back.
     - serious
     - The maxima must add up to at most 120 blocks (one block stays for
       each data VL, for a packet left open), and an apply that breaks this, or that finds a
       VL's unused credit above its new maximum, is rejected while the port
       is disabled. Within these rules every VL can always reach its maximum.
     - ``port:credits`` (an oversubscribed apply rejected, then a legal one
       carried at full rate)
   * - S6
     - With every grant held, 3-beat packets back to back fill all 128
       blocks while the last of them are still in lookup, and each takes
       its descriptor only at its lookup result. The 64 descriptors then
       run out exactly as the credits do, so a descriptor taken twice or
       never freed loses or repeats a packet. A packet cut by a ``sop``
       after exactly two beats is kept in one block, so 128 such packets
       fit the credits but not the store.
     - serious
     - None for packets of two blocks or more, which the credits hold to
       64. The store overflowed at the 65th packet of one block (run
       ``desccut``, seeds 1 to 3), so a packet cut after exactly two beats
       is now dropped as short. Its lookup result takes no descriptor and
       frees its block, and a result waits while its packet is open at two
       beats, so every packet that takes a descriptor holds two blocks.
     - ``port:descfull`` (three rounds of fill and release, each packet
       delivered once), ``port:desccut`` (155 packets cut after two beats
       between 3-beat packets that fill all blocks and descriptors with
       grants held, twice, seeds 1 to 3), ``port:late`` (results that wait
       for a third beat after up to 60 idle cycles, held to 6 cycles after
       it, and cuts at two beats after long idles), ``cluster:errors``
       (a packet cut after two beats ahead of each of 64 kept packets on
       every port)
   * - S7
     - The partition counts ``abr[v]`` from the blocks that arrive, and the
       sender counts FCTBS from the blocks it sent. Blocks lost behind a
       packet cut short on the link are in FCTBS alone, so limits passed on
       as they are leave that credit lost for good. With the testbench's
       MAC passing limits unchanged, VL0 at 66 blocks was left with 44
       credits after its first cut and never sent the next 4 KB packet
       (run ``linkcut``, seed 1).
     - serious
     - The MAC adds the difference between FCTBS and its own count of
       blocks passed to the partition, taken at each flow-control packet,
       to every limit that it advertises (interface specification, section
       Credits).
     - ``port:linkcut`` (48 cuts, each followed by a packet of the VL's
       whole maximum, past 4096 blocks on VL0), ``cluster:linkcut``
   * - S8
     - Egress sends granted packets in grant order. A VL 1 packet left open
       after three beats holds egress, a 6-block VL 0 packet granted behind
       it keeps its blocks, and VL 0 (maximum 6) has one credit for the link
       partner's next packet, a 6-block VL 0 packet whose ``sop`` alone would
       end the open one. Nothing moves again.
     - serious
     - Egress cuts the packet it sends once it has waited 1,024 cycles for
       its next beat while a grant waits behind it. The held beat leaves
       marked bad, and the rest is freed as it comes (interface
       specification, section Scheduler interface).
     - ``port:heldcut`` (the open packet cut after 3 to 6 beats, with VL 0's
       maximum at 6 and at 3, and legal pauses of 1,020 and 1,324 cycles)
