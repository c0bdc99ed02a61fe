Noakhali-IPP plan
=================

Noakhali-IPP is the ingress cluster of an InfiniBand HDR router in ASAP7 at
1.0625 GHz (0.941 ns). The router has four such clusters for its 32 ports.
Each cluster takes eight ports from their MACs on its north edge, looks up each
packet's DGID subnet prefix, rewrites the header, queues the packet per VL and
hands it to the central crossbar and scheduler on its south edge.

One port is one hardened partition, ``ipp_port``, placed eight times
(``u_port0`` to ``u_port7``) under the top ``ipp_cluster``. The top holds the
bus stations, the scheduler request merge and grant fan-out, the table-write
distribution and the head of a register ring at 250 MHz. The pins and
registers are specified in the interface specification. This plan gives the
structure behind them, the budgets and the floorplan.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock ``clk``
     - 0.941 ns at SS, 0.63 V, 100 C, 5% OCV
   * - ring clock ``ring_clk``
     - 4.0 ns, asynchronous to ``clk``
   * - scan shift (mode ``shift``)
     - 10 ns on both clocks
   * - setup uncertainty
     - 28 ps on ``clk`` (3% of the period), 120 ps on ``ring_clk``
   * - hold uncertainty
     - 8 ps, hold closed at SS and FF
   * - throughput
     - 272 Gb/s a port on all ports at once (one beat a cycle)
   * - lookup latency
     - at most 41 cycles, first beat at the partition input to the request
       at its output
   * - bus latency
     - equal for every port, at most 4 cycles each way (built as 2)
   * - SLVT share
     - at most 35% of cells
   * - static IR drop
     - 3% a rail, 1.0% to the partition and 2.0% to the top

Partition
---------

The packet path runs from the north pins to the south pins. A beat is taken
every cycle and the MAC is never back-pressured, because link credits
guarantee buffer space.

Receive
~~~~~~~

The input register takes one 256-bit beat a cycle. Beat 0 holds the LRH and
the GRH through the SGID, with the hop limit at byte 15. Beat 1 holds the DGID
and the BTH. Beat 0 is held until beat 1 shows that the packet goes on, so a
dropped packet is never written. The drop rules and their order are in the
interface specification. A dropped packet on a data VL returns the credits of
the beats that arrived, counted at its tail, because its blocks were counted as
received but were never allocated. VL 8 to 15 are not flow controlled, so their
drops return nothing and count as errors.

The VCRC engine checks a beat a cycle. Each register bit is an XOR of fixed
taps over the whole beat and the previous register, with the taps derived from
the polynomial by a constant function, so the loop is a two-level XOR tree
rather than 256 chained steps. The units after the received VCRC are set to
zero, so a good packet leaves the register at one of sixteen constants, chosen
by ``empty``, and the tail beat needs no variable shift. Egress computes its
new VCRC with the same taps. A packet with a bad VCRC, with ``mac_rx_err``, with a parity error or
with a length that disagrees with PktLen is marked bad on its tail beat.

Lookup
~~~~~~

The trie is a stride-4, leaf-pushed trie over the 64-bit subnet prefix, so a
walk has sixteen levels. The eight 64x256 banks and one gap register form a
slotted ring of nine stages. Each bank stage reads a word, selects one of its
sixteen 16-bit entries with the key nibble, and presents the child address to
the next bank in the same cycle. A lookup holds its slot for two laps (18
cycles, 16 reads, two in every bank), so the ring holds nine lookups for 18
cycles, which is one lookup every two cycles. A packet has at least three beats,
so at most one lookup arrives every three cycles.

Three key bits at a programmable offset give a lookup its start class ``c``.
Class ``c`` has its own trie with its root at word 0 of bank ``c``, so its
level ``L`` lies in bank ``(c+L) mod 8``. Software picks the offset so that the
deep levels of a dense table spread over all banks. For a site prefix with
16-bit subnet numbers, the top bits of the subnet number serve.

A lookup enters at its start bank when the slot passing that bank is free.
Entering strictly in arrival order does not work: a lookup whose bank sees only
busy slots blocks every later one, and with some class sequences the wait grows
without bound. Lookups therefore wait in an 8-entry window, and each cycle the
oldest one whose start bank has a free slot enters. Results leave the ring out
of order, carry a 4-bit sequence number, and a reorder stage releases them in
arrival order.

