.. =============================================================================
.. 44_macro_diodes.rst : runs 44 and 45, diodes at the SRAM pins
.. =============================================================================

Runs 44 and 45: diodes at the SRAM pins
=======================================

Run 44 built commit ``6552b59``, the first with the diodes at the SRAM
pins and at the gates that the SRAMs drive (``flow/macro_diodes.tcl``), in
a fresh clone with an empty build folder, by ``make signoff`` at 8 threads
from 08:34. The GDS was written at 10:17, and the GDS antenna check of
``588e06f`` ran on it at 6 threads in 1,320 s.

Diodes
------

The flow placed one diode for each of the 936 SRAM inputs and 384 gates
before the first global route, and added what legalization and repair had
taken out of reach after them:

::

    [INFO FLW-0993] before global route: diodes added 1320 for 936 macro input pins and 384 gates driven by macros
    [INFO FLW-0993] after repair: diodes added 55 for 936 macro input pins and 383 gates driven by macros
    [INFO FLW-0993] round 1: diodes added 55 for 936 macro input pins and 361 gates driven by macros
    [INFO FLW-0993] round 2: diodes added 8 for 936 macro input pins and 361 gates driven by macros
    [INFO FLW-0994] after eco: diodes missing 8 for 936 macro input pins and 361 gates driven by macros

The eight left out of reach at the end are seven SRAM inputs and one flop.
On the four inputs looked at, the nearest diodes on the net lie 28 to 40 um
from the pin's site, and the one at 28 um serves another pin of the same
net. Where the post-route stage put a
buffer in front of an SRAM pin, the pin's new net got a diode of its own,
and the old one stayed on the buffer's input.

GDS antenna check
-----------------

Both faults of run 43 at the SRAMs are gone. One gate is left:

::

    FAIL  antenna_gate     hold26776 (sg13g2_dlygate4sd3_1; A=u_core.cnt_crossing): Ant.b: 201.4 on Metal3 against 200, worst 201.4 on 5 layers
    FAIL  antenna_gds      1 gates over the antenna limits (10 items of the deck)

It is a hold cell of the post-route stage on a plain standard-cell net, of
the same kind as run 43's four gates at 200.0 to 201.3, which
``check_antennas`` reads just under 200.

Clock check
-----------

The clock check failed at the slow corner, with a skew of 0.747 ns against
0.6 (0.426 ns typical and 0.272 ns fast passed). The latest sinks are six
``u_mbist.capture_q`` flops at 2.94 to 3.084 ns, behind the clock gate
copy ``capture_clk_copy14``; the next latest flop is at 2.786 ns. The
tree is run 42's, since the diodes are placed after it, but the router
took that subtree's nets round the diodes crowded below ``u_dr_sram0``.
Their extracted capacitance grew from 86 to 120 fF on the first net and
from 105 to 150 fF on the gate's output.

Run 45
------

Run 45 tried ``repair_antennas -ratio_margin 10`` in the repair on the
global routes (``grt_repair.tcl``), from a fresh clone with the change on
top of ``6552b59``, to give the gates near the limit their diodes before
detailed routing. Its repair found the same 26, 3, 1 and 0 violations in
its rounds and inserted the same 5 diodes as run 44, so the option changed
nothing on these routes. The run was stopped in detailed routing, and the
change was not kept. The post-route stage now places those diodes itself
(run 46).
