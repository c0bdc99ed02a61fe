First route of ipp_cluster
==========================

These runs took the cluster from its floorplan through the clock tree, global
and detailed routing to GDS, on the routed partition's views. Each row of the
table below is one run from the floorplan, judged at global routing, and each
change went into the next run. Run times are wall clock on 6 threads.

Clock tree
----------

The tree builder balances the top's registers against the partitions' clock
pins with the insertion delay that the partition's views give (237 to 305 ps
at SS on ``clk``). In the last run the partition pins are reached at 519 to
543 ps and the top's 10,177 registers at 795 to 816 ps (mean 798 ps), at SS
with placement parasitics. The partition's port registers sit about 290 ps
behind its pin, so they land 10 to 35 ps after the top's stations. That is
inside the port skew limit of 47 ps, and flat timing is the check of it.

The latency of 800 ps has a cost at the input pins. Port delays count from
the mean register arrival, and the 5% derates set the early and late edges of
that arrival 80 ps apart at SS, with no common path to credit. Before any
repair, 2,233 input bits missed hold at SS (median -87 ps, worst -115 ps) and
2,305 at FF (median -65 ps). Outputs, partition pins and register paths
missed by 24 ps at most. The hold cells therefore sit behind the input pins,
where the HB delay cells do the work with the fewest cells.

Runs
----

.. list-table::
   :header-rows: 1

   * - change
     - hold cells (tree, global route)
     - global route overflow
     - worst setup at global route (ps)
   * - first tree; resizer's default share of new cells, HB cells barred
     - 11,194, limit reached, hold -98 ps
     - not reached
     - not reached
   * - share raised to 60%
     - 17,255
     - stopped: 32 partition pins without access (DRT-0073)
     - not reached
   * - the partition's LEF opened in front of its edge pins
     - 18,595 and 5,546
     - 34,076, 1.3% of the die over capacity
     - not reported
   * - HB delay cells allowed, hold margin 5 ps
     - 8,474 and 3,540
     - 9,130, 0.4% of the die
     - -219 (``xbar_tx`` outputs)
   * - south strip from 9.18 to 14.04 um
     - 5,869 and 6,266
     - 3,128, 0.1% of the die
     - -60
   * - partition bus pins spread over the east half of each edge, request
       lanes moved to the west halves of columns 1 and 3
     - 5,710 and 4,496
     - 124, 0.0% of the die
     - +3.7
   * - final partition layout and views
     - 7,069 and 1,742
     - 154, 0.0% of the die
     - see below

The hot spots were read from the congestion report, binned over the die. They
sat where the partition's 272 crossbar and MAC pins were packed into the last
26 um of its edges, so the top's stations, spread over 110 um, funnelled their
wires into one corner of each channel. The request lanes sat on the same spot
of the south strip in columns 0 and 2. The partition now places its edge pins
three tracks apart, which spreads each bus over the east half of its edge.

The first global route stopped on 32 partition pins (4 pins in each copy) that
the router could not reach, because the LEF abstract's blockage came within
14 nm of their ends. ``scripts/lef_keyholes.py`` now opens the blockage for
0.3 um in front of every edge pin, after the views are written.

Results
-------

The run with the final partition routed in 40 s with no violation and
reached GDS in 5 min 28 s (floorplan to GDS, 6 threads). Its flow report gave
setup +31.3 ps and two hold misses at FF (worst -2.9 ps on ``scan_in[73]``),
and the cluster's sign-off timing on it missed removal at the reset
synchronizers as the partition had. The last run adds the delay cell ahead of
those set pins, raises the hold margin from 5 to 12 ps, since sign-off read
hold at the input pins up to 10 ps worse than the flow, and takes the
abstract with the closed margins described below. The flow's final report of
that run, with the router's extraction at SS and FF:

.. list-table::
   :header-rows: 1

   * - figure
     - previous run
     - last run
   * - setup WNS
     - +31.3 ps, TNS 0
     - -0.8 ps, TNS -1.0 ps (2 endpoints)
   * - hold
     - 2 endpoints below zero, worst -2.9 ps at FF
     - no miss
   * - slew, capacitance, fanout
     - 0 violations
     - 0 violations
   * - router violations
     - 0
     - 0
   * - global route overflow
     - 154
     - 137
   * - hold cells
     - 8,811
     - 13,154

The check of the top's M6 share over the partitions (``make check-m6-bands``)
failed on the previous run: 48 fault lines, with 37 to 174 M6 pieces over
each partition outside the top's share. All lay within 1.2 um of a
partition's east or west edge. Those of nets that end on a partition pin are
the pin access that the abstract allows, and the check now accepts them within
0.4 um of the edge. The others (about 650 pieces) used the partition's
1.08 um margin beside the ends of its M6 supply straps, which the abstract had
left open. The abstract now closes those margins. On the last run the check
still finds 22 pieces of top nets, which enter the openings in front of the
partition's edge pins. Narrower openings were tried at 0.2 by 0.04 um, 0.2 by
0.06 um and 0.3 by 0.07 um (depth by side): 5,896, 1,224 and 448 partition
pins then had no access point, against none at 0.3 by 0.1 um, so the openings
stay at that size and join along the edge where pins stand three tracks
apart.

The sign-off of the cluster, flat timing and the cluster's IR drop are in the
record of the cluster's first sign-off.
