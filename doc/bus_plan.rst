Cluster bus plan
================

The top of ``ipp_cluster`` carries every port's buses between the cluster
edges and its partition, the table-write broadcast from the ring head to all
eight partitions, the ring itself, and the reset, test and scan nets. The
partitions stand R0 in two rows of four, port ``p`` in column ``p mod 4`` and
ports 0 to 3 in the north row, with 12 um channels between them (the plan,
section Floorplan). MAC buses enter on the north edge above the east half of
their column, crossbar and scheduler buses leave on the south edge, and
everything else uses the west edge.

Every port bus passes exactly two ``clk`` registers in the top each way, as
the interface specification requires in its section Bus latency. We call
these registers stations.

Buses and stations
------------------

Stations are listed from the cluster pin to the partition pin, and their
instances are under ``g_port[p]`` unless a lane's are named. A region named
here is a placement band that the layout gives those stations.

.. list-table::
   :header-rows: 1

   * - bus
     - dir
     - bits a port
     - stations
     - where they are placed
   * - ``mac_rx_*``
     - in
     - 272
     - ``u_mac_rx_pin``, ``u_mac_rx_part``
     - Both in the north strip for the north row. For the south row,
       ``mac_pin_p`` on the north edge and ``mac_part_p`` at the foot of the
       horizontal channel
   * - ``mac_cred_*``
     - out
     - 16
     - ``u_mac_cred_part``, ``u_mac_cred_pin``
     - As ``mac_rx_*``
   * - ``xbar_tx_*``
     - out
     - 272
     - ``u_xbar_tx_part``, ``u_xbar_tx_pin``
     - For the north row, ``xbar_part_c`` at the head of the channel and
       ``xbar_pin_c`` on the south edge. Both in the south strip for the south
       row
   * - ``sched_req_*``
     - out
     - 27
     - ``u_sched_req_part``, ``u_req_merge`` of lane ``p/2``
     - For the north row, ``sched_part_c`` at the head of the channel and
       lanes 0 and 1 on the south edge between their two columns. In the south
       strip for the south row
   * - ``sched_gnt_*``
     - in
     - 10
     - ``u_sched_gnt_pin`` of lane ``p/2``, ``u_sched_gnt_part``
     - As ``sched_req_*``. The port select of ``u_gnt_fanout`` between the
       two stations is logic, not a register
   * - ``sched_gnt_slot``
     - in
     - 1
     - Slot register of ``u_gnt_fanout``
     - Beside the partition pin, fed by the lanes' parity register
   * - ``tw_*``
     - broadcast
     - 78
     - ``u_tw_head``, ``u_tw_part``. The valid bit first passes the send
       register of ``u_tw_dist``
     - ``u_tw_dist`` where the horizontal channel crosses the middle of the
       die, ``u_tw_head`` in the west strip, ``tw_part_p`` in the channel or
       strip west of each partition
   * - ``tw_credit``
     - out
     - 1
     - ``credit_port``, ``credit_head`` of ``u_tw_dist``
     - Middle of the die
   * - ``ring_in_*``, ``ring_out_*``
     - ring
     - 18 each way
     - ``u_ring_head`` (node 8), then partitions 0 to 7 wired one to the
       next. Between partition 7 and ``ring_out_*`` there is no register,
       only the logic that restores the node field
     - ``u_ring_head`` in the west strip
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - ``u_rst_core`` and ``u_rst_ring`` (two flops each). The core reset
       then passes one ``port_rst`` register a port on its way to that port's
       stations. Each partition takes both pins directly into its own
       synchronizers
     - ``u_rst_core`` in the middle of the die, ``u_rst_ring`` in the west strip
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - None. Both go directly to every partition and to the top's scan flops
       and reset synchronizers
     - 
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - None for chains 0 to 71, which connect the cluster pins to the
       partition pins. Chains 72 to 80 run through the top's own registers
     - 
   * - ``clk``, ``ring_clk``
     - in
     - 1 each
     - The clock tree, which the layout flow builds
     - 

The widths are the partition's pins. At the cluster the scheduler buses are
four lanes, each carrying a port bit and serving two ports, and ``tw_*`` has
no cluster pins (the interface specification, section Cluster ports).

Layers
------

.. list-table::
   :header-rows: 1

   * - where
     - layers
   * - cluster pins on the north and south edges
     - M7
   * - cluster pins on the west edge
     - M6
   * - partition pins on the north and south edges
     - M5, reached from the strip or channel outside the partition
   * - partition pins on the west and east edges
     - M6, in the partition's own share of a band
   * - over a partition, north to south
     - M7, which the partition leaves free
   * - over a partition, west to east
     - M6 in the top's share of each band, the upper 4 um of every 12 um
   * - strips and channels
     - M2 to M7
   * - supplies
     - M7 straps in the strips and channels, M8 and M9 everywhere, and stacks
       from M9 onto the partitions' own M6 straps

