Interface specification
=======================

Noakhali-IPP is the ingress cluster of an InfiniBand HDR router. ``ipp_cluster``
takes eight ports from their MACs on the north edge and hands packets to the
crossbar and scheduler on the south edge. Each port is served by one hardened
partition, ``ipp_port``, placed eight times as ``u_port0`` to ``u_port7``.
This document gives what is seen at the pins and registers of both levels,
fully enough to build a testbench from. The plan gives the structure behind it.

Conventions
-----------

* ``clk`` is the core clock (0.941 ns). ``ring_clk`` is the ring clock
  (4.0 ns), asynchronous to ``clk``. Every port belongs to ``clk`` unless it
  is listed as a ring port.
* ``rst_n`` and ``ring_rst_n`` are active low. They may be asserted at any time
  and are released synchronously inside each level by its own two-flop
  synchronizer, so the logic behind a port leaves reset on the second rising
  edge of its clock after the pin rises. The top's bus stations take the reset
  through one more register a port, so they leave reset on the third edge.
* A transfer is a cycle in which a ``valid`` is 1 at a rising edge. No port
  accepts a transfer while the logic behind it is in reset: inputs are
  ignored and outputs hold ``valid`` at 0.
* Byte ``i`` of a 256-bit beat is ``data[255-8*i -: 8]``, so byte 0 is sent
  first and is the most significant byte. Packet bytes are numbered from the
  first byte of the LRH, and beat ``n`` holds bytes ``32*n`` to ``32*n+31``.
* At ``ipp_cluster`` a per-port bus is one packed vector, port ``p`` in
  slice ``p`` (for example ``mac_rx_data[256*p +: 256]``).
* Bits that no table names are ignored: the LRH reserved bits, trie entry
  bits other than the kind and the index or address, ``tw_data`` above a
  next-hop or SLID entry, ``tw_addr`` above its field, ``tw_part`` of a
  next-hop or SLID beat, and ring word 0 bits 9:8. Inputs in a cycle without a
  transfer are ignored too.

Partition ports (``ipp_port``)
------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - ring clock and reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode (both 0 in function)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - scan chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``mac_rx_data``
     - in
     - 256
     - receive beat
   * - ``mac_rx_valid``, ``mac_rx_sop``, ``mac_rx_eop``
     - in
     - 1 each
     - beat valid, first beat, last beat of a packet
   * - ``mac_rx_err``
     - in
     - 1
     - link error seen in the packet, valid with ``eop``
   * - ``mac_rx_empty``
     - in
     - 4
     - unused 16-bit units at the end of the ``eop`` beat (0 to 15)
   * - ``mac_rx_par``
     - in
     - 8
     - even parity, ``par[i]`` over ``data[32*i+31:32*i]``
   * - ``mac_cred_valid``
     - out
     - 1
     - credit limit update
   * - ``mac_cred_vl``
     - out
     - 3
     - data VL of the update
   * - ``mac_cred_limit``
     - out
     - 12
     - absolute credit limit in 64-byte blocks, modulo 4096
   * - ``xbar_tx_data``, ``xbar_tx_valid``, ``xbar_tx_sop``, ``xbar_tx_eop``
     - out
     - 256, 1, 1, 1
     - transmit beat, as ``mac_rx_``
   * - ``xbar_tx_bad``
     - out
     - 1
     - the packet is bad, valid with ``eop``
   * - ``xbar_tx_empty``, ``xbar_tx_par``
     - out
     - 4, 8
     - as ``mac_rx_``
   * - ``sched_req_valid``
     - out
     - 1
     - request
   * - ``sched_req_vl``
     - out
     - 3
     - data VL of the packet
   * - ``sched_req_oport``
     - out
     - 5
     - output port of the router
   * - ``sched_req_sl``
     - out
     - 4
     - service level after the next-hop table
   * - ``sched_req_beats``
     - out
     - 8
     - packet length in beats, from PktLen
   * - ``sched_req_tag``
     - out
     - 6
     - request tag
   * - ``sched_gnt_valid``, ``sched_gnt_vl``, ``sched_gnt_tag``
     - in
     - 1, 3, 6
     - grant of the request with this VL and tag
   * - ``sched_gnt_slot``
     - in
     - 1
     - request slot, driven by the top
   * - ``tw_valid``
     - in
     - 1
     - table-write beat
   * - ``tw_target``
     - in
     - 2
     - 0 trie, 1 next-hop table, 2 SLID table
   * - ``tw_addr``
     - in
     - 9
     - trie: bank in [8:6], word in [5:0]; next hop: index in [7:0];
       SLID: output port in [4:0]
   * - ``tw_part``
     - in
     - 2
     - trie: part ``p`` carries bits ``64*p+63`` to ``64*p`` of the word, so
       ``tw_data[16*i+15:16*i]`` is entry ``4*p+i``, and part 3 is the last
   * - ``tw_data``
     - in
     - 64
     - write data
   * - ``tw_credit``
     - out
     - 1
     - one beat of table-write buffer space returned
   * - ``ring_in_valid``, ``ring_in_last``, ``ring_in_data``
     - in
     - 1, 1, 16
     - ring port, ``ring_clk`` domain
   * - ``ring_out_valid``, ``ring_out_last``, ``ring_out_data``
     - out
     - 1, 1, 16
     - ring port, ``ring_clk`` domain

