Cluster integration notes
=========================

``ipp_cluster`` is the ingress cluster of the router. The router places four of
them, each taking eight ports from their MACs on its north edge and handing
packets to the central crossbar and scheduler on its south edge. Inside, the
hardened partition ``ipp_port`` stands eight times in two rows of four, with the
top's bus stations, request lanes, table-write distribution and ring head in
the strips and channels between them (the plan, section Floorplan). These notes
are for the team that places the cluster in the router and connects it.

The views come from ``make handoff`` (GDS, LEF, netlist, Liberty and SPEF for
each corner, and SDC for each mode and corner, of both levels) with a manifest
of their hashes and sources. These notes describe the build of ``66fa46b``,
made from an empty build folder. Its RTL is that of ``a21b75d``, and both
levels carry ``scan_en`` on a planned tree (section Scan). In ``make signoff``
the partition's whole run passed all 28 checks that apply (SIGNOFF PASS), with
setup closed by +58.1 ps at SS and hold by +7.9 ps at FF, and the cluster's
whole run passed all 29 that apply (SIGNOFF PASS). The project's checks that
ran after them all passed: flat timing, the M6 bands, scan shift at both
levels, bus latency, reset and the SLVT share. ``make check-vt-final`` finds an
SLVT share of 2.6% in the partition's netlist, 9.4% in the cluster's own cells
and 3.3% in the whole design with its eight partitions, against a limit of
35%. ``make handoff`` passed on this build and wrote all 30 views, and ``make
check-handoff-sdc`` passed on all twelve SDC views (section Hand-off views).

Every figure below comes from this build, by its two whole runs, flat timing
on their netlists and SPEF, the project's checks or ``make handoff``.

These items are open on this build:

* The partition's Liberty views carry no arc from ``scan_en``, so the
  cluster's sign-off does not time the enable into the partitions and only
  flat timing sees those paths. Flat timing meets them in ``shift``, with
  +1,467.8 ps at SS at the closest (section Scan).
* On the cluster's output paths the sign-off gives 44.6 ps more hold slack at
  FF than flat timing does (section Timing at the cluster pins). Only 14.4 ps
  of it was traced, and flat timing's figure is the smaller one. Flat
  timing's report does not reach the worst output setup path, so no flat
  setup figure for the outputs is stated on this build.
* The benches leave the mutants below alive. Both runs pass their bars of 85%
  of all mutants and 70% of those in control logic, the cluster's with 26 of
  30 (86.7%) just above its bar. The cluster's control survivor 96 lies in the
  egress's wait for a held beat, the logic that cuts a packet after 1,024
  cycles. The cluster's survivors were not tried for equivalence, which the
  sign-off does not attempt on a design of its size.

.. list-table:: Mutants left alive
   :header-rows: 1

   * - run
     - caught
     - mutant
     - change
   * - partition, all
     - 28 of 30
     - 3
     - bit 0 of a position's busy count inverted in the lookup window's fit
       test (``ipp_lookup_window.sv``)
   * - partition, all
     -
     - 11
     - the clock of entry 0's gate in the descriptor store, inverted at the
       clock pin of entry 58's gate (``ipp_icg.sv``)
   * - partition, control
     - 18 of 20, one more proved equivalent
     - 93
     - ``reading`` stuck at 1 in the enable of lookup bank 6
       (``ipp_lookup_stage.sv``)
   * - partition, control
     -
     - 106
     - the arrival class compare stuck at 1 in the lookup window's booking
       (``ipp_lookup_window.sv``)
   * - cluster, all
     - 26 of 30
     - 2
     - ``cfg_mtu[0]`` of partition 3 stuck at 1 in its length limit
       (``ipp_rx.sv``)
   * - cluster, all
     -
     - 11
     - ``store_hit[i] |= exit_hit[bank]`` stuck at 1 in partition 0's lookup
       reorder (``ipp_lookup_reorder.sv``)
   * - cluster, all
     -
     - 14
     - ``test_mode & ~rst_n`` stuck at 0 in the reset of partition 3's lookup
       bank 0 (``ipp_reset_sync.sv``)
   * - cluster, all
     -
     - 18
     - bit 1 of a port's table-write credit count stuck at 0 in
       ``has_credit`` (``ipp_tw_dist.sv``)
   * - cluster, control
     - 18 of 20
     - 93
     - ``write_done`` stuck at 1 in the enable of partition 7's lookup bank 6
       (``ipp_lookup_stage.sv``)
   * - cluster, control
     -
     - 96
     - ``beat_written`` inverted in partition 4's ``stall_wait``, the egress's
       wait for a held beat (``ipp_egress.sv``)

Placement
---------

The cluster is 965.00 x 451.17 um (the cluster's flow settings, its routed DEF
and the placement check of its whole run). Its pins fix its sides in the
router:

* north edge: the MAC buses of all eight ports, ``mac_rx_`` in and
  ``mac_cred_`` out, toward the MACs;
* south edge: ``xbar_tx_`` and the four scheduler lanes, toward the crossbar
  and scheduler;
* west edge: the ring, all 81 scan chains, both clocks, both resets,
  ``scan_en`` and ``test_mode``;
* east edge: no pins.

Port ``p`` enters above column ``p mod 4``, so each column of the north edge
carries ports ``p`` and ``p+4``, and the same holds for the crossbar buses on
the south edge. The pins of a port's bus stand over the east half of its
column. The request lanes stand under the west halves of columns 1 and 3.

