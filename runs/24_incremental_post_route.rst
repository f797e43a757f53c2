.. =============================================================================
.. 24_incremental_post_route.rst : post-route stage with the ECO's routing
.. =============================================================================

Run 24: post-route stage with a route of the changed nets alone
===============================================================

Run 24 tried ECO 1's routing method in the post-route stage, on a copy of run
23's first routed database, to learn whether the stage's timing after routing
stays within 50 ps of its repaired timing when only the changed nets are
routed again. It is an experiment, not part of release 1.2. The script is
``eco/post_route_incremental.tcl``, a copy of ``flow/eco.tcl`` that does the
same repair, takes out decap, legalizes the changed cells, refills decap and
then lists the changed nets for ``eco/route_changed.tcl``. Runs used 4
threads.

The repair matched the stage's own (253 cells added or resized, 74 of them
SRAM pin buffers) and listed 504 nets. The route of those nets alone did not
converge: violations fell from 2,076 to 173 (169 Metal2 shorts against held
wires, most at the new SRAM buffer nets) over 22 rounds, and it was stopped
after 36 min without a database. A route stopped after two rounds, with 854
violations left, gave the estimate below, in the stage's own two-corner view
(whose fast-corner output hold is pessimistic in every column alike).

==============  ===============  =====================  ===============
Scene           Repaired         Partial route          Full reroute
                setup / hold     (estimate)             (run 23)
==============  ===============  =====================  ===============
func/bist slow  0.139 / 0.234    0.051 / 0.237          0.061 / 0.236
func/bist fast  3.355 / 0.008    3.355 / 0.010          3.358 / 0.025
shift slow      7.145 / 0.260    7.149 / 0.269          7.144 / 0.264
shift fast      11.441 / 0.080   11.444 / 0.077         11.443 / 0.072
==============  ===============  =====================  ===============

On this estimate, slow setup falls by 88 ps with only the changed nets
routed, as much as with the full reroute (78 ps), so the method does not keep
the repaired figure. The likely cause is the repaired figure itself, which
times new and split nets without wires; that was not checked. Every other
figure stays within 9 ps. The question stays open until a clean incremental
route is timed, which needs the held nets that block the new pins listed
from the router's markers.

Second attempt, on run 25's first route
---------------------------------------

The route was tried again on run 25's ``5_2_route.odb`` (the same database
as run 21's and run 23's), at 4 threads. It found a fault in the first
attempt: the repair session extracts parasitics before it writes its
database, and extraction rewrites every wire in its own order without the
router's minimum-area patches. 47,186 held wires therefore differed from the
route, and the router's check read 1,207 markers in one 35 by 25 um box
where the route has none, so the first attempt routed against damaged held
wires. ``eco/post_route_incremental.tcl`` now copies every held net's wire
back from the routed database before it writes, and checks each copy.

``eco/route_widened.tcl`` then routes the listed nets in steps. Each step is
a session of ``eco/route_changed.tcl`` cut off after six rounds, and the held
nets that a routed net meets in the router's markers lose their wires and
join the list, as in a metal ECO whose pin has no access. The route
converged after one step.

=====  ====  ==========================================  ===============================
Step   Nets  Violations per round                        Markers left
=====  ====  ==========================================  ===============================
0      504   2,080  853  766  225  189  185  177         83 against held wires, 94 among
                                                         routed nets; 83 held nets join
1      587   2,301  734  601  60  32  32  0              none (one antenna net routed
                                                         again from Metal3: 18, 3, 1, 0)
=====  ====  ==========================================  ===============================

The route check passed: 47,162 held wires equal word for word, every cell
unchanged, 587 nets connected, no antenna, no marker on a routed net (18
between held nets only, not looked into). The route took 54 min. The timing
below is the stage's own two-corner view and, for hold at the output lanes,
``eco/timing.tcl`` with one corner per session.

==============  ===============  ====================  =====================  ===============
Scene           Repaired         Changed nets routed   Changed nets routed    Full reroute
                setup / hold     (stage view)          (one corner)           (one corner)
==============  ===============  ====================  =====================  ===============
func/bist slow  0.139 / 0.234    0.011 / 0.239         0.011 / 0.239          0.061 / 0.236
func/bist fast  3.355 / 0.008    3.356 / 0.011         3.356 / 0.078          3.358 / 0.069
shift slow      7.145 / 0.260    7.147 / 0.268         7.147 / 0.268          7.144 / 0.264
shift fast      11.441 / 0.080   11.443 / 0.076        11.443 / 0.076         11.443 / 0.072
==============  ===============  ====================  =====================  ===============

So the answer is no: with only the changed nets routed again, slow setup
falls by 128 ps from the repaired figure, more than the 50 ps allowed and
more than the full reroute's 78 ps. Every other figure moves by 8 ps or less.
The worst path (``drain_set`` to ``g_row[0].bits[61]``) loses its margin on
net ``_14238_``, which is routed again because repair upsized its load
``place16540``. The original route and the full reroute take it about
194 um on Metal5 with 10 vias (51 fF). Routed with every other wire held, it
runs 185 um on Metal3 and 53 um on Metal5 with 22 vias (70 fF), about
+70 ps at each of two stages. The loss therefore comes from the held wires
crowding the new route, not from the repaired figure timing nets without
wires as supposed above. Not done: sign-off DRC and LVS of the result, a
search for a smaller widened set, and a look at the 8 clock nets that were
routed again (clock latency on the worst path moved 12 to 15 ps).
