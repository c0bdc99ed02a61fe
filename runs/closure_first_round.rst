First closure round
===================

The first whole sign-off runs of both levels (``ipp_port_second_signoff``,
``ipp_cluster_signoff``) left a failing testbench run, an LVS short, the
top's IR drop and DRC, and a few timing items. This record covers the changes
that answer them, the trial layouts that judged the changes, and the whole
runs of both levels that followed.

Cut packets
-----------

The partition's run ``cuts`` sends packets that are cut at their requested
length back to back. A packet that followed a cut one started late (packet 9
at cycle 3165 against 3162, packets 13 and 18 five and seven cycles late), where
the interface specification (section Scheduler interface) wants it on time.
Egress handed the rest of a cut packet to the drop walker through a one-entry
slot, and while the slot was full it stayed on the cut packet and freed the
rest itself as it arrived.

The drop walker now takes a hand-off in every cycle. It keeps each waiting cut
in a map indexed by the first block of the rest, which stays allocated until
its walk starts, so two waiting cuts never share an entry and the map cannot
overflow. Waiting cuts are walked in rounds, lowest block first. The map adds
650 registers (12,161 to 12,811) and 391 um2 of cell area at synthesis, and the
partition's core scan chains grow to 1,578 flops.

Pin openings
------------

The LVS short of the first cluster run and the 22 M6 pieces of the band check
had one cause. The partition's abstract is open in front of each edge pin, and
with pins three tracks apart the openings joined into a strip along the edge.
The partition's own router also ran pin wires off their track inside the
openings (``tw_target[0]`` left its pin at y = 17.856 um on the track at
18.0 um), which the abstract does not show.

Edge pins now stand five tracks apart, and routing blockages in the outer
0.45 um of the partition close every track of the pin's layer except each pin's
own, and close the layer beside it (M5 at the east and west edges, M6 at the
north and south edges). The blockages leave 2.5 spacings beside each pin. At
1.5 spacings the router found no access point for the 121 west pins, and with
M4 closed along the south edge none for the 310 south pins. In the routed
partition no wire lies off its pin's track within 0.45 um of the edge (nine
did before).

Cluster power grid
------------------

A static drop estimate of the top's grid alone, with each partition drawing
121.1 mW at its supply pins and the bumps as sources (the router's drop
analysis in a scratch script, not a sign-off figure), read 5.9% on the first
grid. Over a partition the first grid had M9 straps 25 um apart and no M8, so
the M9 straps between bumps were fed only through the partitions' own M6. The
grid's M6 to M9 stacks also drew 1.6 um wide pads on M7 (M7.W.2), and its M2 to
M7 stacks had unspaced V6 cuts (V6.S.1-2-3).

.. list-table::
   :header-rows: 1

   * - grid
     - M7 in strips and channels
     - M7 over partitions
     - M8, M9
     - estimate VDD / VSS
     - sign-off IR VDD / VSS (partitions by Liberty)
   * - first
     - 0.544 um, 10.8 um a pair
     - none (stacks M6 to M9)
     - 1.6 um, 25 um a pair, no M8 over partitions
     - 5.9% / not run
     - 3.12% / 3.25%
   * - trial 1
     - 0.544 um, 10.8 um a pair
     - 0.544 um, 10.8 um a pair
     - 2 um, 8 um a pair everywhere
     - 0.56% / 0.67%
     - 1.22% / 2.39%
   * - trial 2 (kept)
     - 0.288 um, 5.4 um a pair
     - 0.544 um, 10.8 um a pair
     - 2 um, 6 um a pair everywhere
     - 0.34% / 0.49%
     - 0.83% / 1.23%

Trial 1's worst ground point (16.7 mV at (959.5, 121.5) um) lay in the east
channel, which a pitch of 10.8 um left without a ground strap, and its worst
supply point in channel 3, 9 um from the nearest strap. Trial 2 puts two pairs
into each channel between columns and one into the east channel. The sign-off
IR figures of both trials count the partitions by their Liberty views only,
since no whole run of theirs had judged the trial partition. A run of the
kit's deck on six clipped windows of trial 1 (south strip, partition edges,
over a partition, a channel, the north strip) showed no V6.S.1-2-3, M7.W.2 or
M6.S.2 marker away from the clip edges.

Timing on the trials
--------------------

.. list-table::
   :header-rows: 1

   * - run
     - setup (func, SS)
     - hold
     - removal (shift, FF)
   * - trial 1, ``--only lock,power,ir,lvs,slack,electrical``
     - +44.2 ps
     - +4.1 ps
     - pass
   * - trial 2, same checks
     - -3.7 ps (20 ``mac_rx_`` endpoints)
     - pass
     - -12.8 ps at ``u_rst_ring`` set pins

Both trials passed LVS with no short, electrical rules and the M6 band check.
The top's reset synchronizers now get two delay cells ahead of their set pins,
one chain for each net that hold repair has left on them. The layout repairs
input hold 8 ps beyond the budget, since flat timing of both levels had missed
hold by 6.5 ps at two input pins.

Testbench
---------

The cluster testbench holds assertions off until both resets are applied,
which cures the gate-level runs that stopped at time 0 on an assertion of a
partition (all 14 gate-level items pass, seeds 1 to 3 and the all-ones start).
Its further cases reach 100% of lines and branches and catch 26 of 30 mutants
and 17 of 20 in control logic
(``signoff run signoff/ipp_cluster.toml --only lock,design,bench,coverage,mutants``).