The cluster uses every metal layer. It routes signals on M2 to M7, and its
power grid runs M8 and M9 straps over the whole die. Its LEF (110.5 MB in the
hand-off manifest) gives its own metal on M1 to M9 shape by shape as
obstructions, not as one blanket over the outline. We planned no router net
over the cluster, and none has been checked there. Cluster pins
are on M7 on the north and south edges and on M6 on the west edge, so the
router meets them on those layers.

Pins by edge and layer
~~~~~~~~~~~~~~~~~~~~~~

The tables below are generated with this command, on the routed DEF of this
build::

   python3 scripts/cluster_pins.py \
     build/ipp_cluster/pnr/results/asap7/ipp_cluster/base/6_final.def

Spans are along the edge from the die's lower left corner. The closest pitch
is between neighbouring pins of a slice. The layout keeps each bus in its
region of the edge, as above, but chooses the places inside it, so pins can
move from one build to the next. The router must take them from the views of
this build.

Die 965.00 x 451.17 um, 4840 signal pins (``scripts/cluster_pins.py`` on ``build/ipp_cluster/pnr/results/asap7/ipp_cluster/base/6_final.def``).

.. list-table:: Cluster pins by edge and layer
   :header-rows: 1

   * - edge
     - layer
     - inputs
     - outputs
     - pins
   * - north
     - M7
     - 2176
     - 128
     - 2304
   * - south
     - M7
     - 44
     - 2288
     - 2332
   * - west
     - M6
     - 105
     - 99
     - 204
   * - all
     - 
     - 2325
     - 2515
     - 4840

.. list-table:: Cluster pins by bus, in um along the edge (x on north and south, y on west)
   :header-rows: 1

   * - edge
     - bus
     - slice
     - layer
     - pins
     - span (um)
     - closest pitch (um)
   * - north
     - ``mac_cred_``
     - port 0
     - M7
     - 16
     - 151.8 to 258.1
     - 0.128
   * - north
     - ``mac_cred_``
     - port 1
     - M7
     - 16
     - 383.8 to 420.0
     - 0.256
   * - north
     - ``mac_cred_``
     - port 2
     - M7
     - 16
     - 616.7 to 725.1
     - 0.128
   * - north
     - ``mac_cred_``
     - port 3
     - M7
     - 16
     - 848.9 to 957.8
     - 0.128
   * - north
     - ``mac_cred_``
     - port 4
     - M7
     - 16
     - 151.4 to 259.7
     - 0.128
   * - north
     - ``mac_cred_``
     - port 5
     - M7
     - 16
     - 384.1 to 492.3
     - 0.128
   * - north
     - ``mac_cred_``
     - port 6
     - M7
     - 16
     - 616.8 to 725.0
     - 0.128
   * - north
     - ``mac_cred_``
     - port 7
     - M7
     - 16
     - 849.7 to 957.7
     - 0.128
   * - north
     - ``mac_rx_``
     - port 0
     - M7
     - 272
     - 186.4 to 259.6
     - 0.128
   * - north
     - ``mac_rx_``
     - port 1
     - M7
     - 272
     - 418.4 to 492.4
     - 0.128
   * - north
     - ``mac_rx_``
     - port 2
     - M7
     - 272
     - 651.9 to 724.9
     - 0.128
   * - north
     - ``mac_rx_``
     - port 3
     - M7
     - 272
     - 884.9 to 957.6
     - 0.128
   * - north
     - ``mac_rx_``
     - port 4
     - M7
     - 272
     - 191.9 to 256.3
     - 0.128
   * - north
     - ``mac_rx_``
     - port 5
     - M7
     - 272
     - 424.3 to 489.4
     - 0.128
   * - north
     - ``mac_rx_``
     - port 6
     - M7
     - 272
     - 657.4 to 721.4
     - 0.128
   * - north
     - ``mac_rx_``
     - port 7
     - M7
     - 272
     - 847.6 to 954.6
     - 0.128
   * - south
     - ``sched_gnt_``
     - lane 0
     - M7
     - 11
     - 271.9 to 307.6
     - 0.128
   * - south
     - ``sched_gnt_``
     - lane 1
     - M7
     - 11
     - 738.2 to 773.6
     - 0.128
   * - south
     - ``sched_gnt_``
     - lane 2
     - M7
     - 11
     - 272.0 to 330.3
     - 0.256
   * - south
     - ``sched_gnt_``
     - lane 3
     - M7
     - 11
     - 737.3 to 738.8
     - 0.128
   * - south
     - ``sched_req_``
     - lane 0
     - M7
     - 28
     - 272.1 to 382.0
     - 0.128
   * - south
     - ``sched_req_``
     - lane 1
     - M7
     - 28
     - 739.1 to 745.9
     - 0.128
   * - south
     - ``sched_req_``
     - lane 2
     - M7
     - 28
     - 280.5 to 382.1
     - 0.512
   * - south
     - ``sched_req_``
     - lane 3
     - M7
     - 28
     - 739.0 to 746.0
     - 0.128
   * - south
     - ``xbar_tx_``
     - port 0
     - M7
     - 272
     - 190.4 to 259.7
     - 0.128
   * - south
     - ``xbar_tx_``
     - port 1
     - M7
     - 272
     - 423.1 to 492.0
     - 0.128
   * - south
     - ``xbar_tx_``
     - port 2
     - M7
     - 272
     - 655.8 to 724.6
     - 0.128
   * - south
     - ``xbar_tx_``
     - port 3
     - M7
     - 272
     - 888.5 to 957.3
     - 0.128
   * - south
     - ``xbar_tx_``
     - port 4
     - M7
     - 272
     - 190.2 to 259.3
     - 0.128
   * - south
     - ``xbar_tx_``
     - port 5
     - M7
     - 272
     - 422.9 to 492.4
     - 0.128
   * - south
     - ``xbar_tx_``
     - port 6
     - M7
     - 272
     - 655.6 to 725.1
     - 0.128
   * - south
     - ``xbar_tx_``
     - port 7
     - M7
     - 272
     - 888.3 to 957.8
     - 0.128
   * - west
     - ``clk``
     - 
     - M6
     - 1
     - 219.5
     - 
   * - west
     - ``ring_clk``
     - 
     - M6
     - 1
     - 244.5
     - 
   * - west
     - ``ring_in_``
     - 
     - M6
     - 18
     - 236.7 to 254.7
     - 0.128
   * - west
     - ``ring_out_``
     - 
     - M6
     - 18
     - 16.1 to 22.5
     - 0.128
   * - west
     - ``ring_rst_n``
     - 
     - M6
     - 1
     - 209.7
     - 
   * - west
     - ``rst_n``
     - 
     - M6
     - 1
     - 224.0
     - 
   * - west
     - ``scan_en``
     - 
     - M6
     - 1
     - 220.0
     - 
   * - west
     - ``scan_in``
     - 
     - M6
     - 81
     - 3.7 to 446.2
     - 0.128
   * - west
     - ``scan_out``
     - 
     - M6
     - 81
     - 4.6 to 448.7
     - 0.128
   * - west
     - ``test_mode``
     - 
     - M6
     - 1
     - 212.8
     - 

