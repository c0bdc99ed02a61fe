Third closure round
===================

Release 1.0 left the cluster short of its mutant bar, the partition's run
``desccut`` failing, and the lookup bound unproved. This round merged the
receive change that drops a packet cut after exactly two beats, added a
second lookup bound for packets whose third beat comes late, repaired the slew
on ``test_mode``'s wires in the cluster's ECO step, extended the cluster
testbench for the surviving mutants, and ran ``make signoff`` on a clean
checkout.

Packets cut after two beats
---------------------------

The interface specification (section Receive) now drops a packet that a
``sop`` cuts after exactly two beats as short. Its lookup result takes no
descriptor and frees its single block through the drop walker's free port, and
the result of the newest packet waits while that packet is open at two beats.
Every packet that holds a descriptor then holds two blocks, so the 128 blocks
bound the 64 descriptors whatever the credits let in (plan,
section Descriptors). The change touches ``ipp_rx``, ``ipp_desc``,
``ipp_nexthop`` and ``ipp_drop_walker``. The partition's synthesized cells in
its whole run went from 48,082 to 48,657.

The wait has a cost that the specification did not state. A directed
simulation sent packets whose third beat came 0 to 60 idle cycles after the
second, without backpressure, and logged the cycles from the third beat to the
request:

.. list-table::
   :header-rows: 1

   * - idle cycles after beat 2
     - first beat to request
     - third beat to request
   * - 0
     - 26 to 27
     - 24 to 25
   * - 33
     - 40 to 41
     - 5 to 6
   * - 34
     - 41 to 42
     - 5 to 6
   * - 60
     - 67 to 68
     - 5 to 6

Once the third beat decides, the request comes 5 or 6 cycles after it, by the
phase of the request slot. The specification (section Lookup) now states a
second bound of 6 cycles after the third beat, which takes over after 33 idle
cycles. The testbench's model holds every packet to the later of the two, and
the partition's new run ``late`` (seeds 1 to 3) sends idles around that
threshold, cuts at two beats after long idles and back-to-back traffic behind
them. With the bound set to 5, or with a copy of the RTL whose wait lasts one
cycle longer, run ``late`` failed at every seed, for example::

   ERROR ipp_port: packet 63 VL 7: 7 cycles from third beat to request, cap 6

The partition's run ``resets`` already sent such a packet in one simulator
(76 cycles from the first beat, 5 from the third), which the old check failed.

Slew on test_mode's wires
-------------------------

The first layout of the cluster with the merged RTL failed the sign-off's
electrical check::

   fail slew/func/SS: 2 pins over; worst u_rst_ring/load_slew29314/A 0.4095 ns (at most 0.32)

The net runs 83 um from an ``HB1xp67`` at x = 182 um to a ``BUFx2`` at
x = 102 um, and its source is the ``test_mode`` port. The layout holds
``test_mode`` low by case analysis, so its slew repair sees no transition on
those wires, while the sign-off judges their slew. The ECO step on the routed
cluster now lifts the constant, cuts timing from the port instead, and turns a
buffer or delay cell whose routed net is over the limit into a ``BUFx6f``. On
this layout it changed two cells, read no pin over the limit afterwards, and
the electrical check passed. Flat timing on that layout met setup with +2 ps
and hold with +2 ps.

Cluster testbench and mutants
-----------------------------

The cluster's mutant check on the merged RTL caught 25 of 30 (bar 26) and 15
of 20 in control logic (bar 14), with survivors 0, 2, 13, 19 and 28, and 92,
93, 98, 100 and 103 in control logic. The cluster testbench got these runs,
each shown first on a copy of the RTL with the mutation applied by hand:

