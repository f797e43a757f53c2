.. =============================================================================
.. 40_release_1_4_release_run.rst : run 40, release 1.4's release run
.. =============================================================================

Run 40: release 1.4's release run
=================================

Run 40 built commit ``1baff7e`` in a fresh clone with an empty build
folder, by one uninterrupted ``make signoff`` at 8 threads, from 19:22 to
21:29 (2 h 07 min: GDS at 20:48, the sign-off verdict at 21:21, the own
checks after it), and then ``make handoff`` in 2 min. It reads

::

    SIGNOFF OPEN nufenen (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the command's top-layer item of ``routing``, which
``signoff/pending`` gives as a fault of the command (``tool:``). Every goal
of specification section 14 is met, every own check passes (``PASS  own
checks``), LVS and DRC are clean, and ``make handoff`` wrote every view.
The locked testbench and model passed unchanged (``lock``, ``bench``).

Results
-------

The table gives the figures of section 14 against release 1.3's run 32
and run 36, the release run before the stage's open-net mend.

========================================  ===============  ==============  ==================  ==================
Figure                                    Run 32 (1.3)     Target (1.4)    Run 36              Run 40
========================================  ===============  ==============  ==================  ==================
core clock period                         8.51 ns          8.0 ns          8.0 ns              8.0 ns
setup, slow, ``func`` and ``bist``        +0.072 ns        +0.030 ns min   +0.062 ns (open)    +0.065 ns
setup, slow, ``shift``                    +6.043 ns        +0.030 ns min   +5.811 ns           +5.811 ns
hold, fast, every mode                    +0.088 ns        +0.069 ns min   +0.084 ns           +0.084 ns
power at the workload                     25.42 mW         28.5 mW max     26.45 mW            26.50 mW
clock network power                       7.21 mW          8.5 mW max      7.59 mW             7.64 mW
placed standard cells                     45,795           48,322 max      46,003              45,928
standard cell area                        822,468 um2      871,674 max     825,537 um2         824,325 um2
engine cycles, latency cycles at 8.0 ns   10, 20           11, 24 max      10, 20              10, 20
the same at 8.51 ns                       10, 20           11, 24 max      10, 20              10, 20
stage against sign-off, each mode         +100 ps step     20 ps           0 ps                0 ps
========================================  ===============  ==============  ==================  ==================

Run 36's setup figure was read with three clock trunk nets in pieces (run
38). Power is the sign-off run's at the typical corner, an estimate. The
cycles at 8.51 ns come from ``make bench-grade``. Hold cells number 894
``hold*`` and 67 ``holdin*`` (run 36: 968 and 67; run 32: 1,277 in all).

Other figures of the run:

==============================================  ===================================
Figure                                          Run 40
==============================================  ===================================
clock insertion, slow / typical / fast          2.628 / 1.640 / 1.211 ns
clock skew, slow / typical / fast               0.546 / 0.284 / 0.282 ns
clock-pin slew, typical                         133.2 ps
static IR drop, VDD / VSS                       0.164% / 0.150%
decap share of the empty sites                  64.2%
Metal5 density over the die                     55.00% (kit maximum 60%)
router violations, DRC markers                  0, 0
==============================================  ===================================

Post-route stage
----------------

The first route read -0.002 ns of setup at slow and -0.021 ns of hold at
fast. The stage ran two rounds, the same as run 39's trial of the same
stage on run 36's first route.

=======  =============  ===========  =================  =================
Round    Cells changed  Nets routed  Repaired           Routed
=======  =============  ===========  =================  =================
1        299            599 + 3      +0.012 / +0.079    +0.005 / +0.083
2        12             28           +0.070 / +0.085    +0.065 / +0.084
=======  =============  ===========  =================  =================

Figures are setup at slow and hold at fast in ns, the worst over the
modes. The route of round 1 left ``clknet_4_10__leaf_clk_core``,
``clknet_4_4__leaf_clk_core_regs`` and ``clknet_4_8__leaf_clk_core_regs``
in pieces, as in runs 35 and 36, and the stage routed them again on their
own:

::

    [INFO FLW-0974] 5_4_eco_round1.spef: 3 nets whose pins the extracted wires do not join (clknet_4_10__leaf_clk_core clknet_4_4__leaf_clk_core_regs clknet_4_8__leaf_clk_core_regs)
    [INFO FLW-0975] open nets routed again: clknet_4_10__leaf_clk_core clknet_4_4__leaf_clk_core_regs clknet_4_8__leaf_clk_core_regs
    [INFO FLW-0974] 5_4_eco_round1_mend1.spef: 0 nets whose pins the extracted wires do not join ()
    [INFO FLW-0974] 5_4_eco_after.spef: 0 nets whose pins the extracted wires do not join ()

``make check-stage`` read the stage's figures after its last route equal to
sign-off's in every mode:

::

    PASS  setup/func/slow      stage +0.065 ns, sign-off +0.065 ns, step +0 ps (at most 20)
    PASS  hold/func/fast       stage +0.084 ns, sign-off +0.084 ns, step +0 ps (at most 20)
    PASS  setup/shift/slow     stage +5.811 ns, sign-off +5.811 ns, step +0 ps (at most 20)

What was closed
---------------

Run 36's misses are gone: no open net (``routing``, ``lvs``,
``parasitics``), no Metal3 minimum-area marker (M3.d), and Metal5 at
55.00% (M5.k), where run 36 read 60.57%. The own clock check passes at
every corner; run 36's 0.672 ns of skew at slow came from the open nets.
The worst paths of every mode and corner are in the run 40 worst path
table, and ``nufenen_routed.png`` shows this run.

The top-layer item was tried again and still counts the 55 port nets,
whose only shapes above Metal5 are their bond pads on TopMetal2; the
layout check's ``top_layer`` item stands in (0 shapes above Metal5 on
45,439 routed signal and clock nets, 3 found on its damaged copy).