Clocks
------

Both clocks enter on the west edge on M6, ``clk`` at 219.5 um and
``ring_clk`` at 244.5 um (table above). ``ring_clk`` is asynchronous to
``clk``. Every crossing between them is held by a synchronizer or a
synchronized handshake, and the constraints bound each one by a maximum delay
of one core period without clock latency and without a hold check. There are
no clock groups, and the router should add none, since a clock group between
the two clocks would take the place of these bounds.

The cluster's own tree reaches its registers and its partitions' clock pins.
It is built by the layout flow with 12-drive buffers and a skew target of
40 ps, and it balances the top's registers against each partition's clock pin
with the insertion delay of the partition's timing view, so that the
partitions' port registers share the top stations' arrival. In the
partition's whole run the mean arrival at the partition's own port registers
is 269.7 ps at SS, 199.5 ps at TT and 160.9 ps at FF on ``clk``, and 150.4,
108.9 and 85.8 ps on ``ring_clk``.

The cluster's port budgets count from the mean clock arrival at its own port
registers, so the router's tree must reach the cluster's ``clk`` pin early by
the cluster's insertion delay. The router's registers that face the cluster's
pins then share one arrival with the cluster's port registers, and the budgets
below are the router's share of each cycle. The cluster's timing view gives the
insertion delay as its clock tree path. The sign-off figures are the mean
arrival at the cluster's port registers.

.. list-table:: Insertion delay of the cluster (ps)
   :header-rows: 1

   * - corner
     - ``clk`` mean arrival at port registers
     - ``clk`` clock tree path, min to max
     - ``ring_clk`` mean arrival at port registers
     - ``ring_clk`` clock tree path, min to max
   * - SS
     - 716.0
     - 630.7 to 714.9
     - 535.6
     - 472.6 to 518.3
   * - TT
     - 552.1
     - 486.9 to 553.8
     - 414.7
     - 368.2 to 400.4
   * - FF
     - 459.4
     - 402.9 to 463.2
     - 345.7
     - 307.0 to 334.1

The mean arrivals are those of the clocks check of the cluster's whole run,
with the sign-off extraction. The clock tree paths are the rising-edge
``min_clock_tree_path`` and ``max_clock_tree_path`` of the ``clk`` and
``ring_clk`` pins in the cluster's Liberty views (``ipp_cluster_slow``,
``_typical`` and ``_fast``) that the layout flow wrote, at a clock transition
of 20 ps. The cluster's whole run also measured:

* port-register skew on ``clk`` of 20.1 ps at SS, 16.9 ps at TT and 15.2 ps
  at FF, against a limit of 47.05 ps (5% of the period), and 5.3 ps on
  ``ring_clk`` at SS against 200 ps;
* a worst clock slew of 26.4 ps at TT (limit 60 ps), on a tree that reaches
  10,380 clock pins.

The slow view also states a minimum period of 844.2 ps on ``clk``, against the
0.941 ns of the core clock, and a capacitance of 5.18 fF on the ``clk`` pin.
In shift both clocks run at 10 ns.

Timing at the cluster pins
--------------------------

The budgets are in the cluster's constraints, and the constraints that the
cluster's whole run held in every mode and corner state them. Each is the
router's share of a register-to-register cycle between a router register and a
cluster station, counted from the mean arrival at the cluster's port
registers. Inputs see a BUFx2 driver and outputs
a 10 fF load. Setup uncertainty is 28 ps on ``clk`` and 120 ps on ``ring_clk``
(300 ps in shift), hold uncertainty 8 ps, with 5% derates both ways.

