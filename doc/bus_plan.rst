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
* ``clk`` enters on the west edge at 219.5 um and ``ring_clk`` at 246.5 um
  (routed top). Each partition's clock pins are on its west edge, 112.7 um
  (``clk``) and 77.1 um (``ring_clk``) above its corner (routed partition).
  The tree is built by the layout flow (the plan, section Clocks, resets and
  test), so the tables below leave clocks out.

Tracks
------

The tables below are generated by ``scripts/bus_tracks.py`` from the RTL port
widths, the floorplan settings of both levels, the ASAP7 technology LEF, the
partition's abstract, the placed cluster DEF and the routed one. They are of
the release layout (record Release 1.0), and were made with this command::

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
     - 527
     - 36
     - 491
     - 6
     - 521
     - mac_cred 1, tw 1, scan 3, test 1
     - 81
   * - north row, u_port0
     - 3449
     - 2966
     - 288
     - 2678
     - 82
     - 2884
     - mac_rx 77, mac_cred 5
     - 541
   * - north row, channel 0-1
     - 187
     - 163
     - 0
     - 163
     - 213
     - -50
     - mac_rx 196, mac_cred 11, tw 1, scan 1, reset 3, test 1
     - 135
   * - north row, u_port1
     - 3449
     - 2966
     - 288
     - 2678
     - 79
     - 2887
     - mac_rx 76, mac_cred 3
     - 481
   * - north row, channel 1-2
     - 187
     - 163
     - 0
     - 163
     - 214
     - -51
     - mac_rx 197, mac_cred 12, tw 1, scan 1, reset 3
     - 143
   * - north row, u_port2
     - 3449
     - 2966
     - 288
     - 2678
     - 78
     - 2888
     - mac_rx 74, mac_cred 4
     - 473
   * - north row, channel 2-3
     - 187
     - 163
     - 0
     - 163
     - 219
     - -56
     - mac_rx 202, mac_cred 15, scan 1, reset 1
     - 138
   * - north row, u_port3
     - 3449
     - 2966
     - 288
     - 2678
     - 71
     - 2895
     - mac_rx 68, mac_cred 3
     - 452
   * - north row, east strip
     - 110
     - 98
     - 0
     - 98
     - 221
     - -123
     - mac_rx 206, mac_cred 14, reset 1
     - 88
   * - south row, west strip
     - 611
     - 527
     - 79
     - 448
     - 103
     - 424
     - tw 79, ring 17, scan 1, reset 3, test 3
     - 75
   * - south row, u_port4
     - 3449
     - 2966
     - 309
     - 2657
     - 69
     - 2897
     - xbar_tx 68, tw 1
     - 541
   * - south row, channel 0-1
     - 187
     - 163
     - 79
     - 84
     - 329
     - -166
     - xbar_tx 204, sched_req 28, sched_gnt 11, tw 78, reset 5, test 3
     - 157
   * - south row, u_port5
     - 3449
     - 2966
     - 309
     - 2657
     - 57
     - 2909
     - xbar_tx 55, reset 2
     - 474
   * - south row, channel 1-2
     - 187
     - 163
     - 79
     - 84
     - 303
     - -140
     - xbar_tx 217, sched_req 2, tw 77, scan 1, reset 2, test 4
     - 152
   * - south row, u_port6
     - 3449
     - 2966
     - 309
     - 2657
     - 59
     - 2907
     - xbar_tx 58, reset 1
     - 460
   * - south row, channel 2-3
     - 187
     - 163
     - 79
     - 84
     - 339
     - -176
     - xbar_tx 216, sched_req 30, sched_gnt 8, tw 76, reset 5, test 4
     - 155
   * - south row, u_port7
     - 3449
     - 2966
     - 309
     - 2657
     - 47
     - 2919
     - xbar_tx 44, sched_gnt 3
     - 396
   * - south row, east strip
     - 110
     - 98
     - 0
     - 98
     - 231
     - -133
     - xbar_tx 230, ring 1
     - 93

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
     - 27
     - 70
     - mac_rx 1, mac_cred 4, tw 1, scan 20, test 1
     - 176
   * - column 0, u_port0
     - 3223
     - 1045
     - 76
     - 969
     - 10
     - 1035
     - mac_cred 1, scan 9
     - 625
   * - column 0, channel
     - 187
     - 99
     - 83
     - 16
     - 200
     - -101
     - mac_cred 3, xbar_tx 1, sched_req 27, sched_gnt 12, tw 87, ring 17, scan 41, reset 8, test 4
     - 184
   * - column 0, u_port4
     - 3223
     - 1045
     - 76
     - 969
     - 14
     - 1031
     - tw 2, ring 2, scan 9, reset 1
     - 643
   * - column 0, south strip
     - 237
     - 121
     - 0
     - 121
     - 94
     - 27
     - xbar_tx 3, sched_req 27, sched_gnt 11, tw 2, ring 17, scan 34
     - 225
   * - column 1, north strip
     - 180
     - 97
     - 0
     - 97
     - 22
     - 75
     - mac_rx 3, mac_cred 3, tw 1, scan 14, test 1
     - 175
   * - column 1, u_port1
     - 3223
     - 1045
     - 58
     - 987
     - 1
     - 1044
     - mac_cred 1
     - 633
   * - column 1, channel
     - 187
     - 99
     - 85
     - 14
     - 152
     - -53
     - mac_cred 5, xbar_tx 1, sched_req 2, sched_gnt 1, tw 84, ring 17, scan 32, reset 9, test 1
     - 184
   * - column 1, u_port5
     - 3223
     - 1045
     - 58
     - 987
     - 7
     - 1038
     - tw 3, scan 4
     - 643
   * - column 1, south strip
     - 237
     - 121
     - 0
     - 121
     - 56
     - 65
     - xbar_tx 4, sched_req 4, tw 3, ring 19, scan 22, reset 1, test 3
     - 220
   * - column 2, north strip
     - 180
     - 97
     - 0
     - 97
     - 14
     - 83
     - mac_rx 2, mac_cred 4, tw 1, scan 5, test 2
     - 177
   * - column 2, u_port2
     - 3223
     - 1045
     - 40
     - 1005
     - 7
     - 1038
     - mac_cred 2, tw 2, scan 3
     - 631
   * - column 2, channel
     - 187
     - 99
     - 80
     - 19
     - 164
     - -65
     - mac_cred 2, xbar_tx 1, sched_req 29, sched_gnt 12, tw 78, ring 17, scan 13, reset 6, test 6
     - 184
   * - column 2, u_port6
     - 3223
     - 1045
     - 40
     - 1005
     - 9
     - 1036
     - tw 5, ring 1, scan 3
     - 650
   * - column 2, south strip
     - 237
     - 121
     - 0
     - 121
     - 79
     - 42
     - xbar_tx 3, sched_req 31, sched_gnt 11, tw 1, ring 18, scan 12, test 3
     - 219
   * - column 3, north strip
     - 180
     - 97
     - 0
     - 97
     - 8
     - 89
     - mac_rx 4, mac_cred 3, test 1
     - 176
   * - column 3, u_port3
     - 3223
     - 1045
     - 18
     - 1027
     - 0
     - 1045
     - none
     - 758
   * - column 3, channel
     - 187
     - 99
     - 0
     - 99
     - 25
     - 74
     - mac_cred 4, sched_gnt 1, ring 17, reset 2, test 1
     - 184
   * - column 3, u_port7
     - 3223
     - 1045
     - 18
     - 1027
     - 1
     - 1044
     - ring 1
     - 699
   * - column 3, south strip
     - 237
     - 121
     - 0
     - 121
     - 31
     - 90
     - xbar_tx 4, sched_req 5, sched_gnt 3, ring 18, test 1
     - 208