.. list-table::
   :header-rows: 1

   * - survivor
     - added to the cluster testbench
     - failing line on the mutated copy
   * - 28, drop walker's block pick
     - run ``linkcut`` leaves the rests of cut packets on every odd block and
       then on both parities before long packets reuse every block, and
       checks each VL's whole maximum at rest
     - ``linkcut port 5 VL 0: 62 credits at the sender and 62 unused at rest,
       maximum 66``
   * - 98, drop walker's cut park
     - credits at rest checked in run ``errors``
     - ``errors port 6 VL 0: 14 credits at the sender and 14 unused at rest,
       maximum 16``
   * - 103, descriptor of a packet cut after two beats
     - run ``errors`` fills the store again with a cut at two beats ahead of
       each of 64 kept packets on every port
     - ``request at cycle 12311 reuses outstanding tag 0``
   * - 100, lookup stage's pointer
     - run ``ring`` ends lookups at every bank, run ``mtu`` misses every start
       class ahead of a leaf in the following root
     - ``request at cycle 19089 VL 0: oport 19 sl 15 beats 3, expected 10 8 3``

Run ``latency`` now also sends the ring model's worst-wait class sequences on
every port and holds each request to the cap at the cluster pins (41 cycles
plus the top's four register stages); the longest was 40 of 45. The survivors
left, with their reasons:

* 0, bit 3 of the entry window's sequence number inverted in port 6: it only
  shows with six lookups waiting, and no search of the ring model nor any run
  found more than three. Shown by search, not proved.
* 2, MTU code 0 read as 1 in port 3's length limit: only code 0 shows it,
  which the specification did not define. The specification (section
  Partition registers) now reads 0 as 1 and 6 and 7 as 5.
* 13, the reset bypass term ``test_mode & ~rst_n`` stuck at 0: cannot be
  caught, since the synchronizer's ``held`` flop is set asynchronously
  whenever ``rst_n`` is low.
* 19, bit 1 of a table-write credit count stuck at 0: it only delays a send
  while a partition holds exactly two table-write credits, and the
  specification bounds no table-write time.
* 92, ``drained`` without the receive and lookup busy terms in port 3: it
  differs only while a packet arrives at a disabled, empty port. The
  specification did not count such a packet, and the RTL does. The
  specification (section Partition registers) now says that a port is not
  drained while a packet is arriving.

A run for the two rules that the specification now states (MTU codes 0, 6 and
7 in run ``mtu``, and the drained bit while a packet arrives at a disabled
port) is written and passes, and run ``mtu`` fails on a copy of the receive
unit that reads code 0 as the default, but it came after the whole run began
and is not on the main line yet.

The partition's survivors are 10 (the clock pin of a descriptor entry's clock
gate inverted, which moves the entry's write by half a cycle and no
cycle-based simulation can see) and 93 in control logic (a bank's enable held
on while it reads, which only adds reads that no stage uses).

Lookup bound
------------

The 41-cycle bound rests on a worst wait of 14 cycles at the ring's entry,
which the model's searches reach and the RTL matches. A closure over every
state reachable from reset was written (``make check-ring-fixpoint``,
plan, section Lookup latency). Its state is exact: the classes
chosen in the last 17 cycles, the window's classes in order and the cycles
since the last arrival, with each lookup's age followed on its own. It
matches the model's exhaustive search at 14 cycles (466,315 states) and the
unit testbench's four cases. On rings with a shorter hold it closes:

.. list-table::
   :header-rows: 1

   * - hold (cycles)
     - states at the fixpoint
     - worst wait (cycles)
   * - 13
     - 28,198,563
     - 9
   * - 14
     - 107,608,753
     - 11
   * - 15
     - 398,872,340
     - 11
   * - 18 (the RTL)
     - out of its 6,000 MB in cycle 37, after 1,693 million states
     - 9 so far

So the bound is still not proved. ``make check-ring-fixpoint-fails`` shows the
search failing with a witness on the 13-cycle ring with a budget of 8 (worst
wait 9), in 39 s. With arrivals two cycles apart on the real ring, where the
model's beam search finds waits of 41 cycles, the search ran out of memory
before it found one, so on that input it fails only by its exit status.

Whole run
---------

``make signoff SIGNOFF_CORES_ipp_port=6 SIGNOFF_CORES_ipp_cluster=10
SIGNOFF_FLAGS=--record`` ran on a clean clone of ``885f65f`` with an empty
build. It built both levels to GDS, and the partition's run passed:

* ``ipp_port``: **SIGNOFF PASS**, 28 checks. The command started at 19:52,
  and the partition's run ended at 20:58.

