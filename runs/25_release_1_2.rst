.. =============================================================================
.. 25_release_1_2.rst : run 25, release run of release 1.2
.. =============================================================================

Run 25: release run of release 1.2
==================================

Run 25 is the release run of release 1.2 (ECO 1 on release 1.1). A fresh
clone of commit ``8a94a0b`` with an empty build folder ran ``make signoff
NUM_CORES=8`` once, without a stop or a restart: the flow from synthesis to
release 1.1's filled GDS, its sign-off run with ``--record`` and every own
check, then ECO 1's patched sources and their synthesis, the edit and route
of the changed nets, the ECO's GDS, its sign-off run with ``--record`` and
the own checks on the ECO's layout. ``make handoff`` followed in the same
clone after ``git pull``. The hand-off of record ran at commit ``538de17``, whose
changes to the build are the hand-off's own: the per-layer GDS comparison
in one hierarchical store, the pad-map comparison as a script with a damaged
case, the port margin report, the match of hand-off inputs by path, and
damaged cases for the two new reports. The first ``make handoff``, at
``c12d240``, stopped at its first step, because release 1.2's sign-off record
also holds release 1.1's database as the frozen start under the same name
(``the sign-off run records 2 inputs named 6_final.odb``). The second, at
``2aa78bf``, built every view (17:56 to 17:59). A third, at ``701b56a``,
failed only its new damaged case, whose added Metal5 box overlapped a wire
(the comparison rightly read 17.283 um2 in 7 polygons, not the 20 um2 that
the case expected); the box was moved off the die. No stage of the flow or
of the ECO ran again after any pull.

Wall time and threads
---------------------

Every OpenROAD, router and KLayout step ran at 8 threads. Run 24's second
attempt shared the machine at 4 threads from 15:35 on.

==========================================  ========  =========
Step                                        End       From start
==========================================  ========  =========
clone, ``make signoff`` started             14:27
release 1.1 routed (``5_2_route.odb``)      15:32     1 h 05 min
post-route stage done (``5_route.odb``)     16:19     1 h 52 min
release 1.1 filled GDS                      16:24     1 h 57 min
release 1.1 sign-off verdict                16:57     2 h 30 min
release 1.1 own checks                      17:03     2 h 36 min
ECO 1 edit and route of the changed nets    17:05     2 h 38 min
ECO 1 filled GDS                            17:12     2 h 45 min
release 1.2 sign-off verdict                17:47     3 h 20 min
release 1.2 own checks, end of ``make``     17:50     3 h 23 min
``make handoff`` of record, from 18:28      18:33     4 h 06 min
==========================================  ========  =========

Release 1.1
-----------

