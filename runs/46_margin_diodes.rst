.. =============================================================================
.. 46_margin_diodes.rst : run 46, post-route diodes near the antenna limit
.. =============================================================================

Run 46: post-route diodes near the antenna limit
================================================

Run 46 built commit ``d3c996b``, whose post-route stage gives every gate
within 10% of an antenna limit a diode beside it, at 8 threads. It started
from a copy of run 44's build folder, so the stages up to the detailed
route, whose inputs are those of ``6552b59``, were reused by their content
keys, and only the post-route stage and the finish ran again.

Post-route stage
----------------

The first route read -0.143 ns setup and -0.130 ns hold, as in run 44. The
stage's two rounds gave:

=====  ============  ===========  ============  ============
Round  Cells         Nets routed  SRAM diodes   Margin diodes
=====  ============  ===========  ============  ============
1      720           1,284        55            32
2      81            150          8             3
=====  ============  ===========  ============  ============

Round 1 also mended the clock net ``clknet_4_1_0_clk_core``. After the
stage, ``func`` read +0.106 ns setup and +0.084 ns hold, ``shift`` +0.082
ns hold.

Results
-------

The GDS antenna check ran at 6 threads in 1,170 s and passed: no gate of
the filled GDS is over a limit. The sign-off run read ``SIGNOFF OPEN``, 27
passed, open only the top-layer item (``tool:``) and the two power goals:

=============================================  ===============
Figure                                         Run 46
=============================================  ===============
Worst setup, slow, ``func`` / ``shift``        +0.106 / +5.785 ns
Worst hold, fast / typical / slow              +0.0816 / +0.145 / +0.218 ns
Placed standard cells (limit 48,322)           48,010
Standard cell area                             842,631 um2
Utilization                                    60.16%
Power / clock power, burst (estimates)         40.73 / 10.02 mW
IR drop, VDD / VSS                             0.289% / 0.265%
Wire length                                    3,552,021 um
=============================================  ===============

Not checked
-----------

The own checks were running when the machine was stopped, and their
results were lost with the build folder. Run 44's clock check, on the same
clock tree and detailed route, had failed at the slow corner (skew 0.747
ns against 0.6), so run 46 was not taken as a release. Run 47 rebuilt the
same flow from a fresh clone.
