=====================================================
Run 02: flow constraints and derandomizer channel
=====================================================

This run repeated run 01 with its two flow fixes: the flow SDC cuts port
paths into and out of the domains behind the clock muxes when they are timed
against ``clk_core``, and the channel between ``u_dr_sram0`` and
``u_dr_sram1`` takes cells at half density. The RTL had changed in between,
and synthesis now gave 45,478 instances (7,262 flops), so the figures below
mix both changes.

The placer now weighted real paths::

  [INFO GPL-0106] Timing-driven: worst slack -4.0486092e-10
  [INFO GPL-0110] Timing-driven: new target density: 0.6650259

The row-unit loop of run 01 was gone from this RTL. The worst path now runs
from the pixel image into the row units' prefetch register, eight gates deep
but spread over the band, so ten repair buffers and two weak four-input
gates on long wires make up most of it::

  Startpoint: u_core.u_engine.u_image.g_row[3].bits[75]$_DFF_PN0_
  Endpoint:   u_core.u_engine.g_unit[3].u_unit.next_bits[26]$_DFF_PN0_
  1.28  8.63 v _40786_/Y (sg13g2_nand4_1)
  -1.23 slack (VIOLATED)

60 endpoints failed: 38 in the image rows, 18 in the row units and the four
output lanes, whose -0.43 ns is the ideal-clock reading explained in run 01.
Timing repair runs after the clock tree, which this flow does not reach
yet, so these were left for it. Hold misses of up to 0.23 ns at the SRAM
data inputs are the macros' hold times before any hold repair.

The table below compares the two runs at the slow corner (setup) and the
fast corner (hold), with ideal clocks.

=================  ===========  ===========
Figure             Run 01       Run 02
=================  ===========  ===========
clk_core setup     -3.82 ns     -1.23 ns
clk_fe setup       2.97 ns      3.28 ns
clk_spi setup      3.64 ns      2.01 ns
clk_out setup      -0.52 ns     -0.43 ns
Worst hold         -0.25 ns     -0.23 ns
Setup TNS          -4,732 ns    -13.3 ns
Placed cells       53,536       45,834
Cell area          879,206 um2  856,858 um2
=================  ===========  ===========

The congestion estimate did not finish: global routing with the default
rip-up rounds was stopped after 33 minutes. The report now limits it to ten
rounds. The early sign-off run on this database passed its lock, sdc,
constrained and exceptions checks.
