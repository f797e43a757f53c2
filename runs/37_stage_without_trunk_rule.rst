.. =============================================================================
.. 37_stage_without_trunk_rule.rst : run 37, stage with the trunk rule lifted
.. =============================================================================

Run 37: post-route stage with the clock trunk rule lifted
=========================================================

Run 37 took run 36's first route through the post-route stage of
``7e772de`` with one change: the non-default rule of the five clock trunk
nets was taken off before the stage's routes and put back after them, to
test whether the router broke those nets because of their rule. It ran at
8 threads.

=======  =============  ===========  =================  =================
Round    Cells changed  Nets routed  Repaired           Routed
=======  =============  ===========  =================  =================
1        298            599          +0.012 / +0.079    -0.075 / +0.082
2        9              24           +0.064 / +0.085    -0.061 / +0.084
3        none           none         +0.066 / +0.085    not routed
=======  =============  ===========  =================  =================

The trunk nets still lost wire in round 1 (``clknet_4_10__leaf_clk_core``
0.189 to 0.176 pF), setup fell by 87 and 125 ps at the two routes, and the stage
stopped on its own check:

::

    Error: eco.tcl, 669 the design has unrouted nets after the ECO

The change is not kept. What remains to try is a route that cannot touch
existing wires of other nets, or a full route of the clock trunk nets after
the stage's last round.
