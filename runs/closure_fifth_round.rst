Fifth closure round
===================

The lookup cap of 41 cycles was missed in the fourth closure round: a sequence
of 180 lookups from reset, three or more cycles apart, made one lookup wait 15
cycles for its ring slot, and its request came 42 cycles after its first beat.
This round changes the lookup unit's entry window so that the wait has a bound
that can be shown, shows it, and runs both levels' sign-off on the new RTL.

Cause
-----

The old window chose, in each cycle, the oldest waiting lookup whose start
bank had a free slot, with one entry a cycle. A younger lookup of another
class could therefore take a slot that would have reached the older lookup's
start bank free. In the fourth round's witness, entries at cycles 535, 537, 538
and 541 took the slots that the lookup waiting from cycle 528 needed at 539 to
542. No bound on the wait could be proved for that rule: the exhaustive search
did not close, and the beam search kept finding longer waits as it grew.

Fix
---

Each lookup now books its slot in the cycle it arrives, in arrival order
(``af24d72``, ``rtl/ipp_lookup_window.sv``). The window keeps, for each ring
position, the cycles until the slot there may be entered again, moving with the
slot. A lookup tries the waits 0 to 8 and books the first slot that is free for
its whole hold of 18 cycles. Bookings are never taken back, so only older
lookups can delay a lookup. Lookups booked for the same cycle enter at their
own banks together, so each bank has its own entry bus and the reorder stage
takes the exits of all eight banks. The 8-entry window with its compaction
network became three waiting places.

The design note (plan, section Lookup latency) gives the proof that no lookup
waits more than 8 cycles when lookups are at least three cycles apart: the nine
waits fall on nine different slots, and at most eight older lookups can still
hold a slot. The result then leaves within 27 cycles of ``lookup_valid``
(was 34 at the wait of 15), and the request within 35 cycles of the first beat.

.. list-table::
   :header-rows: 1

   * - figure
     - before (fourth round)
     - after
     - run
   * - worst ring wait
     - 15 reached, no bound
     - at most 8, proved
     - written proof; ``bound`` proof below
   * - request after first beat, run ``ringwait``
     - 42 (``LOOKUP CAP FAIL``)
     - 35 (``LOOKUP CAP PASS``)
     - ``make check-lookup-cap-witness`` on ``af24d72``
   * - longest lookup in the partition's bench
     - 35
     - 35
     - bench figure ``bench_max_lookup_cycles`` in the whole run below
   * - partition cells after synthesis
     - 48,657
     - 48,676
     - synthesis in the whole run below

Checks of the new rule
----------------------

The ring's cycle model (``tests/lookup_ring_model.sv``, a table of bookings
written from the rule, not from the RTL) and the model script were brought to
the new rule, and the committed cases regenerated with their arrivals kept.
``make check-ring-model`` passes, and on every case each lookup enters at the
model's cycle and bank on the RTL:

