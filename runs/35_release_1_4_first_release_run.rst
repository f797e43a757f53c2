.. =============================================================================
.. 35_release_1_4_first_release_run.rst : run 35, first release run of 1.4
.. =============================================================================

Run 35: release 1.4's first release run
=======================================

Run 35 built commit ``eb5dd8b`` in a fresh clone with an empty build
folder, by one ``make signoff`` at 8 threads, from 12:44 to the sign-off
run's verdict. It failed sign-off on three clock nets that the post-route
stage had routed again, and is not released.

Timing at 8.0 ns
----------------

With the event counters in byte segments and the ``drain_set`` copies of
``b415eaa``, the 100 worst setup endpoints fell into these groups (the
flow's reports ``3_place_path_groups.txt`` and
``5_1_grt_path_groups.txt``, slow corner):

==========================  ==========================  ======  ==========  ==========
Start unit                  End unit                    Paths   Placed      Global
                                                                            routes
==========================  ==========================  ======  ==========  ==========
``u_engine.u_unit``         ``u_engine.u_unit``         72, 3   +0.013 ns   +0.168 ns
``u_engine.u_window``       ``u_engine.u_image``        28, 53  +0.032 ns   +0.059 ns
``u_engine.u_strip_unit``   ``u_engine.u_strip_unit``   0, 30   n/a         -0.005 ns
SRAM outputs                ``u_mbist``                 0, 13   n/a         +0.114 ns
``u_lb_ctrl``               ``u_status``                0, 1    n/a         +0.157 ns
==========================  ==========================  ======  ==========  ==========

The counter path that read -0.59 ns in run 33 reads +0.157 ns, and the
repaired global routes read -0.005 ns of setup where run 33 read -1.19 ns
(-0.59 ns at a register). Hold repair on the global routes, now with no
margin, added 50 cells, and the tree's repair 437.

Post-route stage
----------------

The first route read -0.062 ns of setup at the slow corner and -0.028 ns
of hold at the fast corner. The stage ran two rounds.

=======  =============  ===========  =================  =================
Round    Cells changed  Nets routed  Repaired           Routed
=======  =============  ===========  =================  =================
1        305            615          +0.060 / +0.076    +0.073 / +0.002
2        57             114          +0.073 / +0.085    +0.072 / +0.081
=======  =============  ===========  =================  =================

Figures are setup at slow and hold at fast in ns, the worst over the
modes. Round 1 also upsized four clock drivers for clock-pin slew and
buffered 54 SRAM pins. The stage took 22 min.

Sign-off
--------

The verdict was ``SIGNOFF FAIL nufenen (not signed off): 25 passed;
failed: routing, drc, lvs, parasitics``. Every goal of section 14 passed
(power 26.46 mW, clock network 7.59 mW, 46,005 placed cells, 825,218 um2,
setup +0.072 ns in ``func`` and ``bist`` and +5.784 ns in ``shift``, hold
+0.081 ns in every mode), and the stage's figures after its last route
agreed with sign-off's within 1 ps in every mode. Four checks failed on the
same three nets:

::

    FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 3 of 45484 loaded nets have no or partial parasitics
          (unrouted or open?): clknet_4_10__leaf_clk_core,
          clknet_4_4__leaf_clk_core_regs, clknet_4_8__leaf_clk_core_regs
    FAIL  routing      3 of 6 items passed
          fail opens: 3 of 45539 signal nets open: clknet_4_10__leaf_clk_core
          (clkbuf_leaf_27_clk_core/A on Metal1 at 1375.490 1464.955 um does not
          reach clkdelay_26226252/A), ...
          fail rules/Min_Area/Metal3: 5 ...
    FAIL  lvs          21 of 22 items passed
          fail opens: 3 opens: clknet_4_10__leaf_clk_core is in 2 pieces, ...
    FAIL  drc          3 of 4 items passed
          fail rule/M3.d: 5 of 'Min. Metal3 area (um2) = 0.144' at (1320.48,
          1496.88) in nufenen, (1007.52, 1480.50) in nufenen, ...

Each is a clock trunk net with the non-default rule, whose load pins
include a leaf buffer that the stage upsized for clock-pin slew. The stage
removed the nets' wires and routed them again with the changed nets, and
the router left each in two pieces, which the stage's own check
(``design_is_routed``) did not see. Every slack, electrical and clock item
passed on the extraction as it stood.

Fix
---

Commit ``7e772de`` upsizes the clock drivers on the global routes, after
the other repairs there, with a bound of 0.16 ns at the slow corner (the
global-route estimate found one driver over 0.20 ns where the extraction
after the route found four), so that the post-route stage touches no clock
net. Run 36, the release run that followed, broke the same three nets,
so this was not the cause (run 36's record).
