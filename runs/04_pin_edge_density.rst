==================================================
Run 04: half density along the SRAM pin edges
==================================================

Run 03 left most of its routing overflow along the pin edges of the
latency-buffer macros. This run held cells to half density for 20 um beyond
the 10 um halo along the pin edge of each of the four macros, so that the
pins could escape. The RTL had changed a little in between (46,117
instances, 7,263 flops, 52.7% starting utilization), so the comparison
holds only roughly.

Both figures got worse. The capture registers, decoders and pixel image
were pushed deeper into the band, which lengthened the image-to-row-unit
paths and the reset tree of the image::

  Startpoint: u_core.u_engine.u_image.g_row[9].bits[59]$_DFF_PN0_
  Endpoint:   u_core.u_engine.g_unit[1].u_unit.next_bits[56]$_DFF_PN0_
  -2.86   slack (VIOLATED)
  Startpoint: rst_n (input port)
  Endpoint:   u_core.u_engine.u_image.g_row[7].bits[1]$_DFF_PN0_
  -0.72   slack (VIOLATED)

The table below compares the two runs.

=========================  =============  =============
Figure                     Run 03         Run 04
=========================  =============  =============
clk_core setup             -1.52 ns       -2.86 ns
Setup TNS                  -252.7 ns      -187.1 ns
Worst hold                 -0.24 ns       -0.24 ns
rst_n bound                +1.35 ns       -0.72 ns
Congested gcells           2,709          3,287
Total overflow             3,331          3,772
Placed area                1,307,633 um2  1,321,166 um2
=========================  =============  =============

The change was taken back. The congestion at the pin edges stays open for
the routing stage, where the router's own rounds and the layer adjustments
act on it.