Every partition input is registered next to its pin, and every output comes
straight from a register.

Cluster ports (``ipp_cluster``)
-------------------------------

The clock, reset and test ports are as at the partition, with 81 scan chains:
``scan_in[9*p+k]`` is chain ``k`` of partition ``p`` for ``k`` 0 to 8, and
chains 72 to 79 are the top's ``clk`` chains and chain 80 its ``ring_clk``
chain.

The port buses ``mac_rx_*``, ``mac_cred_*`` and ``xbar_tx_*`` are the
partition's, eight times wide. ``tw_*`` and ``sched_gnt_slot`` are internal to
the top. The scheduler ports are four lanes, lane ``k`` serving ports ``2k``
and ``2k+1``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``sched_req_valid``, ``sched_req_port``
     - out
     - 4, 4
     - lane word valid; ``port[k]`` is 0 for port ``2k``, 1 for ``2k+1``
   * - ``sched_req_vl``, ``sched_req_oport``, ``sched_req_sl``, ``sched_req_beats``, ``sched_req_tag``
     - out
     - 12, 20, 16, 32, 24
     - the partition's request fields, lane ``k`` in slice ``k``
   * - ``sched_gnt_valid``, ``sched_gnt_port``
     - in
     - 4, 4
     - grant word valid and its port bit
   * - ``sched_gnt_vl``, ``sched_gnt_tag``
     - in
     - 12, 24
     - grant fields, lane ``k`` in slice ``k``
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 18 each
     - the ring, both on the west edge

Bus latency
~~~~~~~~~~~

Every port bus passes exactly two ``clk`` registers in the top in each
direction, for every port. A beat at a cluster input pin in cycle ``t`` is at
the partition's pin in cycle ``t+2``, and a word leaving a partition pin in
cycle ``t`` is at the cluster pin in cycle ``t+2``. This holds for
``mac_rx_``, ``mac_cred_``, ``xbar_tx_``, ``sched_req_`` and ``sched_gnt_``.

Request lanes
~~~~~~~~~~~~~

The top keeps a free-running parity bit that toggles every cycle from its
reset. Lane ``k`` carries port ``2k``'s request words in cycles of even parity
at the cluster pins and port ``2k+1``'s in odd ones, with ``sched_req_port``
set accordingly, so a scheduler needs only the port bit. The top drives each
partition's ``sched_gnt_slot`` to 1 in every other cycle, so that a request
that the partition presents two cycles after a slot reaches its own parity.
The partition presents a request word only in a cycle two cycles after
``sched_gnt_slot`` was 1 at its pin. Request latency stays exactly two cycles.

A grant word on lane ``k`` goes to port ``2k + sched_gnt_port[k]``, two
cycles later at its partition pin. One lane carries at most one grant a cycle.

Packets
-------

Only packets with a GRH are forwarded. The fields used are:

.. list-table::
   :header-rows: 1

   * - field
     - bytes and bits
   * - VL
     - byte 0, bits 7:4
   * - SL
     - byte 1, bits 7:4
   * - LNH
     - byte 1, bits 1:0 (3 is a GRH)
   * - DLID
     - bytes 2 and 3
   * - PktLen
     - byte 4 bits 2:0 and byte 5, in 4-byte words from the LRH through the ICRC
   * - SLID
     - bytes 6 and 7
   * - hop limit
     - byte 15
   * - DGID subnet prefix
     - bytes 32 to 39, byte 32 most significant
   * - VCRC
     - the last two bytes, most significant byte first