Table writes take a bank cycle that no lookup uses. A write never delays a
lookup. Each 256-bit word write is a single SRAM write, so a lookup sees the
old or the new word. Software builds a new subtree first and then rewrites the
parent word.

Next hop
~~~~~~~~

The 256x32 next-hop table gives valid, output port, DLID and SL. An invalid
entry, or a lookup that ends without a leaf, drops the packet as unroutable. A
32 x 16-bit SLID table in flops gives the router's LID for each output port.
Both tables are written through ``tw_``.

Packet buffer
~~~~~~~~~~~~~

Eight 128x64 1R1W regfiles hold 128 blocks of 64 bytes. A block spans all
eight macros at one address, the even beat in macros 0 to 3 and the odd beat in
macros 4 to 7, so ingress writes and egress reads one beat a cycle each. The
blocks form one shared pool with a free list and a next-block link for every
block, so any VL can hold a 4 KB packet with its headers (66 blocks) as space
frees. Each block keeps a status (beats written, tail, bad), and egress reads a
beat only once its status is published.

Descriptors
~~~~~~~~~~~

Each kept packet gets a descriptor (first block, length in beats, output port,
DLID, SL, VL). A packet of at least three beats takes at least two blocks, so
128 blocks hold at most 64 packets. The descriptors live in one shared store of
64 entries (``DESC_DEPTH`` = 8 entries a data VL on average), linked into one
list a VL and one list of unroutable packets. Because credits are bounded by
blocks and a packet takes at least two, the store can never overflow, and a VL
can queue as many short packets as its credits allow while its grants are
slow. Every entry is reachable.

A packet that a ``sop`` cuts after exactly two beats is written in a single
block and has already taken its lookup. It is dropped as short (interface
specification, section Receive), because kept it would let the credits bring
128 such packets into the 128 blocks, twice what the store holds. The receive
side flags the cut in the packet's record beside its lookup, and the
result then takes no descriptor and hands the block to the drop walker's free
port. The walks wait that cycle, and the credits see the free as any other.

The cut can also come after the result, when the link idles after the second
beat. The result of the newest packet therefore waits in the next-hop output
register while that packet is open at exactly two beats, until its third beat
or its cut is seen. Only the newest packet can be in that state, so no other
result ever waits behind it. A packet thus takes its descriptor only once it
holds two blocks, and the store cannot overflow whatever the credits let in.
The wait has a cost. A packet whose third beat comes late is requested at most
6 cycles after that beat, so one with more than 33 idle cycles after its
second beat is requested later than the 41-cycle bound allows. The interface
specification (section Lookup) states this as a second bound, and the
partition testbench's run ``late`` holds the RTL to both.

``DESC_DEPTH`` is set by this bound, at the low end of the accepted range of 8
to 32. A larger depth would add entries that no traffic can fill.

Credits
~~~~~~~

``mac_cred_`` carries each VL's absolute limit, as an IB receiver advertises
it. The partition raises a VL's limit only while the sum of the unused credits
of all VLs stays within the free blocks, and while the VL's held blocks and
unused credits stay within its programmable maximum. The first rule keeps the
shared pool from ever overflowing, whatever the senders do. The second bounds
what one VL can take. While a packet is open, the block of its newest beat
(or of its first beat, until the packet is decided) is left out of the second
rule, because only the link's next sop can end the packet and that packet may
need the credit. A VL can therefore hold one block over its maximum until one
of its blocks is freed. The maxima must add up to at most 120 blocks, which
leaves the buffer that block for every data VL, and an apply that breaks that, or that finds a
VL's unused credit above its new maximum, is rejected. Credit once advertised
cannot be taken back, so oversubscribed maxima could leave two VLs with 64
unused credits each, neither enough for a 4 KB packet, and both would wait for
ever. Within these rules every VL can always reach its maximum. A VL's maximum
must cover one MTU packet for that VL to carry such packets, so one VL can
carry 4 KB packets (66 blocks) while the others share 54. At enable the partition sends
every VL's first limit. Maxima and the enable change only while the port is
disabled and drained.

Scheduler interface
~~~~~~~~~~~~~~~~~~~

