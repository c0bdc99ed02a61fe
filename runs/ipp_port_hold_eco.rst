Partition hold ECO
==================

The fifth closure round left the partition with a hold miss of 10.4 ps at FF
on two write-data pins of trie bank 5 and one cut-spacing marker on V5. A
whole build of ``f5bb50e`` with ``make signoff`` (below: the build of
``f5bb50e``) gave the same two misses and the same marker in the partition's
run. We found why the layout's own hold repair let the path through, changed
the global-route step, and added an ECO stage on the routed database. This
record also gives the SLVT share of the final netlists.

Cause
-----

The path runs from ``u_tw.trie_wr_data[33]`` (SDFHx1, QN) through the
inverter ``_054004_``, which drives the write-data pins of six banks, into
``g_bank[5]``. That bank's clock arrives through ``clkbuf_sram_3`` 35 ps after
the launching register's, and its view asks for 50 ps of hold.

Hold repair at global route passed both pins with over 30 ps to spare. The
slew repair that our hook runs after it (``flow/ipp_port/grt_post.tcl``)
then resized ``_054004_`` from INVx8 RVT to INVx3 SLVT, and nothing checked
hold again. We ran the step again on the build's ``4_cts.odb`` with the
slacks printed around the hook (global-route estimate, FF):

.. list-table::
   :header-rows: 1

   * - point in the step
     - ``_054004_``
     - ``wd_in[33]``
     - ``wd_in[196]``
     - worst hold
   * - after hold repair
     - INVx8_ASAP7_75t_R
     - +35.9 ps
     - +32.7 ps
     - +10.2 ps
   * - after the slew repair
     - INVx3_ASAP7_75t_SL
     - +5.2 ps
     - -1.6 ps
     - -1.6 ps

The routed wires took a few ps more: -7.8 ps in the layout's final report
and -10.4 ps in the sign-off. The other suspects did not explain it:

* Corners loaded together: on the routed database the path reads -7.83 ps at
  FF both with both corners loaded (the extracted SPEF read for each) and with
  the fast libraries alone.
* The bank's clock latency: the 35 ps lie in the tree at every stage, and hold
  repair passed the path with them.
* Placement: the inverter and the banks kept their places from placement to
  routing. Only the inverter's cell changed.

