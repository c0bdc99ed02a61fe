Second closure round
====================

The first closure round signed off the partition and left the cluster over its
share of the static IR drop, without a DRC run on its layout, and with flat
timing short on the raw reset and on the crossbar outputs. This record covers
the trace of the drop and the new grid over the partitions, the planned reset
tree, the reference pins of flat timing, an ECO step for the top's input
delay cells, the new testbench runs, and the whole sign-off runs of both
levels that followed.

Static IR drop of the top
-------------------------

The drop was traced with the sign-off's own drop script, run again by hand in
OpenROAD on the cluster's closure layout (``build/signoff/ipp_cluster.closure``)
with only partition 1 powered, which reproduces the sign-off's worst point
(2.51% on VDD against 2.53% with all eight). Its current report puts each
partition's current at the middle of each of its 17 M6 supply straps, about
8.7 mA a strap. From there the current ran 0.8 um along the partition's M6 to
the nearest VDD strap of the top's M7, down one column of V7 cuts to M8, and
sideways on M8 to the nearest VDD bump column, 22 um away at x = 360 um. We
took each segment's share by setting one layer's resistance to nearly zero in
turn:

.. list-table::
   :header-rows: 1

   * - segment made ideal
     - VDD drop, partition 1 alone
   * - none
     - 2.51%
   * - partition M6 to the top's M7 strap (strap moved onto the centre line)
     - 1.97%
   * - V6
     - 2.37%
   * - M7
     - 2.05%
   * - V7
     - 2.20%
   * - M8
     - 1.33%
   * - V8
     - 2.32%
   * - M9
     - 1.87%
   * - none, with the bumps moved 24 um so that a VDD column lies over the
       centre line
     - 1.73%

M8 takes the largest share, but its straps are already at the deck's limits
(2 um wide, 1 um apart), and no phase of the 50 um bump grid serves all four
columns of partitions, whose pitch of 232.7 um leaves the worst partition at
least 21 um from a bump column of one rail. The M6 segment, the single column
of V7 cuts and M7 were the parts that the grid could change.

The partition grid's M7 straps are now 0.64 um wide (the deck's maximum), 0.1
um apart, and placed so that the pair straddles each partition's centre line,
0.37 um to each side. Every stack from M7 to M8 has its cuts at 80 nm in both
directions, as the M6 to M7 stacks already had. The same scratch solve with
all eight partitions powered gave 1.82% on VDD and 1.70% on VSS. A pair every
5.4 um in place of 10.8 um gave 1.78% and 1.60%, and was not taken because it
closes 6% more of the M7 tracks over the partitions for little gain. The bus
plan's script counts 2,966 free M7 tracks over a partition after the change
(3,034 before), for 288 or 309 planned bits.

Reset distribution
------------------

Flat timing traced the raw ``rst_n`` through a chain of 30 small buffers, 590
ps from the west edge to partition 7, against a bound of two core periods that
counts the reference arrival. The resets now get a planned tree ahead of
repair (``flow/ipp_cluster/reset_tree.tcl``). A trunk runs along the channel
between the rows with a BUFx12f repeater about every 58 um, and at each
column's west channel a branch buffer feeds the north partition and two
repeaters down to the south one. The tree's nets are kept from repair. On the
first layout with the tree its nets also had a rule of twice the width and
spacing. That rule was taken off for the release layout, on a reading of the
DRC windows that later proved wrong (record Release 1.0, section The release
layout), so the tree now uses the layers' own rules. The top's part of the path to partition 7 was 503 ps at SS
with the rule, and the reset paths pass flat timing with at least 18.9 ps to
spare on the release layout (they missed by 27 ps before the tree). The
comment on the bound in the cluster's constraints now says why it counts the
reference arrival.

Reference pins of flat timing
-----------------------------

Flat timing let the constraints pick their reference pins from the registers
of both levels, while the cluster's sign-off picks from the top's registers
alone. On the closure layout, at SS in the same flat session, the pin that
flat timing picked (``u_port4/u_buf.free_ring[55][2]``) had its clock at 684.3
ps and the sign-off's pin (``u_tw_dist.credit_head[6]``) at 694.9 ps, so every
output budget counted from 10.6 ps earlier. Flat timing now reads the
reference pins from the constraints that the cluster's sign-off ran in the
same mode and corner, and prints both arrivals in its log. With the sign-off's
pins the closure layout's ``xbar_tx_`` outputs met setup, and with a copy of
those constraints that named the flat pick again the check failed once more
(-11.7 ps on ``xbar_tx_data[271]``). A missing constraints file stops it with
exit code 2.

