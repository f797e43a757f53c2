.. =============================================================================
.. 41_release_1_5_first_build.rst : run 41, release 1.5's first build
.. =============================================================================

Run 41: release 1.5's first build
=================================

Run 41 built commit ``9f84f06`` in a fresh clone with an empty build
folder, by one ``make signoff`` at 8 threads, from 04:32 to 07:09 (2 h 37
min, with CI and a short sign-off run of the testbench on the machine
beside it). The commit holds the RTL change of release 1.5 and the locked
limits that read power in the workload run's burst. Its sign-off run read

::

    FAIL  goals        12 of 14 items passed, 0 s
            fail power_mw: 40.695 (at most 28.5)
            fail clock_power_mw: 10.003 (at most 8.5)
    SIGNOFF FAIL nufenen (not signed off): 27 passed; failed: goals; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, the top-layer item stayed open on its ``tool:``
row, and every own check passed (``PASS  own checks``).

Power in the burst
------------------

The power check now counts activity over the burst of triggers at the
minimum spacing only:

::

    note: activity is counted from 30175 to 40100 ns of the run's 175996

To find what the window alone changes, the power check was run once more on
run 41's layout from a copy of the project whose limits file had no power
window (outside the repository, not a sign-off run). Both columns below are
the sign-off command's figures at the typical corner, estimates.

======================  ===============  ==============
Figure (mW)             Whole run        Burst
======================  ===============  ==============
total                   26.86            40.70
clock network           7.88             10.00
macros                  2.57             7.13
sequential cells        5.72             10.11
combinational cells     1.44             5.27
pads                    9.23             8.18
======================  ===============  ==============

Over the whole run the layout meets both goals, as run 40 did (26.50 mW and
7.64 mW). In the burst every trigger reads three latency-buffer words and
runs the engine, builder, derandomizer and serializer, so the macros and
the sequential and combinational cells take 1.8 to 3.7 times their
whole-run power. The goals of 28.5 mW and 8.5 mW were set on release 1.3's
whole-run power (specification, section 14.2). Both are missed because the
window changed, while the layout's whole-run power is within 1.4% of run
40's. They are listed in ``signoff/pending`` with
these figures, and the goals stay as they are. The IR drop at the burst's
power is 0.287% on VDD and 0.263% on VSS, against 1.6%.

Post-route stage
----------------

The first route read -0.101 ns of setup at slow and -0.055 ns of hold at
fast, against -0.002 and -0.021 ns in run 40. The stage ran two rounds.

=======  =============  ===========  =================  =================
Round    Cells changed  Nets routed  Repaired           Routed
=======  =============  ===========  =================  =================
1        583            1,154 + 2    +0.069 / +0.077    +0.078 / +0.069
2        12             24           +0.078 / +0.085    +0.078 / +0.085
=======  =============  ===========  =================  =================

Figures are setup at slow and hold at fast in ns, the worst over the modes.
The route of round 1 left two clock trunk nets in pieces, and the stage
routed them again on their own:

::

    [INFO FLW-0974] 5_4_eco_round1.spef: 2 nets whose pins the extracted wires do not join (clknet_1_0_0_clk_core clknet_4_1_0_clk_core)
    [INFO FLW-0975] open nets routed again: clknet_1_0_0_clk_core clknet_4_1_0_clk_core
    [INFO FLW-0974] 5_4_eco_after.spef: 0 nets whose pins the extracted wires do not join ()

The worse first route cost hold cells: 1,227 ``hold*`` and 50 ``holdin*``
cells, against 894 and 67 in run 40, and 46,427 placed cells against
45,928. Both stay within their goals.