.. list-table:: Cluster pin budgets (ps)
   :header-rows: 1

   * - pins
     - dir
     - ``func``
     - ``shift``
   * - ``mac_rx_``
     - in
     - 425
     - 6,000
   * - ``mac_cred_``
     - out
     - 375
     - 6,000
   * - ``xbar_tx_``
     - out
     - 515
     - 6,000
   * - ``sched_req_`` lanes
     - out
     - 470
     - 6,000
   * - ``sched_gnt_`` lanes
     - in
     - 470
     - 6,000
   * - ``ring_in_``, ``ring_out_``, scan chains on ``ring_clk``
     - in, out
     - 1,600
     - 6,000
   * - scan chains on ``clk``, ``scan_en``, ``test_mode``
     - in, out
     - 450, setup not timed on the chains
     - 6,000
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1,882 from the pin to every synchronizer, no hold (section Resets)
     - 6,000

Every minimum input and output delay is 0. In ``func`` the chains' setup is not
timed, because ``scan_en`` is low and the partitions' chains run up to about
700 um from their pins to the west edge. In ``shift`` only ``test_mode`` is
held, at 1. ``scan_en`` is timed as data from its 6.0 ns budget, on ``clk`` and
for the ring chains on ``ring_clk`` too, to the scan enable of every scan flop
and the test enable of every clock gate of both levels.

At the cluster's own sign-off, with the partitions by their views, setup
closes with +11.4 ps at SS, on the input path from ``sched_gnt_tag[21]`` into
lane 3's ``sched_gnt_`` pin register, and hold with +3.2 ps at FF, on the path
from ``scan_in[72]`` into the scan input of port 0's ``xbar_tx_`` pin register.
Its worst output paths meet setup with +105.2 ps at SS, from port 2's
``mac_cred_`` pin register to ``mac_cred_valid[2]``, and hold with +46.9 ps at
FF, from port 5's ``xbar_tx_`` pin register to ``xbar_tx_data[1442]``. Flat
timing across both levels (``make check-flat-timing`` on the netlists and SPEF
of both whole runs) gives the same input path +11.3 ps and the same hold path
+3.2 ps, but that output hold path only +2.3 ps, its worst hold in ``func``.
Both read the same output budget against the same reference register
(``g_port[7].u_mac_rx_pin``), which both give a mean arrival of 459.4 ps at
FF. In flat timing's path report the budget counts from that register's late
clock arrival (489.8 ps), with 16.0 ps of pessimism on the shared clock path
given back, which accounts for 14.4 ps of the 44.6 ps between the two
figures. This was worked out from the figures. The rest was not traced,
because the sign-off's report does not print that path. Take the flat figure,
since a hold check must take the capturing clock late.

The flat report lists the ten worst paths of each group. Those of ``clk`` in
setup are seven ``sched_gnt_`` inputs of lanes 1 and 3 (+11.3 to +23.5 ps)
and three ``mac_rx_`` inputs of ports 3 and 7 (+25.9 to +26.3 ps), so it holds
no output path, and flat timing's setup slack on the output above is only known
to exceed +26.3 ps. Those of ``clk`` in hold at FF are nine ``xbar_tx_``
outputs of ports 5 and 6 (+2.3 to +3.9 ps) and the top scan input above
(+3.2 ps). The reset bound is met with +174.4 ps (section Resets).

The router should take the flat figures as the margin it has, which is about
11 ps for setup, 2 ps for hold and 174 ps for the reset bound. The partition's
own budgets and their slacks at both levels and flat are in the Partition port
budgets document.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and may assert at any time. Each level releases them through its own
two-flop synchronizer for each domain, so the logic behind a port leaves reset
on the second rising edge of its clock after the pin rises, and the top's bus
stations, behind one more register a port, on the third (interface
specification, section Conventions).

The constraints give each reset a zero input delay on its own domain's clock
and a bound of two core periods (1,882 ps) from the pin to every synchronizer
of both levels, with no hold check in ``func``. The router must therefore
drive ``rst_n`` from a register on ``clk`` and ``ring_rst_n`` from one on
``ring_clk``, close to their pins (224.0 um and 209.7 um on the west edge).
Inside the cluster a planned buffer tree carries both resets and
``test_mode`` from the pins to the partitions. Flat timing meets the bound with
+174.4 ps at SS, from ``rst_n`` to the core synchronizer of partition 7, and
about 360 ps of that path lie inside the partition.

Each domain can be reset alone, and the interface specification gives the
outcome in its section Resets:

* ``rst_n`` alone empties the core domain of every partition and of the top.
  The counter snapshots read 0 from then until the next snapshot. Tables keep
  their contents, the ring keeps running and its registers keep their
  values. An open packet is cut, so an ``xbar_tx_`` packet can end
  without ``eop``.
* ``ring_rst_n`` alone clears the ring registers and loses the frames on the
  ring. Traffic goes on with the core copies of the port settings.

The interface specification defines each reset alone and both together, so
the releases need no order between them. No run has released them in each
order on the cluster, though. After a core reset no partition
sends a credit until software applies an enable, so we release both resets and
then, over the ring:

#. write the tables through the head. After a core reset they are written
   again, since a beat that reached a partition in reset is lost (interface
   specification, section Head registers);
#. write each partition's ``START_OFFSET``, ``MTU`` and ``VL_MAX``, with the
   maxima adding up to at most 120 blocks;
