Held packet cut
===============

Egress now cuts a packet that waits 1,024 cycles for its next beat while a
grant waits behind it (``a21b75d``). Both levels were laid out again, signed
off and handed off on one build of ``66fa46b``.

Fault and mend
--------------

A packet that the link leaves open ends only at the link's next ``sop``.
Egress takes granted packets in grant order and gave up the current packet
only at its tail or at its requested length, so every packet granted behind
an open one kept its blocks. Their VLs' credit could not come back under
either credit rule, and when the link partner's next packet needed that
credit nothing could end the open packet. In the failing case VL 0 (maximum
6) held a 6-block packet granted behind a VL 1 packet left open after three
beats, VL 0 had one credit, and the partner's next packet needed six.

The credit rules cannot break that wait for every set of maxima. With maxima
of 120 blocks the buffer may have no room for the partner's next packet while
the packets behind the open one stay, so those packets must leave first, and
the open packet must end on ``xbar_tx_`` before its receive side knows its
end. Egress therefore counts the cycles in which it waits for a beat while
the next job waits beside it, and in the 1,024th sends the beat it waits on
as the last, marked bad and whole, without freeing its block. That block goes
to the drop walker, which frees the rest as it comes. The beat is in the
buffer, since the receive side publishes its predecessor as not the tail only
once it has arrived. The drop walker already parks a cut walk that meets a
block still arriving, and every other unit takes packets in arrival order, so
no other unit holds an older packet behind an open one. The interface
specification (section Scheduler interface) states the cut and when the held
beat leaves, and the plan (section Egress) gives the reason.

The partition run ``heldcut`` plays the case with the open packet cut after
3, 4, 5 and 6 beats and the same case with VL 0's maximum at 3, then a legal
packet that pauses inside for 1,020 cycles (not cut), for 1,324 cycles with a
grant behind it (cut, its rest freed later) and for 1,324 cycles with no grant
behind it (not cut). On the RTL before the mend (``eb81f94``) with the new
testbench, in the simulator:

.. code-block:: text

   packet 1 VL 1 not cut by cycle 4247: beat 2 held since beat 1 left at 3211,
     packet 0 granted at 3216 waits, cut due 4244
   heldcut VL 0 at 3: next packet on VL 0 not sent within 3000 cycles of the grant
     behind, VL 0 unused 2, 2 beats of the open packet sent (cycle 6216)
   RUN heldcut seed 1: 29171 cycles, 15 packets delivered, 42 errors

The run sends a VL 15 packet after each hang to end the open packet, so the
later cases still run and fail the same way. On the mended RTL the run
passes, with the held beat 1,028 cycles after the waiting grant in the main
cases and 1,024 cycles after the previous beat in the long pause. Its checks
were each seen to fail on a bad RTL in a scratch copy: the limit at 512 or
2,048 cycles, a cut three cycles late, the cut beat not marked bad, the odd
held block handed on as the next block, the cut block freed by egress, a cut
with no grant waiting, the bad flag carried into the next packet, the held
beat not sent, a wider open-packet allowance in the credit unit, and a packet
ended by a ``sop`` not marked bad at the receive side. The model predicts the
cut in every run of both testbenches.

Layout findings
---------------

Two scripts of the layout failed on the new netlists and were mended ahead of
the release build:

* The partition's placement check failed at global placement::

     Placement check: 38 clock gates have SE on CKINVDCx16_ASAP7_75t_R, not scan_en, such as clockgate$_10

  Synthesis buffered the test enable of 38 clock gates through pairs of clock
  inverters, which the check took for a foreign driver. It counts ``CKINV``
  cells as inverters now (``2fb19a6``), as the scan enable tree already did,
  so an odd count still fails.
* The cluster's electrical check (``--only`` run on the first cluster layout)
  failed on slew::

     fail slew/func/SS: 4 pins over; worst u_rst_ring/rebuffer4862/A 1.413 ns (at most 0.32), u_port3/test_mode 1.397 ns (at most 0.31)

  The layout holds ``test_mode`` at 0, so repair never saw a transition on
  its wires, and a single buffer at the west edge drove 700 um to partition
  3. The ECO stage's resize to ``BUFx6f`` could not mend a wire that long.
  ``test_mode`` now takes the planned reset tree (``96fcaee``), and on the
  next layout the ECO stage found no pin over the slew limit.

Release build
-------------

The build of ``66fa46b`` was made in a clean clone from an empty build
folder. Synthesis and both layouts were made first (``make
build/ipp_cluster/pnr/done``, 8 threads), the cluster's layout again after
``96fcaee``, and the testbench commits then came in by a fast-forward, which
changes no input of the layout. One ``make signoff SIGNOFF_CORES_ipp_port=7
SIGNOFF_CORES_ipp_cluster=14 SIGNOFF_FLAGS=--record`` then made no layout
again and ran the partition's whole run (50 minutes), the cluster's (1 hour
44 minutes) and the own checks. ``make handoff`` and ``make
check-handoff-sdc`` followed in the same clone with no file or setting
changed.

