====================================
Run 01: first synthesis and placement
====================================

The first synthesis of the chip RTL set the core. It gave 51,209 instances,
of which 11,124 are ABC buffers that the floorplan removes, so 40,008
standard cells (7,262 flops, 68 clock gates) remain beside the 6 macros and
71 pads. Their area is 651,800 um2, or 760,200 um2 once every flop is
replaced by ``sg13g2_sdfrbpq_1`` and the tie cells are added. With the
macros (478,300 um2) a core of 1,542.24 um gives the starting utilization::

  [INFO FLW-0902] scan flops 7262, flops without scan 0
  [INFO FLW-0904] core 1542.2 x 1542.2 um, cells 760243 um2, macros 478319 um2, utilization 52.1%

Global and detailed placement then ran timing-driven at 8.51 ns. Two of the
three failures below come from the flow's own constraints, one from the RTL.

1. The flow SDC leaves ``test_mode`` free, so the clock muxes also carry
   ``clk`` into the spi and fe domains. The SPI ports, budgeted 40 ns against
   ``clk_spi``, then met the 8.51 ns crossing bound towards ``clk_core``::

     Startpoint: spi_mosi (input port clocked by clk_spi)
     Endpoint: u_core.u_spi_regs.shift_out[1]$_DFF_PN0_ (... clocked by clk_core)
     -36.67   slack (VIOLATED)

   The placer weighted these nets first (``Timing-driven: worst slack
   -3.66e-08``). The flow SDC now cuts port paths into and out of the
   muxed domains when they are timed against ``clk_core``. The sign-off
   modes fix ``test_mode`` and never see these paths.

2. The row units hold a one-cycle loop from ``current_live`` through the
   source select, the byte prefix OR and the leftover reduction back to
   ``current_live``. Synthesis maps the prefix as a ripple chain::

     Startpoint: u_core.u_engine.g_unit[0].u_unit.current_live$_DFFE_PN0P_
     Endpoint:   u_core.u_engine.g_unit[0].u_unit.current_live$_DFFE_PN0P_
     11.64 data arrival time, 7.82 required, -3.82 slack, 57 cells deep

   233 endpoints failed, all in ``g_unit[*].u_unit`` and ``u_strip_unit``.
   Only an RTL change can close this loop.

3. Cells added by placement repair were not on the supply nets, which the
   grid check of the sign-off command showed on this database::

     fail pins: 26274 supply pins are on no net of their kind

   A ``global_connect`` now follows detailed placement.

``clk_out`` also reads -0.52 ns, which is no fault. Before the clock tree
the forwarded clock is ideal and its edge at the pin lacks the register
and the pad delay (3.6 ns at 5 pF) that the lane data carries, so the
figure will rise by about 4 ns once the clocks are propagated.

Global routing on the placed database left 94 congested gcells (total
overflow 110), gathered at the east mouth of the derandomizer channel and
between the north latency-buffer row and ``u_dr_sram1``. The channel now
takes cells at half density.

The table below gives the slow-corner setup and fast-corner hold slack
after detailed placement, with ideal clocks. It was read again with the
corrected flow SDC, so the artefact of item 1 is left out.

==========  ===========  ==========
Clock       Setup (ns)   Hold (ns)
==========  ===========  ==========
clk_core    -3.82        -0.25
clk_fe      2.97         0.10
clk_spi     3.64         0.17
clk_out     -0.52        5.55
==========  ===========  ==========

The SRAM read path (6.73 ns clock to output, capture register beside the
pins) kept 0.67 ns. Clock tree, routing and DRC were not run.
