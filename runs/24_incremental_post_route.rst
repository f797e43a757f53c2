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