.. list-table::
   :header-rows: 1

   * - case
     - lookups
     - worst wait
   * - ``ring_witness``
     - 43
     - 7
   * - ``ring_random``
     - 600
     - 6
   * - ``ring_full``
     - 2,000
     - 7
   * - ``ring_pattern``
     - 400
     - 5
   * - ``ring_wait15`` (the old window's wait of 15)
     - 180
     - 8

* ``make check-ring-bound`` passes in about 46 s: its beam searches reach a
  wait of 8 and no more (exhaustive only to 14 cycles from reset).
  ``check-ring-bound-fails`` sees budget 7 broken by that wait of 8, and
  ``check-ring-model-fails`` sees a case with one entry a cycle late found off
  the model.
* The fixpoint search (``scripts/lookup_ring_fixpoint.cc``) now searches the
  booking counts breadth first. It closes on rings of 5, 6 and 7 positions
  (5,657, 150,774 and 4,786,568 states, worst waits 4, 5 and 6, each the
  rule's limit of positions less one). On the real ring of 9 positions it
  stopped at cycle 37 with 380 million states after 1,500 s and a worst wait
  of 7 so far, so ``make check-ring-fixpoint`` fails and stays out of CI. Its
  beam search reaches a wait of 8 on the real ring in 4 s. The old window's
  beam search and ``make ring-wait15-case`` were removed with that window.
* The lookup proofs' task ``match`` tied the old window to its model and is
  gone. Task ``bound`` checks the lookup unit's own assertions (a booking and
  a waiting place always found, one entry per bank, no entry into a held
  slot, no lost or aliased result in the reorder stage) for any lookups three
  or more cycles apart. By property-directed reachability it was undecided
  after 30 minutes, so it counts as a failure, and ``make
  check-lookup-proofs`` fails. Task ``reach`` runs the same harness by bounded
  search over 24 cycles from reset. The fault check now breaks the fit test
  (``busy_for <= d + 2``), which task ``reach`` finds, and the receive
  path's fault is found by ``spacing`` as before. Both run in 28 s.

Whole run
---------

``make signoff SIGNOFF_CORES_ipp_port=6 SIGNOFF_CORES_ipp_cluster=12
SIGNOFF_FLAGS=--record`` ran on a clean clone of ``af24d72`` with an empty
build, from 15:29. The partition's layout and sign-off ended at 16:00.

``ipp_port``: **SIGNOFF FAIL**, 25 checks passed, 2 failed::

   FAIL  slack        43 of 45 items passed
     fail hold/func/FF: -0.010403 ns (at least 0), u_tw.trie_wr_data[33]$_DFFE_PP_/QN
       to u_lookup.g_bank[5].u_stage.u_bank.u_macro/wd_in[33]; 2 of 28193 endpoints miss
   FAIL  routing      5 of 6 items passed
     fail rules/Lef58CutSpacingTable/V5: 1 in build/signoff/ipp_port/routing/violations.txt:
       _017107_ at 84.348 28.272 um
   PASS  mutants      2 of 2 items passed
     survivor 3 (all): rtl/ipp_lookup_window.sv:56: bit 0 of 'busy_for[...]' inverted
     survivor 11 (all), survivor 92 (control)

* Setup passes with +53.8 ps (third round +67.4 ps). Hold misses by 10.4 ps
  at FF on two write-data pins of trie bank 5. The path is a trie write data
  register driving six banks through one inverter, and the bank's clock comes
  35 ps later than the register's, through the bank's own clock buffer. Hold
  repair in the layout left these two pins short. A scripted hold ECO on the
  routed database is the fix. The partition has no ECO stage yet.
* One cut-spacing violation on V5, on net ``_017107_``. An incremental
  detailed route of that net in the same ECO stage is the fix.
* Mutants: 28 of 30 and 19 of 20, against 26 of 30 and 14 of 20. Survivor 3
  is new: with bit 0 of the booking count inverted, a count of 3 reads as 2,
  so a lookup can be booked into a slot that is still held. The partition's
  bench never congests the ring enough to meet it.
  Survivor 3 cannot be caught. The drawn mutant inverts bit 0 on the one
  compare of position 7 with a wait of 2, against 3, and for every 5-bit
  count inverting bit 0 leaves the result of that compare unchanged. The
  testbench's run ``ringwait`` was made to build without its probe and added
  to the runs that count for mutants. It fails on an RTL copy that inverts bit
  0 in every compare (53 cycles to a request, results lost, 240 errors) and
  passes on the RTL. ``--only lock,design,bench,mutants`` on it passes with
  the same survivors 3, 11 and 92, in 6 min 51 s.
* Lookup latency in the bench: 35 cycles at most, cap 41. Throughput 272.1
  Gb/s on the port. Power 121.98 mW.

``ipp_cluster``: **SIGNOFF FAIL**, 26 checks passed, 2 failed. The cluster's
sign-off ended at 17:06::

   FAIL  slack        43 of 45 items passed
     fail hold/func/FF: -0.000687 ns (at least 0), g_port[5].u_mac_cred_pin.out_data[1]$_DFF_P_/QN
       to g_port[0].u_mac_rx_pin.out_data[258]$_DFF_P_/SI; 1 of 23838 endpoints miss
   FAIL  levels       0 of 1 items passed
     fail ipp_port: build/signoff/ipp_port/report.json says FAIL
   PASS  drc          3 of 3 items passed, 3943 s
   PASS  ir           2 of 2 items passed

* Setup +32.4 ps (third round +2.0 ps). Hold misses by 0.7 ps at FF on one
  scan input between port registers, which the cluster's ECO stage can mend.
* Levels fails because the partition's run failed.
* IR drop 1.82% on VDD and 1.70% on VSS against 2%. DRC on 893 of 4,462
  windows with no judged marker. Power 1,008.8 mW.
* Mutants pass. The survivors are 2 and 18 as before, 14 (a reset
  synchronizer's test term), 93 in control logic, and 11, new: a stored
  result's hit bit stuck at 1 in the reorder stage. The cluster bench never
  has a lookup miss that leaves the ring behind a younger one, and a test for
  it is still to be written.

The own checks after the sign-off ran:

* Flat timing fails: setup +32 ps at func SS, hold -10 ps at func FF, the
  partition's trie write-data miss seen across both levels.
* M6 bands pass (579,122 pieces and vias read).
* Scan shift passes through the partition's 9 chains and the cluster's 81
  chains of 110,168 flops.
* Bus latency passes, 40 port buses at 2 cycles.
* The four-state reset passes in 3 of 3 runs.

 The command ended with status 2, because both sign-offs failed.

CI
--

``.ci/run`` on a clean clone of ``630bc9c`` with an empty home folder, alone
on the machine, passed in 891 s (14 min 51 s).

Open
----

* The partition's hold miss (-10.4 ps, 2 endpoints) and V5 violation, and the
  cluster's results above, need an ECO stage and a second whole run, which
  did not fit in this round. The design is not signed off on the new RTL.
* The integration notes give the third closure round's build, whose RTL had
  the old window. Its views do not match the new RTL.
* The pictures ``runs/ipp_port_placed.png`` and ``runs/ipp_cluster_routed.png``
  are of this round's build, made with ``make image-ipp_port image-ipp_cluster``
  on it. ``runs/ipp_port_routed.png`` is still of an earlier build.