A packet of PktLen ``w`` has ``4w+2`` bytes and ``ceil((4w+2)/32)`` beats.
The ``eop`` beat's ``empty`` counts the 16-bit units after the VCRC.

VCRC
~~~~

The VCRC is a CRC-16 with the polynomial x^16 + x^12 + x^3 + x + 1 (0x100B),
initial value 0xFFFF, over every byte from byte 0 through the ICRC, each byte
taken most significant bit first, and the register inverted at the end. It is
sent most significant byte first. The testbench's model and the RTL both use
this definition.

Receive
-------

Each packet on a data VL costs its sender ``ceil(beats/2)`` credits, counted
from the beats that arrive. A packet is dropped before any beat is written
when any of these holds, checked at its second beat or at its ``eop`` if that
comes first:

.. list-table::
   :header-rows: 1

   * - drop
     - condition
     - counter
   * - short
     - ``eop`` before the third beat
     - ``drop_short``
   * - disabled
     - the port is not enabled
     - ``drop_disabled``
   * - VL
     - VL is 8 or more (no credit is returned)
     - ``drop_vl``
   * - header
     - LNH is not 3, PktLen is below 16, or ``4*PktLen+2`` exceeds the MTU plus 128 bytes
     - ``drop_header``
   * - hop limit
     - the hop limit is 0 or 1
     - ``drop_hop``

The first condition in the table that holds names the drop. A dropped
packet on a data VL releases its credits at its tail, counted from its beats,
never from PktLen. A packet that is kept is written into the buffer as it
arrives and takes one lookup. It is marked bad at its tail when its VCRC is
wrong, when ``mac_rx_err`` is set on its ``eop`` beat, when any beat's parity
is wrong, or when its length in bytes, from its beats and the ``empty`` of its
``eop`` beat, differs from ``4*PktLen+2``. A bad packet is
still forwarded and carries ``xbar_tx_bad`` on its last beat.

A ``sop`` while a packet is open ends the open packet as if ``eop`` had come
with ``err`` set, and starts a new one. A packet cut after one beat is dropped
as short. A kept packet cut after exactly two beats is dropped as short too,
although its drop decision was already taken at its second beat and it has
been written and has taken its lookup. It takes no descriptor: its lookup
result frees its block and releases its credit, and it counts in
``drop_short``. No routed packet is that short (LRH, GRH, BTH, ICRC and VCRC
alone take 66 bytes), and a kept packet of a single block would let the
credits bring in more packets than the descriptor store holds. A packet
already dropped at its second beat for another reason (disabled, VL, header or
hop limit) and then cut there by a ``sop`` counts in that reason's counter, not
in ``drop_short``. A packet cut
after three beats or more is kept and marked bad. The packet whose ``sop``
cuts another after exactly two beats is dropped as short, so that lookups stay
at least three cycles apart. A beat without ``sop`` while no packet is open is
ignored.

Lookup
------

The key is the 64-bit DGID subnet prefix. Level ``L`` (0 to 15) consumes nibble
``key[63-4L -: 4]``. Three key bits ``key[offset+2:offset]`` give the start
class ``c``, with ``offset`` from the ring register ``START_OFFSET`` (0 to 61).
Class ``c`` has its own trie. Its root is word 0 of bank ``c``, and its level
``L`` lies in bank ``(c+L) mod 8``. A word holds sixteen 16-bit entries, entry
``i`` in bits ``[16*i+15:16*i]``.

.. list-table::
   :header-rows: 1

   * - entry bits 15:14
     - meaning
   * - 0
     - no route: the lookup ends unroutable
   * - 1
     - leaf: next-hop index in bits 7:0
   * - 2
     - pointer: word address in bits 5:0 of the next bank
   * - 3
     - reserved, read as no route

A pointer at level 15 reads as no route. The first leaf found is the result.
Lookups complete in arrival order, and at most 41 cycles from the first beat at
``mac_rx_`` to the request at ``sched_req_`` for every packet that meets no
backpressure and whose second beat follows its first in the next cycle. The
key is in the second beat, so each idle cycle between the two adds one cycle.
The result of a packet that is still open at exactly two beats waits for its
third beat, because a cut there drops the packet (section Receive). A packet
whose third beat comes late is therefore requested at most 6 cycles after its
third beat, where that is later than the bound above, which is the case when
more than 33 idle cycles follow its second beat. A packet meets backpressure
when, at some cycle between its first beat and its request, its VL has no
request left, or the request of an earlier
packet, held back by the request limit or already past its own bound, is still
waiting to be sent.