#. write ``CTRL`` with enable and apply, and wait for ``STATUS`` to show the
   apply done and not rejected.

Each partition then sends every VL's first credit limit to its MAC.

An apply is rejected, with nothing taken and ``STATUS`` bit 4 set, when the
maxima add up to more than 120 blocks or when a VL's unused credit is above
its new maximum (interface specification, sections Credits and Partition
registers). A core reset clears the unused credit, so at start-up only the sum
can reject the apply. To lower a VL's maximum later, software disables the
port and applies the new maxima once it is drained. That apply is rejected
while the VL's unused credit is above the new maximum, until the link
partner's packets, dropped while the port is disabled, have spent it or a core
reset clears it.

MAC duties
----------

The cluster takes one 256-bit beat a cycle on every port and never
back-pressures a MAC. Credits are what keep the shared buffer from
overflowing, so each MAC must keep to them:

* ``mac_cred_`` carries, for each data VL, an absolute credit limit in 64-byte
  blocks, modulo 4096. A packet costs its sender ``ceil(beats/2)`` credits,
  counted from the beats that arrive, and the MAC must never send a data-VL
  packet past its VL's limit. VL 8 to 15 are not flow controlled.
* The MAC turns these limits into the link's flow control and applies the
  FCTBS correction given in the interface specification, section Credits.
* No limit comes before software enables the port after a core reset, so the
  MAC gives its link partner no credit for a VL until that VL's first update
  arrives.
* ``mac_rx_err`` flags a link error on the ``eop`` beat, and ``mac_rx_empty``
  gives the unused 16-bit units of that beat.

Both directions pass exactly two top registers, so a beat at a cluster pin in
cycle ``t`` is at its partition in cycle ``t+2``, and a credit update leaves
the cluster two cycles after the partition sends it (interface specification,
section Bus latency). ``make check-bus-latency`` measured exactly 2 cycles on
all 40 port buses.

Parity
------

.. list-table::
   :header-rows: 1

   * - bus
     - parity
     - made by
     - checked by
     - on error
   * - ``mac_rx_data``
     - ``mac_rx_par[i]``, even, over ``data[32*i+31:32*i]``
     - the MAC
     - the partition
     - the packet is forwarded and marked bad, ``xbar_tx_bad`` on its last
       beat
   * - ``xbar_tx_data``
     - ``xbar_tx_par``, as ``mac_rx_par``, over the outgoing beat
     - the partition
     - the crossbar
     - the crossbar's own rule

No other bus carries parity. Table writes, requests, grants and credits are
unprotected.

Scheduler lanes
---------------

The scheduler sees four lanes. Lane ``k`` serves ports ``2k`` and ``2k+1``,
and each lane word carries the port bit ``sched_req_port[k]`` (0 for port
``2k``), so the scheduler never depends on the cycle parity. The top keeps a
parity bit that toggles every cycle from its reset and puts port ``2k``'s
request words in cycles of even parity at the cluster pins and port
``2k+1``'s in odd ones. A grant on lane ``k`` goes to port
``2k + sched_gnt_port[k]``, at most one a cycle a lane, and reaches the
partition two cycles later (interface specification, sections Request lanes
and Scheduler interface).

For the scheduler's booking:

* a request carries the VL, the output port, the SL, the length in beats and
  a 6-bit tag, the descriptor index;
* a port has at most twelve requests outstanding, one reserved for each VL
  and four shared;
* grants of one VL must come in the order of its requests;
* the first beat of a granted packet leaves the partition five cycles after
  the grant reaches it at the earliest, so it is at the cluster pins nine
  cycles after the grant was there.
* a packet can leave shorter than its request. One cut short on the link ends
  early and marked bad, and so does one whose next beat is held back for
  1,024 cycles while a later grant of its port waits (interface
  specification, section Scheduler interface).

Lanes 0 and 2 stand under the west half of column 1 and lanes 1 and 3 under
column 3 (table of pins above).

Ring
----

The ring runs at 4.0 ns on ``ring_clk`` and carries frames of two 16-bit words.
It enters at ``ring_in_`` (west edge, 236.7 to 254.7 um), passes the head in
the top and the partitions 0 to 7 in turn, and leaves at ``ring_out_`` (16.1
to 22.5 um). Each node passes every word on after one register, and partition 7
drives ``ring_out_`` through the logic that restores the node field, with no
top register between.

At the cluster pins node ``p`` is partition ``p`` and the head is node 8. The
partitions are identical and are addressed by their place on the ring, so a
frame returns with its node field unchanged. The frame format and both register
maps are in the interface specification, section Ring. The head's registers
(``TW_CMD`` to ``TW_STATUS``) stage and send the table writes.

Scan
----

The cluster has 81 scan chains, all starting and ending on the west edge.
``scan_in[9*p+k]`` is chain ``k`` of partition ``p``, which runs straight from
the cluster pin to the partition pin, and chains 72 to 80 run through the top's
own registers. The chains use the kit's SDFH flops, and a chain may invert. The
lengths and polarities below are those that ``make check-scan-shift-cluster``
found on the routed netlists of both levels, with this command::

   python3 scripts/scan_chains.py build/ipp_cluster/pnr/results/asap7/ipp_cluster/base/6_final.v \
     --top ipp_cluster --chains 81 \
     --partition build/ipp_port/pnr/results/asap7/ipp_port/base/6_final.v \
     --sdc constraints/ipp_cluster.sdc

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - inverting
   * - ``9*p`` to ``9*p+7`` (partition chains 0 to 7)
     - ``clk``
     - 1,541
     - yes
   * - ``9*p+8`` (partition chain 8)
     - ``ring_clk``
     - 190
     - no
   * - 72 to 78
     - ``clk``
     - 1,272
     - no
   * - 79
     - ``clk``
     - 1,271
     - yes
   * - 80
     - ``ring_clk``
     - 185
     - yes

