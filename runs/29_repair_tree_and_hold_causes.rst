.. =============================================================================
.. 29_repair_tree_and_hold_causes.rst : run 29, repair trees and hold cells
.. =============================================================================

Run 29: repair trees and the cause of the hold cells
====================================================

Run 29 asked two questions of release 1.3's repairs, beside its release run
(run 28), and changed nothing in the flow. The first is whether the
image's fanout trees are smaller when the logic builds them. The second is
why the flow inserts about 1,300 hold cells.

Fanout trees in the image
-------------------------

At placement (commit ``127c771``, 4 threads) the repair trees after
placement serve 96 nets with 120 or 121 loads each. They are the
``masked_map`` bits of ``clu_image``, the pixel-map bits of the window's
frames selected by ``drain_set`` and masked by the column mask, and each
tree holds 19 to 28 buffers: 2,113 in all, 22% above the floor of one
buffer for every seven loads (1,728). ``u_window.drain_set`` itself has 403
loads and 70 buffers. Two alternatives were placed in a separate clone.

- Register copies in the RTL. The window keeps four copies of its frame
  maps and of ``drain_set``, one for each group of four image rows, so that
  each map bit drives about 30 loads. ``(* keep *)`` on the register's
  ``always_ff`` keeps the copies through synthesis (on the declaration it
  did not). The locked testbench passed on this RTL (17 of 17).
- Buffering in synthesis. ABC builds trees with its default fanout limit
  of 10 (1,704 buffers on the 96 nets), but no flow variable sets that
  limit. ``REMOVE_ABC_BUFFERS = 0`` alone leaves them to the timing-driven
  placer, which removes every buffer before it starts (B0 below). With that
  removal also skipped (B1), the placement repair removed 11,593 buffers and
  inserted 7,452, and no synthesis buffer was left.

The table gives each placement. Power is OpenROAD's estimate at the typical
corner on placement parasitics, with ideal clocks, with run 27's workload
activity on the ports, flops and gates and propagated activity elsewhere.

=======================  ======  =================  ==========  =====  ============  =============  =========
Placement                Cells   Buffers on the     place* and  Flops  Area (um2)    Power (mW)     Setup WNS
                                 96 map nets        fanout*     added                total / trees  (ns)
=======================  ======  =================  ==========  =====  ============  =============  =========
repair trees (base)      40,631  2,113              8,907       0      738,737       19.23 / 0.066  +0.041
register copies          43,557  2,199 on 384 nets  10,352      580    799,749       19.41 / 0.051  +0.051
ABC buffers kept (B0)    40,669  2,106              8,929       0      739,430       19.24 / 0.066  +0.026
ABC buffers kept (B1)    42,358  2,153              10,557      0      768,830       19.42 / 0.061  +0.057
=======================  ======  =================  ==========  =====  ============  =============  =========

The copies spread the same number of buffers over four times as many nets
and add 580 flops, 2,926 cells and 61,012 um2 in all. The map bits toggle
only when the window is written, so their trees take 0.05 to 0.07 mW either
way. The repair trees are the smallest and stay. Each placement was run
once, and the copies' RTL was not taken through equivalence or a gate-level
run.

Hold cells
----------

Run 27's final database holds 1,327 ``hold*`` cells. Followed forward
through buffers and delay cells, they reach 1,563 endpoint pins. The worst
hold path into each was read from run 27's sign-off database and
parasitics, in ``func`` and ``shift`` at the fast corner and ``func`` at the
slow corner. Grouped by start and end register, the largest groups are the
status counters into their snapshot (268 endpoints), the front-end capture
into the crossing FIFO (101), the SPI configuration into its core copies
(119, in ``shift``), the image's own registers (57), the FIFO into the
latency-buffer word (39) and the SRAM data inputs (192).

In sign-off's view these paths have far more hold slack than they need.
The least is +0.218 ns at the fast corner and the median +0.354 ns, and a
path's hold cells add 0.256 ns there at the median. Taking each path's hold
cells out of its figure, 498 of the 704 endpoint registers and macros read
would still meet +0.069 ns at the fast and slow corners, in every mode
read.

The cause is the clock estimate on the global routes. On run 27's global
routes before repair, 861 endpoints read less than +0.08 ns. For the 544 of
them that also carry hold cells in the final database, the global-route
estimate puts the fast corner's clock arrival 0.30 ns later than sign-off at
the launching register and 0.37 ns later at the capturing one (medians), so
their launch-to-capture skew reads 0.186 ns against 0.112 ns on extraction.
A single-corner session gave the same arrivals as the flow's two-corner one,
so the corners do not mix here. Hold repair on the global routes
(``flow/grt_repair.tcl``) thus mends a skew that the routed clock does not
have. A lower margin there is no remedy. Run 26's trial with 0.05 ns left
-0.045 ns on the routed design, so the estimate is also optimistic for some
paths.

Two fixes follow from this and neither is in release 1.3. The post-route
stage could take out each hold cell whose paths keep the margin without it
on extraction, ahead of its new route. The global routes could instead be
timed with clock nets that match extraction. Either would be judged by the
hold cells left and the fast-corner hold after the post-route stage's
route.

The first was tried once on run 27's route, and failed. After the stage's
repair (hold +0.075 ns at the fast corner, with the SRAM guard), each
``hold*`` cell whose input pin kept +0.09 ns of hold slack was taken out
with ``remove_buffers``, one at a time in name order. 1,218 of 1,434 went,
and the stage's timer then read -0.246 ns of hold at the fast corner, -0.487
ns at the slow one and -8.3 ns of setup, which shows that the merged nets
had lost their extracted parasitics and that the pin slack was no longer a
valid guide. Inside the stage's incremental global route the first removal
stopped on GRT-0703 (no segment at the pin). The trial was stopped before
its route. A working version needs the merged nets' parasitics, so it
belongs after a route and an extraction, as an ECO of its own.

Not checked
-----------

The slew and load change from taking out a hold cell was not modelled, so
the 498 is an estimate. The analysis read run 27's database. Run 28 has
577 hold cells from the global routes against run 27's 763, with the same
kinds of path.