Next hop
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - next-hop entry bits
     - meaning
   * - 31
     - valid; an invalid entry drops the packet as unroutable
   * - 28:24
     - output port
   * - 23:20
     - SL
   * - 15:0
     - DLID

The SLID table holds the router's LID for each of 32 output ports, in
``tw_data[15:0]``.

Table writes
------------

``tw_`` carries 64-bit beats. A trie word is written by four beats with
``tw_part`` 0 to 3 and equal ``tw_addr``; the word is written into its bank
at once, after the beat with part 3, in a cycle in which no lookup reads that
bank. A lookup sees either the old or the new word, never a mix. A next-hop or
SLID beat is written by itself. Writes take effect in the order of their beats.
Lookups are never delayed by table writes.

The partition holds four beats. After its reset it returns four pulses on
``tw_credit``, and afterwards one for each beat that it has taken out of its
buffer. A sender may have at most four beats outstanding. Beats sent while
the partition is in reset are lost.

Software builds a new subtree first and rewrites the parent word last.

Credits
-------

For data VL ``v`` the partition counts ``abr[v]``, the blocks received modulo
4096, and ``limit[v]``, the last limit sent, so that the unused credit is
``unused[v] = limit[v] - abr[v]``. Blocks held in the buffer by VL ``v`` are
``held[v]``, and the free blocks are ``free``. The partition raises a VL's
limit only while both of these hold after the raise:

* the sum of ``unused`` over all data VLs is at most ``free``;
* ``held[v] + unused[v]`` is at most the VL's maximum ``VL_MAX[v]``.

While a packet of VL ``v`` is open and kept, or its first beat is waiting for
the drop decision, the second rule allows one block more: the block of its
newest beat, which only the packet's end can free, or the block of the waiting
first beat, which ``abr[v]`` counts only once the packet is decided. Only the
link's next ``sop`` may end such a packet, and that packet may need the credit.
The link partner is never given more than ``VL_MAX[v]`` unused credits. A raise
while such a packet is open can leave ``held[v] + unused[v]`` at
``VL_MAX[v] + 1`` once the packet has ended, and so it stays until a block of
VL ``v`` is freed, which for a packet that waits for its grant can take any
time. It is never more than that.

It takes the VLs in turn, one a cycle, and raises a VL's limit by as much as
both rules allow. At most one update is sent a cycle. When the port is enabled,
every VL's first limit is sent, even when it equals ``abr[v]``, the last at most
17 cycles after the ``ring_clk`` edge that takes the apply and before
``STATUS`` bit 1 clears. While the port is disabled no limit is raised.

The maxima of all data VLs must add up to at most 120 blocks, which leaves one
of the 128 blocks for each of the eight data VLs. An apply whose maxima add
up to more is rejected while the port is disabled (nothing is taken, the port
stays disabled and ``STATUS`` bit 4 is set), because credit once advertised
cannot be taken back: with 66 blocks for each of two VLs, both could be left
with 64 unused credits, neither enough for a 4 KB packet, for good. For the
same reason an apply is rejected in the same way when any VL's unused credit is
above its new maximum. Such credit is spent by the link partner's packets
while the port is disabled (they are dropped) or cleared by a core reset.
Within these rules every VL can always be raised to its maximum, whatever the
other VLs hold, so no VL ever waits for another, and a packet left open does
not stop its VL. A VL's maximum must cover one packet of the MTU for the VL to
carry such packets, so at most one VL can carry 4 KB packets (66 blocks) while
the others share the remaining 54.

``abr[v]`` and ``limit[v]`` count only blocks that reach ``mac_rx_``. The link
partner counts FCTBS, the blocks it has sent on the VL, and blocks lost on the
link (the rest of a packet cut short) are in FCTBS but never in ``abr[v]``.
The MAC therefore keeps its own count ``rx[v]`` of the blocks it has passed to
``mac_rx_`` on VL ``v``. It clears ``rx[v]`` with the partition's core and
then advertises no limit until the next flow-control packet. At each
flow-control packet from the partner it takes ``d[v] = FCTBS - rx[v]`` modulo
4096, with ``rx[v]`` counted over the packets that arrived ahead of the
flow-control packet, and it advertises ``FCCL = limit[v] + d[v]`` modulo 4096
from the last limit and the last ``d[v]``. The partner may then send
``FCCL - FCTBS``, which is ``limit[v] - abr[v]``, the unused credit that the
partition sees, once the partition has counted the blocks that the MAC passed
on. A lost block is returned at the next flow-control packet and never takes
buffer space. Without ``d[v]`` every lost block is credit lost for good, and
a VL whose maximum is one packet of the MTU stops after its first cut.