That is 110,504 flops in all. ``make check-scan-shift-cluster`` shifts every
chain through exactly its length, and it passed on all 81 chains.

* ``scan_en`` at 1 shifts the chains. It also drives the test enable of every
  clock gate, so every gated register shifts. In function it is 0.
* ``test_mode`` at 1 passes ``rst_n`` and ``ring_rst_n`` straight to every
  register, around the synchronizers, so the tester controls reset. In
  function it is 0.
* Shift is timed as its own mode, ``shift``, with both clocks at 10 ns,
  ``test_mode`` at 1, ``scan_en`` free and timed as data, and 6.0 ns budgets
  at every pin.

Only ``func`` and ``shift`` are constrained. With ``scan_en`` free, ``shift``
also times the functional paths with ``test_mode`` at 1, which covers a capture
cycle at 10 ns but not one at speed. No pattern set has been made.

The enable is carried at both levels by a planned tree that the layout builds
before repair, by recursive bisection of the level's loads: 10,380 in the top
(scan flops, clock gates and the eight partition pins) and 12,984 in the
partition (scan flops and clock gates). A leaf buffer drives up to 24 loads,
each buffer above drives up to 12 buffers, and the root stands at the port
(the plan, section Clocks, resets and test). The tree's buffers are kept as
built, and repair only adds repeaters on its long nets. On the sign-off
netlists every load of the partition stands 6 buffers below its pin, five of
the tree and one repeater, with at most 13 loads on a net. The top's loads
stand 9 to 24 buffers below the cluster pin, four of the tree and 5 to 20
repeaters, with at most 21 loads on a net. The top flop with the least margin
(``g_port[3].u_mac_rx_part``) is reached 1.92 ns after the pin at SS,
through 24 buffers.

The partition's Liberty views carry no arc from ``scan_en``, because the
layout flow writes them with the ``func`` constraints, which hold it at 0.
Timed with those views, the cluster's sign-off finds no path into the
partitions' ``scan_en`` pins in ``shift``, so the enable's path from the
cluster pin through the top into the partitions' flops is checked by flat
timing alone. Of the 9.7 ns shift cycle the partition keeps 3.7 ns and the
cluster pin's budget takes 6.0 ns, which leaves the top's wire nothing
(Partition port budgets document).

.. list-table:: ``scan_en`` slack in ``shift`` (ps)
   :header-rows: 1

   * - level
     - endpoints
     - setup at SS
     - hold at FF
   * - ``ipp_port``
     - scan flops and clock gates on ``clk``
     - +3,140.9 (``u_desc.u_store.g_entry[25].u_icg.u_cell``)
     - +98.5
   * - ``ipp_port``
     - the ring chain's flops and clock gates on ``ring_clk``
     - +3,243.6 (``clockgate$_395``)
     - +112.4
   * - ``ipp_cluster``
     - the top's scan flops
     - +1,612.7 (``g_port[3].u_mac_rx_part``)
     - +136.8
   * - ``ipp_cluster``
     - partition pins, by the partition's views
     - no path
     - no path
   * - flat
     - partition pins
     - +1,467.8 (``u_port3``)
     - +400.8 (``u_port0``)

The partition rows come from its whole run, the cluster rows from the
cluster's, and the flat row from ``make check-flat-timing`` in ``shift``.
Flat timing meets setup at every partition. The closest path is the crossing
bound of one shift period from the enable's ``clk`` delay to a clock gate of
partition 3's ring domain (``u_port3/clockgate$_395``, on ``ring_clk``), met
with +1,467.8 ps. On ``clk`` no partition endpoint is among the ten worst,
which are top flops of port 3's ``mac_rx_`` and ``mac_cred_`` stations from
+1,612.2 ps, so every partition endpoint on ``clk`` has more. At SS the enable
reaches partition 3's pin 1.40 ns after the cluster pin, through 20 buffers of
the top (16 of them repeaters), and takes 0.29 ns more through the
partition's six. Partition 7 follows with +1,517.8 ps, and partition 0 has
the most margin with +2,159.9 ps. The total negative slack in ``shift`` is 0 at SS and FF.

Power
-----

The cluster has one supply, ``VDD``, and its ground, ``VSS``. Its grid has M8
and M9 straps of 2 um, 6 um apart for a pair, over the whole die, M7 straps
that join M8 to the partitions' M6 straps, and M7 straps in the strips and
channels that pick up the cell rails (the plan, section Power).

Power enters at micro-bumps on M9. We assumed each rail's bumps on a square
grid 50 um apart, the ``VSS`` grid offset from the ``VDD`` grid by 25 um both
ways, and a pad of 16 um that lands on every M9 strap of its rail under it. On
the routed top that is 180 ``VDD`` bumps (20 by 9, the first at 7.08, 6.08 um)
and 171 ``VSS`` bumps (19 by 9, the first at 29.08, 28.08 um), which
``scripts/bump_sources.py`` writes as 4,543 and 4,131 feed points for the
sign-off. The IR drop of the cluster's whole run fed the rails at these
points. The bump grid, its pitch and the pad are our assumption, not the
router's bump map, and the IR drop must be run again on the router's map.

