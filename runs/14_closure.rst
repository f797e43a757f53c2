.. =============================================================================
.. 14_closure.rst : run 14, clock rebuild, route to convergence, repair stages
.. =============================================================================

==================================================
Run 14: clock rebuild and first converged route
==================================================

Run 14 is built from synthesis with the RTL changes of the run 13 review
(SPI clear from ``rst_n`` in test mode, SRAM ports off during scan shift),
the derandomizer pair against the east core edge, scan chains that start on
front-end flops, a rebuilt clock below the gates, repair on the global
routes, detailed routing without a time-box, and a post-route repair stage.
Every stage ran through ``make`` at 11 or 12 threads.

Clock tree
==========

The first tree of this floorplan kept the builder's buffers below each of
the 574 gate copies, all ``sg13g2_buf_16``, the only buffer the builder
takes here::

   clkbuf sg13g2_buf_16 2521
   [INFO FLW-0942] delay cells added: 696; latency 3.263 to 3.551 ns

Legalization pushed 482 of them into the 100 um east of the band's south
end (x 1,200 to 1,300 um), which then held 84 to 96% cells, and global
routing ended with 50 gcells of overflow there::

   Total          2203578        622384           28.24%             3 /  2 / 50
   [ERROR GRT-0116] Global routing finished with congestion.

Every buffer that drives only register clock pins is now resized to
``sg13g2_buf_4`` and moved to the centre of its pins, the buffers above such
leaves to ``sg13g2_buf_8``, and the builder's dummy loads are off::

   [INFO FLW-0944] clock leaf buffers sized to sg13g2_buf_4: 1668, buffers above them to sg13g2_buf_8: 544
   [INFO FLW-0942] delay cells added: 635; latency 2.809 to 3.024 ns

Global route
============

With Metal3 at 0.25 of headroom, global routing converged after 12 extra
rounds at 23.3% (run 13: 19 rounds, 26.4%). The repair session on the
global routes read, and left::

   [INFO FLW-0960] before repair    setup -4.519 ns, hold -0.164 ns, slew misses 102, cap misses 7
   [INFO FLW-0960] after design     setup -4.519 ns, hold -0.164 ns, slew misses 6, cap misses 6
   [INFO FLW-0960] after hold       setup -4.500 ns, hold -0.071 ns, slew misses 6, cap misses 6

The setup figure is that of the merged flow constraints, in which the
front-end flops also take ``clk_core`` through the test multiplexers, so the
scan input of each chain, behind its hold delay chain, is bounded by the
8.51 ns crossing. In ``func`` those paths stay in ``clk_fe``. A first repair
session resized the hold delay chains into buffers to chase that figure, and
hold at the scan inputs fell to -1.77 ns; the chains are now ``dont_touch``
there and in the post-route stage.

Detailed route
==============

Detailed routing started at 23,113 violations (run 13: 26,105) and fell to
8,115, 7,584, 709, 158 and 77 in the next rounds. The rest sat in one spot
of about 40 by 60 um at x 1,205 to 1,245 um, y 790 to 850 um, all but two on
Metal2, where 56 image read multiplexers (``sg13g2_a22oi_1``) and their
buffers cover 84% of the area.
The eighth round took them to none. Three rounds of antenna repair followed
(38, then 3 antenna violations before the diodes), each routed clean again;
the stage took 70 minutes at 11 threads::

   [INFO DRT-0199]   Number of violations = 0.
   5_2_route                       4199           5530 0d53d8d55fb1aba987a1

Post-route repair
=================

The post-route stage (``flow/eco.tcl``) read every mode at the slow and fast
corners on the extracted routes and repaired what it could::

   [INFO FLW-0970] routed       func_slow  setup   -1.310 ns  hold    0.089 ns
   [INFO FLW-0970] routed       bist_slow  setup   -1.485 ns  hold   -0.153 ns
   final |  0 |  62 |  0 |  0 |  41 |  +0.0% |  -0.955 | ... | u_core.u_engine.g_unit\[0\].u_unit.next_bits\[118\]$_DFF_PN0_/D
   final |  0 |  15 |  0 |  +0.0% |   0.030 |   0.000 | u_core.u_dr_sram0.u_macro/A_ADDR[1]

