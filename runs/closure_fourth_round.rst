Fourth closure round
====================

The third closure round signed off both levels and left the lookup bound
unproved. Its last testbench change, run ``mtu`` with MTU codes 0, 6 and 7 and
the drained bit (``e0edf36``), came after the whole run, and its effect on the
cluster's mutant check was not measured. This round measured it, found the
cluster's mutant check broken by it and mended the testbench, and wrote the
integration notes again from the signed-off build. On the lookup bound it
proved that the RTL follows the ring's cycle model, and then found that the
model, and so the RTL, lets a lookup wait 15 cycles from reset, one more than
the 41-cycle cap allows. The RTL is not changed yet.

No RTL, constraint or layout setting changed, so neither level was laid out or
signed off whole again.

Cluster testbench and mutants
-----------------------------

``signoff run signoff/ipp_cluster.toml --only lock,design,bench,mutants -j 6``
on ``21fe67f``, with the RTL of the signed-off build, passed its bench check
(eight runs) and then stopped its mutant check::

   ERROR mutants      0 of 1 items passed, 1058 s
   run test=mtu,verilator+quiet of ipp_cluster_tb passed once and then did not

The mutant check runs each run again under a CPU limit of 10 s, and the longer
run ``mtu`` needed 8.8 s alone in that build; the eight runs needed 48.6 s
together, against the 40 s that the sign-off asks of them. So the main line
after ``e0edf36`` did not pass the cluster's sign-off.

``e1c3786`` shortens the runs without dropping a check or a directed case:
table beats are written while the last one is still being sent, the settings
registers are written in the ring's idle gaps, counters are read in one batch,
and the workload and lanes runs send fewer packets (the workload still
measures 272.1 Gb/s on every port). CPU seconds in the mutant check's build,
measured back to back, four runs at a time:

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - CPU s before
     - CPU s after
   * - workload
     - 17,188
     - 10,203
     - 5.93
     - 3.27
   * - latency
     - 11,910
     - 8,267
     - 3.49
     - 2.59
   * - lanes
     - 13,316
     - 8,921
     - 3.97
     - 2.84
   * - ring
     - 20,853
     - 13,795
     - 5.87
     - 4.09
   * - resets
     - 15,324
     - 9,829
     - 4.49
     - 2.97
   * - errors
     - 14,471
     - 10,827
     - 4.24
     - 3.35
   * - mtu
     - 25,829
     - 14,322
     - 7.37
     - 4.31
   * - linkcut
     - 12,509
     - 8,861
     - 3.73
     - 2.65
   * - all
     - 131,400
     - 85,025
     - 39.09
     - 26.07

On ``e1c3786``, ``--only lock,design,bench,mutants -j 1`` passed design,
bench and mutants: **26 of 30** caught over all modules (survivors 0, 2, 13
and 19, as before) and **19 of 20** in control logic (only 93 survives).
Against the third round's whole run, mutant 92 (the drained bit) went from
survived to caught, by run ``mtu``, and 109 from caught as hung to caught by a
failing run; every other verdict and run is the same. ``--only
lock,design,coverage -j 4`` on the same commit gave 100% of lines (1,228) and
100% of branches (525).

Mutant 2 holds bit 0 of ``cfg_mtu`` at 1 in the comparison of the arm
``3'd0, 3'd1`` of the MTU decode. Code 0 then compares as code 1, which the
same arm takes, so the mutant reads every code as the RTL does, and no run
can catch it. It stays listed with that reason.

Lookup bound
------------

**A wait of 15 cycles is reachable.** ``make check-ring-congestion`` runs a
beam search of the model (``scripts/lookup_ring_beam.cc``) that keeps the
100,000 most congested states each cycle: the sum of the waiting lookups'
ages, the slots taken and three times the lookups waiting. In 72 s it
stopped::

   cycle 98: wait 14
   cycle 543: wait 15
   RING BEAM FAIL: a lookup waits past the budget in cycle 543 after 180 arrivals from reset (budget 14)

The arrivals, all at least three cycles apart, are case ``ring_wait15`` of
the lookup unit's testbench (``tests/cases/ring_wait15.txt``, written by the
model with ``make ring-wait15-case``). The lookup of class 2 arriving at cycle
528 enters the ring at cycle 544, and its result leaves at cycle 562, 34
cycles after its ``lookup_valid``. On the RTL::

   RING MODEL PASS: 180 lookups of tests/cases/ring_wait15.txt enter and leave at the model's cycles (worst wait 15)

and the fixpoint search's rules give the same cycles (``0 enter in another
cycle than the case gives``). With the other steps of the plan's latency
table, that packet's request comes 41 or 42 cycles after its first beat,
depending on the request slot, against the cap of 41.

