.. =============================================================================
.. 38_trunk_nets_routed_whole.rst : run 38, clock trunk nets routed again
.. =============================================================================

Run 38: run 36's clock trunk nets routed whole
==============================================

Run 38 took run 36's final database after the post-route stage
(``5_3_fillcell.odb``), removed the wires of the five nets with the clock
trunk rule (``clk_core``, ``clknet_4_8__leaf_clk_core``,
``clknet_4_10__leaf_clk_core``, ``clknet_4_4__leaf_clk_core_regs``,
``clknet_4_8__leaf_clk_core_regs``), and routed them again with an
incremental global route and the detailed router, at 6 threads. It is a
trial on one database, outside the flow.

The router converged (4 markers, then none). Sign-off's routing check on
the result found no open and no minimum-area marker; only the command's
top-layer item stayed. The stage's timing view on a fresh extraction read:

======================================  ===============  ===============
Figure                                  Run 36           Run 38
======================================  ===============  ===============
setup, slow, ``func`` and ``bist``      +0.062 ns        -0.078 ns
setup, slow, ``shift``                  +5.811 ns        +5.801 ns
hold, fast, every mode                  +0.084 ns        +0.083 ns
======================================  ===============  ===============

Run 36's figures were read with the three trunk nets in two pieces, whose
missing wire the extraction leaves out. With the nets whole, the flops
behind them see their clock later or earlier by the wire that was missing,
and setup at the slow corner falls by 140 ps, below the goal of +0.030 ns.
Release 1.4's setup figure therefore rests on the open nets and is not
shown met. A route of the trunk nets after the stage's last round, followed
by a repair round on that route, is the next step for the flow; it was not
run.
