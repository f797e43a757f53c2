.. =============================================================================
.. 48_release_1_6_release_run.rst : run 48, release 1.6's release run
.. =============================================================================

Run 48: release 1.6's release run
=================================

Run 48 built commit ``1924f61`` in a fresh clone with an empty build
folder, by one uninterrupted ``make signoff`` at 8 threads from 13:57 to
17:44 (3 h 47 min, sharing the machine with run 47's checks and a CI run),
and then ``make handoff`` in 3 min, which wrote every view with the pad
map equal to ``doc/pad_map.tsv``. The commit adds to run 47's flow the split of
clock-gate clusters at the SRAMs (DR-111). The synthesized netlist and the
placement are run 47's, and the clock tree has 257 gate copies instead of
247, ten of them for clusters split at an SRAM. It reads

::

    SIGNOFF OPEN nufenen (not signed off): 27 passed; open: routing, goals; not applicable: frozen, rebuilt, levels, faults, record

The open items are the command's top-layer item of ``routing`` and the two
power goals of ``goals``, as in release 1.5, each with its row in
``signoff/pending``. LVS and DRC are clean, the locked testbench and model
passed unchanged, and every own check passed (``PASS  own checks``).
Power was read in the burst window alone, not over the whole run.

Antennas
--------

The flow placed 1,463 diodes at the SRAM pins, beside the gates that the
SRAMs drive and beside the gates within 10% of a limit, and the router's
repair 269 more:

::

    [INFO FLW-0993] before global route: diodes added 1320 for 936 macro input pins and 384 gates driven by macros
    [INFO FLW-0993] after repair: diodes added 55 for 936 macro input pins and 383 gates driven by macros
    [INFO FLW-0993] round 1: diodes added 50 for 936 macro input pins and 361 gates driven by macros
    [INFO FLW-0997] round 1: gates within 10% of an antenna limit 31, diodes added 31
    [INFO FLW-0993] round 2: diodes added 5 for 936 macro input pins and 361 gates driven by macros
    [INFO FLW-0997] round 2: gates within 10% of an antenna limit 3, diodes added 2
    [INFO FLW-0994] after eco: diodes missing 4 for 936 macro input pins and 361 gates driven by macros

The four left without a diode within reach are the SRAM inputs
``u_lb_sram0`` ``A_BIST_ADDR[7]`` and ``A_BIST_EN`` and ``u_lb_sram2``
``A_BIST_EN``, and the flop input ``u_lb_ctrl.capture[81]/D``, whose
diodes legalization put beyond 30 um and 20 um. Sign-off's ``antenna``
check passed, and the GDS antenna check passed on the filled GDS with the
macros' own layout: no gate over a limit.

Results
-------

The table gives the figures of specification section 14 against run 42,
release 1.5's release run.

========================================  ==================  ==============  ===================
Figure                                    Run 42 (1.5)        Target          Run 48
========================================  ==================  ==============  ===================
core clock period                         8.0 ns              8.0 ns          8.0 ns
setup, slow, ``func`` and ``bist``        +0.078 ns           +0.030 ns min   +0.084 ns
setup, slow, ``shift``                    +5.777 ns           +0.030 ns min   +6.096 ns
hold, fast, every mode                    +0.085 ns           +0.069 ns min   +0.082 ns
power, burst                              40.70 mW            28.5 mW max     40.47 mW (open)
clock network power, burst                10.00 mW            8.5 mW max      9.81 mW (open)
placed standard cells                     46,427              48,322 max      47,663
standard cell area                        832,608 um2         871,674 max     836,672 um2
engine cycles, latency cycles at 8.0 ns   10, 20              11, 24 max      10, 20
the same at 8.51 ns                       10, 20              11, 24 max      10, 20
stage against sign-off, each mode         0 ps                20 ps           0 ps
GDS antenna check                         6 gates over        none over       none over
========================================  ==================  ==============  ===================

Power is the sign-off run's at the typical corner, an estimate. Run 42's
GDS antenna figure comes from run 43 on the same layout. The placed cells
rose by 1,236 over run 42, and the placed diodes number 1,732. Hold cells number 985 ``hold*``
and 54 ``holdin*`` (run 42: 1,227 and 50).

Other figures of the run:

==============================================  ===================================
Figure                                          Run 48
==============================================  ===================================
clock insertion, slow / typical / fast          2.485 / 1.657 / 1.243 ns
clock skew, slow / typical / fast               0.363 / 0.299 / 0.328 ns
clock-pin slew, typical                         111.4 ps
port skew in ``shift``                          0.936 ns
static IR drop in the burst, VDD / VSS          0.281% / 0.201%
decap share of the empty sites                  61.3%
final core utilization                          59.46%
Metal5 density over the die                     55.00% (kit maximum 60%)
router violations, DRC markers                  0, 0
==============================================  ===================================

The clock skew at the slow corner is 0.363 ns, against 0.744 ns in run 47
with the same diodes and 0.421 ns in run 42. The post-route stage ran two
rounds (498 cells changed and 856 nets routed, then 19 and 31), mended
``clk_core`` and ``clknet_4_3__leaf_clk_core`` after the first, and
``make check-stage`` read its last figures equal to sign-off's:

::

    PASS  setup/func/slow      stage +0.084 ns, sign-off +0.084 ns, step +0 ps (at most 20)
    PASS  hold/func/fast       stage +0.082 ns, sign-off +0.082 ns, step +0 ps (at most 20)
    PASS  setup/shift/slow     stage +6.096 ns, sign-off +6.096 ns, step +0 ps (at most 20)

The worst paths of every mode and corner are in the run 48 worst path
table, and ``nufenen_routed.png`` shows this run. The top-layer item was
tried again and still counts the 55 port nets on their TopMetal2 bond
pads; the layout check's ``top_layer`` item stands in (0 shapes above
Metal5 on 45,682 routed signal and clock nets, 3 found on its damaged
copy).
