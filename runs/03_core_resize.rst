=========================================
Run 03: latest RTL and a 52% core
=========================================

The RTL had grown smaller since run 01. Its synthesis gave 45,980
instances, of which 10,675 ABC buffers are removed at the floorplan, which
leaves 35,228 standard cells (7,262 flops, 68 clock gates) beside the 6
macros and 71 pads. Their area is 617,500 um2, or 726,000 um2 with scan
flops and tie cells, and the 1,542.24 um core of run 01 would have started
at 50.7%. The core side went down one step of 30.24 um::

  [INFO FLW-0904] core 1512.0 x 1512.0 um, cells 726038 um2, macros 478319 um2, utilization 52.7%

The die is now 2,190 um. The macros keep their places from the core's lower
left, which leaves 142 um between the derandomizer pair and the east edge
of the core and 308 um above the north latency-buffer row.

The worst setup path is the one of run 02, from the pixel image into a row
unit's prefetch register. Weak four-input gates drive long wires across the
band, and timing repair, which this flow runs only after the clock tree,
has not sized them yet::

  Startpoint: u_core.u_engine.u_image.g_row[7].bits[53]$_DFF_PN0_
  Endpoint:   u_core.u_engine.g_unit[3].u_unit.next_bits[89]$_DFF_PN0_
  1.39  5.16 ^ _38805_/Y (sg13g2_nor4_1)
  1.76  8.77 v _39484_/Y (sg13g2_nand4_1)
  -1.52 slack (VIOLATED)

959 endpoints fail, 611 of them in the image rows and 344 in the row units.
Global routing with ten rip-up rounds left 2,709 congested gcells (total
overflow 3,331), three quarters of them vertical. They lie along the pin
edge of ``u_lb_sram2`` and ``u_lb_sram3``, over the north row, and at the
north-east corner of the band, where the write data and the FIFO words come
down from the north strip.

The table below gives the slack per clock after detailed placement, with
ideal clocks.

==========  ===========  ==========
Clock       Setup (ns)   Hold (ns)
==========  ===========  ==========
clk_core    -1.52        -0.24
clk_fe      2.94         0.10
clk_spi     1.86         0.17
clk_out     -0.53        5.54
==========  ===========  ==========

Setup TNS is -252.7 ns, hold TNS -12.0 ns. The placed area is 1,307,633 um2
(57% of the core). The early sign-off run on this database is recorded in
the table of runs. The overflow figure is not comparable with run 01, which
used the router's default number of rounds.
