Runs
====

Setup and hold are at the slow and fast corners with ideal clocks and
placement parasitics unless a row says otherwise. Overflow is that of global
placement until a run is routed.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - utilization
     - area (um2)
   * - :doc:`ipp_port_first_placement`
     - ipp_port
     - detailed placement
     - -2,858
     - -354,561
     - 0.4
     - 0.099
     - not routed
     - 53.5%
     - 20,425
   * - :doc:`ipp_cluster_first_floorplan`
     - ipp_cluster
     - global placement, stopped by its checks
     - not reported
     - not reported
     - not reported
     - 0.090
     - not routed
     - not reported
     - not reported
   * - :doc:`ipp_port_outline_resize` (first outline)
     - ipp_port
     - detailed placement, floorplan check failed
     - -23.6
     - -28.8
     - -1.6
     - 0.099
     - not routed
     - 58.7%
     - 22,327
   * - :doc:`ipp_port_outline_resize`
     - ipp_port
     - detailed placement
     - -7.5
     - -26.4
     - -1.5
     - 0.099
     - not routed
     - 52.8%
     - 22,338
   * - :doc:`ipp_cluster_first_floorplan` (920 um die)
     - ipp_cluster
     - floorplan, stopped by its log check
     - not reported
     - not reported
     - not reported
     - not placed
     - not routed
     - not reported
     - not reported
   * - :doc:`ipp_port_outline_resize` (third synthesis)
     - ipp_port
     - detailed placement
     - +15.3
     - 0
     - -1.0
     - 0.099
     - not routed
     - 52.8%
     - 22,329
   * - :doc:`ipp_cluster_placement` (regions over whole strips)
     - ipp_cluster
     - detailed placement failed
     - not reported
     - not reported
     - not reported
     - 0.079
     - not routed
     - not reported
     - not reported
   * - :doc:`ipp_cluster_placement`
     - ipp_cluster
     - detailed placement
     - -12.9
     - -12.9
     - +3.9
     - 0.0955
     - not routed
     - 10.1% outside the partitions
     - 6,236 (top cells and taps)
   * - :doc:`ipp_port_first_route` (regfiles at the core edge)
     - ipp_port
     - detailed route, 43,766-cell netlist
     - -120.7 at global route
     - -19,295 at global route
     - not reported
     - not reported
     - 1,248
     - not reported
     - not reported
   * - :doc:`ipp_port_first_route` (test controls free)
     - ipp_port
     - clock tree and repair, 43,766-cell netlist
     - -116.6
     - -22,418
     - +6.5
     - not routed
     - not routed
     - not reported
     - not reported
   * - :doc:`ipp_port_first_route` (1.0 um M6 straps)
     - ipp_port
     - GDS, 44,698-cell netlist, after extraction
     - +60.7
     - 0
     - +8.2
     - 22 edges at global route
     - 0 by the router, 34 of M6.W.2 at sign-off
     - 57%
     - 24,064
   * - :doc:`ipp_port_first_route`
     - ipp_port
     - GDS, 44,406-cell netlist, after extraction
     - +53.6
     - 0
     - +3.8
     - 22 edges at global route
     - 0 by the router
     - 57%
     - 24,083
   * - :doc:`ipp_port_outline_52`
     - ipp_port
     - detailed route and GDS
     - +36.2
     - 0
     - +5.2
     - none
     - 0
     - 52.2%
     - 24,155
   * - :doc:`ipp_cluster_reset_registers`
     - ipp_cluster
     - detailed placement
     - +25.7
     - 0
     - +3.2
     - 0.0923 (global placement)
     - not routed
     - 86.6% with the partitions
     - not reported
   * - :doc:`ipp_cluster_first_route` (first tree, HB cells barred)
     - ipp_cluster
     - global route
     - not reported
     - not reported
     - -98 after 11,194 hold cells
     - 34,076 (1.3% of the die)
     - not routed
     - not reported
     - not reported
   * - :doc:`ipp_cluster_first_route` (HB cells allowed)
     - ipp_cluster
     - global route
     - -219
     - -42,514
     - +1.2
     - 9,130 (0.4% of the die)
     - not routed
     - not reported
     - not reported
   * - :doc:`ipp_cluster_first_route` (south strip 14.04 um)
     - ipp_cluster
     - global route
     - -60
     - -459
     - -15
     - 3,128 (0.1% of the die)
     - not routed
     - not reported
     - not reported
   * - :doc:`ipp_cluster_first_route` (partition pins spread, lanes moved)
     - ipp_cluster
     - GDS, the flow's final report
     - -11.0
     - -104
     - -2.9 at FF
     - 124 at global route
     - 0 by the router
     - not reported
     - not reported
   * - :doc:`ipp_cluster_first_route` (final partition, margins closed)
     - ipp_cluster
     - GDS, the flow's final report
     - -0.8
     - -1.0
     - 0 misses
     - 137 at global route
     - 0 by the router
     - not reported
     - not reported
   * - :doc:`ipp_port_second_signoff`
     - ipp_port
     - GDS and whole sign-off, bus pins spread, slew and removal repaired
     - +47.2 at sign-off
     - 0
     - +4.6 at FF
     - not reported
     - 0
     - 52.2%
     - 8,931 (cell area)
   * - :doc:`ipp_cluster_signoff`
     - ipp_cluster
     - whole sign-off on the last route
     - +2.0 at sign-off
     - 0
     - +1.9 at FF
     - 137 at global route
     - 86,126 in three judged rules on 893 windows (85,735 V6.S.1-2-3)
     - not reported
     - not reported
   * - :doc:`closure_first_round` (partition)
     - ipp_port
     - GDS and whole sign-off, cut hand-off map, pins five tracks apart
     - +30.2 at sign-off
     - 0
     - +2.2 at FF
     - 194 at global route, 0 after detailed routing
     - 0
     - not reported
     - 9,391 (cell area)
   * - :doc:`closure_first_round` (cluster trial 1)
     - ipp_cluster
     - GDS; new grid with M8 over partitions, pins five tracks apart
     - +44.2 at sign-off
     - 0
     - +4.1 at FF
     - 236 at global route
     - 0 by the router
     - not reported
     - not reported
   * - :doc:`closure_first_round` (cluster trial 2)
     - ipp_cluster
     - GDS; M7 5.4 um apart in strips and channels, M8 and M9 6 um apart
     - -3.7 at sign-off
     - not reported
     - pass; removal -12.8 at FF in shift
     - 189 at global route
     - 0 by the router
     - not reported
     - not reported
   * - :doc:`closure_first_round` (cluster on the signed-off partition)
     - ipp_cluster
     - GDS; two removal cells, input hold 8 ps beyond the budget
     - +10.3 at sign-off (+2.0 in the flow)
     - 0
     - +8.6 at FF
     - 484 at global route
     - 0 by the router
     - not reported
     - not reported
   * - :doc:`closure_second_round` (t1, new grid and reset tree)
     - ipp_cluster
     - GDS; M7 pair 0.64 um over the partitions, planned reset tree
     - -23.3 at sign-off (95 input endpoints)
     - not reported
     - pass
     - 383 at global route
     - not run
     - not reported
     - not reported
   * - :doc:`closure_second_round` (t2, input hold without the margin)
     - ipp_cluster
     - GDS
     - pass
     - not reported
     - -9.3 at FF (``scan_in[78]``)
     - not reported
     - not run
     - not reported
     - not reported
   * - :doc:`closure_second_round` (t3, with the ECO step)
     - ipp_cluster
     - GDS and ECO on the routed database
     - +53.2 at sign-off
     - not reported
     - +4.1 at FF
     - not reported
     - 0 by the router
     - not reported
     - not reported
   * - :doc:`release_1_0` (partition)
     - ipp_port
     - GDS and whole sign-off in ``make signoff``, SIGNOFF PASS
     - +30.2 at sign-off
     - 0
     - +2.2 at FF
     - 194 at global route, 0 after detailed routing
     - 0 judged (97 of 483 windows)
     - 55.2% (sign-off report)
     - 9,391 (cell area)
   * - :doc:`release_1_0` (cluster, in ``make signoff``)
     - ipp_cluster
     - GDS, ECO and whole sign-off beside the partition's, SIGNOFF FAIL (mutants, levels)
     - +18.9 at sign-off
     - 0
     - +6.7 at FF
     - 116 at global route after repair, 0 after detailed routing
     - 0 judged (893 of 4,462 windows)
     - 85.9% with the partitions (sign-off report)
     - 6,760 (cell area)
   * - :doc:`release_1_0` (cluster, whole run alone)
     - ipp_cluster
     - whole sign-off on the same build, SIGNOFF FAIL (mutants)
     - +18.9 at sign-off
     - 0
     - +6.7 at FF
     - as above
     - stopped at 107 of 893 windows; the same GDS passed in the run above
     - as above
     - as above
   * - :doc:`closure_third_round` (partition)
     - ipp_port
     - GDS and whole sign-off in ``make signoff``, SIGNOFF PASS
     - +67.4 at sign-off
     - 0
     - +6.4
     - 196 at global route, 0 after detailed routing
     - 0 judged (97 of 483 windows)
     - 55.5% (sign-off report)
     - 9,541 (cell area)
   * - :doc:`closure_third_round` (cluster, in ``make signoff``)
     - ipp_cluster
     - GDS, ECO and whole sign-off, stopped after its mutant check failed on a pending row that covered no failure
     - +2.0 at sign-off
     - 0
     - +2.2 at FF
     - 0 after detailed routing
     - not reached
     - 85.9% with the partitions (sign-off report)
     - 6,780 (cell area)
   * - :doc:`closure_third_round` (cluster, by hand on the same build)
     - ipp_cluster
     - whole sign-off, SIGNOFF PASS
     - +2.0 at sign-off
     - 0
     - +2.2 at FF
     - 0 after detailed routing
     - 0 judged (893 of 4,462 windows)
     - 85.9% with the partitions (sign-off report)
     - 6,780 (cell area)
   * - :doc:`closure_fifth_round` (partition)
     - ipp_port
     - GDS and whole sign-off in ``make signoff``, SIGNOFF FAIL (hold, routing)
     - +53.8 at sign-off
     - 0
     - -10.4 at FF (2 endpoints)
     - 1 cut-spacing marker on V5 after detailed routing
     - 0 judged (97 of 483 windows)
     - 55.1% (sign-off report)
     - 9,361 (cell area)
   * - :doc:`closure_fifth_round` (cluster)
     - ipp_cluster
     - GDS and whole sign-off in ``make signoff``, SIGNOFF FAIL (hold, levels)
     - +32.4 at sign-off
     - 0
     - -0.7 at FF (1 endpoint)
     - 0 after detailed routing
     - 0 judged (893 of 4,462 windows)
     - 85.9% with the partitions (sign-off report)
     - 6,758 (cell area)
   * - :doc:`receive_credit_grant_mends` (partition)
     - ipp_port
     - GDS and whole sign-off, SIGNOFF PASS on ``7769e97``
     - +50.7 at sign-off
     - 0
     - +8.4 at FF
     - 0 after the ECO stage
     - 0 judged (97 of 483 windows)
     - 55.3% (sign-off report)
     - 9,469 (cell area)
   * - :doc:`receive_credit_grant_mends` (cluster)
     - ipp_cluster
     - GDS and whole sign-off, SIGNOFF PASS on ``88996e0``
     - +5.7 at sign-off
     - 0
     - +11.3 at FF
     - 0 after detailed routing
     - 0 judged (893 of 4,462 windows)
     - 86.0% with the partitions (sign-off report)
     - 7,242 (cell area)
   * - :doc:`open_packet_credits` (first build, partition)
     - ipp_port
     - GDS and whole sign-off, SIGNOFF PASS on ``07a21ee``; CI's placement check of the same RTL failed (a ``scan_en`` net of 65 loads)
     - +42.5 at sign-off
     - 0
     - +7.7 at FF
     - 0 after the ECO stage
     - passed (sign-off)
     - not kept
     - not kept
   * - :doc:`open_packet_credits` (first build, cluster)
     - ipp_cluster
     - GDS and whole sign-off, SIGNOFF PASS on ``07a21ee``; flat timing failed in shift (-398 ps at SS, ``scan_en``)
     - +2.0 at sign-off
     - 0
     - +2.4 at FF
     - 0 after detailed routing
     - passed (sign-off)
     - not kept
     - not kept
   * - :doc:`open_packet_credits` (partition)
     - ipp_port
     - GDS and whole sign-off, SIGNOFF PASS on ``07123b2``, handed off
     - +48.1 at sign-off
     - 0
     - +8.9 at FF
     - 0 after the ECO stage
     - 0 judged (97 of 483 windows)
     - 55.4% (sign-off report)
     - 9,481 (cell area)
   * - :doc:`open_packet_credits` (cluster)
     - ipp_cluster
     - GDS and whole sign-off, SIGNOFF PASS on ``07123b2``, flat timing passed, handed off
     - +26.7 at sign-off
     - 0
     - +5.0 at FF
     - 0 after detailed routing
     - 0 judged (893 of 4,462 windows)
     - 86.0% with the partitions (sign-off report)
     - 6,992 (cell area)
   * - :doc:`held_packet_cut` (partition)
     - ipp_port
     - GDS and whole sign-off, SIGNOFF PASS on ``66fa46b``, handed off
     - +58.1 at sign-off
     - 0
     - +7.9 at FF
     - 0 after the ECO stage
     - 0 judged (97 of 483 windows)
     - 55.5% (sign-off report)
     - 9,530 (cell area)
   * - :doc:`held_packet_cut` (cluster)
     - ipp_cluster
     - GDS and whole sign-off, SIGNOFF PASS on ``66fa46b``, flat timing passed, handed off
     - +11.4 at sign-off
     - 0
     - +3.2 at FF
     - 0 after detailed routing
     - 0 judged (893 of 4,462 windows)
     - 86.0% with the partitions (sign-off report)
     - 6,878 (cell area)
