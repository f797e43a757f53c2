.. =============================================================================
.. 47_clock_gate_straddle.rst : run 47, skew from a copy across the SRAM pair
.. =============================================================================

Run 47: skew from a clock-gate copy across the SRAM pair
========================================================

Run 47 built commit ``e68f8e5`` (the flow of ``d3c996b``) in a fresh clone
with an empty build folder, by ``make signoff`` at 8 threads, from 12:49.
The GDS was written at 14:42. The flow printed the same lines as run 46,
and every sign-off figure equals run 46's: ``SIGNOFF OPEN``, 27 passed,
open only the top-layer item (``tool:``) and the two power goals, setup
+0.106 ns and hold +0.082 ns. The GDS antenna check ran at 8 threads in
about 24 minutes and passed, with no gate over a limit. Every other own
check passed, and the stage's figures equal sign-off's in every mode. The
flow left seven SRAM inputs and one gate without a diode within reach
(``FLW-0994``), as in run 46.

The clock check failed at the slow corner, as in run 44:

::

    PASS  slow_1p08V_125C insertion 3.081 ns at u_core.u_mbist.capture_q[149]$_DFF_PN0_/CLK, limit 3.5 ns
    FAIL  slow_1p08V_125C skew   0.744 ns over 5923 flops and macros, limit 0.6 ns
    PASS  typ_1p20V_25C skew     0.423 ns over 5923 flops and macros, limit 0.6 ns
    PASS  fast_1p32V_m40C skew   0.273 ns over 5923 flops and macros, limit 0.6 ns

Cause
-----

The same check on the first route, with the post-route stage's own slow
extraction, read 0.740 ns, from ``capture_q[126]`` at 2.344 ns to
``capture_q[149]`` at 3.084 ns. The clock path to ``capture_q[149]``:

::

     fanout  cap(pF)  slew   delay  time
          1    0.176  1.108  0.927  10.242 ^ u_core.u_mbist.u_capture_gate.u_cell_copy14/GCLK (sg13g2_slgcp_1)
          3    0.146  0.174  0.486  10.728 ^ clkbuf_0_u_core.u_mbist.capture_clk_copy14/X (sg13g2_buf_8)
          3    0.163  0.151  0.290  11.018 ^ clkbuf_1_1__f_u_core.u_mbist.capture_clk_copy14/X (sg13g2_buf_8)

The copy ``u_cell_copy14`` serves six capture flops: five below
``u_dr_sram0`` at y = 847 to 851 um and ``capture_q[179]`` above
``u_dr_sram1`` at y = 1,312 um, a cluster of 118 by 464 um, within the 600
um that the clock gates' clustering allows. Its centre (1,684, 1,079 um)
lies in the 39 um channel between the two macros, so the copy was legalized
above ``u_dr_sram1`` at y = 1,304 um, and its subtree's root buffer went to
the registers below ``u_dr_sram0`` at y = 854 um. The drive-1 gate so drove
a 450 um wire, and the leaf buffer above the pair drove two flops below
it. ``u_cell_copy11``, whose flops gave the earliest arrival, straddles the
pair the same way. The tree is run 42's, which passed at 0.421 ns, and no
clock tree cell moved by more than 11 um between the tree and the global
route, where the diodes were legalized. The routes round the diodes lengthened the copy's output, which
read 105 fF in run 42 and 150 fF in run 44 in sign-off's slow extraction.

Fix
---

A cluster of a clock gate's registers that lies on both sides of an SRAM is
now split at the macro, one copy for each side (``flow/clock_gates.tcl``,
commit ``1924f61``, DR-111). Run 48 is the first build with it.