No feedthroughs are planned. No top net passes through a partition, and every
bus that has to get past a partition goes over it on M7 or on the top's M6
bands. The ring does enter and leave each partition, but through the
partition's own node register, which is its function and not a feedthrough.

Routes
------

* A south-row MAC bus runs from its pin station in the north strip down over
  its north-row neighbour on M7 to its second station at the foot of the
  channel, about 220 um. A north-row crossbar bus and its scheduler fields
  cross their south-row neighbour the same way. The crossbar and MAC buses
  keep to the east half of their column and the scheduler fields to its
  second quarter, where the partition's own pins are.
* The table-write beat leaves ``u_tw_head`` in the west strip and runs east
  along the horizontal channel on M6, with a branch up or down the channel
  west of each partition to that partition's station. The south-row
  stations sit low in their channels, beside the partitions' ``tw_*`` pins,
  so those branches cross the whole south row on M7. Credits return along
  the same channels to ``u_tw_dist``.
* The head feeds partition 0 up the west strip, and each partition feeds the
  next straight across the channel between them at the height of the ring
  pins. The two long links run west on the top's M6 bands, partition 3 to
  partition 4 over the north row and down the west strip, and partition 7 to
  ``ring_out_*`` over the south row, whose ring pins are at the same height.
* Chains 0 to 71 run east from the west pins to their partitions on the
  top's M6 bands of their row, 18 nets for each partition further east. The
  trees of ``rst_n``, ``ring_rst_n``, ``scan_en`` and ``test_mode`` to the
  partitions run beside them.
* ``clk`` enters on the west edge at 218.8 um and ``ring_clk`` at 254.1 um.
  Each partition's clock pins are on its west edge, 120.9 um (``clk``) and
  122.6 um (``ring_clk``) above its corner. The tree is built by the layout
  flow (the plan, section Clocks, resets and test), so the tables below leave
  clocks out.

Tracks
------

The tables below are generated by ``scripts/bus_tracks.py`` from the RTL port
widths, the floorplan settings of both levels, the ASAP7 technology LEF, the
partition's abstract, the placed cluster DEF and the routed one, with this
command::

   python3 scripts/bus_tracks.py \
     build/ipp_cluster/pnr/results/asap7/ipp_cluster/base/3_5_place_dp.def \
     --tech-lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
     --routed build/ipp_cluster/pnr/results/asap7/ipp_cluster/base/6_final.def

M6 and M7 both have a 64 nm pitch. M7 is counted across the middle line of
each row, over each partition and in each strip or channel beside it, where
channel 0-1 is the vertical channel between columns 0 and 1. M6 is counted
across the middle line of each column, in each strip, in the channel and in
the top's bands over each partition. The script stops with exit code 2 when
an input is missing or does not match the floorplan, for example a DEF
without the eight partitions.

* A track is free when a wire of minimum width keeps minimum spacing from
  every supply shape, and on M6 from the partitions' own share of each band,
  along the whole height of the row (M7) or width of the column (M6).
* Planned is the number of bits that the routes above send through the
  region, from the RTL widths.
* Placed is the number of nets in the placed DEF whose pins lie on both sides
  of the line. A net is counted in the region that holds the centre of its
  pins' box. It takes the bus of the partition pin, cluster pin or station
  that it reaches through buffers and inverters. A net reached only through
  scan inputs counts as scan, and through scan enables as test.
* Each margin is the free tracks less the planned bits or the placed nets.
* Routed is the number of the region's tracks on which the routed DEF has a
  top wire of that layer anywhere along the region.
* In the strips and channels the router also has M5 and M3 (vertical) and M4
  and M2 (horizontal), which the tables leave out. Over a partition M7 and
  the top's M6 bands are all there is.

.. list-table:: Bus widths from the RTL (bits)
   :header-rows: 1

   * - bus
     - a partition
     - cluster pins
   * - ``mac_rx``
     - 272
     - 2176
   * - ``mac_cred``
     - 16
     - 128
   * - ``xbar_tx``
     - 272
     - 2176
   * - ``sched_req``
     - 27
     - 112
   * - ``sched_gnt``
     - 11
     - 44
   * - ``tw``
     - 79
     - 0
   * - ``ring``
     - 36
     - 36
   * - ``scan``
     - 18
     - 162
   * - ``reset``
     - 2
     - 2
   * - ``test``
     - 2
     - 2

