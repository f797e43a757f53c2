.. =============================================================================
.. 31_antenna_rounds_and_hold.rst : run 31, antenna rounds and post-route hold
.. =============================================================================

Run 31: antenna rounds and hold after the post-route route
==========================================================

Run 31 took run 30's first route (``5_2_route.odb``) through variants of the
post-route stage, to mend the antenna net that failed run 30's sign-off
(``_01300_`` at ``place22709/A``, 202.87 against 200 on Metal2). Each
variant ran the whole stage: repair, legalization, the new route of the
chip, the antenna rounds, filler and the stage's own timing on a fresh
extraction (FLW-0970, two corners in one session). The repair was the same
in every variant (265 cells added or resized, setup -0.028 ns at the slow
corner and hold +0.083 ns at the fast corner). Run 30's stage ran at 8
threads, so the 8-thread variants repeat the release run's stage up to the
first change.

Variants
--------

Variant A takes out the decap cells within 8 um of each gate over the
ratio before every antenna round, so that ``repair_antennas`` can place the
diode beside the gate. Variant B adds, ahead of the decap refill, a repair
on the stage's global routes with a 20% margin on the ratio (12 nets, one
jumper and 45 diodes). Variant C is variant A with the clock nets' wires of
the first route put back before the new route, so that the route would keep
the clock that repair had timed. A first try of variant B ran the repair
before the old wires were removed, so the command checked those wires
(GRT-0121); it was stopped and is not counted.

The table gives the gates over the ratio after the new route and after each
round, the decap cells taken out, and the stage's figures after its route.

=================================  =======  ==================  =====  =========  =========
Variant                            Threads  Gates over ratio    Decap  Setup      Hold
                                                                out    slow       fast
=================================  =======  ==================  =====  =========  =========
run 30 (``204cbf0``)               8        23, 3, 2, 1, 1, 1   0      +0.009 ns  +0.087 ns
A, by cell outline                 7        23, 1, 0            372    +0.080 ns  +0.034 ns
A, by gate pin (``d6fb05a``)       8        23, 0               232    +0.080 ns  +0.034 ns
B (``ecae3ce``)                    8        22, 2, 1, 0         386    +0.072 ns  +0.088 ns
C                                  7        17, 0               168    +0.095 ns  -0.006 ns
=================================  =======  ==================  =====  =========  =========

Every variant mends the antennas within its eight rounds, with decap left in
69% of the empty sites. The repair on the global routes does not lower the
count after the route (22 against 23), since the router's wires differ from
the global estimate. Hold after the route is what separates the variants.

Hold after the route
--------------------

With variant A, fast hold after the route reads +0.034 ns on a scan path
inside the strip unit, from ``current_bits[102]`` to ``current_bits[94]/SCD``.
The launch clock arrives as in run 30's stage, and the capture clock 53 ps
later, almost all of it in one delay cell on the leaf net
``clknet_4_9__leaf_clk_core``, whose far end feeds the gate copy of the
capture register. The path figures below come from a session with the fast
corner alone, on the stage's own extraction.

=============================  ==============  ===============  ============
Capture clock                  Run 30's stage  Variant A        Variant B
=============================  ==============  ===============  ============
leaf net, capacitance          0.136 pF        0.182 pF         0.120 pF
leaf net, Metal2/3/4/5 (um)    390/75/42/455   231/530/217/1    82/54/339/464
``clkdelay_34325383``          0.111 ns        0.163 ns         0.099 ns
capture register clock         1.036 ns        1.089 ns         1.032 ns
hold slack of the path         +0.088 ns       +0.034 ns        +0.101 ns
=============================  ==============  ===============  ============

On the first route the leaf net holds 0.116 pF. The new route put it on
Metal3 instead of Metal5, about 960 um in every case. Across the chip, 37 to
47 clock nets move by more than 5 fF from the first route to the new one in
every variant, so the stage's hold figure depends on which clock nets the
route changes. Variant C did not keep the clock: the router routed the
restored clock nets again (``clknet_4_8__leaf_clk_core`` lost 0.115 pF), and
hold fell to -0.006 ns on scan paths into the image rows.

Hold repair on the final route
------------------------------

One more session tried a hold repair after the stage, on variant A's final
database (hold +0.034 ns), at 6 threads. It read the stage's extraction,
repaired hold with the stage's margin of 0.09 ns and the SRAM guard (20
endpoints, 19 cells added), took out the fill and the decap within 10 um of
each new cell, legalized the new cells with every other cell locked, and
removed the wires of the 38 nets whose pins had changed. The router routed
those nets alone, from 81 markers to none in four rounds. On a fresh
extraction the stage's view then read +0.082 ns of setup and +0.088 ns of
hold. Its antenna rounds did not take out decap, and one net stayed over the
ratio after five rounds. The session took 38 min. Its script was a trial
and is not in the repository.

Outcome
-------

Commit ``ecae3ce`` takes variant B into the flow, since it is the variant
whose route mends the antennas and keeps setup and hold. Its hold figure
rests on how the route of the clock nets falls, as the table shows for the
same repair, and that stays open (DR-80). A hold repair on the extraction
of the final route, with a route of the changed nets only and the antenna
rounds of variant A, would remove that dependence, as the trial above
shows; it is not yet in the flow.
