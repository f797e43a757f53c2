.. =============================================================================
.. 39_stage_open_nets_and_pin_swaps.rst : run 39, stage trials on run 36's route
.. =============================================================================

Run 39: open trunk nets and pin swaps in the post-route stage
=============================================================

Run 39 is a set of trials of the post-route stage on run 36's first route
(``5_2_route.odb``, on which sign-off's routing check found no open), at 4
to 8 threads, outside the flow. It looked for the step that breaks the three
clock trunk nets of runs 35 and 36, and for the cause of the stage's swing
between repair and route.

Where the nets break
--------------------

The stage's first round was run with the database saved after
legalization, after the route of the changed nets and after the antenna
rounds, and each copy extracted. The pins of every net were then traced
through the resistors of its SPEF.

================================  ===============  =============================
Database                          Nets in pieces   Note
================================  ===============  =============================
first route                       0
after legalization                0                298 changed cells
after the route of 599 nets       3                no trunk net among the 599
after the antenna rounds          3
================================  ===============  =============================

The three nets are those of runs 35 and 36 (``clknet_4_10__leaf_clk_core``,
``clknet_4_4__leaf_clk_core_regs``, ``clknet_4_8__leaf_clk_core_regs``). The
router moved a few of their wires while it cleared its violations (on
``clknet_4_10__leaf_clk_core`` one Metal2 segment ended 0.42 um lower, at a
via that no Metal3 wire reaches) and finished with no violation, so neither
the router nor ``design_is_routed`` reports the break.

Trials
------

Each trial ran the stage's first round, or the whole stage, on the same
route. Figures are the stage's own worst setup at slow, in ``func``.

==========================================  ================  ==============================
Trial                                       Nets in pieces    Setup after each route (ns)
==========================================  ================  ==============================
trunk nets marked fixed wiring              3                 not timed
trunk nets marked don't-touch               3                 not timed
trunk nets routed in every round            0                 -0.082, -0.070, -0.073
mend of nets in pieces, with pin swaps      0 after mending   -0.085, -0.071, -0.099, +0.065
mend of nets in pieces, no pin swaps        0 after mending   +0.005, +0.065
==========================================  ================  ==============================

The trial that routed the trunk nets in every round still swapped pins in
setup repair (see below), as did the first mend trial, so its swing between
repair and route cannot be put on the trunk alone. Routing the trunk nets
in every round was not repeated without pin swaps. It was left because it
gives each round a new trunk that the repair before it has not seen, where
mending only the nets in pieces leaves the trunk alone once it is whole.

With mend alone the stage still swung between repair and route. Setup
repair swapped the inputs of one gate in each round. The swapped pins keep
the extracted wire of their old net, so the timer read the swap as a gain
that the route took back. On ``begin_event`` to
``g_unit[1].u_unit.next_bits[44]`` the net into ``_36815_`` read 0.023 pF
after the swap and 0.029 pF after the route, and the path went from +0.054
to -0.071 ns. Repair sizes cells only since; a sized cell keeps each pin on
its net.

Result
------

The stage of ``95fdb49`` (mend and no pin swaps) on run 36's first route:

==========  =============  ===========  ===================  ===================
Round       Cells changed  Nets routed  Repaired (ns)        Routed (ns)
==========  =============  ===========  ===================  ===================
1           299            599          +0.012 / +0.079      +0.005 / +0.083
2           12             28           +0.070 / +0.085      +0.065 / +0.084
==========  =============  ===========  ===================  ===================

Round 1's route broke the same three nets, and the mend routed them whole
(its extraction: no net in pieces). Round 2's route broke none. The stage
ended with setup +0.065 ns and hold +0.084 ns in every mode, against goals
of +0.030 and +0.069 ns, and its last extraction found no net in pieces.
The hold drop of 74 to 88 ps in the first round of runs 35 and 36 does not
occur with the trunk whole.

Sign-off's routing check on the trial's final database passed every item
but the command's top-layer one (5 of 6):

::

    OPEN  routing      5 of 6 items passed, 348 s
            fail top_layer: 55 nets above Metal5: clk on TopMetal2 at 2055.000 1776.000 um, ...

The own clock check on the stage's last extraction at the slow corner read
0.546 ns of skew, where run 36's final database reads 0.672 ns on its own
extraction, as in its sign-off run. The trial was not carried to GDS or
through the whole sign-off run; the release run of the same stage does that.
