.. =============================================================================
.. 18_balance_groups.rst : run 18, grouped delay chains and wider setup margin
.. =============================================================================

=======================================================
Run 18: grouped delay chains and wider setup margin
=======================================================

Run 18 took run 17's placement, whose synthesis, floorplan and placement
inputs are unchanged, and ran the flow from the clock tree on with commit
``45dca88`` (``make signoff NUM_CORES=8`` in a clone whose build folder held
a copy of run 17's). It tried two changes against run 17's sign-off:

- Delay chains in front of sinks that hang directly on a tree net are built
  for each group of sinks within a 120 um square (DR-69), so that no chain
  drives sinks far apart.
- Repair on global routes keeps 0.4 ns of setup margin instead of 0.2 ns,
  since the image load path lost 0.34 ns from global route to the slow
  corner's extraction in run 17.

The balance added 642 delay cells (run 17: 639). Global routing ended
without overflow at 21.50%, and repair read::

   before repair    setup -0.694 ns, hold -0.219 ns, slew misses 154, cap misses 6
   after design     setup -1.025 ns, hold -0.329 ns, slew misses 69, cap misses 6
   after setup      setup -0.150 ns, hold -0.329 ns, slew misses 33, cap misses 6
   after hold       setup -0.150 ns, hold 0.015 ns, slew misses 33, cap misses 6

Setup repair did not reach the wider margin (the worst ``clk_core`` endpoint
read +0.13 ns, against +0.06 ns in run 17), and hold repair placed 687
buffers (run 17: 200). Detailed routing converged in 13 rounds and three
antenna rounds, each to 0 violations.

Sign-off against run 17:

===========================  ====================================  ====================================
Class                        Run 17                                Run 18
===========================  ====================================  ====================================
Setup, slow                  -0.277 ns, 101 endpoints              -0.188 ns, 7 endpoints
Hold                         -0.015 ns (fast), 1 endpoint          -0.053 ns (fast), 5 endpoints;
                                                                   also slow, typical and ``shift``
Clock-pin slew, typical      170.3 ps on 2 pins                    met
Slew, SRAM input pins        4 pins, worst 0.830 ns                6 pins, worst 0.838 ns
Capacitance, SRAM outputs    2 pins, worst 87.2 fF                 2 pins, worst 81.9 fF
===========================  ====================================  ====================================

The grouped chains closed the clock-pin slew. The setup misses are on the
same image load path from ``u_window.drain_set``. Hold at the derandomizer's
write data into ``A_DIN[4]`` of ``u_dr_sram0`` now misses at every corner,
and in ``shift`` four scan inputs of the derandomizer miss at the fast
corner by up to 0.040 ns, so the flow's hold margin on global routes is
short for these paths. The remaining misses of both runs are small and
local, which is the post-route stage's work (run 19).