.. list-table:: M7 across the partition rows
   :header-rows: 1

   * - region
     - tracks
     - free
     - planned
     - margin
     - placed
     - margin
     - placed nets by bus
     - routed
   * - north row, west strip
     - 611
     - 532
     - 36
     - 496
     - 24
     - 508
     - tw 1, ring 18, scan 2, reset 3
     - 70
   * - north row, u_port0
     - 3449
     - 3056
     - 288
     - 2768
     - 12
     - 3044
     - mac_rx 11, mac_cred 1
     - 664
   * - north row, channel 0-1
     - 187
     - 149
     - 0
     - 149
     - 290
     - -141
     - mac_rx 265, mac_cred 15, tw 2, scan 1, reset 5, test 2
     - 144
   * - north row, u_port1
     - 3449
     - 3033
     - 288
     - 2745
     - 11
     - 3022
     - mac_rx 9, mac_cred 2
     - 509
   * - north row, channel 1-2
     - 187
     - 158
     - 0
     - 158
     - 287
     - -129
     - mac_rx 265, mac_cred 14, tw 2, reset 6
     - 150
   * - north row, u_port2
     - 3449
     - 3037
     - 288
     - 2749
     - 16
     - 3021
     - mac_rx 13, mac_cred 3
     - 524
   * - north row, channel 2-3
     - 187
     - 150
     - 0
     - 150
     - 294
     - -144
     - mac_rx 267, mac_cred 15, tw 3, scan 1, reset 6, test 2
     - 138
   * - north row, u_port3
     - 3449
     - 3056
     - 288
     - 2768
     - 30
     - 3026
     - mac_rx 28, mac_cred 2
     - 517
   * - north row, east strip
     - 110
     - 83
     - 0
     - 83
     - 280
     - -197
     - mac_rx 244, mac_cred 14, ring 18, reset 3, test 1
     - 84
   * - south row, west strip
     - 611
     - 532
     - 79
     - 453
     - 85
     - 447
     - tw 80, scan 3, test 2
     - 86
   * - south row, u_port4
     - 3449
     - 3056
     - 309
     - 2747
     - 13
     - 3043
     - xbar_tx 13
     - 692
   * - south row, channel 0-1
     - 187
     - 167
     - 79
     - 88
     - 381
     - -214
     - xbar_tx 259, sched_req 28, sched_gnt 10, tw 79, scan 1, reset 3, test 1
     - 164
   * - south row, u_port5
     - 3449
     - 3033
     - 309
     - 2724
     - 14
     - 3019
     - xbar_tx 12, sched_gnt 1, reset 1
     - 554
   * - south row, channel 1-2
     - 187
     - 167
     - 79
     - 88
     - 350
     - -183
     - xbar_tx 264, sched_req 1, sched_gnt 1, tw 79, scan 1, reset 2, test 2
     - 161
   * - south row, u_port6
     - 3449
     - 3037
     - 309
     - 2728
     - 14
     - 3023
     - xbar_tx 14
     - 538
   * - south row, channel 2-3
     - 187
     - 168
     - 79
     - 89
     - 388
     - -220
     - xbar_tx 260, sched_req 29, sched_gnt 14, tw 79, scan 1, reset 3, test 2
     - 161
   * - south row, u_port7
     - 3449
     - 3056
     - 309
     - 2747
     - 23
     - 3033
     - xbar_tx 23
     - 461
   * - south row, east strip
     - 110
     - 92
     - 0
     - 92
     - 252
     - -160
     - xbar_tx 251, test 1
     - 85