Over the partitions the plan has ample room. A partition offers 2,966 free M7
tracks across its height for the 288 or 309 bits that cross it, and 1,045 free
tracks in the top's M6 bands for at most 76 planned bits along it. The routed
top uses 396 to 541 M7 tracks over a partition and 625 to 758 of the M6 band
tracks.

The horizontal channel is the tight spot on M6. The core grid's stacks from
M2 to M7 sit at every rail under every M7 strap, and they leave 99 of the 187
M6 tracks of the channel free along a column. The table-write traffic alone
takes 76 to 87 of them, which is why the ring's long links are planned over
the partitions and not in the channel. The routed top uses 184 M6
tracks there, so the router runs M6 between the stacks where the count above
takes a track as blocked along the whole column.

Placement does not follow the plan in one respect. The repair of placement
puts the repeaters of the crossing buses in the vertical channels and the east
strip, where the only free sites near a crossing are, so the placed count has
213 to 338 nets at the middle of a row in a 12 um channel with 163 free M7
tracks, and 221 and 232 nets across the east strip with 98. The router
resolves them: the routed top uses 135 to 157 M7 tracks across a vertical
channel and 88 or 93 across the east strip, and detailed routing ends with no
violation (the routing check of the release run, record Release 1.0).

Open points
-----------

* The crossing buses still take repeaters in the vertical channels. Driving
  each crossing from the station bands at its ends without repeaters between
  was not tried. The closure round went to the pin openings, the power grid
  and flat timing instead, and the routed top closes with the repeaters (no
  violation after detailed routing, and at the cluster's sign-off setup
  +18.9 ps and hold +6.7 ps, record Release 1.0). The channels stay
  the most crowded M7 regions of the placed count.
* The layout does not steer the ring's long links or the partitions' scan
  chains onto the top's bands; the router places them. This was not changed.
  The top's M6 share over the partitions is checked on the routed top
  instead (``make check-m6-bands``, which passes on this layout with 574,081
  M6 pieces and vias read), and the ring and scan ports keep wide slack at the
  cluster (partition port budgets document, section Slacks).
* The count puts a net of many pins into one region only, at the centre of
  its pins' box, so the reset, test and table-write trees are undercounted
  where they branch. This was not changed, because it touches only the placed
  columns. The routed column counts every top wire of the layer along the
  region, tree branches included.
* Only M6 and M7 are counted. M2 to M5 in the strips and channels are left
  out, and counting them was not done. The strips and channels are left to
  the router there: its global route on this layout leaves an overflow of
  116 after repair, ahead of its last passes, and detailed routing ends with
  no violation (record Release 1.0).
