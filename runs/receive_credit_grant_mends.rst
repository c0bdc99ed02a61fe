Receive, credit and grant mends
===============================

Six faults of the partition were mended in one RTL change (``981d396``),
with three items of the constraints and the flow, and both levels were laid
out and signed off again. Each fault has a partition run of its own that fails
on the RTL before the change (``f5bb50e``) and passes after it.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - run
   * - A VL could stay below its maximum for good after its maxima were
       lowered under credit already given.
     - The apply check looked only at the sum of the new maxima.
     - An apply on a disabled, drained port is refused when a VL's unused
       credit is above its new maximum (``ipp_ring_node``, ``credit_over``).
     - ``applycredit``
   * - A packet left open without ``eop`` locked its VL.
     - Its newest block counted in ``held`` under the per-VL rule, and only
       the link's next ``sop``, which needed that credit, could free it.
     - That block is left out of the per-VL rule while the packet is open
       (``ipp_rx.open_tail``, ``ipp_credit.open_hold``). The maxima now add
       up to at most 127 blocks, so the buffer keeps that block and every
       VL can still reach its maximum.
     - ``openhold`` (routed, unroutable, 4 KB)
   * - A repeated grant could take a request that left the pins in the
       grant's own cycle or the next.
     - The match, one cycle after the pin, counted the issues of the two
       cycles before.
     - A per-VL flag ``vl_old``, registered ahead, holds those issues out of
       the match (``ipp_desc``).
     - ``grantlate`` (both cases seen)
   * - Beats without ``sop`` on an idle port cleared drained.
     - ``busy`` followed ``in_valid``.
     - ``busy`` follows accepted beats (``ipp_rx``).
     - ``idlebeats``
   * - A packet whose length in bytes differed from PktLen's was forwarded
       unmarked.
     - Only the beat count was compared.
     - The ``eop`` beat's ``empty`` is compared with ``15 - 2*PktLen[2:0]``
       as well (``ipp_rx``).
     - ``bytelen`` (24 packets)
   * - The counter snapshots crossed into the ring domain while a core reset
       cleared them.
     - The snapshot registers had a core reset and fed the ring's output
       register with no qualifier.
     - The snapshots keep their values through a core reset, which clears a
       snapshot-valid flag instead. The flag is synchronized into the ring
       domain, and the read multiplexer passes a snapshot only while it is
       set and snapshot busy is clear.
     - crossings, with the snapshots listed as ``qualified``

The five runs on the RTL before the change, each built with the final
testbench (``cc87305``) and seed 1:

.. code-block:: text

   applycredit  STATUS 01 after apply, rejected expected 1 (cycle 3239)
                4 KB packet on VL 0 never sent under the maxima taken, unused 65 63 0 0 0 0 0 0 (cycle 7329)
   openhold     routed: next packet on VL 0 never sent, VL 0 unused 5 of its maximum 6 (cycle 5927)
                4 KB: next packet on VL 0 never sent, VL 0 unused 65 of its maximum 66 (cycle 12794)
   grantlate    packet B (VL 1 tag 0, request at cycle 3298) left at cycle 3302 on the grant of cycle 3297
   idlebeats    drained clear in 90 of 177 STATUS reads while only beats without sop arrived (cycle 6148)
   bytelen      packet 0 xbar_tx_bad 0, expected 1 (cycle 3173)

All five pass on the mended RTL, in the partition's coverage and mutant
runs. For the snapshots, the crossings check of a partition build of
``f5bb50e``, with the snapshots listed as ``qualified`` instead of taken on
their reason, fails::

   fail qualified/u_ring.snapshot*: u_ring.ring_out_data[10] takes u_ring.snapshot with no select,
   enable or clock gate that follows from a listed synchroniser out of clk

and the same check passes on a partition build of ``396c068``
(``--only crossings,structure,equiv``, 6 of 6 crossings items).