Sign-off reads this path 2.6 ps lower than the layout's own extraction: its
data arrives 1.6 ps earlier (35.9 against 37.6 fF on the inverter's net) and
the bank's clock 1.0 ps later.

Fix in the flow
---------------

After each slew repair the hook now checks hold on the global-route estimate
and repairs it where it fell under ``HOLD_SLACK_MARGIN``, for at most three
rounds, so the step always ends with a slew repair. The hold repair there is
held to three iterations. Without that limit it mended the two ends with 3
delay cells and then went on to 929, padding ends that already met the margin.

.. list-table::
   :header-rows: 1

   * - global-route step on the same ``4_cts.odb``
     - setup at SS
     - hold at FF
     - delay cells
     - slew misses
   * - without the check
     - +30.3 ps
     - -1.6 ps
     - 5,549
     - 0
   * - with the check
     - +30.3 ps
     - +10.2 ps
     - 5,553
     - 0

ECO stage
---------

``make eco-ipp_port`` runs between routing and the finish, so the finish,
the DEF and GDS that the sign-off reads, and the partition's views all come
from its database. It runs ``flow/ipp_port/eco.tcl`` once for each mode, func
and then shift. Each session:

* reads ``5_route.odb`` and the committed constraints in its mode, as the
  sign-off does, extracts the routed wires (the kit's cut resistances set for
  the extraction) and reads the SPEF for each corner;
* puts delay cells (HB1xp67, about 12 ps each at FF) ahead of each endpoint
  under 5 ps of hold at FF, enough for 6 ps, where setup at SS keeps 5 ps
  after 35 ps a cell;
* takes the nets of every router marker between nets from the last detailed
  route's report, and destroys their wires. Markers between edge pins and the
  edge blockages (1,196 in these builds) are left out, since the sign-off
  does not see them;
* routes the touched nets again (incremental global route, detailed route),
  places fill again, extracts again and fails on a marker between nets left,
  or on hold at FF or setup at SS under 0 in its mode;
* writes ``5_route.odb`` and prints ``eco: done``, which the make rule
  checks.

The rule fails once the session fails. Two bad inputs were tried: a build
folder without the router's report (``make eco-ipp_port`` stopped with
error 2 on ``couldn't open .../5_route_drc.rpt``), and a copy of the script
with a setup target of 1,000 ps, which left both bank pins as they were and
stopped with ``eco: mode func still misses, hold at FF -7.8 ps, setup at SS
44.6 ps`` and no done line.

ECO on the routed partition of ``f5bb50e``
------------------------------------------

On a copy of that build's partition folder, ``make -o route-ipp_port
abstract-ipp_port LAYOUT_CORES=4`` ran the ECO, the finish, the GDS and the
views in 1 min 37 s. The func session put 2 delay cells ahead of each bank
pin and 1 ahead of 21 receive-path registers (``u_rx.in_data``), 25 in all,
and routed 49 nets again; the shift session found nothing to change::

   eco: mode func before, hold at FF -7.8 ps, setup at SS 44.6 ps
   eco: 1 nets under router markers (_017107_), 1196 markers at blockages left out
   eco: 25 delay cells placed, 49 nets routed again
   eco: no router marker on nets but at blockages, 1196 markers there
   eco: mode func after, hold at FF 5.1 ps, setup at SS 44.6 ps

These lines are from ``f38bc72``. The sign-off run below judged the output of
the script one commit earlier, whose log differs only in the wording of the
fourth line.

``signoff run signoff/ipp_port.toml --only slack,electrical,clocks,routing
--out build/signoff/ipp_port.eco -j 4`` then judged the ECO's output, against
the build's own whole run:

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - build of ``f5bb50e``, whole run
     - after the ECO, four checks
   * - hold, func and shift, FF
     - -10.4 ps (2 endpoints)
     - +3.7 ps
   * - setup, func, SS
     - +53.8 ps
     - +53.8 ps
   * - hold, func, SS
     - +24.6 ps
     - +26.7 ps
   * - routing
     - FAIL, ``Lef58CutSpacingTable`` on V5 at ``_017107_``
     - PASS, 6 of 6
   * - slack, electrical, clocks
     - FAIL (hold), PASS, PASS
     - PASS, PASS, PASS

Setup is kept: the inserted cells sit on paths with 265 ps or more of setup
at SS.

Whole partition run on the current flow
---------------------------------------

``make build/ipp_port/pnr/done LAYOUT_CORES=4`` laid the partition out again
with the new global-route hook and the ECO stage, in about 3 minutes. The
global-route step ended at +30.3 ps setup and +10.2 ps hold after two rounds
(``Hold after slew repair, round 1: -1.60 ps``, ``round 2: 10.24 ps``). The routed layout had no router marker between nets, and the
bank pins were no longer under the floor. The ECO's func session found 15
receive-path registers under it, the worst ``u_rx.in_data[5]`` at -2.4 ps,
and put one delay cell ahead of each::

   eco: mode func before, hold at FF -2.4 ps, setup at SS 48.4 ps
   eco: 15 delay cells placed, 30 nets routed again
   eco: mode func after, hold at FF 5.0 ps, setup at SS 48.4 ps
   eco: mode shift before, hold at FF 5.0 ps, setup at SS 2666.7 ps

It ran on ``f38bc72`` and on the files just before it, whose hook and ECO
script differed in comments and in the marker filter only, and both runs gave
the same ``5_1_grt.def``, ``6_final.def`` and ``6_final.v``, byte for byte.

``signoff run signoff/ipp_port.toml --out build/signoff/ipp_port -j 4`` on
that layout took 44 minutes::

   SIGNOFF PASS ipp_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A second whole run on the same layout, with ``-j 8``, gave the same verdict
and figures in 28 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - build of ``f5bb50e``
     - current flow, ``f38bc72``
   * - verdict
     - FAIL (slack, routing), 26 passed
     - PASS, 28 passed
   * - setup at SS
     - +53.8 ps
     - +53.6 ps
   * - hold at FF, func and shift
     - -10.4 ps
     - +4.0 ps
   * - hold at SS
     - +24.6 ps
     - +25.0 ps
   * - cell area
     - 9,360.9 um2
     - 9,362.0 um2
   * - power
     - 121.98 mW
     - 121.98 mW
   * - mutants
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20, survivors 3, 11 and 92 as before

SLVT share of the final netlists
--------------------------------

``make check-vt-final`` counts the cells of each level's final netlist by Vt
flavour, adds eight copies of the partition for the whole design, and fails
over 35% in any of the three. ``make signoff`` runs it after both sign-off
runs. On the netlists that both sign-off runs of the build of ``f5bb50e``
exported:

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - SLVT
     - share
     - after synthesis
   * - ``ipp_port``
     - 59,000
     - 1,240
     - 2.1%
     - 4.6%
   * - ``ipp_cluster`` own cells
     - 50,856
     - 4,847
     - 9.5%
     - 0.0%
   * - whole design
     - 522,856
     - 14,767
     - 2.8%
     -

With a limit of 0.1% (``make check-vt-final-fails``) the check fails on all
three. The partition's netlist from the run on the current flow has 1,240
SLVT cells of 59,018, also 2.1%.

Open
----

* The cluster was not laid out or signed off on the partition's new views,
  and its hold miss of 0.7 ps at FF on a scan input is still to be mended by
  its own ECO stage in the next whole run. Flat timing across both levels was
  not run on the new partition.
* The ECO's floor rests on the 2.6 ps seen between the sign-off's extraction
  and the layout's on the bank path. An endpoint that reads lower by more
  would still show at sign-off.
