.. =============================================================================
.. 17_closure.rst : run 17, row occupied flags and calibrated clock wires
.. =============================================================================

=========================================================
Run 17: row occupied flags and calibrated clock wires
=========================================================

Run 17 was built from a fresh clone of commit ``5c98b9f`` with an empty
build folder, by ``make signoff NUM_CORES=10`` (the flow from synthesis to
the filled GDS, ``signoff run --record`` and every own check). The
post-route stage was off. A start from the commit before it was stopped
during placement to take in the clock wire change below. ``make signoff``
took 2 h 35 min, with other runs sharing the machine, and failed on four
classes that are listed at the end.

Changes from run 15
===================

Row occupied flags. Every one of run 15's 316 setup misses ran from an
image row through the row unit's 120-bit occupied reduction, its first-row
pick and the 8:1 row multiplexer into ``next_bits``. The image now loads an
occupied flag with each row, decoded from the records in the same cycle
(DR-61), and the row units pick from these flags. The bench measured the
same 10 event cycles and 20 latency cycles, and the mutant survivors are the
same five.

Repair margins on global routes. On run 15, nets above 60 fF carried a
median 17% more capacitance in the nominal extraction than global route
estimated, and up to 60% more on the nets into the derandomizer macros,
before the slow corner's 12% (DR-66). Design repair on global routes now
keeps 30% of slew and 25% of capacitance margin.

Clock wires. The balance worked on placement estimates in which the
platform's clock wire values made the long tree nets up to 0.35 ns slower
than extracted, so run 15 came out at 0.626 ns of skew at the slow corner
where the balance had left 0.21 ns. Sink latencies on run 15's final
database, extracted against estimated:

=====================================  ==============  ===============
Clock wire values in the estimate      Mean (ns)       Spread (ns)
=====================================  ==============  ===============
platform clock values                  -0.337          0.574
Metal3                                 -0.249          0.463
Metal4                                 +0.066          0.285
Metal5                                 +0.294          0.403
Metal4 and Metal5                      +0.169          0.296
=====================================  ==============  ===============

The clock tree stage now estimates clock wires with Metal4's values from
the balance on (``flow/cts.tcl``).

Shift constraints. The tester is timed from the ``clk`` pin (DR-65), and
``rst_n`` is a tester input in ``shift`` rather than an 8.51 ns bound.

Flow
====

The balance added 639 delay cells and left the sinks between 2.178 and
2.401 ns on the estimate. Global routing ended without overflow at 21.50%.
Repair on the global routes read::

   before repair    setup -1.006 ns, hold -0.255 ns, slew misses 126, cap misses 6
   after design     setup -1.330 ns, hold -0.255 ns, slew misses 54, cap misses 6
   after setup      setup -0.215 ns, hold -0.255 ns, slew misses 24, cap misses 6
   after hold       setup -0.215 ns, hold 0.001 ns, slew misses 24, cap misses 6

The -0.215 ns is the output lanes' artefact of the flow constraints. The
worst ``clk_core`` endpoint read +0.06 ns (``head_width[0]`` of row unit 0).
Detailed routing converged in ten rounds (23,447 to 0 violations), and each
of the three antenna rounds that followed ended at 0.

Sign-off
========

``signoff run --record`` ended ``SIGNOFF FAIL`` with 25 checks passed. DRC
on the filled GDS, LVS, antennas, IR, power, the gate-level simulations and
equivalence passed, and routing failed only its ``tool:`` top-layer item.
The class figures against run 15:

===========================  ====================================  ====================================
Class                        Run 15                                Run 17
===========================  ====================================  ====================================
Setup, slow                  -1.758 ns, 316 endpoints              -0.277 ns, 101 endpoints
Hold, fast                   -0.045 ns, 1 endpoint                 -0.015 ns, 1 endpoint
Recovery in shift            -0.148 ns, 24 endpoints               met
Slew, SRAM input pins        11 pins, worst 0.842 ns               4 pins, worst 0.830 ns
Capacitance, SRAM outputs    2 pins, worst 68.5 fF                 2 pins, worst 87.2 fF
Clock-pin slew, typical      120.3 ps                              170.3 ps on 2 pins
Clock skew (own check)       0.626 / 0.384 / 0.297 ns              0.372 / 0.262 / 0.282 ns
Insertion (own check)        2.631 / 1.714 / 1.235 ns              2.458 / 1.619 / 1.215 ns
Power, typical               31.38 mW                              31.78 mW
Static IR drop, VDD / VSS     0.252% / 0.200%                       0.214% / 0.208%
Placed cells                 48,474                                47,921
===========================  ====================================  ====================================

The worst setup path now runs from ``u_window.drain_set`` through the region
decode into an image row (``g_row[6].bits[86]``), behind two
``sg13g2_buf_1`` that placement repair left on 62 and 94 fF. It read
+0.147 ns on the nominal extraction and -0.277 ns at the slow corner's
1.12 times the capacitance. The hold miss is ``u_derand.dr_din[36]`` into
``A_DIN[4]`` of ``u_dr_sram0``. The two slow clock pins hang on one
``sg13g2_buf_4`` at the end of a delay chain that the balance put in front
of two sinks 723 um apart. The SRAM pins over their limits are
``A_ADDR[1]`` of ``u_lb_sram3`` (0.830 ns against 0.595 ns) and
``A_DIN[26]`` of ``u_lb_sram1``, and the read outputs ``A_DOUT[9]`` of
``u_lb_sram1`` and ``A_DOUT[0]`` of ``u_dr_sram0``.

Every own check passed, the clock check included.

What followed
=============

Run 18 took run 17's placement with the balance grouping nearby sinks and
0.4 ns of setup margin on global routes. Run 19 took run 17's route through
the post-route stage, after a fix of that stage's minimum-area fault and of
its corner capacitance.