Testbench changes that follow the mends
---------------------------------------

* Every configuration whose maxima added up to 128 blocks now adds up to 127.
  Lowering maxima first spends the credit above them while the port is
  disabled, since the apply would be refused otherwise.
* With maxima of 127 blocks, two-block packets fill 126 blocks and 63 of the
  64 descriptors, so the descriptor-store runs (``descfull``, ``desccut``)
  expect that. No traffic can now fill the descriptor store, which therefore
  is no longer tested full.
* The model marks a packet bad on the byte length, and the cluster's
  empty-unit tails expect the even counts, which no PktLen gives, to be
  marked bad.
* The model's test for a quiet port let a drain end while a 131-beat packet
  was still leaving, in the compiled testbench. It now tests the packet being
  sent first.

Constraints and flow
--------------------

* **Scan enable.** Shift mode now holds only ``test_mode`` (at 1), and
  ``scan_en`` is timed as data with its 6.0 ns input delay on both clocks.
  The partition's timing views are written without the layout mode's setup
  false path from ``scan_en``, which had dropped every ``scan_en`` arc from
  them. On the layouts of ``f5bb50e``, with the new constraints (``--only
  slack,electrical`` at each level, and ``make check-flat-timing`` in shift),
  the worst ``scan_en`` paths were:

  .. list-table::
     :header-rows: 1

     * - endpoints
       - setup at SS
       - hold at FF
     * - partition, clk scan flops and clock gates
       - +2,395.0 ps
       - +48.9 ps
     * - partition, ring_clk chain
       - +2,510.6 ps
       - +107.5 ps
     * - cluster, top scan flops
       - +299.0 ps
       - +16.7 ps
     * - cluster, partition pins through the views
       - +639.4 ps
       - +123.8 ps

  The top's enable is a chain of 34 cells (about 3.0 ns at SS), not a tree.
* **Hand-off SDC.** Each hand-off SDC is now written from the sign-off run's
  effective SDC of its mode and corner (``scripts/handoff_sdc.tcl``), in ps,
  with propagated clocks and each budget against the reference pin that the
  sign-off chose. It sources nothing and calls no procedure. There are six a
  level (func and shift at SS, TT and FF), and the manifest lists each with
  its source. ``make check-handoff-sdc`` loads each with the hand-off netlist
  and SPEF in a plain timer and times the worst port path of every bus again:
  all 12 views of the layouts of ``f5bb50e`` matched the sign-off within
  0.01 ps. ``make check-handoff-sdc-fails`` sees it fail on a view with a
  ``source`` line and on one without its reference pins (81 of 83 paths
  moved, by up to 288.8 ps).
* **SLVT share of the final netlists.** ``make check-vt-final`` counts each
  level's netlist as its sign-off run exported it, and the whole design with
  eight copies of the partition, against 35% of cells. ``make signoff`` runs
  it. ``check-vt-final-fails`` sees a limit of 0.1% broken.
* **Partition hold.** The record :doc:`ipp_port_hold_eco` gives the cause of
  the partition's hold miss at the trie banks (a slew repair after hold
  repair at global route) and its fix, and the new ECO stage on the routed
  partition.

Whole runs
----------

Both levels were built on an empty build folder in a clean clone, first with
``make signoff`` on ``c4eed11`` (``SIGNOFF_CORES_ipp_port=6``,
``LAYOUT_CORES=8``). The partition passed there. The cluster's layout on that
commit missed setup in shift mode (below), so its constraints were changed,
and on ``7769e97`` the cluster was laid out again and both levels were signed
off again, the partition first, as ``make signoff`` orders them. ``7769e97``
also moves one register block of ``ipp_rx`` below the declaration that it
reads, which the proofs' SystemVerilog reader required. The partition's
netlist and routed DEF are byte-identical on both commits (the layout ran
again, with 12 threads, because the thread count is among its inputs).