.. list-table:: M6 along the partition columns
   :header-rows: 1

   * - region
     - tracks
     - free
     - planned
     - margin
     - placed
     - margin
     - placed nets by bus
     - routed
   * - column 0, north strip
     - 180
     - 97
     - 0
     - 97
     - 30
     - 67
     - mac_rx 1, mac_cred 4, tw 1, scan 24
     - 177
   * - column 0, u_port0
     - 3223
     - 1045
     - 76
     - 969
     - 6
     - 1039
     - scan 5, reset 1
     - 709
   * - column 0, channel
     - 187
     - 99
     - 83
     - 16
     - 212
     - -113
     - mac_cred 1, xbar_tx 2, sched_req 27, sched_gnt 11, tw 85, ring 30, scan 50, reset 3, test 3
     - 184
   * - column 0, u_port4
     - 3223
     - 1045
     - 76
     - 969
     - 19
     - 1026
     - xbar_tx 1, ring 6, scan 10, reset 2
     - 742
   * - column 0, south strip
     - 237
     - 121
     - 0
     - 121
     - 66
     - 55
     - xbar_tx 3, sched_req 27, sched_gnt 11, scan 24, test 1
     - 235
   * - column 1, north strip
     - 180
     - 97
     - 0
     - 97
     - 23
     - 74
     - mac_rx 4, mac_cred 2, scan 15, test 2
     - 177
   * - column 1, u_port1
     - 3223
     - 1045
     - 58
     - 987
     - 4
     - 1041
     - scan 4
     - 676
   * - column 1, channel
     - 187
     - 99
     - 85
     - 14
     - 163
     - -64
     - xbar_tx 1, sched_req 2, sched_gnt 1, tw 86, ring 31, scan 34, reset 6, test 2
     - 184
   * - column 1, u_port5
     - 3223
     - 1045
     - 58
     - 987
     - 13
     - 1032
     - ring 5, scan 6, reset 2
     - 685
   * - column 1, south strip
     - 237
     - 121
     - 0
     - 121
     - 32
     - 89
     - xbar_tx 1, sched_req 8, sched_gnt 5, scan 13, reset 1, test 4
     - 233
   * - column 2, north strip
     - 180
     - 97
     - 0
     - 97
     - 14
     - 83
     - mac_rx 5, mac_cred 1, scan 6, test 2
     - 177
   * - column 2, u_port2
     - 3223
     - 1045
     - 40
     - 1005
     - 5
     - 1040
     - scan 5
     - 713
   * - column 2, channel
     - 187
     - 99
     - 80
     - 19
     - 177
     - -78
     - xbar_tx 1, sched_req 29, sched_gnt 11, tw 82, ring 31, scan 14, reset 7, test 2
     - 182
   * - column 2, u_port6
     - 3223
     - 1045
     - 40
     - 1005
     - 10
     - 1035
     - ring 5, scan 4, reset 1
     - 685
   * - column 2, south strip
     - 237
     - 121
     - 0
     - 121
     - 52
     - 69
     - xbar_tx 2, sched_req 31, sched_gnt 11, scan 7, test 1
     - 231
   * - column 3, north strip
     - 180
     - 97
     - 0
     - 97
     - 8
     - 89
     - mac_rx 5, mac_cred 1, test 2
     - 177
   * - column 3, u_port3
     - 3223
     - 1045
     - 18
     - 1027
     - 0
     - 1045
     - none
     - 957
   * - column 3, channel
     - 187
     - 99
     - 0
     - 99
     - 40
     - 59
     - mac_cred 1, xbar_tx 1, sched_gnt 1, tw 1, ring 32, reset 2, test 2
     - 184
   * - column 3, u_port7
     - 3223
     - 1045
     - 18
     - 1027
     - 4
     - 1041
     - ring 4
     - 813
   * - column 3, south strip
     - 237
     - 121
     - 0
     - 121
     - 10
     - 111
     - xbar_tx 5, sched_req 2, sched_gnt 1, test 2
     - 216

Over the partitions the plan has ample room. A partition offers 3,033 to
3,056 free M7 tracks across its height for the 288 or 309 bits that cross it,
and 1,045 free tracks in the top's M6 bands for at most 85 bits along it. The
routed top uses 461 to 692 M7 tracks over a partition and 676 to 957 of the
M6 band tracks.

The horizontal channel is the tight spot on M6. The core grid's stacks from
M2 to M7 sit at every rail under every M7 strap, and they leave 99 of the 187
M6 tracks of the channel free along a column. The table-write traffic alone
takes 80 to 86 of them, which is why the ring's long links are planned over
the partitions and not in the channel. The routed top uses 182 to 184 M6
tracks there, so the router runs M6 between the stacks where the count above
takes a track as blocked along the whole column.

Placement does not follow the plan in one respect. The repair of placement
puts the repeaters of the crossing buses in the vertical channels and the east
strip, where the only free sites near a crossing are, so the placed count has
250 to 390 nets at the middle of a row in a 12 um channel with 149 to 168 free
M7 tracks. The router resolves them: the routed top uses 138 to 164 M7 tracks
across a vertical channel and 84 and 85 across the east strip, and detailed
routing ends with no violation (the cluster's first route record).

Open points
-----------

* The crossing buses still take repeaters in the vertical channels. Driving
  each crossing from the station bands at its ends without repeaters between
  has not been tried.
* The layout does not steer the ring's long links or the partitions' scan
  chains onto the top's bands; the router places them.
* The count puts a net of many pins into one region only, at the centre of
  its pins' box, so the reset, test and table-write trees are undercounted
  where they branch.
* Only M6 and M7 are counted. M2 to M5 in the strips and channels are left
  out.
