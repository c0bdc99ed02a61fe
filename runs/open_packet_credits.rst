Open packets and credits
========================

The allowance that the per-VL credit rule gives an open packet's newest block
was mended at its cause (``98278f0``), the scan enable got a planned tree at
both levels (``07a21ee``, ``61dde33`` and ``07123b2``), and both levels were
laid out, signed off and handed off again on one build of ``07123b2``.

Faults and mend
---------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - run
   * - A packet left open after its first beat locked its VL.
     - The first beat waits in the receive hold stage until the next beat,
       its ``eop`` or the next ``sop`` decides the packet, and ``abr`` counts
       its block only then. ``held`` plus ``unused`` therefore read the
       maximum while the link partner was one credit short, and the
       allowance covered only kept packets.
     - The allowance also covers a data-VL first beat that waits for its
       decision (``ipp_rx``, ``first_waits`` into ``open_tail``).
     - ``openfirst`` (2, 6 and 66 blocks)
   * - VLs waited for each other in ordinary traffic.
     - A raise while a packet of the VL is open may use the allowance, and
       every multi-beat packet is open from its second beat to its ``eop``.
       Such a VL stays one block over its maximum until one of its blocks is
       freed, which for a packet waiting for its grant can take any time.
       The single spare block of the 127-block limit covered one such VL.
     - The maxima add up to at most 120 blocks (``ipp_ring_node``,
       ``MAXIMA_LIMIT``), which keeps one block for each data VL. Every VL's
       ``held`` plus ``unused`` stays within its maximum plus one, so the
       first rule never withholds a VL's maximum, and the partner never
       holds more than the maximum.
     - ``vlwait``

Telling a packet left open on the link from one still arriving is not
possible at the receive side, and a raise once sent cannot be taken back, so
the excess block cannot be avoided in ordinary traffic without a time-out,
which the interface has not got. A spare block for each VL is what lets
every VL have it at once: with seven VLs held one block over and grants
withheld on them, VL 2 still gets its whole maximum of 7 after each of its
packets in ``vlwait``. The interface specification (section Credits and
section Partition registers), the plan and the integration notes state the
new limit and the allowance, and ``at most one VL can carry 4 KB packets (66
blocks) while the others share the remaining 54``.

Both runs, on the RTL before the mend (``00cd5d3``) built with the new
testbench (``1bb1a2b``):

.. code-block:: text

   openfirst  three beats: packet of 2 blocks on VL 5 not sent within 200 cycles, sender holds 1 credits (cycle 3351)
              MTU 256: sender holds 5 (cycle 4205); 4 KB: sender holds 65 (cycle 5058)
   vlwait     STATUS 01 after apply, rejected expected 1 (cycle 2870)
              vlwait behind one beat: VL 2 packet of its whole maximum not sent within 200 cycles,
              sender holds 6 credits (cycle 3735)

The first ``vlwait`` line is the 127-block apply of the fault's own input
(40, 40, 7, 10, 10, 10, 5 and 5), which that RTL takes. The second comes from
a 120-block configuration that both RTLs take, and its cause is the
first-beat lock. With the new testbench both runs pass on the mended RTL,
where the waiting packet is taken after 10, 16 and 14 cycles with the full 2,
6 and 66 credits. In ``vlwait`` the seven VLs with held grants end at
``held + unused`` of 37 (maxima 36), 11 (10), 6 (5) and 7 (6), and the run
fails unless every one of them gets there and none goes further.

Testbench changes
-----------------

* Every configuration of both testbenches keeps its maxima within 120
  blocks. A shared function gives every VL the same maximum and lowers the
  upper VLs by two blocks each until the sum fits. ``one_vl`` and
  ``classes`` use 120 on one VL, ``applycredit`` uses 64 and 56, then 66 and
  54, and 121 blocks as the apply one block too large.
* The model refuses an apply by the specification's rule and checks at
  every raise that the partner holds no more than the VL's maximum.
* ``descfull`` and ``desccut`` now reach 120 blocks and 60 of the 64
  descriptors.