Partition, ``signoff run signoff/ipp_port.toml -j 12 --record`` on
``7769e97``::

   PASS  mutants      2 of 2 items passed, 955 s
   PASS  ir           2 of 2 items passed, 1008 s
   figures: bench_min_port_gbps=272.1 bench_max_lookup_cycles=32 synth_cells=48734 ... power_mw=121.86
            period_ns=0.941 setup_slack_ns=0.050721 hold_slack_ns=0.008426
   SIGNOFF PASS ipp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run on ``c4eed11`` gave the same verdict and figures.
Setup is +50.7 ps at SS and hold +8.4 ps at FF. The global-route step's hold
check after its slew repair left nothing for the ECO stage, which found no
endpoint under its floor and no router marker in either mode. IR drop is
0.83% on each rail, the utilization 55.3%, and port-register skew 10.2 ps on
``clk`` at SS. The mutant survivors are 3, 11, 92 and 105 (below).

Cluster constraints in shift mode
---------------------------------

With ``scan_en`` timed in shift, the cluster's first layout on ``c4eed11``
missed setup at SS in shift by 31.6 ps on 81 top registers (``signoff run
signoff/ipp_cluster.toml --only slack``)::

   fail setup/shift/SS: -0.03164 ns (at least 0), scan_en to g_port[3].u_mac_rx_pin.out_data[51]$_DFF_P_/SE;
   81 of 34226 endpoints miss, by 1.901 ns in all

The path started from the delay on ``ring_clk`` that ``scan_en`` carries in
shift for the ring chain's flops, and ended at ``clk`` registers under the
crossing bound of one shift period, which the 6 ns delay and the enable's
path across the top do not fit in. Those registers' enable pins are timed
from the delay on ``clk``. A setup false path on the crossing (``7769e97``)
met timing (the worst ``scan_en`` path at +181.6 ps at SS, 45 of 45 slack
items) but took the crossing's bound away, and the constrained check of the
cluster's whole run on ``7769e97`` failed::

   fail crossings/shift: ring_clk to clk: no bound on the paths to
   g_lane[0].u_gnt_fanout.even_slot$_SDFF_PP0_/SE, g_lane[0].u_gnt_fanout.odd_slot$_SDFF_PP0_/SE and 10173 more

That run was stopped there. The crossing now keeps a bound of two shift
periods (``88996e0``), and the cluster's whole run was made again on the
cluster's layout of ``7769e97``. The new line is read in shift mode only,
and the layout reads the constraints in its own mode, where it does not
apply. ``make`` on ``88996e0`` lays the cluster out again, because the
constraints' content is among the layout's inputs, and that layout's routed
DEF is byte-identical to the one signed off (section Whole runs). The enable itself still
runs through a chain of 40 buffers and delay cells of about 3.4 ns at SS to
the far end of the top, because the layout repairs only hold from
``scan_en``.

Misses and weaknesses
---------------------

* Mutant survivors of the partition: 3 (a booking count's bit 0 inverted in a
  compare against 3, which no 5-bit count changes, so it cannot be caught),
  11 (a clock gate's clock inverted in the descriptor store), 92 (a bank's
  read enable stuck at 1) and 105 (one position of the entry window booked by
  every arrival with that wait, which only lengthens later waits within the
  cap). 11, 92 and 105 need a better test.
* The descriptor store can no longer be filled by traffic, since maxima of
  127 blocks admit at most 63 two-block packets. Its full state is reached by
  no run.
* While a packet is open, its VL can be raised one block over its maximum
  for a few cycles after the packet ends. Nothing in the testbench counts how
  often, and the model allows that block for ``credit_lag`` cycles.
* The bound for a beat held back by underrun is derived from the RTL only
  (interface specification, section Scheduler interface); the 7 cycles for an
  ``eop`` beat were not measured.