The partition may have twelve requests outstanding, one reserved for each VL
and four shared, so a single VL can have five in flight and a blocked VL cannot
take the requests of the others. The loop from a request to its grant is about
8 cycles with a one-cycle scheduler and up to 13 with 4-cycle buses, so a VL of
three-beat packets needs five requests in flight. A request carries the
length in beats, so the scheduler can book the crossbar exactly. The tag is the
descriptor index. A VL's grants come in the order of its requests. The
partition sends a request only in its request slot, which comes every other
cycle.

Egress
~~~~~~

Egress reads the packet's blocks, rewrites DLID, SLID and SL in the LRH,
decrements the hop limit and replaces the VCRC with one computed over the
outgoing bytes. The next granted packet starts on the cycle after the previous
tail, so back-to-back packets leave at one beat a cycle. Egress never reads a
beat whose status is not yet published, and drops ``valid`` for those cycles
(cut-through underrun).

A packet that is longer than its PktLen is cut at the requested length, and
egress hands the first block of the rest to the drop walker in the cycle of
the cut, while the next job starts. The walker keeps every hand-off at once in
a map of 128 entries indexed by that block, with the rest's VL. The block stays
allocated until the walk of its rest starts, so two waiting cuts never share an
entry and the map cannot overflow. A shorter queue cannot be bounded, because
the walker may wait for a rest that is still arriving while egress cuts every
packet in the buffer. The walker serves the map in rounds, lowest block first,
and sets a walk aside when its next block is still arriving and another cut is
ready.

A packet that the link leaves open holds egress until the link's next ``sop``,
and that packet may need credit that only the packets granted behind the open
one can return. Egress therefore counts the cycles in which it waits for a beat
while the next job waits beside it, and in the 1,024th it cuts the packet at
the beat it waits on. That beat is already written, because the receive side
publishes its predecessor as not the tail only once it has arrived, but its
own status is not, so egress sends it without freeing its block and hands the
block to the drop walker, which frees it once the packet's end is known. The
packets behind then leave, their blocks return their credit within the rules
of section Credits, and the link partner's next packet ends the open one at
the receive side. The credit rules alone cannot break the wait: with maxima of
120 blocks the buffer may have no room for that next packet while the packets
behind the open one stay. The limit of 1,024 cycles (about 1 us) bounds how
long a packet left open holds the others. A link that pauses that long inside
a packet while a grant waits has that packet cut as well.

Ring node
~~~~~~~~~

The ring node sits in the ``ring_clk`` domain and holds the port's enable,
the per-VL credit maxima, the start-class offset and the MTU. Core-domain
copies are loaded through a request and acknowledge handshake and keep their
values through a reset of the ring domain alone. The packet and drop counters
count in the core domain, and the ring reads a snapshot by handshake. While the
port is disabled every packet is dropped, so tables that are still unwritten
after power-up are never read.

Lookup latency
--------------

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - input register, beat 1 capture, key register
     - 3
   * - entry bus to the start bank
     - 1
   * - wait for the booked slot at the start bank
     - 0 to 8
   * - two laps of the ring
     - 18
   * - next-hop read and output register
     - 2
   * - descriptor store and request register
     - 2
   * - wait for the request slot
     - 0 to 1
   * - total, cap 41
     - 26 to 35

The wait runs from ``lookup_valid`` to the cycle before the lookup enters the
ring. A lookup holds its slot for 18 cycles, two laps, and the slot frees at
its start bank in time for a new entry there in the same cycle.

Entry window
~~~~~~~~~~~~

Each lookup books its slot in the cycle it arrives, in arrival order, so a
younger lookup can never take a slot that an older one is waiting for. The
window keeps, for each ring position, the cycles until the slot there may be
entered again, and this count moves round with the slot. A lookup of class
``c`` arriving in cycle ``t`` tries the waits 0 to 8 in turn. With wait ``d``
it would enter at bank ``c`` in cycle ``t + 1 + d``, in the slot that is now
at position ``(c - 1 - d) mod 9``, and that slot fits if its count is at most
``d + 1``. The first fit is booked, and its count becomes ``d + 19``. Up to
three booked lookups wait at once, and lookups booked for the same cycle
enter at their own banks together. Their results then leave the ring in the
same cycle, and the reorder stage takes every bank's exit.

The earlier window chose, in each cycle, the oldest waiting lookup whose start
bank had a free slot. Younger lookups could then take the slots that passed an
older lookup's start bank busy, and a sequence of 180 arrivals from reset made
a lookup wait 15 cycles, for 42 cycles from first beat to request. Booking at
arrival removes that case.