Before the cluster's run began, the clone was moved on to ``9462c20``, which
differs from ``885f65f`` in the cluster testbench, two documents and the tools
README, none of which the layouts or the partition's run read. The cluster's
run in the command then failed its mutant check only on the pending row
``ipp_cluster:mutants``, since the row now covered no failure::

   FAIL  mutants      2 of 3 items passed, 1901 s
           fail pending/*: nothing fails under the pending row ipp_cluster:mutants: remove the row

Its bench caught 26 of 30, with survivor 93 in control logic not among
that run's survivors (19 of 20). We stopped the command there, removed the
row, and ran the cluster's sign-off and then the own checks by hand on the
same build and the files of ``5ea80b2``, with the commands that ``make
signoff`` runs and 12 jobs for the cluster:

* ``ipp_cluster``: **SIGNOFF PASS**, 29 checks, from 21:36 to 23:45
  (2 hours 9 minutes), at a peak of 48.3 GB of memory in use and 3.4 GB of
  swap, sampled every 20 s from 21:47 on (the sampler was not running
  before). The cluster's run within ``make signoff`` peaked at 48.2 GB and
  8.5 GB of swap. Its DRC ran on 893 of 4,462 windows with no judged marker.
* Own checks, all passing: flat timing (setup +2 ps at func SS, hold +2 ps at
  func FF), M6 bands (579,839 pieces), scan shift through the partition's 9
  chains and the cluster's 81 chains of 112,976 flops, 40 port buses at 2
  cycles, and the four-state reset in 3 of 3 runs.

``make handoff`` on the same build passed with 22 views (1,081.4 MB) in 39 s.
The lines of the cluster's run::

   PASS  mutants      2 of 2 items passed, 1775 s
   PASS  drc          3 of 3 items passed, 7702 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ipp_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Cluster setup closes by 2.0 ps on the input path from ``sched_gnt_tag[14]``
into lane 2's pin register, and flat timing by 2 ps on the same kind of
path. That is 17 ps less than release 1.0, whose layout had the partition
without the receive change. We did not trace where the 17 ps went.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``ipp_port``
     - ``ipp_cluster``
   * - setup slack, func at SS
     - +67.4 ps (release 1.0: +30.2)
     - +2.0 ps (release 1.0: +18.9)
   * - hold slack, at FF
     - +6.4 ps
     - +2.2 ps
   * - flat timing across both levels
     - setup +2 ps (func, SS), hold +2 ps (func, FF)
     -
   * - port-register skew on ``clk`` at SS
     - 9.9 ps
     - 16.6 ps on ``clk`` at SS, the worst corner (21.3 ps is ``ring_clk``'s at SS,
       against its 200 ps)
   * - static IR drop, VDD and VSS
     - 0.83% and 0.83%
     - 1.83% and 1.71%
   * - power in the workload at TT
     - 122.4 mW
     - 1,015 mW, each partition at 122.4 mW
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - DRC, judged markers
     - 0 (97 of 483 windows)
     - 0 (893 of 4,462 windows)
   * - synthesized cells
     - 48,657 (release 1.0: 48,082)
     - 20,994
   * - throughput in the workload
     - 272.1 Gb/s
     - 272.1 Gb/s on every port
   * - longest lookup in the workload
     - 35 cycles
     -

The partition port budgets were generated again from these runs and this flat
timing.

What is open
------------

* The lookup bound is not proved (section Lookup bound above).
* Cluster mutants 0, 2, 13 and 19 and control mutants 92 and 93 survive, with
  the reasons above. The runs for MTU codes 0, 6 and 7 and for the drained bit
  (``e0edf36``) came after the whole run. The cluster bench check passed on
  them alone, and the mutant check has not run on them.
* Setup at the cluster and in flat timing has 2 ps left.
* Control mutant 93 survived in the cluster's run by hand and was not among the
  survivors of the run in ``make signoff``, on the same RTL and testbench. We
  did not find out why.
* The hand-off views and the integration notes describe release 1.0.
* CI's time alone on these commits was not measured. Its targets passed on
  ``e0edf36`` and ``55f878a`` beside the cluster's run, after the floorplan and
  scan check was taught to follow CKINV cells.