The partition's ECO stage found nothing to change in either mode (hold +7.9
ps at FF, setup +43.7 ps at SS in the stage's own timing). The cluster's gave
19 outputs of ``xbar_tx_`` under its 10 ps hold target at FF (worst
``xbar_tx_par[16]`` at -5.3 ps) a delay cell each, and found no pin over the
slew limit with ``test_mode`` free.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition whole run
     - SIGNOFF PASS, 28 checks: setup +58.1 ps at SS, hold +7.9 ps at FF,
       shift setup +2,771.7 ps at SS, port skew 15.3 ps on ``clk`` at SS,
       power 122.4 mW (workload, TT), IR drop 0.83%, lines and branches
       100%, mutants 28 of 30 and 18 of 20, DRC with no judged marker on 97
       of 483 windows, 48,199 cells in synthesis
   * - cluster whole run
     - SIGNOFF PASS, 29 checks: setup +11.4 ps at SS (``sched_gnt_tag[21]``
       into lane 3's station), hold +3.2 ps at FF, shift setup +1,612.7 ps
       at SS, port skew 20.1 ps on ``clk`` at SS, power 1,012.1 mW
       (workload, TT), IR drop 1.83% on VDD and 1.71% on VSS, lines 99.8%
       and branches 99.8%, mutants 26 of 30 and 18 of 20, DRC with no judged
       marker on 893 of 4,462 windows, levels against the partition's report
   * - flat timing (``make check-flat-timing``)
     - PASS: setup +11 ps (func SS), +1,468 ps (shift SS), hold +2 ps at FF
       in both modes
   * - M6 bands, scan shift, bus latency, reset
     - PASS: 579,689 M6 pieces and vias read; 9 and 81 chains shift through
       exactly their length; 40 port buses at 2 cycles; 3 of 3 reset runs
   * - SLVT share (``make check-vt-final``)
     - 2.6% (partition), 9.4% (cluster's own cells), 3.3% (whole design)
   * - ``make handoff``
     - HANDOFF PASS: 30 views, 1,104.2 MB; the cluster's GDS holds 8 copies
       of the partition, whose 280 cells match the partition's own GDS. No
       layout was made again.
   * - ``make check-handoff-sdc``
     - PASS: 12 SDC views, every port path within 0.5 ps of the sign-off
       (largest gap 0.00 ps)

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - build of ``07123b2``
     - build of ``66fa46b``
   * - setup at SS, partition and cluster
     - +48.1 and +26.7 ps
     - +58.1 and +11.4 ps
   * - hold at FF, partition and cluster
     - +8.9 and +5.0 ps
     - +7.9 and +3.2 ps
   * - flat timing, setup and hold
     - +24 and +5 ps
     - +11 and +2 ps
   * - cluster mutants, all and control
     - 28 of 30 and 20 of 20
     - 26 of 30 and 18 of 20
   * - power, partition and cluster
     - 122.0 and 1,009.1 mW
     - 122.4 and 1,012.1 mW

CI on ``66fa46b``, a run of ``.ci/run`` on a clean clone with an empty home
folder beside the partition's whole run, passed in 1,857 s (31 minutes).

Misses and weaknesses
---------------------

* No committed cluster run makes the cut happen, so the model's cut at the
  cluster's pins is checked by no committed run. A cluster run that was not
  committed gave all eight ports the main case with no error.
* The short pause ends 4 cycles inside the limit, so a limit of 1,021 to
  1,023 cycles would pass, and a beat published in exactly the 1,024th cycle
  is not tried.
* The model takes a held beat to be published exactly 6 cycles after the next
  beat or ``sop`` at the pins, the specification's bound, which is what the
  RTL does. A faster RTL could be misread near the cut's cycle.
* The model frees a cut block when its beats are complete, a little before
  the drop walker does, which loosens its check of credit raises there.
* The failures on the old and the bad RTL were seen in the simulator, not in
  the sign-off's bench.
* Mutant survivors of the partition: 3 (bit 0 of a booking count inverted in
  the entry window's fit compare), 11 (a clock gate's clock inverted in the
  descriptor store), 93 (a bank's read enable stuck at 1) and 106 (one
  position of the entry window booked by every arrival with that wait). Of
  the cluster: 2 (``cfg_mtu[0]`` of partition 3 stuck at 1 in its length
  limit), 11 (a store hit of the lookup reorder stage stuck at 1), 14 (the
  test-mode reset term of partition 3's lookup bank 0 stuck at 0), 18 (bit 1
  of a table-write credit count stuck at 0), and in control logic 93 (a
  bank's write-done term stuck at 1 in its enable) and 96 (the egress cut's
  wait condition with ``beat_written`` inverted). 96 lives because no
  cluster run makes the cut happen. The cluster's run did not try its
  survivors for differences that no output uses. Those that can be caught
  need a better test.
* The cluster's setup margin (+11.4 ps) and flat hold (+2 ps) are below
  those of the build of ``07123b2``, both passing.
* On the cluster's output paths the sign-off gives +46.9 ps of hold at FF
  where flat timing gives +2.3 ps (``xbar_tx_data[1442]``). 14.4 ps of the
  gap were traced to flat timing's reference arrival, the rest was not
  (integration notes, section Timing at the cluster pins).
* The other misses of record Open packets and credits stand: the descriptor
  store's full state is unreached, the lookup proof ``bound`` is undecided,
  ``vlwait``'s two checks were not seen to fail, and the partition's views
  carry no ``scan_en`` arc.