Scan enable tree
----------------

The first build of the mended RTL, from an empty build folder in a clean clone,
went through three findings on ``scan_en``:

#. On its first cluster layout (``98278f0``), the cluster's timing check
   (``--only timing``) failed in shift::

      fail setup/shift/SS: -0.26244 ns (at least 0), scan_en to
      g_port[3].u_mac_rx_pin.out_data[147]$_DFF_P_/SE; 495 of 34226 endpoints miss

   Placement had strung ``scan_en`` through about 40 buffers, each feeding a
   few dozen loads and the next buffer, 3.8 ns from the port at SS against
   the 3.55 ns that the 6.0 ns budget leaves in the 10 ns shift cycle. The
   layout times no setup from ``scan_en``, since the enable cannot meet the
   core period, so nothing bounded that string. A tree script (``07a21ee``)
   took those buffers out ahead of repair and built a tree by recursive
   bisection of the 10,380 loads, with up to 24 loads on a leaf buffer and 12
   buffers on each buffer above. On the layout of ``07a21ee`` both whole
   runs of ``make signoff`` passed (SIGNOFF PASS, 28 and 29 checks, cluster setup
   +2.0 ps at SS, hold +2.4 ps at FF, shift setup +1,050.5 ps).
#. Flat timing after them failed in shift, by 398 ps at SS into the clock
   gate ``u_port6/clockgate$_365``::

      FLAT TIMING FAIL: worst setup -0.398 ns (shift SS), worst hold 0.002 ns (func FF)

   The cluster's own run does not see that path, because the partition's
   views carry no ``scan_en`` arc. The top's part took 2.5 ns to the
   partition pin: repair had shrunk the tree's buffers to ``BUFx2`` and
   ``HB1xp67`` (nothing times their setup) and strung slew repeaters on its
   long nets. Inside the partition, repair's own buffering added a string of
   16 inverters and buffers, 1.3 ns.
#. CI's placement check of the partition failed on the same build::

      check_floorplan: FAIL scan_en has no buffer tree: a net of it drives 65 pins

So the partition gets the same tree (``61dde33``, ``07123b2``). The script
now follows ``scan_en`` through inverter pairs as well as buffers when it
clears repair's buffering, stops on a load that would see it inverted, and
marks the tree's buffers do-not-touch once built, so that repair keeps their
sizes and only adds repeaters on the long nets. On the partition's placement
its widest ``scan_en`` net holds 13 loads (``check-floorplan-ipp_port``). The
first build's sign-off figures are not the release's, and it was not handed
off.

Release build
-------------

The build of ``07123b2`` was made from an empty build folder in a clean clone,
with one ``make signoff SIGNOFF_CORES_ipp_port=7 SIGNOFF_CORES_ipp_cluster=14
SIGNOFF_FLAGS=--record`` and the layout's default of 8 threads, and then
``make handoff`` and ``make check-handoff-sdc`` in the same clone with no file
or setting changed. Synthesis and the partition's layout took 7 minutes, the
cluster's layout 9 minutes beside the partition's whole run (51 minutes),
and the cluster's whole run 1 hour 43 minutes, most of it in DRC.

