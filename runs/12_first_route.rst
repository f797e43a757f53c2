=============================================
Run 12: scan, balanced clock leaves and route
=============================================

Run 12 is the first build of the whole flow from synthesis: the run 09
floorplan, the four scan chains stitched after detailed placement, the clock
gates copied and the leaves balanced (trial F of run 10), spare groups and
decap in their places, and global and detailed routing. It was started from
a clean build.

Placement and scan
==================

The chains follow placement order from ``fe_data[0]``, ``fe_data[13]``,
``fe_data[26]`` and ``fe_data[39]`` to the output lane registers::

  [INFO FLW-0930] scan chain 0 fe_data[0] to out_data[0]: 1689 flops, 1 lockups, 1689 cycles, 29255 um
  [INFO FLW-0930] scan chain 1 fe_data[13] to out_data[1]: 1688 flops, 1 lockups, 1687 cycles, 33967 um
  [INFO FLW-0930] scan chain 2 fe_data[26] to out_data[2]: 1689 flops, 0 lockups, 1689 cycles, 40353 um
  [INFO FLW-0930] scan chain 3 fe_data[39] to out_data[3]: 1689 flops, 0 lockups, 1688 cycles, 31285 um

The first stitching stopped because repair had put one buffer on
``fe_data[0]`` that feeds both the receiver and the lane's ``test_mode``
selection. The script now lets that buffer stay. The placed slack with ideal
clocks is +0.026 ns on ``clk_core`` (+0.019 ns without scan) and the
ten-round estimate still shows no congestion.

Clock tree
==========

1,655 gate copies, 4,125 tree buffers removed below them and 2,725 delay
cells on early leaves. With placement parasitics at the slow corner the
insertion delay is 3.725 ns and the spread of the core registers 1.165 ns
(1.521 ns with the macros' BIST clock pins). At the fast corner the
insertion is 2.066 ns and the spread 0.681 ns. Both miss the specification's
limits (3.5 ns and 0.6 ns).

Repair after the tree left a chain of 31 ``sg13g2_buf_1`` rebuffer cells on
one row-unit path and ended at -1.08 ns. The flow's repair after global
routing then worked for over half an hour at WNS -1.736 ns. Chains of four or
more rebuffer cells (40 cells) are now removed before global routing, and
that repair is skipped, so timing is to be closed on the routed database.

Global route
============

With the headroom of run 11 the route stalled again at 138 overflow, now on
the band's east side where the image feeds the row units, east-west. With
0.5 on Metal2, 0.2 on Metal3, 0.1 on Metal4 and 0.05 on Metal5, set before
global routing only, it converged::

  Metal2          335065        137505           41.04%             0 /  0 /  0
  Metal3          649990        219564           33.78%             0 /  0 /  0
  Metal4          619948        125170           20.19%             0 /  0 /  0
  Metal5          793600         84066           10.59%             0 /  0 /  0
  Total          2398603        566305           23.61%             0 /  0 /  0
  [INFO GRT-0012] Found 0 antenna violations.

At that point the chip holds 50,098 standard cells (932,264 um2), among them
1,719 clock gates, 3,327 delay cells (balance and hold) and 686 spare cells.
Decap fills 69.0% of the empty sites. The flow's own report reads
WNS -0.65 ns and TNS -160.7 ns with both corners loaded. With the slow corner
alone and ``constraints/func.sdc`` the worst setup path is a clock-gating
check:

=====================================================  ==========
Path (slow corner, placement parasitics)               Slack (ns)
=====================================================  ==========
``rec_index[1]`` to window gate copy ``GATE``          -1.08
worst hold, fast corner (scan input to its flop)       -1.18
=====================================================  ==========

The enable of a copied gate now drives every copy of that gate, and no
design repair ran after the copies were made, so one ``sg13g2_nor4_2``
drives a whole row's copies (5.28 ns). The fix is a design repair right
after the copies, before the tree.

Detailed route
==============

Detailed routing converges slowly. Metal2 shorts and spacing make most of
the violations, as expected with Metal2 kept at 0.5 in global routing::

  iteration 0   36,363 violations   11 min
  iteration 1   20,023               7 min
  iteration 2   19,295              12 min
  iteration 3    7,729              17 min
  iteration 4    5,634              18 min
  iteration 5    4,648              17 min

After round 5 Metal2 still held 2,512 shorts and 1,214 spacing faults of
the 4,648, and each round removed less than a fifth of what was left. The
route was stopped there, unfinished, so no GDS, fill, sign-off run or own
check on the final layout exists from this run. The next build gives Metal2
back its global-route headroom (0.65) and carries fewer clock cells (fuller
gate-copy clusters, DR-29), before the route is tried again.