On the closure layout flat timing still read -3.6 ps on ``xbar_tx_data[364]``,
where the cluster's sign-off read +67.2 ps on the same path, from the same
register and reference pin. Both data arrivals agreed (1,099.5 ps). The
router's timer takes the reference pin's early clock arrival, with
reconvergence credit, as the required edge of an output (697.9 ps), the
sign-off's timer the late arrival (769.5 ps). That path held four delay cells
from hold repair at the outputs. On the release layout flat timing meets setup
with +18.9 ps, on a top input, and no ``xbar_tx_`` output is among its 30
worst setup paths. That layout differs in the reset tree's wire rules and in
the ECO step below, and we did not trace which of the two moved the outputs.

Input delay cells and the ECO step
----------------------------------

The first layout with the new grid and reset tree missed setup at SS by 23.3
ps on 95 input pins (``mac_rx_`` and ``sched_gnt_``), each behind up to six
delay cells from hold repair. At FF the same paths held 80 ps of hold. The
repair after the tree works on estimated clock wires, and a delay cell costs
about three times at SS what it gives at FF. Two changes answer it:

* The layout no longer repairs input hold 8 ps beyond the budget. That margin
  was only there for flat timing's old reference pins.
* An ECO step on the routed database (``flow/ipp_cluster/eco.tcl``) times the
  extracted layout at both corners, takes delay cells off any path that misses
  setup where FF hold keeps 10 ps, puts delay cells ahead of any pin that
  misses hold at FF where setup allows, and routes the changed nets again.

On the closure layout the ECO found no setup miss, and one hold miss
(``scan_in[78]`` into a credit station, -4.9 ps at FF), which it mended with
two delay cells. Detailed routing then ended with no violation.

The release layout, with the reset tree on the layers' own rules, stopped the
step twice, and both causes were in the script. First it tried to put a
delay cell ahead of an output port as if the port were a cell pin; the step
now handles ports by their net. Then a removed delay cell was still in the set
of cells that the step locks and unlocks around legalization. The step also
now takes delay cells off every path under its 5 ps setup target, not only
off failing ones, since on that layout 7 input paths held between 0.4 and 5 ps
by the step's extraction, and the sign-off's own extraction had read a few ps
apart before. On the release layout it took 40 delay cells off 40 input paths
and put one ahead of each of 440 ``xbar_tx_`` outputs under its 3 ps hold
floor (45 of them missed hold by up to 1.8 ps at FF). Its extraction then read
+4.98 ps of setup and +3.02 ps of hold, and detailed routing ended with no
violation.

.. list-table::
   :header-rows: 1

   * - layout
     - setup (func, SS)
     - hold (FF)
     - run
   * - new grid and reset tree
     - -23.3 ps, 95 endpoints
     - pass
     - ``--only lock,slack,electrical,clocks`` (``ipp_cluster.t1``)
   * - input hold without the margin
     - pass
     - -9.3 ps on ``scan_in[78]``
     - ``--only lock,slack,clocks`` (``ipp_cluster.t2``)
   * - with the ECO step
     - +53.2 ps
     - +4.1 ps
     - ``--only lock,slack`` (``ipp_cluster.t3``)
   * - release layout, with the ECO step
     - +18.9 ps
     - +6.7 ps
     - release run (``build/signoff/ipp_cluster``)

Testbench runs for the review cases
-----------------------------------

Case 5 of the second review (packets still in lookup against the descriptor
store) is run ``descfull`` of the partition testbench. With every grant held,
3-beat packets back to back on all eight VLs fill the 128 blocks and the 64
descriptors until credits stop the sender, in three rounds of fill and release,
and all 240 packets are delivered once (seeds 1 to 3). Run ``desccut`` tries
the same with packets that a ``sop`` cuts after exactly two beats. Those are
kept in a single block each, so the credits admit 128 of them, and the 65th
lookup result finds no free descriptor (the store's assertion at 2,949 ns at
seed 1, with 72 packets in the port and 8 still in lookup). It fails on seeds
1 to 3 and stays in as a listed miss (design review S6).