Both layouts ran their ECO stage. In the partition, three hold misses at FF
on the write data of trie bank 6 (worst -4.3 ps) got a delay cell each, which
left hold at +9.1 ps at FF and setup at +41.5 ps at SS in the stage's own
timing; shift mode had nothing to mend. In the cluster, the output
``scan_out[76]`` (-8.8 ps at FF) and one scan input under its hold target got
a delay cell each.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition whole run
     - SIGNOFF PASS, 28 checks: setup +48.1 ps at SS, hold +8.9 ps at FF,
       shift setup +2,798.9 ps at SS, port skew 12.5 ps on ``clk`` at SS,
       power 122.0 mW (workload, TT), IR drop 0.83%, lines and branches
       100%, mutants 28 of 30 and 18 of 20, DRC with no judged marker on 97
       of 483 windows
   * - cluster whole run
     - SIGNOFF PASS, 29 checks: setup +26.7 ps at SS, hold +5.0 ps at FF,
       shift setup +1,555.6 ps at SS (``scan_en``), port skew 16.3 ps on
       ``clk`` at SS, power 1,009.1 mW (workload, TT), IR drop 1.82% on VDD
       and 1.70% on VSS, lines and branches 100%, mutants 28 of 30 and 20 of
       20, DRC with no judged marker on 893 of 4,462 windows, levels against
       the partition's report
   * - flat timing (``make check-flat-timing``)
     - PASS: setup +24 ps (func SS), +1,233 ps (shift SS), hold +5 ps at FF
       in both modes
   * - M6 bands, scan shift, bus latency, reset
     - PASS: 590,214 M6 pieces and vias read; 9 and 81 chains shift through
       exactly their length; 40 port buses at 2 cycles; 3 of 3 reset runs
   * - SLVT share (``make check-vt-final``)
     - 2.1% (partition), 8.9% (cluster's own cells), 2.7% (whole design)
   * - ``make handoff``
     - HANDOFF PASS: 30 views, 1,107.2 MB; the cluster's GDS holds 8 copies
       of the partition, whose 282 cells match the partition's own GDS. No
       layout was made again.
   * - ``make check-handoff-sdc``
     - PASS: 12 SDC views, every port path within 0.5 ps of the sign-off
       (largest gap 0.00 ps)

The worst ``scan_en`` path in flat timing now runs to a clock gate of
partition 3 (``u_port3/clockgate$_402``). It leaves the cluster pin 6.0 ns
after the clock edge by its budget, reaches the partition's pin 1.58 ns later
through the top's tree, on which repair strung slew repeaters along the
longest nets, and the gate 0.30 ns after that through the partition's tree,
with 1,233 ps to spare in the 10 ns shift cycle. The first build missed the
same check by 398 ps.

The hand-off manifest notes that each level's SPEF for SS, TT and FF is the
same file, since the sign-off extracts one set of wire parasitics for all
three corners.

CI on ``07123b2``, a run of ``.ci/run`` on a clean clone with an empty home
folder beside the first hour of the release build, passed in 1,979 s (33
minutes); its placement check found the widest ``scan_en`` net of the
partition at 13 loads. On ``60295f8``, which adds only documents and records
to ``07123b2``, the same run alone on the machine passed in 2,091 s (34
minutes 51 seconds).

Misses and weaknesses
---------------------

* Mutant survivors of the partition: 3 (bit 0 of a booking count inverted in
  the entry window's fit compare), 11 (a clock gate's clock inverted in the
  descriptor store), 92 (a bank's read enable stuck at 1) and 105 (one
  position of the entry window booked by every arrival with that wait). Of
  the cluster: 2 (``cfg_mtu[0]`` of partition 3 stuck at 1 in its length
  limit) and 14 (the test-mode reset term of partition 3's lookup bank 0
  stuck at 0); the cluster's run could not try its survivors for
  equivalence, since the proof had not ended after 15 minutes. Those that
  can be caught need a better test.
* ``vlwait`` fails unless every one of the seven held VLs reaches its maximum
  plus one and none goes further, but neither of those two checks was seen
  to fail on a bad input.
* ``descfull`` and ``desccut`` reach 60 of the 64 descriptors; the store's
  full state is reached by no run. A full buffer and store with every VL one
  block over (maxima of 15 each) is not reached either.
* The model's apply refusal is used by ``applycredit`` and ``vlwait`` only.
  That a VL is never more than one block over its maximum is checked at the
  testbench's measuring points and at raises, not in every cycle.
* The partition's timing views carry no arc from ``scan_en``, so the
  cluster's sign-off does not time the enable into the partitions; only flat
  timing does (above).
* The lookup proof ``bound`` stays undecided and the fixpoint search does not
  close on the real ring (record Fifth closure round); the written proof of
  the wait bound stands in.
