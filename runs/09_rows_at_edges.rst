=================================================
Run 09: latency-buffer rows at the core edges
=================================================

The full global route of run 08 showed why run 07 could not be routed. A
macro blocks Metal1 to Metal4, and Metal5 is an east-west layer, so no wire
crosses a macro from north to south. The north latency-buffer row stood at
y = 1,011 um with the receiver, crossing FIFO and encoders north of it, so
the 128 write-data bits, the addresses and the south lanes reached the band
through two 40 um channels. The derandomizer pair faced 376 pins into one
80 um channel with about 257 usable horizontal tracks. In the congestion
report of run 07, 1,659 of the 2,196 congested gcells had no capacity left
at all, inside the north row and at the channel's mouths.

Run 09 moves the north row to the north edge of the core (y = 1,251 um,
pins facing south), so the band grows from 780 to 1,018 um and holds the
front end too, and turns the derandomizer macros back to back with a 40 um
gap, each pin edge facing open area (``flow/macros.tcl``). Netlist, core,
density and router settings are those of run 07. The figures after detailed
placement, slow corner for setup and fast corner for hold, ideal clocks:

==========================  ============  ============
Figure                      Run 07        Run 09
==========================  ============  ============
Placed standard cells       41,307        41,131
Standard-cell area (um2)    763,186       758,316
clk_core setup (ns)         +0.005        +0.019
clk_fe setup (ns)           +3.25         +3.98
clk_spi setup (ns)          +1.40         +1.61
clk_out setup (ns)          -0.41         -0.39
Hold, fast (ns)             -0.24         -0.24
Congested gcells            2,196         0
Total overflow              2,641         0
==========================  ============  ============

The ten-round estimate now writes no congestion report at all::

  global route: 0 congested gcells, total overflow 0

``flow/report.tcl`` had read a missing report as an error, so it was changed
to count no report as no congestion, and to fail only on a report it cannot
read. The floorplan check, with orientations R0 and MX for the lower and
upper derandomizer macro, and the early sign-off run pass on this
placement. A review of the new floorplan found the faults DR-22 to DR-25
(``doc/design_review.rst``), all in the text of the specification.

The estimate is ten rip-up rounds on the placed netlist. Run 11 shows how
much the clock tree and the spare cells add to it.