The static IR budget is 3% a rail, shared between the levels because their
drops add:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - ``VDD``
     - ``VSS``
     - run
   * - ``ipp_port``, fed at its M6 supply pins
     - 1.0%
     - 0.83% (5.8 mV)
     - 0.83% (5.8 mV)
     - the partition's whole run, pass
   * - ``ipp_cluster``, each partition drawing the 122.4 mW of its run
     - 2.0%
     - 1.83% (12.8 mV)
     - 1.71% (12.0 mV)
     - the cluster's whole run, pass
   * - sum
     - 3.0%
     - 2.65%
     - 2.54%
     -

Both levels are within their shares. The worst points are where the drop
analysis places each partition's current, at the middle of its M6 supply
straps (``VDD`` in partition 1, ``VSS`` in partition 7), and the grid over the
partitions is laid out for that path (record Second closure round). The
cluster draws 1,012.1 mW in the workload at TT, of which 979.1 mW are the
eight partitions and 33.0 mW the top's own cells.

Estimates
---------

The SRAM views of the kit are typical only and abstract: the trie banks
(``fakeram7_64x256``), the packet buffer (``fakeregfile_128x64``) and the
next-hop table (``fakeram7_256x32``) have one typical Liberty view and a LEF
with pins and blockages, and no layout. These figures rest on them and are
estimates:

* setup and hold of every path through an SRAM, at every corner. Both corners
  take the typical view, which the partition's constraints derate by 10% each
  way, twice the usual;
* the partition's power (122.4 mW, of which 98.7 mW are macros, by the
  partition's whole run), the cluster's 1,012.1 mW (its whole run), and so
  both IR drops above;
* the layout inside the SRAM cells, which are empty in both levels' GDS, so
  DRC and LVS do not see inside them. The kit has no LVS deck, and the
  sign-off's LVS traces metal to the cells' pins only;
* flat timing, which reads the typical SRAM view at SS and FF and, with the
  cluster's constraints, derates it by the usual 5% only.

The bump grid of section Power is an assumption, and the sign-off's SPEF of
every corner is one extraction, because the kit's extraction rules hold one
process corner.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``,
``ipp_port/`` and ``ipp_cluster/``, and ``manifest.tsv`` beside them with each
view's size, sha256 and source. ``BUILD=`` reads another build folder without
writing to it, and ``HANDOFF_RUN_ipp_cluster=`` names the cluster's sign-off
run when it is not ``build/signoff/ipp_cluster``. The manifest compares each
source with the inputs that the sign-off reports recorded, and the target fails
when one differs, so the views handed off are those that were judged.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - source
   * - GDS
     - ``ipp_port.gds``, ``ipp_cluster.gds``
     - each level's ``6_final.gds``. The cluster's holds the eight partitions
   * - LEF
     - ``ipp_port.lef``, ``ipp_cluster.lef``
     - each level's abstract
   * - Liberty
     - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - each level's abstract, one view a corner
   * - netlist
     - ``NAME.v``
     - the sign-off run's netlist, which its SPEF belongs to
   * - SPEF
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - the sign-off run's parasitics
   * - SDC
     - ``NAME_MODE_CORNER.sdc``, for ``func`` and ``shift`` at ``SS``,
       ``TT`` and ``FF``
     - the constraints that the sign-off run held in that mode and corner

That is 15 views a level and 30 in all.

On this build ``make handoff`` passed and wrote the 30 views, 1,104.2 MB in
all. Its manifest ties every view but the cluster's LEF and Liberty to the
whole runs: each GDS and the partition's LEF and Liberty are inputs of the
runs, and the netlists, SPEF and constraint records were written by them. The
sizes and the first digits of the hashes are below, and ``manifest.tsv`` holds
the whole hashes.