Scheduler interface
-------------------

Each kept packet is held in a shared store of 64 descriptors, one linked list a
VL. The partition requests the packets of each VL in arrival order, and
requests of different VLs may leave in any order. Its tag is
the packet's descriptor index. At most twelve requests are outstanding. Each
VL has one request of its own and four more are shared, so one VL can have
five in flight and no VL can take another's own request.

A grant names the VL and tag of an outstanding request. Grants of one VL come
in the order of its requests, and grants of different VLs in any order. A grant
that matches no outstanding request is ignored and counted in ``bad_grant``.
A grant applies only to a request that was at the ``sched_req_`` pins before
the cycle in which the grant is at the ``sched_gnt_`` pins, so a request that
leaves in the grant's own cycle or later is never taken by it.

The first beat of a granted packet leaves on ``xbar_tx_`` five cycles after
the grant at the partition pins, or, when the previous packet is still being
sent, in the cycle after its last beat. Beats then follow one a cycle, with
``valid`` at 0 in any cycle whose beat is not yet written and known
(cut-through underrun). A beat held back this way leaves at most 6 cycles after
the next beat or ``sop`` is at ``mac_rx_``, and an ``eop`` beat at most 7
cycles after it is there itself. A packet that is longer than its PktLen is cut
at the requested length and marked bad, and the next packet still starts on
time, because the rest of the cut packet is freed in the background. Its last
beat is sent whole as received, with ``empty`` at 0 and no new VCRC. A shorter
one ends at its real length.

A packet that the link has left open ends only at the link's next ``sop``, and
that packet may need credit that only the packets granted behind the open one
can return. Egress therefore cuts the packet that it is sending when the next
beat has been held back for 1,024 cycles while the grant of another packet
waits. The held beat leaves as the last beat, marked bad and sent whole as
received, with ``empty`` at 0 and no new VCRC, 1,024 cycles after the
packet's previous beat on ``xbar_tx_`` or 1,028 cycles after the waiting
grant at the partition pins, whichever is later. The next packet starts in the
following cycle. The rest of the cut packet, if it comes, is freed as it
arrives, and its blocks return their credit then. The cut packet counts in
``tx_packets``, and in ``bad_packets`` only when its receive marks its tail bad.
A beat that comes within the 1,024 cycles is sent as usual, so no packet is cut
this way unless its link pauses that long inside it.
An unroutable packet is never requested, and its blocks are freed.

Egress rewrite
~~~~~~~~~~~~~~

DLID and SL come from the next-hop entry, SLID from the SLID table for the
output port, and the hop limit is decremented. The VCRC is computed again over
the bytes sent. The ICRC and every other byte are sent as received.

Ring
----

The ring carries frames of two 16-bit words in the ``ring_clk`` domain. Each
node passes every word on after one ``ring_clk`` register. The head in the top
is node 8, and partition ``p`` is node ``p``. The ring enters at the cluster's
``ring_in_``, passes node 8 and nodes 0 to 7, and leaves at ``ring_out_``.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - meaning
   * - 0
     - 15
     - 1 write, 0 read
   * - 0
     - 14
     - done, set by the node that served the frame
   * - 0
     - 13:10
     - node
   * - 0
     - 7:0
     - register address
   * - 1
     - 15:0
     - write data, or read data once done; ``last`` is 1 on this word

A node serves a frame addressed to it whose done bit is clear. A read of an
unused address returns 0. A frame cut by a ring reset is lost. A word 1 whose
word 0 was lost to the reset is passed on unchanged by every node and leaves
``ring_out_`` alone.

