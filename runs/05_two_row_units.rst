=====================================================
Run 05: two row units and setup repair at placement
=====================================================

Run 03 left 35,228 standard cells at synthesis, above the 31,000 placed
instances planned for the chip before any clock or hold buffer. The pixel
row units are the one size the plan leaves open, and each holds about 1,870
cells, so ``ROW_UNITS`` went from 4 to 2, the lowest value the plan allows.
The engine keeps its bound of 10 busy cycles for any value from 2 to 8, and
the chip testbench's workload run still reports 10 engine cycles and 20
cycles of trigger latency.

The flow also gained a setup repair after detailed placement. The stock flow
repairs setup only after the clock tree, so the placed slack of runs 01 to 04
showed unsized four-input gates on long wires rather than what the RTL and
floorplan reach. The repair log::

  Iter | Resized | Inserted |    WNS |  StTNS | Viol | Worst
     0 |       0 |        0 | -0.583 |   -7.6 |  119 | u_core.u_engine.g_unit\[0\].u_unit.next_bits\[60\]
 final |      14 |        3 | -0.391 |   -1.2 |    4 | out_data[2]

Fourteen upsized gates and three buffers closed every core path. The four
endpoints left are the output lanes against ``clk_out``, which has no
propagated clock before the tree, so the falling-edge register and the
``out_clk`` pad delay (about 3.6 ns into 5 pF) are missing from the capture
side. They are judged after the clock tree.

The table below compares run 03 with run 05 after detailed placement, slow
corner for setup and fast corner for hold, with ideal clocks.

==========================  ============  ============
Figure                      Run 03        Run 05
==========================  ============  ============
Synthesized cells           35,228        31,900
Placed standard cells       not counted   41,531
clk_core setup (ns)         -1.52         +0.040
clk_fe setup (ns)           +2.94         +2.07
clk_spi setup (ns)          +1.86         +2.00
clk_out setup (ns)          -0.53         -0.39
Setup TNS (ns)              -252.7        -1.24
Hold, fast (ns)             -0.24         -0.25
Congested gcells            2,709         225
Total overflow              3,331         371
==========================  ============  ============

The remaining congestion is horizontal, in the north-east of the core above
the derandomizer, where the configuration masks, the BIST address return and
the row units' prefetch nets cross. The hold misses are the macros' own hold
times at ``A_DIN`` and the address pins, which hold repair after the tree
will take.

The 1,512 um core of run 03 now starts at 50.3%, below the 52% target, and
the floorplan check failed on it::

  FAIL  utilization      50.3% starting (cells 670760 um2, macros 478319 um2, core 2286144 um2; 52 +/- 1)

Run 06 takes the core down to 1,481.76 um.
