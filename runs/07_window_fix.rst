===========================================
Run 07: window hand-off fix, same floorplan
===========================================

Run 07 rebuilds the chip from synthesis after the window fix of DR-19 (a set
is offered to ``lb_ctrl`` only while both sets are free), with the floorplan
and flow settings of run 06. The RTL change is a few gates, and the timing
barely moved. The table below compares the two runs after detailed
placement, slow corner for setup and fast corner for hold, with ideal clocks.

==========================  ============  ============
Figure                      Run 06        Run 07
==========================  ============  ============
Placed standard cells       41,128        41,307
Standard-cell area (um2)    769,166       763,186
clk_core setup (ns)         -0.005        +0.005
clk_fe setup (ns)           +3.20         +3.25
clk_spi setup (ns)          +1.14         +1.40
clk_out setup (ns)          -0.38         -0.41
Hold, fast (ns)             -0.25         -0.24
Congested gcells            60            2,196
Total overflow              87            2,641
==========================  ============  ============

The congestion estimate did not hold. With the same floorplan and almost the
same netlist, global routing with ten rip-up rounds left 2,196 congested
gcells, two thirds of them vertical::

  [WARNING GRT-0115] Global routing finished with congestion.
  global route: 2196 congested gcells, total overflow 2641

They gather at the north-east of the band, between the east end of the north
latency-buffer row and the derandomizer pair (core x 560 to 960 um, y 760 to
1,160 um), and in the 112 um column between the derandomizer and the east
edge of the core. Both are places where the placer packs the engine's
builder and the serializer beside macro pin edges. The spread between runs
06 and 07 suggests that the floorplan sits close to a routability limit, and
that a ten-round estimate is not a sound basis for judging it. The next
step is a full global route of this placement and, from its congestion map,
lower density or soft blockages along those pin edges and a wider column
east of the derandomizer. None of that was tried in this run.

The floorplan check (52.4% starting utilization, 672,856 um2 of cells) and
the early sign-off run pass on this database. A clean clone built the same
placement with the same figures under the CI script.