.. list-table:: Hand-off views of the build of ``66fa46b`` (``make handoff``)
   :header-rows: 1

   * - view
     - bytes
     - sha256, first 16 digits
   * - ``ipp_port/ipp_port.gds``
     - 98,260,074
     - ``005e7d736b50f752``
   * - ``ipp_port/ipp_port.lef``
     - 1,253,014
     - ``f3d801450a5bf66b``
   * - ``ipp_port/ipp_port_slow.lib``
     - 1,993,473
     - ``dc3104a924db752e``
   * - ``ipp_port/ipp_port_typical.lib``
     - 2,044,152
     - ``cb5944e6cd607953``
   * - ``ipp_port/ipp_port_fast.lib``
     - 2,058,898
     - ``4641f8b4fc038196``
   * - ``ipp_port/ipp_port.v``
     - 8,208,049
     - ``8164d9ccd7c3cbb9``
   * - ``ipp_port/ipp_port_SS.spef``
     - 114,230,176
     - ``bd5ff06dc7a39014``
   * - ``ipp_port/ipp_port_TT.spef``
     - 114,230,176
     - ``bd5ff06dc7a39014``
   * - ``ipp_port/ipp_port_FF.spef``
     - 114,230,176
     - ``bd5ff06dc7a39014``
   * - ``ipp_cluster/ipp_cluster.gds``
     - 204,438,712
     - ``cb6765d3e6cc1a4e``
   * - ``ipp_cluster/ipp_cluster.lef``
     - 110,471,704
     - ``ebc02690ef4647d1``
   * - ``ipp_cluster/ipp_cluster_slow.lib``
     - 12,187,952
     - ``8b4211fac17e1810``
   * - ``ipp_cluster/ipp_cluster_typical.lib``
     - 12,591,839
     - ``f151ae689cfceace``
   * - ``ipp_cluster/ipp_cluster_fast.lib``
     - 12,337,922
     - ``488ecd1373267ca2``
   * - ``ipp_cluster/ipp_cluster.v``
     - 5,546,486
     - ``0cc77d29e28b0426``
   * - ``ipp_cluster/ipp_cluster_SS.spef``
     - 91,703,269
     - ``3f3db6f38e640672``
   * - ``ipp_cluster/ipp_cluster_TT.spef``
     - 91,703,269
     - ``3f3db6f38e640672``
   * - ``ipp_cluster/ipp_cluster_FF.spef``
     - 91,703,269
     - ``3f3db6f38e640672``
   * - ``ipp_port/ipp_port_func_SS.sdc``
     - 332,263
     - ``23ae2c00a8b014da``
   * - ``ipp_port/ipp_port_func_TT.sdc``
     - 315,431
     - ``7a8e3cf46d887d39``
   * - ``ipp_port/ipp_port_func_FF.sdc``
     - 318,211
     - ``ec9de4e9ea865771``
   * - ``ipp_port/ipp_port_shift_SS.sdc``
     - 333,688
     - ``9b568d64a7a9fb29``
   * - ``ipp_port/ipp_port_shift_TT.sdc``
     - 316,824
     - ``d55cef33dcfb93a7``
   * - ``ipp_port/ipp_port_shift_FF.sdc``
     - 319,608
     - ``afdaaeb224149c54``
   * - ``ipp_cluster/ipp_cluster_func_SS.sdc``
     - 2,190,763
     - ``f8147baa533516a0``
   * - ``ipp_cluster/ipp_cluster_func_TT.sdc``
     - 2,172,396
     - ``ea88289aa85d33ee``
   * - ``ipp_cluster/ipp_cluster_func_FF.sdc``
     - 2,172,287
     - ``2c122b8126575047``
   * - ``ipp_cluster/ipp_cluster_shift_SS.sdc``
     - 2,189,729
     - ``634bfc0a79b94443``
   * - ``ipp_cluster/ipp_cluster_shift_TT.sdc``
     - 2,171,381
     - ``857320ab5476945a``
   * - ``ipp_cluster/ipp_cluster_shift_FF.sdc``
     - 2,171,269
     - ``8eb33887d7b8681a``

Read these before use:

* The cluster's GDS is merged by the layout flow, which reads the partition's
  GDS into the cluster's layout. The check (``scripts/gds_partitions.py``)
  finds the cell ``ipp_port`` placed eight times and equal, with its 280
  cells, to the partition's own GDS, and the routed DEF places all eight
  unrotated (R0). In 266 of the standard cells every shape is held twice,
  since the kit's copy and the partition's land on each other. The SRAM cells
  are empty.
* Each level's three SPEF files are the same file (one extraction, see
  section Estimates).
* The cluster's LEF and Liberty were written from its routed database and are
  no input of any sign-off check, which the manifest states for each of them.

SDC views
~~~~~~~~~

Each SDC view is plain SDC. It sources no file, calls no procedure and reads no
variable. It states its units (ps and fF, those of the kit's Liberty) with
``set_units``, propagates both clocks, and gives every port budget against the
register clock pin that the sign-off took as reference in that session, the one
nearest the mean arrival of its clock. Sign-off times each mode in one session a
corner, and the nearest register differs between corners, so every corner has
its own view. A timer should read a view with the hand-off netlist, the SPEF of
the same corner, the kit's Liberty of that corner and, for the cluster, the
partition's Liberty of that corner. Sign-off also turns on the timer's
recovery, removal and clock-gating checks, which are settings of the timer and
not part of any SDC.

``make handoff`` writes each view with ``scripts/handoff_sdc.tcl``, which reads
the sign-off run's own record of the constraints of that mode and corner
(``timing/MODE/CORNER/effective.sdc`` in the run's folder, in ns) into ``sta``
and writes it again in ps. The target stops when a record is missing or cannot
be read. The manifest names that record as the view's source.

``make check-handoff-sdc`` loads each of the twelve views with the hand-off
netlist and SPEF into its own ``sta`` session, which reads only the kit's
Liberty and the partition's views. It refuses a view with any command that is
not plain SDC, then times again the worst port path of every bus and check in
the sign-off's table of that session, and fails when a slack differs from the
sign-off's by more than 0.5 ps. ``make check-handoff-sdc-fails`` shows it
failing on a view that still sources ``sdc.tcl`` and on one whose budgets count
from the ideal clock edge.

On this build ``make check-handoff-sdc`` passed on all twelve views, with 84
port paths in the partition's ``func`` views, 83 in its ``shift`` views, 74 in
the cluster's ``func`` views and 77 in its ``shift`` views, every one at the
sign-off's slack (largest gap 0.00 ps). A timer that counts as the sign-off's
does finds its figures again, so it also gives the cluster's outputs the
sign-off's hold slack, which flat timing puts 44.6 ps lower on
``xbar_tx_data[1442]`` (section Timing at the cluster pins). ``make
check-handoff-sdc-fails`` was not run on this build.
