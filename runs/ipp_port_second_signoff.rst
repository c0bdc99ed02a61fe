Second sign-off of ipp_port
===========================

This record covers the partition's whole sign-off runs on the current RTL
(``signoff run signoff/ipp_port.toml --out build/signoff/ipp_port -j 8``) and
the layout changes between them. The first run here was on the layout of the
52% outline, the last on the layout that the cluster now uses.

First run, on the 52% outline
-----------------------------

23 checks passed, among them equivalence, rtl (the layout is of the current
RTL), crossings, placement, routing, grid, power (120.7 mW), IR drop (0.83%),
DRC (0 violations) and LVS, coverage (99.2% of lines and 97.5% of branches)
and mutants (27 of 30, 18 of 20 in control logic). Setup at SS was +39.4 ps.
It failed on:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - slew at SS, func and shift
     - 18 pins over 320 ps, worst ``hold9986/Y`` at 387 ps
     - HB hold cells left driving the table-write data wires to two SRAM
       banks, because the last repair of the flow is a hold repair
   * - removal at FF, shift
     - -2.3 ps at ``u_rst_ring/meta`` from ``ring_rst_n``
     - the layout's constraints took no removal check from the resets, so
       none was repaired
   * - pending rows
     - gatesim, rtl, crossings
     - the rows no longer matched a failure and were removed

Changes
-------

* Slew is repaired after each hold repair, with the HB delay cells held, so
  the repair buffers behind them (``cts_post.tcl``, ``grt_post.tcl``). On the
  same netlist the flow's slew misses went from 19 to 0, setup at SS from
  +36.2 to +40.3 ps and hold at FF from +5.2 to +7.0 ps, with 4,501 hold cells
  against 4,342.
* A delay cell stands ahead of the set pins of both reset synchronizers
  (``reset_removal.tcl``). The layout's constraints keep the removal checks
  from the resets, but the flow's hold repair does not take removal checks,
  and a second run without the cell missed removal by 20 ps at every corner.
* The edge pins stand three tracks apart, so each 272-bit bus spans the east
  half of its edge. This was made for the cluster's routing (the cluster's
  first route record).
* The LEF abstract now closes the partition's M6 margins beside the ends of
  its supply straps, where the top had routed.

Last run
--------

The flow's final report of the last layout: setup +38.8 ps, no setup, hold,
slew, capacitance or fanout miss, and no router violation.
The whole sign-off run on it (``build/signoff/ipp_port``, 63 minutes on 6
threads) passed 24 checks:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS
     - +47.2 ps
   * - hold slack, func at FF
     - +4.6 ps
   * - clock skew, port-register skew, clock latency (SS)
     - 27.1 ps, 13.5 ps, 288 ps
   * - power, IR drop
     - 121.1 mW, 0.83% (limit 1.0%)
   * - DRC, router violations
     - 0, 0
   * - minimum port rate, worst lookup
     - 272.1 Gb/s, 35 cycles

Lines of its report::

   PASS  lvs          7 of 7 items passed, 534 s
   PASS  electrical   13 of 13 items passed, 1146 s
   PASS  slack        45 of 45 items passed, 1158 s
   OPEN  bench        15 of 16 items passed, 1948 s
   PASS  clocks       16 of 16 items passed, 2659 s
   ERROR coverage     1 of 2 items passed, 2707 s
   OPEN  mutants      0 of 1 items passed, 2751 s
   OPEN  gatesim      22 of 24 items passed, 2755 s
   PASS  ir           2 of 2 items passed, 3217 s
   PASS  drc          3 of 3 items passed, 3762 s
   SIGNOFF FAIL ipp_port (not signed off): 24 passed; failed: coverage; open: bench, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage failed only because the check needs every run to pass; its pending
row was added after the run had started. The same run wrote the main figures
to ``runs/signoff.csv``.

Not run or not judged
---------------------

The mutant and coverage checks need every run of the testbench to pass with
no mutant on. The testbench's new run ``cuts`` fails on the RTL, so neither
check judged anything in the last run, and both stand in ``signoff/pending``
with the failing run.
