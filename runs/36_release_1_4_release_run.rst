.. =============================================================================
.. 36_release_1_4_release_run.rst : run 36, release 1.4's release run
.. =============================================================================

Run 36: release 1.4's release run
=================================

Run 36 built commit ``7e772de`` in a fresh clone with an empty build
folder, by one uninterrupted ``make signoff`` at 8 threads, from 14:16 to
16:15 (1 h 59 min: GDS at 15:35, the sign-off verdict at 16:06, the own
checks after it). It reads

::

    SIGNOFF FAIL nufenen (not signed off): 25 passed; failed: routing, drc, lvs, parasitics

Every goal of specification section 14 is met, and so are slack,
electrical, clocks, antenna, IR, power, bench, coverage and mutants. The
timing figures, however, rest on the three open clock nets below, which the
extraction annotates only in part: with the nets routed whole (run 38),
setup at the slow corner reads -0.078 ns. The
failures lie on the same three clock trunk nets as in run 35, and one more
DRC rule. ``make handoff`` stopped in the Liberty views, on the drivers
that those nets leave unannotated, so release 1.4 has no hand-off.

Results
-------

The table gives the figures of section 14 against release 1.3's run 32.

========================================  ===============  ==============  ==================
Figure                                    Run 32 (1.3)     Target (1.4)    Run 36
========================================  ===============  ==============  ==================
core clock period                         8.51 ns          8.0 ns          8.0 ns
setup, slow, ``func`` and ``bist``        +0.072 ns        +0.030 ns min   +0.062 ns
setup, slow, ``shift``                    +6.043 ns        +0.030 ns min   +5.811 ns
hold, fast, every mode                    +0.088 ns        +0.069 ns min   +0.084 ns
power at the workload                     25.42 mW         28.5 mW max     26.45 mW
clock network power                       7.21 mW          8.5 mW max      7.59 mW
placed standard cells                     45,795           48,322 max      46,003
standard cell area                        822,468 um2      871,674 max     825,537 um2
engine cycles, latency cycles at 8.0 ns   10, 20           11, 24 max      10, 20
the same at 8.51 ns                       10, 20           11, 24 max      10, 20
stage against sign-off, each mode         +100 ps step     20 ps           0 ps
========================================  ===============  ==============  ==================

Power is the sign-off run's at the typical corner, an estimate. The cycles
at 8.51 ns come from ``make bench-grade``. Hold cells number 968 ``hold*``
and 67 ``holdin*`` (run 32: 1,277 in all).

Post-route stage
----------------

The first route read -0.002 ns of setup at slow and -0.021 ns of hold at
fast. The stage ran two rounds.

=======  =============  ===========  =================  =================
Round    Cells changed  Nets routed  Repaired           Routed
=======  =============  ===========  =================  =================
1        298            599          +0.012 / +0.079    +0.003 / -0.009
2        86             176          +0.070 / +0.085    +0.062 / +0.084
=======  =============  ===========  =================  =================

Figures are setup at slow and hold at fast in ns, the worst over the
modes. ``make check-stage`` read the stage's
figures after its last route equal to sign-off's in every mode (0 ps).

Failures
--------

::

    fail opens: 3 of 45568 signal nets open: clknet_4_10__leaf_clk_core
    (clkdelay_26226252/A on Metal1 at 1136.188 1442.280 um does not reach
    clkdelay_6026050/A), clknet_4_8__leaf_clk_core_regs (...),
    clknet_4_4__leaf_clk_core_regs (...)
    fail rules/Min_Area/Metal3: 5 ...
    fail rule/M3.d: 5 of 'Min. Metal3 area (um2) = 0.144' ...
    fail rule/M5.k: 1 of '5.17. M5.k: Max. global Metal5 density [%]: 60.00.'

Moving the clock-pin upsizing to the global routes (``7e772de``) did not
cure the opens: the same three nets broke, and no cell on them changed in
the stage (the cells and pins of the three nets are the same in the first
route and the stage's database). Sign-off's routing check on run 36's
first route found no open, and the extraction after the stage's first
round already gave the nets less capacitance
(``clknet_4_10__leaf_clk_core`` 0.189 to 0.168 pF). The router of the
stage therefore tore up part of these nets' existing wires while it routed
the changed nets around them, and did not join them again. The stage's
``design_is_routed`` does not see an open of this kind. Run 37 tried the
stage with the nets' rule taken off, which did not help.

The Metal5 density marker is new in run 36. Its cause is not yet traced.

The own checks passed except ``check-clock``: skew at the slow corner
reads 0.672 ns against 0.6 ns (typical 0.405 ns, fast 0.387 ns), on the
sign-off parasitics in which the open nets are only partly annotated.
Each miss stands in ``signoff/pending``.
