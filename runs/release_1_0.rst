Release 1.0
===========

Release 1.0 is commit ``9e25746``. We cloned it into an empty folder, linked
``build`` to an empty folder, and ran::

   make signoff SIGNOFF_CORES_ipp_port=5 SIGNOFF_CORES_ipp_cluster=10 SIGNOFF_FLAGS=--record

with ``FLOW_HOME=/opt/orfs/flow``. The command synthesized both levels, laid
them out to GDS with their views, ran the partition's whole sign-off beside
the cluster's layout and sign-off, and then the project's own checks. It took
2 hours 53 minutes and ended with exit code 2, because the cluster's run
failed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - failed
   * - ``ipp_port`` whole run (``build/signoff/ipp_port``)
     - SIGNOFF PASS, 28 checks
     - none
   * - ``ipp_cluster`` whole run in ``make signoff``
     - SIGNOFF FAIL, 27 checks passed
     - mutants (25 of 30, bar 26), levels
   * - ``ipp_cluster`` whole run alone on the same build
     - stopped in its DRC at 107 of 893 windows; every check before it passed but mutants
     - mutants (25 of 30, bar 26)
   * - flat timing (``make check-flat-timing``)
     - FLAT TIMING PASS
     - none
   * - M6 bands, scan shift of both levels, bus latency, four-state reset
     - all PASS
     - none

The cluster's run in ``make signoff`` failed levels for the way the command
ran it, beside the partition's run. Its levels check found no report of the
partition's own run ("no run of its own has judged this GDS"), since that run
was still going. For the same reason its power and IR drop were judged
without the partitions' power: the top's cells alone drew 35.4 mW, and the
worst drop, 0.88% on VDD and 1.20% on VSS, lay at top cells. Its mutant check
caught 25 of 30 mutants, one under the bar of 26. The notes say that the
proofs which set aside mutants that no output can show had not finished after
15 minutes, with the machine then at 44 GB of memory and 18 GB of swap.
Mutants 13 (the reset bypass of ``test_mode`` stuck at 0) and 19 (a bit of the
table-write credit count stuck at 0) survived there, in addition to the three
survivors of the cluster's earlier runs.

``make signoff`` now runs the cluster's sign-off after the partition's, and
keeps only the cluster's layout beside the partition's run (commit
``5e6bb50``). We then ran the cluster's whole sign-off again, alone, on the
same build and commit::

   signoff run signoff/ipp_cluster.toml --out build/signoff/ipp_cluster -j 10 --record

It ran from 16:11 to 17:17, at a peak of 48.0 GB of memory in use on the
machine and 1.4 GB of swap (sampled every 20 s). Every check up to the DRC
passed but mutants, among them power, where each partition now counted with
the 122.3 mW of its own run, and the IR drop: 1.82% on VDD (12.8 mV) and
1.71% on VSS (11.9 mV) by its drop logs, against the top's share of 2.0%. The
mutant check caught 25 of 30 again, with the same five survivors, and this
time its notes say that the analysis of differences that no output uses was
not tried because the design is too large. So the shortfall is the bench's,
not the machine's, and the message of commit ``5e6bb50``, which gives the
proofs' time-out as the cause of two survivors, is wrong on that point. The
change it made stands for the levels, power and IR drop checks. We stopped
the run in its DRC, which proceeded at about 7 windows a minute, because the
DRC of the same GDS had passed in the first run and the verdict could no
longer change. Its levels check, which comes last,
was therefore not reached, and it wrote no report.