Its router, asked to route only the changed nets, took every net's guide
and routed over the old wires, with 815,455 violations in its first round
before the routing layers were set, and 215,966 half way through it after.
Both attempts were stopped, and run 14 went to the fill step without the
stage (``ECO=0``). The stage now removes every wire and routes the chip
again from the updated global routes; a trial of it followed the route
stage's first rounds (23,186, then 8,328 violations) and was stopped for
time, so it has not run to the end.

Sign-off
========

The whole sign-off run (``make signoff``, ``--record``) ended::

   SIGNOFF FAIL nufenen (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, electrical; open: clocks

Routing, antenna and LVS fail only on rows of the pending list that nothing
fails under any more, and on the top-layer item (the 55 bond pads). The
figures before and after are given below.

=====================================  ==============================  ==============================
Figure                                 Run 13                          Run 14
=====================================  ==============================  ==============================
router violations after the route      2,054 (time-boxed, 8 rounds)    0
sign-off routing markers, shorts       1,937, 540                      0, 0
antenna nets                           24                              0
LVS                                    78 shorts                       clean
DRC markers                            455                             19 density items, 20 strap
setup, slow, ``func``                  -5.43 ns, 1,089 endpoints       -2.22 ns, 485 endpoints
hold, ``func``                         -0.29 ns (SRAM BIST pins)       -0.156 ns (one scan data pin)
hold, ``shift``                        -1.34 ns                        -1.97 ns (``spi_mosi``)
recovery, ``func``                     -0.61 ns                        met
``spi_miso`` output setup              -0.24 ns                        met
clock-pin slew, typical                727 ps                          177.8 ps at one SPI pin
insertion slow / typ / fast (ns)       3.222 / 2.048 / 1.404           2.741 / 1.793 / 1.273
skew slow / typ / fast (ns)            1.115 / 0.652 / 0.426           0.744 / 0.458 / 0.323
power at the workload                  52.3 mW, 33.9 mW clock          31.6 mW, 13.3 mW clock
IR drop VDD / VSS                      0.57% / 0.40% (west straps)     0.23% / 0.21% (own straps)
placed standard cells                  49,647                          49,136
clock buffers / delay cells / copies   1,010 / 1,519 / 1,655           2,522 / 635 / 510
final utilization                      63.33%                          62.66%
=====================================  ==============================  ==============================

The own checks pass on the final database and netlist, the clock check
apart: its skew at the slow corner is 0.744 ns, against 0.215 ns on the
placement estimates that sized the balance.

What failed or was not checked
==============================

- Setup at slow misses on 485 endpoints, the worst through a ``nand4_1``
  and a ``nand3_1`` driving 138 and 201 fF of route between the image and
  row unit 0; 18 pins are over their slew limit on those nets. The merged
  flow constraints, in which the front-end flops also take ``clk_core``,
  showed -4.5 ns at the scan inputs at global route and hid these paths.
- Hold in ``shift`` at the SPI inputs: sign-off times the ports from the
  mean clock arrival, and the flow's constraints do not, so no repair saw
  them. Port delays in the mode constraints set from the mean clock
  arrival, as sign-off's SDC helper ``at_mean_arrival`` gives it, would let
  repair see them.
- The north and south pad straps were drawn to the LEF's rules and checked
  for connection only; the deck found 20 markers where they cross the ring,
  where the script, which keeps clear of other nets' shapes only, put a VSS
  strap 1.18 um from a core stripe of its own net and strap vias over the
  stripes' own via arrays.
- The density fill is unchanged from run 13.
- The post-route stage has not run to the end on this layout.