* The partition's timing views are written in functional mode, with
  ``scan_en`` held at 0, so they carry no arc from it, and the cluster's
  sign-off does not time ``scan_en`` into the partitions. Flat timing does:
  +52.5 ps of setup at SS (``u_port6``) and +178.3 ps of hold at FF in
  shift.
* The hand-off of this build failed its manifest check (above), so the
  views handed off are still those of the third closure round.
* The lookup proof ``bound`` stays undecided and the fixpoint search does not
  close on the real ring (record Fifth closure round); the written proof of
  the wait bound stands in.

Cluster, ``signoff run signoff/ipp_cluster.toml -j 14 --record`` on
``88996e0``::

   PASS  slack        45 of 45 items passed, 223 s
   PASS  mutants      2 of 2 items passed, 1281 s
   PASS  constrained  19 of 19 items passed, 1692 s
   PASS  ir           2 of 2 items passed, 1816 s
   PASS  drc          3 of 3 items passed, 3491 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_min_port_gbps=272.1 synth_cells=20994 ... power_mw=1008.5 period_ns=0.941
            setup_slack_ns=0.005654 hold_slack_ns=0.011255
   SIGNOFF PASS ipp_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +5.7 ps at SS and hold +11.3 ps at FF. IR drop is 1.82% on VDD and
1.70% on VSS, port-register skew 23.3 ps on ``clk`` at SS, and the workload
draws 1,008.5 mW at TT. DRC judged no marker on 893 of the 4,462 windows. The
mutant survivors are 2, 11, 14, 18 and 93, as in the fifth closure round.

The project's own checks on that build, run as ``make signoff`` runs them
after the two whole runs:

.. code-block:: text

   FLAT TIMING PASS: worst setup 0.006 ns (func SS), worst hold 0.007 ns (func FF)
   M6 BANDS PASS: every M6 wire over 8 partitions lies in the top's bands (603594 M6 pieces and vias read)
   SCAN SHIFT PASS: 9 chains shift through exactly their length
   SCAN SHIFT PASS: 81 chains of 110424 flops shift through exactly their length in 1668 cycles
   BUS LATENCY PASS: 40 port buses at 2 cycles (expected 2, limit 4)
   RESET X PASS: 3 of 3 runs (port RTL, cluster RTL, port netlist)
   SLVT share 9.4% is within 35% in build/signoff/ipp_cluster/layout/final.v
   SLVT share 2.6% is within 35% in build/signoff/ipp_port/layout/final.v
   SLVT share 3.3% is within 35% in whole design

Flat timing ran after the cluster's whole run on ``88996e0``. The other
checks ran on the same layouts, beside the cluster's stopped run on
``7769e97``.

``make handoff`` on ``88996e0`` then laid both levels out again, because the
thread count and, for the cluster, the constraints had changed since their
layouts were made. Both routed DEFs came out byte-identical to the ones the
whole runs read, which shows that the cluster's layout on ``88996e0`` equals
the one signed off. The GDS files were written again, and the manifest check
failed on them::

   handoff_manifest: ipp_port/ipp_port.gds: source differs from the input of ipp_port, ipp_cluster
   handoff_manifest: ipp_cluster/ipp_cluster.gds: source differs from the input of ipp_cluster
   HANDOFF FAIL: 30 views, 1117.0 MB, manifest build/handoff/manifest.tsv

Whether the new GDS files differ only in the dates that they carry was not
checked. ``make check-handoff-sdc`` on these views passed, with all 12 SDC
views within 0.5 ps of the sign-off on every port path (largest gap
0.00 ps).

CI
--

``.ci/run`` on a clean clone of ``88996e0`` with an empty home folder passed
in 1,144 s, beside the cluster's whole run. On ``7769e97`` it passed in 941 s,
beside the partition's. On ``afe2e92`` it had failed in the spacing proof,
whose SystemVerilog reader refused ``write_go`` used ahead of its declaration
in ``ipp_rx``, which ``7769e97`` mends.
