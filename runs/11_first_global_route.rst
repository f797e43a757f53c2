=====================================
Run 11: first global route in the flow
=====================================

Run 11 took the placement of run 09 through the flow's clock-tree stage
(trial A of run 10, with setup and hold repair at both corners), placed the
49 spare groups into their reserved sites and started the flow's global
route with 50 rip-up rounds and the adjustments of run 08 (0.65 on Metal2,
0.5 on Metal3, 0.15 above).

After the tree, repair reached +0.127 ns of setup slack on ``clk_core`` at
the slow corner and met hold at the fast corner with 297 hold buffers,
except on the output lanes, where the flow read a 1.4 ns miss. Loaded alone,
the fast corner gives those lanes +2.85 ns of hold slack: with both corners
in one session the flow takes ``clk_out``'s latency through the out_clk
register from the slow corner. Lane hold was therefore taken out of the
flow's repair (``constraints/nufenen.sdc``) and is left to the mode
constraints, which are judged one corner at a time.

Global routing did not converge. The congestion reports every ten rounds::

  round 10   127 gcells   overflow 198
  round 20   107 gcells   overflow 149
  round 30   106 gcells   overflow 143
  round 40    99 gcells   overflow 143

Almost all of it is east-west (capacity 20, use 22 in most gcells) in the
40 um channel between the east end of the south latency-buffer row and the
lower derandomizer macro, core x 880 to 960 um, y 160 to 560 um, where the
band's row units, image and clock nets meet the builder in the east column.
The run was stopped after round 40, so no detailed route was made.

The fix for the next run: Metal3 keeps 0.35 instead of 0.5 of its tracks in
reserve and Metal2 0.6 instead of 0.65 (``flow/fastroute.tcl``), which adds
about 30% east-west capacity in that channel on Metal3. The clock gate copies
of run 10 also change which clock nets cross it.