Scratch runs of the same search with other scorings, keeping the states
with the oldest lookup as the model's own beam search does (100,000 and
300,000 states) or a mix of both, had found 14 cycles and not 15 when they
were stopped after about four minutes. Scratch runs of the same search looking
for a wait of 16 found none: 100,000 states over 4,000 cycles (seed 7) ended
with a worst wait of 15, and 200,000 states over 3,000 cycles (seed 11) with
14. So 15 is the worst found, not a bound.

At the partition's pins, run ``ringwait`` of the partition testbench (``make
check-lookup-cap-witness``) sends the 180 arrivals as packets of three or four
beats, with every key routed, grants always free and a probe that checks each
``lookup_valid`` and ``result_valid`` against the sequence. It plays the
sequence twice, shifted by one cycle against the request slot. At seeds 1, 2
and 3::

   ERROR ipp_port: packet 175 VL 7: 42 cycles from first beat to request, cap 41, with a request of its VL free and no backlog
   RINGWAIT round 0: longest 42 cycles from first beat to request, lookup 176 at +528, cap 41
   RINGWAIT round 1: longest 41 cycles from first beat to request, lookup 176 at +528, cap 41
   LOOKUP CAP FAIL: longest 42 cycles from first beat to request over both request slot phases, cap 41, 1 errors

So the cap is missed by one cycle in one phase of the request slot and met
exactly in the other. With the class of the lookup at +528 changed to 6
(``LOOKUP_CAP_OPTIONS=+wait_class=6``), where the model's longest wait is 10,
both rounds stay at 37 cycles and the run passes. The run is not in the
sign-off's benches.

The bound has three steps: the receive path sends lookups at least three
cycles apart, the lookup unit chooses as the ring's cycle model does, and the
model never makes a lookup wait more than 14 cycles. ``make
check-lookup-proofs`` proves the first two by exhaustive search over every
state reachable from reset (plan, section Lookup latency):

.. list-table::
   :header-rows: 1

   * - proof
     - method
     - result
   * - ``spacing``: the receive path's three assertions, for any MAC input
     - property-directed reachability
     - PASS, under a second
   * - ``match``: same choice and same window as the model, for any arrivals
     - induction over 24 cycles
     - PASS, 8 min 33 s beside other runs

``make check-lookup-proofs-fails`` sees both fail on copies of the RTL with a
known fault: ``match`` at step 4 on a window that lets an arrival go before an
older lookup it could choose (and so loses the arrival), and ``spacing`` at
step 8 on a receive path without the drop of a packet that cuts another after
two beats.

The third step, that the model never makes a lookup wait more than 14
cycles, is false, as above. Before the congestion search found that, two
attempts were made on it:

* The fixpoint search (``make check-ring-fixpoint``) now runs on several
  threads (``--threads``), with the same states, worst waits and witnesses as
  one thread on holds of 9 to 12 cycles and three times as fast on 10 threads
  at 13. On the real ring with 12 threads and 36,000 MB it reached cycle 40
  after 9 minutes (142 million nodes) and cycle 50 after 34 minutes (315
  million nodes, 362 million new states in those ten cycles). Its limit of 590
  million nodes would have come before cycle 60, and it was stopped.
* Induction over 8 to 36 cycles on the model with each lookup's age, with
  invariants that states reachable from reset meet (lookups in flight at least
  three cycles apart, the window in arrival order, every choice of the last 17
  cycles consistent with the slots taken before it, over a 34-cycle history).
  Over 8 cycles it failed on a state whose history was a run of lookups that
  each waited 12 to 14 cycles; the deeper ones had not ended when the
  congestion search found such a run from reset, and were stopped. A direct
  property-directed reachability run on the lookup unit's RTL with a followed
  lookup had not converged after 40 minutes either.

Integration notes
-----------------

The integration notes now give the figures of the third round's signed-off
build, each with its run, in place of release 1.0's. Two figures that those
runs do not give keep their release 1.0 run by name.

Still open
----------

* The lookup cap of 41 cycles is missed by one cycle in the case above. The
  RTL needs a change that bounds the ring's wait, and a proof of the new bound;
  the layouts and both whole runs then follow.
* CI (``.ci/run`` on a clean clone of ``a4cf735`` with an empty home folder)
  passed in 24 minutes 10 seconds, with two single-thread searches running
  beside it.
* Neither level's whole run was repeated on the shortened testbench. Its bench,
  coverage and mutant checks passed alone; the layouts and the rest of the
  checks do not read the testbench.