Partitions are addressed by their place on the ring, since the eight copies
are identical. A partition serves a frame whose node field is 0, and passes
every word 0 on with the node field decremented by one, modulo 16. The head
leaves the field alone, and the cluster adds 8 back at ``ring_out_``. At the
cluster pins node ``p`` is therefore partition ``p`` and a frame returns with
its node field unchanged. A partition tested alone answers to node 0.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - meaning
   * - 0x00
     - ``CTRL``
     - rw
     - bit 0 enable; bit 1 apply (reads 0); bit 2 snapshot (reads 0)
   * - 0x01
     - ``STATUS``
     - r
     - bit 0 drained, bit 1 apply busy, bit 2 snapshot busy, bit 3 enabled
       (core copy), bit 4 last apply rejected (cleared by a ring reset, kept
       through a core reset)
   * - 0x02
     - ``START_OFFSET``
     - rw
     - bits 5:0
   * - 0x03
     - ``MTU``
     - rw
     - bits 2:0, 1 to 5 for 256 to 4096 bytes. A read returns the code
       written, and the receive checks take 0 as 1 and both 6 and 7 as 5
   * - 0x08 to 0x0F
     - ``VL_MAX[v]``
     - rw
     - bits 7:0, credit maximum of VL ``v`` in blocks
   * - 0x10 to 0x19
     - counters
     - r
     - snapshot of ``rx_packets`` (every packet started by a ``sop``),
       ``tx_packets``, ``drop_short``, ``drop_disabled``, ``drop_vl``,
       ``drop_header``, ``drop_hop``, ``drop_unroutable``, ``bad_packets``
       (kept packets marked bad at their tail), ``bad_grant``, 16 bits each,
       wrapping

Writing ``CTRL`` with apply set starts a copy of ``CTRL.enable``,
``START_OFFSET``, ``MTU`` and ``VL_MAX`` into the core domain by handshake. The
ring node takes a copy of these registers at the apply, so they may be
rewritten while apply is busy. When the core copy is disabled and the port is
drained, every value is taken, unless the maxima add up to more than 120
blocks or a VL's unused credit is above its new maximum (section Credits), in
which case nothing is taken and ``STATUS`` bit 4 is set. Otherwise
only the enable bit is taken, and ``STATUS`` bit 4 is set when any other value
differs from the core copy, which keeps its old values. Disabling a port while changing its maxima therefore
needs a second apply once the port is drained.

Writing ``CTRL`` with snapshot set copies the counters into the snapshot
registers. Software waits for the busy bit to clear before reading them, since
they read 0 while it is set. A core reset clears the counters, and the snapshot
registers read 0 from then until the next snapshot. Drained means no packet
is arriving (an ignored beat does not count), none is in the buffer, no lookup is in flight and no request is
outstanding. A packet that arrives while the port is disabled is dropped, but
the port is not drained until its last beat has come.

Head registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - meaning
   * - 0x00
     - ``TW_CMD``
     - rw
     - bits 1:0 target, bits 5:4 part
   * - 0x01
     - ``TW_ADDR``
     - rw
     - bits 8:0
   * - 0x02 to 0x05
     - ``TW_DATA``
     - rw
     - data bits 15:0 to 63:48
   * - 0x06
     - ``TW_GO``
     - w
     - writing 1 sends the staged beat to all eight partitions
   * - 0x07
     - ``TW_STATUS``
     - r
     - bit 0 busy

A write to ``TW_GO`` while busy is ignored. ``TW_GO`` takes its own copy of the
staged beat, so the staging registers may be rewritten while busy is set. A
core reset during a send can make a beat reach the partitions twice, which is
harmless because every table write is idempotent. A beat that reaches a
partition in reset is lost, so software rewrites the tables after a core
reset of the cluster.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``rst_n`` alone
     - The core domain restarts empty: buffer, lookups, descriptors, requests,
       credits and counters are cleared, the snapshot registers read 0 until
       the next snapshot, and the core copies return to disabled with zero
       maxima. A packet that was being received or sent is
       cut (the open ``xbar_tx_`` packet ends without ``eop``). Tables keep
       their contents. The ring keeps running, and its registers keep their
       values. An apply or snapshot in progress completes after the reset.
   * - ``ring_rst_n`` alone
     - Ring registers return to 0 and frames on the ring are lost. The
       counter snapshot registers belong to the core domain and keep their
       values. The core copies keep their values and traffic goes on. A
       handshake in progress is abandoned, and the core side returns to idle.
   * - both
     - Both of the above.

After a core reset the partition sends no credit until software applies an
enable.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table write and lookup on one bank in one cycle
     - the lookup reads; the write waits for a cycle in which the bank is idle
   * - two table writes to one word
     - written in beat order
   * - grant and request of the same VL in one cycle
     - both are taken; the grant applies to the older request
   * - ring access and a reset of its domain
     - the frame is lost; after a core reset, the handshake completes
   * - two ports of a pair in one lane
     - never happens: each uses the lane only in its own parity
   * - egress free and drop free of blocks in one cycle
     - both are taken
