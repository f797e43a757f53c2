.. =============================================================================
.. 42_release_1_5_release_run.rst : run 42, release 1.5's release run
.. =============================================================================

Run 42: release 1.5's release run
=================================

Run 42 built commit ``7c8779b`` in a fresh clone with an empty build
folder, by one uninterrupted ``make signoff`` at 8 threads, from 07:06 to
09:23 (2 h 17 min), and then ``make handoff`` in 2 min. The commit differs from
run 41's only in ``signoff/pending``, which lists the two power goals, and
in documents. The synthesized netlist and the floorplan, placement and
clock tree databases are byte for byte equal to run 41's, the post-route
stage printed the same figures in every round, and every sign-off figure
but the simulator's run time is the same. It reads

::

    SIGNOFF OPEN nufenen (not signed off): 27 passed; open: routing, goals; not applicable: frozen, rebuilt, levels, faults, record

The open items are the command's top-layer item of ``routing`` and the two
power goals of ``goals``, each with its row in ``signoff/pending``. Every
other target of specification section 14 is met, every own check passes
(``PASS  own checks``), LVS and DRC are clean, and ``make handoff`` wrote
every view, with the pad map equal to ``doc/pad_map.tsv``. The locked
testbench and model passed unchanged (``lock``, ``bench``), and its
``+test=ecc`` and ``+test=bist`` runs passed on the synthesized and final
netlists (``gatesim``).

Results
-------

The table gives the figures of section 14 against run 40, release 1.4's
release run. Power is read in the workload run's burst from this release
on, and run 40's figures are over the whole run.

========================================  ==================  ==============  ===================
Figure                                    Run 40 (1.4)        Target          Run 42
========================================  ==================  ==============  ===================
core clock period                         8.0 ns              8.0 ns          8.0 ns
setup, slow, ``func`` and ``bist``        +0.065 ns           +0.030 ns min   +0.078 ns
setup, slow, ``shift``                    +5.811 ns           +0.030 ns min   +5.777 ns
hold, fast, every mode                    +0.084 ns           +0.069 ns min   +0.085 ns
power, burst                              not read            28.5 mW max     40.70 mW (open)
power, whole run                          26.50 mW            none            26.86 mW
clock network power, burst                not read            8.5 mW max      10.00 mW (open)
clock network power, whole run            7.64 mW             none            7.88 mW
placed standard cells                     45,928              48,322 max      46,427
standard cell area                        824,325 um2         871,674 max     832,608 um2
engine cycles, latency cycles at 8.0 ns   10, 20              11, 24 max      10, 20
the same at 8.51 ns                       10, 20              11, 24 max      10, 20
stage against sign-off, each mode         0 ps                20 ps           0 ps
========================================  ==================  ==============  ===================

Power is the sign-off run's at the typical corner, an estimate. The
whole-run figures of run 42 come from run 41's check on the same layout
without the window (run 41's record). The cycles at 8.51 ns come from
``make bench-grade``. Hold cells number 1,227 ``hold*`` and 50
``holdin*`` (run 40: 894 and 67).

Other figures of the run:

==============================================  ===================================
Figure                                          Run 42
==============================================  ===================================
clock insertion, slow / typical / fast          2.760 / 1.747 / 1.284 ns
clock skew, slow / typical / fast               0.421 / 0.249 / 0.272 ns
clock-pin slew, typical                         113.9 ps
static IR drop in the burst, VDD / VSS          0.287% / 0.263%
decap share of the empty sites                  59.8%
final core utilization                          59.64%
Metal5 density over the die                     54.97% (kit maximum 60%)
router violations, DRC markers                  0, 0
==============================================  ===================================

The post-route stage ran the same two rounds as run 41 (its record gives
them), and ``make check-stage`` read the stage's last figures equal to
sign-off's in every mode:

::

    PASS  setup/func/slow      stage +0.078 ns, sign-off +0.078 ns, step +0 ps (at most 20)
    PASS  hold/func/fast       stage +0.085 ns, sign-off +0.085 ns, step -0 ps (at most 20)
    PASS  setup/shift/slow     stage +5.777 ns, sign-off +5.777 ns, step -0 ps (at most 20)

The worst paths of every mode and corner are in the run 42 worst path
table, and ``nufenen_routed.png`` shows this run. The top-layer item was
tried again and still counts the 55 port nets on their TopMetal2 bond
pads; the layout check's ``top_layer`` item stands in (0 shapes above
Metal5 on 45,903 routed signal and clock nets, 3 found on its damaged
copy).