No credit rule can answer it, because all 128 credits may stand advertised
while the port is empty, and credit cannot be taken back. A fix was prepared
and not landed. It changes the interface specification so that a packet cut
after exactly two beats is dropped as short, with its lookup result freeing
its block and releasing its credit without taking a descriptor, since no
routed packet is that short (LRH, GRH, BTH and both CRCs take 66 bytes). The
reference model and runs ``desccut`` and ``errors`` were changed from that
text, and the RTL (receive unit, descriptor store, drop walker and next-hop
output) from it separately. With both, ``desccut`` passed at seeds 1 to 3 and
every run of both testbenches passed, and the partition grew by 575 cells at
synthesis (48,099 to 48,674). It was not landed because both levels would need
a new whole sign-off, which did not fit after the release run. It also holds
the newest packet's lookup result until its third beat or its cut is seen, so
a packet whose third beat comes more than about 35 cycles after its first
exceeds the 41-cycle lookup cap, and the interface specification would have to
exempt idle cycles after the second beat from the cap as it already does
between the first two.

Case 6 (credit lost behind a packet cut short on the link) is settled in the
interface specification, section Credits: the MAC adds the difference between
the partner's FCTBS and its own count of blocks passed on to every limit it
advertises. The testbenches' MAC does so, and run ``linkcut`` (both levels)
cuts packets on the link and follows each with a packet of the VL's whole
maximum. It passes, and a copy of the MAC without the correction fails (VL 0
left with 44 credits against 66 at the partition, 106 packets never sent).

Run ``cuts`` now cuts on odd beats as well as even ones and checks each VL's
credit at rest. A copy of egress that hands the cut block itself to the drop
walker on odd-beat cuts passed the old run and fails the new one on seeds 1 to
3. The same check catches the surviving mutant of the drop walker's VL read,
so the partition's mutants are now 29 of 30 and 19 of 20 in control logic in
its whole run. The two survivors are number 10, which inverts the clock of a
free descriptor entry's clock gate and so writes a free entry half a cycle
early with the same data, and number 93, which holds a bank's memory enable on
and so only adds idle reads. Neither shows at the partition's pins, and both
stay listed with that reason.

Lookup bound
------------

The ring model was held to the RTL rule by rule (spacing of at least three
cycles, the 8-entry window and its choice, entry in the cycle after the choice,
the 18-cycle hold, the gap, any start class). It now stops at a window overflow,
which the RTL would not survive. A unit testbench (``make check-ring-model``)
drives the lookup unit from case files that the model writes, and compares each
lookup's entry and result cycle with the model's on four cases (the 14-cycle
witness, 600 random lookups, 2,000 at full rate and the S1 pattern). All
match, and a case with one entry cycle shifted fails.

The exhaustive closure was not reached. A breadth-first search in C++ matched
the Python model's 466,315 states at 14 cycles from reset and had 94.8 million
at 25 cycles, still growing by about a third a cycle, when it passed 6 GB. A
BDD encoding and the model checker's engines on a Verilog copy of the model
gave no answer within 15 to 40 minutes. ``make check-ring-bound`` runs the
model's searches (exhaustive to 14 cycles, beam, random and the S1 pattern) and
fails on a wait above 14 cycles or a full window. It passes in 143 s, and it
fails with a window of 3, a hold of 28 or a budget of 13. The worst wait found
stays 14 cycles, so the 41-cycle cap is reached and not proved, with no margin.
The cap also assumes that a packet's second beat follows its first, since the
key is in the second beat, which the interface specification now states.

Whole runs
----------

The whole runs of both levels on this round's layouts are those of release
1.0, and the record Release 1.0 gives their commands, verdicts and figures.
The partition passes all 28 checks. The cluster passes every check but
mutants: 25 of 30 mutants caught against the bar of 26, with the survivors and
their reasons in ``signoff/pending``. The cluster's DRC passes on 893 of its
4,462 windows with no judged marker, and its static IR drop is 1.82% on VDD
and 1.71% on VSS, within the top's share of 2.0%. Flat timing across both
levels meets setup with +18.9 ps and hold with +2 ps, and the own checks pass
(M6 bands, scan shift through 9 and 81 chains, bus latency, four-state reset).

Left open by this round:

* the cluster's mutants (above);
* the partition testbench's run ``desccut`` (section Testbench runs for the
  review cases);
* a proof of the 41-cycle lookup cap (section Lookup bound).