The survivors and their reasons are in ``signoff/pending``. Number 13 (the
reset bypass term ``test_mode & ~rst_n`` stuck at 0) cannot be caught, because
the synchronizer's ``held`` flop is set asynchronously whenever ``rst_n`` is
low, so the term never changes the output. Number 19 (bit 1 of a table-write
credit count stuck at 0) only delays a send while a port holds exactly two
credits. Numbers 0, 2 and 28 survived the cluster's earlier runs too. Better
tests for 0, 2, 19 and 28 are not written yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``ipp_port``
     - ``ipp_cluster``
   * - setup slack, func at SS
     - +30.2 ps
     - +18.9 ps
   * - hold slack, at FF
     - +2.2 ps
     - +6.7 ps
   * - flat timing across both levels
     - setup +18.9 ps (func, SS), hold +2 ps (func, FF)
     -
   * - port-register skew on ``clk`` at SS
     - 12.7 ps
     - 21.4 ps
   * - static IR drop, VDD and VSS
     - 0.83% and 0.83%
     - 1.82% and 1.71% (drop logs of the run alone)
   * - power in the workload at TT
     - 122.3 mW
     - 1,014 mW: 35.4 mW of the top's cells and 122.3 mW for each partition
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 25 of 30, 15 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - DRC, judged markers
     - 0 (97 of 483 windows)
     - 0 (893 of 4,462 windows)
   * - synthesized cells
     - 48,082
     - 20,994
   * - throughput in the workload
     - 272.1 Gb/s
     - 272.1 Gb/s on every port

The partition's figures equal those of its whole run in the record Second
closure round, since its inputs did not change. Flat timing read the
netlists and SPEF of the partition's run and of the cluster's first run, which
the run alone wrote again from the same layout.

The release layout
------------------

The cluster's layout differs from the closure layout in two ways. The reset
tree keeps the layers' own wire rules, and the ECO step takes delay cells off
every path under its 5 ps setup target and puts a delay cell ahead of each
output under its 3 ps hold floor (record Second closure round). On the release
layout it took 40 cells off 40 input paths and put one ahead of each of 440
``xbar_tx_`` outputs, and detailed routing ended with no violation.

The DRC windows of the cluster's whole run on the closure layout held markers
of M4.W.5 and other rules that stock blocks do not break, which we took,
without checking them against their windows, for a cause in the reset tree's
wide wires. On the release layout we read the markers of those rules in the
first 269 windows and checked one or two of each rule (M4.W.5, M5.W.5,
M6.W.5, V1.M2.EN.2, M2.A.1 and GCUT.AUX.1) against the bounds of the window
it came from. Each lay on the window's clipped edge, where a shape is cut
short. The sign-off's DRC judged none of the markers (0 violations in its
report), so the wide rule was most likely no DRC problem, although the
markers of the closure layout were not checked this way.

Hand-off views
--------------

``make handoff`` on the release build wrote 22 views, 1,081.0 MB, in 38 s,
and the GDS check found the cell ``ipp_port`` placed eight times in the
cluster's GDS, equal to the partition's own. Since the cluster's run alone
wrote no report, the manifest read the report of its first run, on the same
layout (``HANDOFF_REPORTS`` named that report). It found each level's GDS and
constraints and the partition's LEF and Liberty equal to the inputs of the
release runs, and the netlists and SPEF are those that the runs wrote.

What is open
------------

* The partition testbench's run ``desccut`` fails (pending row
  ``port:desccut``). A fix is described in the record Second closure round and
  is not in this release.
* The 41-cycle lookup cap is reached by the ring model's worst case and is not
  proved as a bound (record Second closure round, section Lookup bound).
* The cluster's mutant check (pending row ``ipp_cluster:mutants``), so the
  cluster is not signed off. No whole run of the cluster has passed levels
  since the ordering was changed.
* ``runs/signoff.csv`` holds the cluster's figures of its run in ``make
  signoff``, since the run alone was stopped before it wrote them. Its
  ``power_mw`` (35.4) is that of the top's cells alone, for the cause above,
  and the cluster's power is 1,014 mW by the run alone (table above).
* CI was run on commit ``df53d9b``, not on ``9e25746``. The two differ in the
  order of the runs in ``make signoff`` and in a comment of the reset tree
  script; CI passed in 28 minutes 42 seconds alone on the machine, and in 28
  minutes 38 seconds on ``512b25e``, after the documents of this record.
