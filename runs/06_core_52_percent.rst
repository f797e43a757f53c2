=======================================
Run 06: 52% core with two row units
=======================================

Run 05 showed that the core sized for four row units started at 50.3%. With
670,760 um2 of cells (scan flops and tie cells counted) and 478,319 um2 of
macros, 52% needs 2,209,800 um2, a side of 1,486 um. The nearest multiple of
30.24 um is 1,481.76 um, which starts at 52.3%. The die is 2,160 um. The
macros keep their offsets from the core's lower left, which leaves 112 um
between the derandomizer pair and the east edge of the core and 240 um above
the north latency-buffer row for the front end.

The SPI inputs are now timed from the falling edge of ``spi_sclk``, where a
mode-0 master changes them, which took 0.85 ns from the ``clk_spi`` slack.

The floorplan check passes on both databases of this run::

  PASS  utilization      52.3% starting (cells 670760 um2, macros 478319 um2, core 2195613 um2; 52 +/- 1)
  PASS  keep_out         0 cells within 10.0 um of a macro
  PASS  pad_count        west 18, south 18, north 18, east 17
  PASS  scan_flops       6755 of 6755 flops are scan flops
  29 checks, 0 failed

With the same damage applied (a latency-buffer macro turned to R0 and one
flop swapped to its plain twin), it fails on the orientation, the placement
status and the keep-out, as it must.

The worst core path after placement is a recovery check, from the datapath
reset register through a chain of ten placement buffers to a row-unit flop,
at -0.005 ns. The reset tree is rebuilt with the clock tree. The table below
gives the slack per clock after detailed placement, with ideal clocks.

==========  ===========  ==========
Clock       Setup (ns)   Hold (ns)
==========  ===========  ==========
clk_core    -0.005       -0.25
clk_fe      +3.20        +0.10
clk_spi     +1.14        +0.16
clk_out     -0.38        +5.54
==========  ===========  ==========

Global routing with ten rip-up rounds leaves 60 congested gcells (total
overflow 87), against 225 in run 05. There are 41,128 placed standard cells
and 769,166 um2 of standard-cell area. The early sign-off run on this
database gives SIGNOFF PARTIAL with lock, sdc, constrained and exceptions
passing. Not run: the clock tree, hold repair, routing and every sign-off
check after placement.