Every stage repeated run 21 and run 23: the global-route repair, the first
route (24,331 violations after the first round, 0 after the ninth), and the
post-route stage (its new route 24,249 after the first round, 0 after the
ninth) printed the same figures::

   repaired     func_slow  setup    0.139 ns  hold    0.234 ns
   after eco    func_slow  setup    0.061 ns  hold    0.236 ns
   after eco    func_fast  setup    3.358 ns  hold    0.025 ns
   after eco    shift_fast setup   11.443 ns  hold    0.072 ns

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 510 s
           fail top_layer: 55 nets above Metal5: clk on TopMetal2 at 2055.000 1776.000 um, ...
   PASS  drc          3 of 3 items passed, 1968 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN nufenen (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The top-layer item was tried again with this run and still counts the 55
port nets by their bond pads on TopMetal2, so its ``tool:`` row stands. The
own checks passed: floorplan and scan, layout (top layer 0 shapes on 47,690
nets), the clock check at three corners (skew 0.355 ns slow), scan shift,
reset simulation and the output-pad antenna check, each with its damaged
run failing as it should.

ECO 1
-----

The edit found the same spare and nets as run 23, and the route of the
four nets passed the route check::

   ECO 1: spare_40_inv1 drives place17958/A from net23641 (path 191.6 um)
   ECO 1: nets changed 4 (net23641 spare_40_tie3_net net17958 eco1_header_go_n), spares used 1
   held 47687 nets and 0 fill shapes (10.3 s)
   held wires   47746 nets compared word for word (9.4 s), 0 differ (), 0 missing, 0 added
   drc          4 net boxes, 0 markers on the listed nets, 0 between held nets only (10.8 s)

Release 1.2's sign-off run held every ``[frozen]`` item, proved the edited
layout equal to the patched RTL's netlist, passed the patched testbench and
met the ECO's goals:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 251 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  bench        17 of 17 items passed, 137 s
   PASS  slack        63 of 63 items passed, 124 s
   OPEN  routing      5 of 6 items passed, 551 s
   PASS  drc          3 of 3 items passed, 2107 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN nufenen_eco1 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The ECO's own targets (specification, section 12.4) against what the run
measured, and every slack against release 1.1's sign-off run in the same
build, are given below.

====================================  =========================  =========================
Figure                                Release 1.1                Release 1.2
====================================  =========================  =========================
nets rerouted (goal at most 4)                                   4
cells added, removed, moved, resized                             0, 0, 0, 0
spares used                                                      1 inverter
setup, func and bist, slow            +0.060549                  +0.060549
setup, func and bist, typical         +3.096217                  +3.096228
setup, func and bist, fast            +3.358245                  +3.358242
setup, shift, slow / typical / fast   +6.071 / +9.273 / +10.934  +6.071 / +9.273 / +10.934
hold, func and bist, slow             +0.235962                  +0.235962
hold, func and bist, typical          +0.134220                  +0.134220
hold, func and bist, fast             +0.069288                  +0.069288
hold, shift, slow / typical / fast    +0.264 / +0.157 / +0.072   +0.264 / +0.157 / +0.072
power at the workload (estimate)      31.7981 mW                 31.7983 mW
IR drop VDD / VSS (estimate)          0.214% / 0.207%            0.214% / 0.207%
wire length                           3,584,472 um               3,584,679 um
====================================  =========================  =========================

Setup at the fast corner reads 3 fs below release 1.1's in ``func`` and
``bist``, and at the typical corner 11 fs above it. Both are far from the
limit, and the goals on the worst setup and hold are met exactly. The hand-off
port margins of the two layouts agree to 0.1 ps.

Own checks on the ECO's layout passed: layout (``spare_used``:
``spare_40_inv1`` drives a net, 0 of 1,175 spare inputs untied, top layer 0
shapes on 47,691 nets), the clock check at three corners on the ECO's
sign-off parasitics (insertion 2.447, 1.615 and 1.212 ns, skew 0.355, 0.256
and 0.278 ns), scan shift of all four chains on the ECO's netlist (98 spare
flops outside the chains, every pin tied), the reset simulation, the
output-pad antenna check (worst 22.97 of 200 on ``spi_miso``) and the pad
map compared with release 1.1's (71 pad rows equal). The pad-map comparison
was then seen to fail on the ECO's map with two ports swapped
(``make eco1-pad-map-damaged``).

Hand-off
--------

``make handoff`` wrote release 1.2's views in 5 min 15 s: GDS, LVS and
simulation netlists, the abstract LEF (59 pins on 71 bond pads), Liberty and
SPEF at three corners, SDC of three modes, timing, port margin and IR
reports, the pad map, the patched interface specification and the table of
changed mask layers below (``gds_compare.py``, both GDS files compared by XOR
layer by layer, 58 layers).

=========  =====================  ================  =============
GDS        Layer                  XOR area (um2)    XOR polygons
=========  =====================  ================  =============
8/0        Metal1.drawing                    0.008              1
10/0       Metal2.drawing                   62.270            159
10/22      Metal2.filler                   197.674            128
19/0       Via1.drawing                      0.078              6
29/0       Via2.drawing                      1.264             35
30/0       Metal3.drawing                   43.374             59
30/22      Metal3.filler                    91.883             24
49/0       Via3.drawing                      0.144              4
50/0       Metal4.drawing                   14.842              5
50/22      Metal4.filler                    46.678             20
=========  =====================  ================  =============

Ten mask layers change, from Metal1 to Metal4 with their vias and fill. No
base layer, Metal5, TopMetal or their vias changes. The Metal1 change is one
polygon of 0.008 um2 at a pin of the rewired cells. The comparison found one
Metal5 box added to a copy of the ECO's GDS (``make handoff-masks-damaged``,
run by ``make handoff``) and no difference in release 1.1's GDS against
itself. The port margin report stopped, as it should, on front-end lanes
whose input delays were removed (``make handoff-port-margins-damaged``).

Not run or open
---------------

- ``routing:top_layer`` stays open in both configurations (``tool:`` rows);
  the layout check's ``top_layer`` item stands in.
- The hand-off ran at a later commit than ``make signoff``; the commits in
  between change hand-off scripts, tests and documents only.
- Run 24's second attempt shared the machine during this run at 4 threads;
  thread counts pin every result, so it did not change any figure above.