Wait bound
~~~~~~~~~~

With lookups at least three cycles apart, no lookup waits more than 8 cycles.
We show it by induction over the lookups in arrival order.

* The nine waits 0 to 8 of a lookup arriving in cycle ``t`` fall on nine
  different slots, since a slot passes bank ``c`` once in nine cycles.
* Only an older booking can block one of them, and only one whose hold runs
  past cycle ``t``, so it entered the ring in cycle ``t - 16`` or later.
* Every older lookup waited at most 8 cycles, so it arrived at most 9 cycles
  before it entered, that is in cycle ``t - 25`` or later, and at the latest
  in cycle ``t - 3``. At most eight lookups arrive in those 23 cycles.
* Each of them holds one slot, so at most eight of the nine slots are blocked,
  and the lookup books one of them with a wait of at most 8 cycles.

A lookup therefore waits in the window for at most 9 cycles, and with
arrivals three cycles apart at most three wait at once. Lookups leave the
receive path at least three cycles apart: the receive path drops a packet
that cuts another after two beats, and other drops only remove arrivals.

These checks tie the RTL to this bound (``make check-lookup-proofs``,
``make check-ring-model``, ``make check-ring-fixpoint``). Their results are
given in the run records.

* The ``spacing`` proof shows that the receive path's lookups are at least
  three cycles apart, for any input from the MAC, by property-directed
  reachability (``tests/lookup_spacing_proof.sv``).