Partition sign-off
------------------

The partition was built again from the changed RTL with the new pin spacing
and edge blockages (``make build/ipp_port/pnr/done``, 8 threads) and signed off
whole (``signoff run signoff/ipp_port.toml --out build/signoff/ipp_port -j 6
--record``)::

   PASS  bench        16 of 16 items passed, 1570 s
   PASS  gatesim      24 of 24 items passed, 2658 s
   PASS  slack        45 of 45 items passed, 1035 s
   PASS  ir           2 of 2 items passed, 2634 s
   SIGNOFF PASS ipp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second whole run
     - this run
   * - run ``cuts`` (RTL and both netlists)
     - fail, up to 7 cycles late
     - pass
   * - coverage, lines and branches
     - not measured
     - 100%, 100%
   * - mutants, all and control
     - not judged
     - 28 of 30, 19 of 20
   * - setup (func, SS)
     - +47.2 ps
     - +30.2 ps
   * - hold (FF)
     - +4.6 ps
     - +2.2 ps
   * - port-register skew (SS)
     - 13.5 ps
     - 12.7 ps
   * - IR drop VDD / VSS
     - 0.83%
     - 0.83% / 0.83%
   * - power
     - 121.1 mW
     - 122.3 mW
   * - cells at synthesis
     - 44,665
     - 48,082
   * - DRC, LVS
     - pass
     - pass

Cluster layout and own checks
-----------------------------

The cluster was built again on the signed-off partition (``make
gds-ipp_cluster abstract-ipp_cluster``, 8 threads): 0 violations after
detailed routing, overflow 484 at global route, setup +2.0 ps in the flow's
final report. The bump feed points generated from its DEF equal those of
trial 2.

.. list-table::
   :header-rows: 1

   * - check
     - first whole run
     - this layout
   * - M6 bands (``make check-m6-bands``)
     - fail, 22 pieces in pin openings
     - pass, 607,259 M6 pieces and vias read
   * - flat timing, hold at FF (``make check-flat-timing``)
     - -6.5 ps on two input pins
     - +2 ps
   * - flat timing, setup at SS
     - +11 ps
     - -27 ps
   * - cluster sign-off slack, 45 items
     - pass (+2.0 ps setup)
     - pass

Flat timing now misses setup in two places. The raw ``rst_n`` reaches the
partitions' reset synchronizers 27 ps after the bound of two core periods,
which counts from the 739 ps reference arrival, through about 630 ps of the
top's buffers and 530 ps inside the partition (up to -27 ps on six set pins in
partitions 3, 6 and 7). And ``xbar_tx_`` outputs miss by up to 11.7 ps, because
flat timing counts the port budgets from the mean arrival of all registers of
both levels, not of the top's own registers (read from the path reports, not
measured apart). Both pass
in the sign-off runs of the two levels, which each judge their own share.

Cluster sign-off
----------------

A whole run of the cluster on this layout (``-j 9``, beside the partition's
whole run) was stopped by the machine running out of memory after its first
eleven checks, which had passed: structure, design, equivalence, crossings,
placement, parasitics, rtl, electrical, slack (setup +10.3 ps at SS, hold
+8.6 ps at FF, with the partitions by their views), corners and size. The
layout-side checks were then run on their own (``signoff run
signoff/ipp_cluster.toml --only lock,design,gatesim,power,ir,lvs,grid,routing,clocks,levels
--out build/signoff/ipp_cluster.closure -j 10``)::

   PASS  gatesim      14 of 14 items passed, 431 s
   PASS  grid         7 of 7 items passed, 630 s
   PASS  power        4 of 4 items passed, 1109 s
   FAIL  lvs          7 of 8 items passed, 1789 s
           fail pending/shorts: nothing fails under the pending row ipp_cluster:lvs:shorts: remove the row
   PASS  routing      6 of 6 items passed, 1809 s
   PASS  clocks       16 of 16 items passed, 2122 s
   OPEN  ir           0 of 2 items passed, 2279 s
           fail drop/VDD: 2.5333 % (at most 2), 17.7 mV at u_port1 (382.173, 334.408)
           fail drop/VSS: 2.0556 % (at most 2), 14.4 mV at u_port3 (847.581, 332.408)
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row ipp_cluster:levels: remove the row

LVS finds no short and the partition's PASS satisfies the levels check. Both
rows are removed. Port-register skew is 23.3 ps at SS (limit 47 ps). Power is
1,014 mW with each partition at the 122.3 mW of its own run.

The top's drop fell from 11.75% and 11.61% to 2.53% and 2.06%, still over the
2.0% limit. The check places a partition's current at the centre of each of its
M6 supply straps, about 8.5 mA a strap, and the worst point is that centre in
partition 1. A solve with partition 1 alone powered (the router's drop
analysis in a scratch script, not the sign-off) gives 2.52%, so the drop comes
from one partition's own current on the path from those points up to the
bumps. The M8 supply strap lies over partition 1's central supply strap, and
the nearest M7 supply strap is 0.8 um from its centre. The rest of the path has
not been traced. The cluster's testbench (7 runs) and coverage (100% of 1,199
lines and 510 branches) pass on the current RTL in a rehearsal of CI on a clean
clone. DRC and mutants of the cluster were not run on this layout and RTL.