* The ``bound`` task is to show, for any lookups three or more cycles apart,
  that the window always finds a booking and a waiting place, that no bank
  gets two entries, that no lookup enters a slot that is still held, and that
  the reorder stage never overwrites a result (``tests/lookup_bound_proof.sv``
  on the lookup unit's RTL). Property-directed reachability has not decided
  it within its time-out, so it counts as failed. The ``reach`` task checks
  the same assertions over the first 24 cycles from reset, and it finds the
  fault of a fit test one cycle too loose.
* The lookup unit's testbench runs each case of ``tests/cases/ring_*.txt`` on
  the RTL, and every lookup enters in the cycle and at the bank that the
  ring's cycle model (``tests/lookup_ring_model.sv``) gives. Case
  ``ring_wait15`` holds the 180 arrivals that made the earlier window wait 15
  cycles.
* The fixpoint search visits every state of the booking counts that arrivals
  three or more cycles apart reach from reset, and reports the worst wait. It
  closes on rings of 5 to 7 positions, at the rule's limit each time, but not
  yet on the real ring of 9, where its beam search reaches a wait of 8.

``rst`` clears every booking count, waiting lookup and slot, so a bound from
reset covers every state the RTL can reach.

A result that leaves the ring before an older one waits in the reorder stage.
It still leaves within 27 cycles of its own ``lookup_valid`` (8 of wait, 1 to
enter and 18 in the ring), because the older result is due within 27 cycles of
an arrival at least three cycles earlier, and results that left together are
released one per cycle. The reorder stage releases a result in the cycle it is
due, straight into the next-hop table's address, so it adds no cycle.

Top
---

* Bus stations. Every bus between a partition and the cluster edge passes
  exactly two ``clk`` registers in each direction, for every port. The latency
  is 2 cycles against a limit of 4.
* Request merge. Lane ``k`` carries port ``2k``'s requests on even cycles and
  port ``2k+1``'s on odd cycles, and each lane word carries its port bit, so
  the scheduler never depends on the cycle parity. The top drives each
  partition's ``sched_gnt_slot`` so that its requests reach its own parity.
  The merge adds no wait.
* Grant fan-out. Each grant goes to the partition that its port bit names,
  at a fixed latency.
* Table-write distribution. Table writes arrive over the ring into a staging
  window at the ring head, cross into the core domain by handshake, and are
  broadcast on ``tw_`` to all eight partitions through stations in the
  channels. A beat is sent only when every partition has returned a credit.
* Ring head. The ring comes in on ``ring_in_``, passes the top's node, runs
  through partitions 0 to 7 and returns on ``ring_out_``.

Clocks, resets and test
-----------------------

* Both clocks enter on the west edge. Every top station register and every
  partition port register share one clock arrival. The top's tree reaches each
  partition's ``clk`` pin early by the partition's internal latency, which the
  partition's timing view gives, so the pins are reached about 270 ps ahead of
  the top's registers at SS. The top's registers sit about 800 ps from the
  clock pin at SS.
* The input pins pay for that latency. Their delays count from the mean
  register arrival, and the 5% derates put its early and late edges about
  80 ps apart at SS with no common path to credit, so every input bit carries
  hold delay cells behind its pin (13,154 hold cells at the top in the last
  layout).
* Port budgets count from the mean clock arrival at the port registers, so the
  insertion delay cancels, and the port-register skew limit (5% of the period
  or 30 ps) binds at every corner.
* Each level has its own two-flop reset synchronizer for each domain. All other
  registers use a synchronous reset, because ASAP7 scan flops have no
  asynchronous reset. Datapath registers that need no reset have none. A clock
  gate in front of registers with a synchronous reset is enabled during
  reset.
* The crossings are the ring node's handshakes, the ring head's table-write
  handshake and the reset synchronizers. Each sits behind a synchronizer
  wrapper. The constraints bound them with a maximum delay that ignores clock
  latency, and with the hold check removed. There are no clock groups.
* Full scan uses the kit's SDFH flops, whose chains invert. Each chain holds
  one clock domain and at most about 1,500 flops, and starts and ends on the
  level's west edge. The partition has 8 chains on ``clk`` and one on
  ``ring_clk``. Its ``clk`` chains hold 1,578 flops each since the cut
  hand-off map, 5% over 1,500, and the layout's scan check allows 1,600. Clock
  gates use the ICG cell behind a wrapper, with its test
  enable on ``scan_en``. At the top, ``scan_en`` reaches its 10,380 loads
  through a planned tree that the layout builds before repair, by recursive
  bisection of the loads, with up to 24 loads on a leaf buffer and 12
  buffers on each buffer above.

Floorplan
---------

The cluster, north up::

     north strip: MAC edge stations, north-row MAC stations, credit stations
   W | P0 | P1 | P2 | P3 |  E
   e +---- horizontal channel, 12 um ----+
   s | P4 | P5 | P6 | P7 |
     south strip: crossbar and scheduler stations, merge, fan-out

* All partitions are placed R0. Port ``p``'s MAC bus enters above column
  ``p mod 4`` and its crossbar bus leaves below it. A south-row MAC bus
  crosses its north-row neighbour on M7 and meets its second station in the
  channel. A north-row crossbar bus meets its first station in the channel and
  crosses its south-row neighbour on M7. No bus needs a feedthrough.
* The north strip is 10.41 um high and the south strip 14.04 um. The south
  strip carries the crossbar stations of both rows and the four request lanes,
  and at 9.18 um its global routing overflowed. The lanes sit under the west
  halves of columns 1 and 3, clear of the crossbar stations in the east halves.
* The partition places its edge pins five tracks apart, so each 272-bit bus
  spans the east half of its edge and meets the top's stations there. Packed
  into the last 26 um of the edge, the buses funnelled the top's wires into
  one corner of each channel.
* The partition's abstract is open in front of each edge pin, 0.3 um deep and
  0.1 um to either side, so that the top's router reaches the pin. At five
  tracks these openings stay apart (at three they joined into one strip along
  the edge, and top wires used it). Inside the partition, routing blockages in
  the outer 0.45 um keep every other wire out of the openings and hold each
  pin's own wire to the pin's track there, so the abstract hides no metal that
  a top wire could meet.
* Partitions route M1 to M6 and the top routes M1 to M7, with M8 and M9 for
  power. M6 over a partition is split into bands of 12 um, 8 um the
  partition's and 4 um the top's, so the top has one third of the tracks. The
  partition blocks its own M6 in the top's bands.
* Partition, north up. The trie banks form two columns of four on the west
  half, the left column mirrored, with their pins facing a lookup channel of
  about 30 um. Banks 0 to 3 run up the left column and banks 4 to 7 down the
  right, so bank 7 and bank 0 meet at the south end beside the gap register,
  the next-hop table and the descriptor store. The eight regfiles form two
  facing columns on the east half. Ingress enters from the north pins and
  egress leaves to the south pins.

Macro area is 15,047 um2 a partition: eight banks of 33.25 x 46.8 um
(12,449 um2), eight regfiles of 8.36 x 33.6 um (2,247 um2) and the next-hop
table of 8.36 x 42.0 um (351 um2).

Sizes
-----

The first synthesis of the whole RTL, at the slow corner with RVT, LVT and
SLVT offered, gave these counts (``make synth-ipp_port`` and
``make synth-ipp_cluster``, before the layout adds buffers):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - estimate in the requirements
   * - ``ipp_port``
     - 43,766
     - 12,040
     - about 26,000
   * - ``ipp_cluster`` (own cells, partitions as blocks)
     - 20,960
     - 10,356
     - about 14,000

Both levels are well over their estimates, for three reasons.

* The kit's scan flops have only an inverted output, and a register keeps its
  polarity so that equivalence can be proved, so nearly every register brings
  an inverter. That is about 9,400 cells at the top, whose stations are almost
  all registers.
* The packet buffer's free list (128 x 7), next-block links (128 x 7) and block
  status (128 x 9) are flops with 128-way read multiplexers, about 13,400
  cells.
* The descriptor store (64 entries of 43 bits, with their links and the
  request and grant logic) is about 13,200 cells.

``DESC_DEPTH`` stays at 8, the lowest accepted value, because the store of
``8 x DESC_DEPTH`` = 64 entries already holds every packet that 128 blocks can
hold. A larger depth would add only unreachable entries, and it would move the
partition further from 26,000 cells, not nearer. No function was cut and
nothing was added to reach a size.

Port budgets
------------

Every partition port is registered beside its pin and every top station faces
the pin it serves, so each boundary path between the two levels is one
register-to-register cycle, split at the partition pin. A budget is the share
outside the partition. The cell figures below are slow-corner RVT with the 5%
late derate (SDFHx1 clock to output 67 ps and setup 40 ps, BUFx2 23 ps lightly
loaded and 60 ps at 10 fF).

.. list-table::
   :header-rows: 1

   * - partition ports
     - budget (``func``)
     - derivation
   * - ``clk`` inputs (``mac_rx_``, ``sched_gnt_``, ``tw_``, scan chains 0 to 7)
     - input 0.45 ns
     - The cycle is 941 - 28 = 913 ps. The top needs about 118 ps from its
       station to the pin, plus 30 ps of port-register skew, so it keeps about
       300 ps of margin. The partition keeps 463 ps for about 71 ps of pin to
       register, plus skew.
   * - ``clk`` outputs (``mac_cred_``, ``xbar_tx_``, ``sched_req_``,
       ``tw_credit``, scan chains 0 to 7)
     - output 0.45 ns
     - The partition keeps 463 ps for about 118 ps of register to pin, and the
       top needs about 77 ps plus skew, so each side has about 250 ps to spare.
   * - ring ports (``ring_in_``, ``ring_out_``, scan chain 8)
     - 2.4 ns each way
     - The cycle is 4000 - 120 = 3880 ps. Ring ports run from one partition to
       the next, up to about 1 mm apart (partition 3 to 4). With 2.4 ns on each
       side, each partition keeps 1.48 ns and the wire up to 0.92 ns.
   * - ``rst_n``, ``ring_rst_n``
     - maximum delay of two core periods, no hold check
     - Reset asserts asynchronously and reaches every register's synchronous
       reset through the synchronizer. A register may take it a cycle late.
       The bound counts the reference arrival, since the router releases the
       reset from a register at the cluster's own insertion delay. The top
       takes about 500 ps through a planned tree, a trunk along the channel
       between the rows with a repeater every 58 um and a branch down each
       column's west channel, and the partition about 575 ps.
   * - every port in ``shift``
     - 6.0 ns each way
     - Each side keeps 3.7 ns of the 10 ns cycle and the wire up to 2.3 ns.

The cluster's own port budgets are the specification's: 425 ps on
``mac_rx_`` inputs, 375 ps on ``mac_cred_`` outputs, 515 ps on ``xbar_tx_``
outputs, 470 ps on the scheduler lanes and 1.6 ns on the ring. Every budget
counts from the mean clock arrival at the port registers.

Power
-----

* The partition has M1 and M2 rails, M5 straps, and M6 straps only in its own
  M6 bands, with its supply pins on those M6 straps. Macro supply pins on M4 are
  strapped by M5.
* The top has M8 and M9 straps of 2 um, the widest the rules allow, 6 um apart
  for a pair over the whole die, partitions included. Over the partitions, M7
  straps of 0.64 um, the widest the rules allow, 10.8 um apart for a pair, join
  M8 to each partition's M6 straps. One pair straddles each partition's centre
  line, 0.37 um to each side, because the drop analysis feeds a partition's
  current in at the middle of each of its M6 straps. In the strips and
  channels, M7 straps of 0.288 um, 5.4 um apart for a pair, pick up the cell
  rails. Their offset puts two pairs into each channel between columns and one
  into the east channel. Every via array through V6 and V7 has its cuts 80 nm
  apart, the rules' least spacing plus the cut.
* Power enters at micro-bumps on M9, each rail's bumps 50 um apart, and each
  pad of 16 um lands on every M9 strap of its rail under it.
* At about 2.7 W/mm2 over a partition, a first grid with M9 alone over the
  partitions, 25 um apart, left the straps between bumps fed only through the
  partitions' M6, and its drop was 11.8%. Its M7 straps 10.8 um apart also left
  the east channel without a ground strap and cells in the other channels up to
  9 um from one.
* The M8 straps carry each partition's current sideways to the bump columns.
  They are at the rules' limits, and the partitions' pitch of 232.7 um leaves
  the worst partition at least 21 um from a bump column of one rail whatever
  the bump grid's phase, so the grid over the partitions is set by the path
  from the M6 straps to M8 (record Second closure round).
* The IR budget of 3% a rail is shared, 1.0% for the partition fed at its pins
  and 2.0% for the top, because the drops of the two levels add. For IR the
  macros take 1.8 mW a 64x256, 1.2 mW a 128x64 and 0.9 mW a 256x32.

Verification
------------

* The partition and cluster testbenches are written from the interface
  specification and a SystemVerilog reference model, by an engineer who did
  not write the RTL. The workload runs at one beat a cycle on every port and
  prints ``FIGURE min_port_gbps``, and the partition testbench also prints
  ``FIGURE max_lookup_cycles``.
* The project's own scripts cover the bus latency of every port, the reserved
  M6 check on the routed top, flat timing across both levels, the SLVT share,
  utilization and floorplan rules, the scan shift through every chain and the
  four-state reset check.

RTL freeze
----------

The RTL is frozen as of the commit that adds this section. Its last change to
``rtl/`` was the trie word assembly with one constant-base quarter per enable.
From here on, a change to ``rtl/`` needs a reason from a sign-off report, a
review finding or a failing test, and the commit names it.

Changes since the freeze:

* The cut hand-off map in the drop walker (section Egress). The partition
  testbench's run ``cuts`` showed a packet that follows a packet cut at its
  requested length starting up to 7 cycles late, against the interface
  specification (section Scheduler interface).
* The drop of a packet cut after exactly two beats (section Descriptors). The
  partition testbench's run ``desccut`` showed the 65th lookup result finding
  no free descriptor after 128 such packets were kept in one block each. The
  change costs 575 cells in synthesis of the partition (48,099 to 48,674, 20
  of them registers).
* The lookup unit's entry window books each lookup's slot on arrival (section
  Lookup latency). The partition testbench's run ``ringwait`` showed a request
  42 cycles after its first beat, over the cap of 41, after the old window made
  a lookup wait 15 cycles. Partition synthesis went from 48,657 to 48,676
  cells in the whole runs of the third and fifth closure rounds.
* Six mends in receive, credits, grants and the ring node (section Credits
  and the interface specification, sections Receive, Credits, Scheduler
  interface and Partition registers). The partition testbench's runs
  ``applycredit``, ``openhold``, ``grantlate``, ``idlebeats`` and
  ``bytelen`` each failed on the RTL before, and the crossings check failed on
  the counter snapshots once they were listed as qualified.
* The credit allowance also covers a first beat that waits for its drop
  decision, and the maxima add up to at most 120 blocks (section Credits and
  the interface specification, sections Credits and Partition registers).
  The partition testbench's runs ``openfirst`` and ``vlwait`` each failed on
  the RTL before. Partition synthesis went from 48,734 to 48,607 cells in the
  whole runs of the builds of ``7769e97`` and ``07123b2``.
* Egress cuts a packet that waits 1,024 cycles for its next beat while a
  grant waits behind it (section Egress and the interface specification,
  section Scheduler interface). The partition testbench's run ``heldcut``
  failed on the RTL before, where a packet left open held the packets
  granted behind it and with them the credit that the link's next packet
  needed. Partition synthesis went from 48,607 to 48,199 cells in the whole
  runs of the builds of ``07123b2`` and ``66fa46b``.
