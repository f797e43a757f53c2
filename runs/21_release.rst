.. =============================================================================
.. 21_release.rst : run 21, release build from a fresh clone
.. =============================================================================

===========================================================
Run 21: release build from a fresh clone, post-route stage on
===========================================================

Run 21 is the release build of release 1.1. It was made in a fresh clone
with an empty build folder by ``make signoff ECO=1 NUM_CORES=8`` and
``make handoff``: the flow from synthesis to the filled GDS with the
post-route stage, ``signoff run --record`` and every own check.

How it ran
==========

The clone started at commit ``2e761e0`` at 12:58 UTC. While its flow ran up
to the route, the post-route stage was corrected on run 18's route (run
20), and the clone took each correction by ``git pull`` before its own
stage started or, twice, by stopping the stage and starting it again: the
commits in between change ``flow/eco.tcl`` and documents only, and every
stage is keyed to the content of its inputs, so the stages before the
post-route stage ran on the same inputs as the final commit. The stage that
stands ran with ``flow/eco.tcl`` of ``aae5a2f`` from 15:13 to 16:32. The
first sign-off run (16:33) met every slack and electrical item but failed
them all the same, on the stale rows of ``signoff/pending`` ("nothing fails
under the pending row"); it was stopped before its DRC ended, the pending
list was cut to the one row that still fails (commit ``2465530``), and
``make signoff ECO=1 NUM_CORES=14`` was run again in the same clone, which
found every stage current and ran sign-off and the own checks alone
(17:25 to 18:20). Its commit, ``2465530``, is the commit of the figures
below. Wall time from the clone to the end of the own checks was 5 h 22 min
at 7 to 14 threads, with other runs on the machine; the flow to the routed
database took 2 h 00 min, the post-route stage 1 h 20 min, a sign-off run
about 50 min (its DRC alone 46 min).

Flow
====

Repair on global routes, with the design repair after hold repair of
DR-72::

   before repair     setup -0.694 ns, hold -0.219 ns, slew misses 154, cap misses 6
   after design      setup -1.025 ns, hold -0.329 ns, slew misses 69, cap misses 6
   after setup       setup -0.150 ns, hold -0.329 ns, slew misses 33, cap misses 6
   after hold        setup -0.150 ns, hold 0.015 ns, slew misses 33, cap misses 6
   after hold design setup -0.150 ns, hold 0.015 ns, slew misses 18, cap misses 6

The first four lines are those of run 18: synthesis, floorplan, placement,
tree and global route repeat run 18 exactly. Detailed routing converged
(24,331 violations after the first round, 0 after the ninth; antenna rounds
to 0).

Post-route stage (its own timing on the extraction at sign-off's corner
capacitance)::

   routed       bist_slow  setup   -0.297 ns  hold    0.010 ns
   routed       func_fast  setup    3.355 ns  hold   -0.047 ns
   routed       shift_fast setup   11.441 ns  hold   -0.057 ns
   routed       slew misses 3, capacitance misses 2
   signal nets over 8 loads: 0 without their diodes, 18 only with them
   SRAM pins buffered: 74  (24 inputs, 50 outputs)
   [INFO RSZ-0051] Resized 21 instances: 21 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 99 hold buffers.
   repaired     bist_slow  setup    0.139 ns  hold    0.234 ns
   repaired     func_fast  setup    3.355 ns  hold    0.008 ns
   largest legalization move of a changed cell: 40.3 um (sram_buf_55)
   decap 304316 of 451629 empty sites (67.4%)
   (new route: 24,249 violations after the first round, 0 after the ninth;
   antenna rounds 32, 4, 0 nets)
   after eco    bist_slow  setup    0.061 ns  hold    0.236 ns
   after eco    func_fast  setup    3.358 ns  hold    0.025 ns
   after eco    shift_fast setup   11.443 ns  hold    0.072 ns
   after eco    slew misses 0, capacitance misses 0

The fast corner's +0.008 ns after repair is the output port ``out_data[2]``
against ``out_clk`` as the stage times it; sign-off found +3.333 ns of
output hold there. The stage's view of that port path differs from
sign-off's, and the cause was not looked into.

Sign-off
========

``SIGNOFF OPEN nufenen (not signed off): 28 passed; open: routing``. Every
check passed but ``routing``, whose one failing item is the top-layer item,
listed in ``signoff/pending`` as the command's (``tool:``): it counts the 55
port nets, whose only shapes above Metal5 are their bond pads. The layout
check's ``top_layer`` item stands in for it: 0 wire or via shapes above
Metal5 on 47,690 routed signal and clock nets, and 3 shapes on a copy
damaged for the purpose.

===========================  ====================================  ====================================
Class                        Run 18 (no post-route stage)          Run 21
===========================  ====================================  ====================================
Setup, slow                  -0.188 ns, 7 endpoints                +0.061 ns (``func``, ``bist``)
Hold, fast                   -0.053 ns, 5 endpoints                +0.069 ns (``func``, ``bist``)
Hold, ``shift`` fast         -0.040 ns, 4 endpoints                +0.072 ns
Slew, SRAM input pins        6 pins, worst 0.838 ns                met
Capacitance, SRAM outputs    2 pins, worst 81.9 fF                 met
Clock-pin slew, typical      97.4 ps                               99.8 ps
Antennas, routing, DRC, LVS  clean                                 clean
===========================  ====================================  ====================================

Worst paths: ``runs/21_worst_paths.rst``. The setup path is still the image
load from ``u_window.drain_set``, now to ``u_image.g_row[0].bits[27]`` at
+0.060 ns; the worst hold paths run into SRAM data pins.

Other figures of the sign-off run: 48,322 placed standard cells besides
fill and decap (31,505 logic cells after synthesis, buffers and ties
aside), 61.5% final utilization, 3.58 m of wire, 31.8 mW at the workload
with 13.5 mW in the clock network (typical corner, an estimate), static IR
drop 0.214% on VDD and 0.207% on VSS, port skew in ``shift`` 0.836 ns
(limit 1.5 ns).

Own checks
==========

Every own check passed and each failed on its damaged input: utilization
52.13% starting and 61.39% final (fill and decap left out), decap in 67.6%
of the empty sites, 49 spare groups complete with the worst cell 156.7 um
from one, the top-layer check above, clock insertion 2.447 / 1.615 /
1.212 ns and skew 0.355 / 0.256 / 0.278 ns at the slow, typical and fast
corners (limits 3.5 and 0.6 ns), the scan shift through all four chains
and the four-state reset simulation on the final netlist.

Hand-off
========

``make handoff ECO=1`` wrote every view in 2 min (18:20 to 18:23) from the
files that the second sign-off run checked::

   abstract: 59 pins (55 signal, 4 supply nets with 12 more bond pads), 71 ports, 1 obstruction block
   model slow_1p08V_125C: 55 ports, 1 cell, 59 pins, 109 arcs
   model typ_1p20V_25C: 55 ports, 1 cell, 59 pins, 109 arcs
   model fast_1p32V_m40C: 55 ports, 1 cell, 59 pins, 109 arcs
   pad map: 71 pads, 55 signal, west 18, south 18, north 18, east 17
   145982390  gds/nufenen.gds
     8952996  netlist/nufenen.pg.v
     7476928  netlist/nufenen.v
      287603  lef/nufenen.lef
    61522531  spef/slow_1p08V_125C.spef

Excerpt of ``reports/timing/summary.txt`` (``func``, and ``shift`` hold)::

   mode   corner           check         slack    result  worst path
   func   slow_1p08V_125C  setup         0.0605   PASS    u_window.drain_set to u_image.g_row[0].bits[27]/D
   func   slow_1p08V_125C  recovery      0.8402   PASS    u_core_cfg.dp_rst_n_q to u_window...frame[8]/RESET_B
   func   slow_1p08V_125C  output_setup  1.4335   PASS    u_spi_regs.miso to spi_miso
   func   slow_1p08V_125C  hold          0.2360   PASS    u_mbist.bist_addr[0] to u_lb_sram3 A_BIST_ADDR[0]
   func   typ_1p20V_25C    hold          0.1342   PASS    u_mbist.bist_addr[0] to u_lb_sram3 A_BIST_ADDR[0]
   func   fast_1p32V_m40C  hold          0.0693   PASS    u_lb_ctrl.lb_din[89] to u_lb_sram2 A_DIN[25]
   func   fast_1p32V_m40C  removal       0.3195   PASS    u_fe_rst_sync.stage2 to u_fe_reset_sync.q/RESET_B
   func   fast_1p32V_m40C  output_hold   3.3332   PASS    u_out_ser.lane_data[2] to out_data[2]
   shift  slow_1p08V_125C  hold          0.2637   PASS    u_image.g_row[3].bits[32] to g_row[3].bits[34]/SCD

Excerpt of ``reports/ir/summary.txt``::

   VDD  power 23.1 mW  worst drop 2.57 mV (0.21 % of 1.2 V)  average 1.26 mV  at (1353.4, 1213.4) um
   VSS  power 23.1 mW  worst drop 2.48 mV (0.21 % of 1.2 V)  average 1.08 mV  at (1254.0, 1217.2) um

The pad map in ``doc/pad_map.rst`` and ``doc/pad_ring.png`` was renewed from
the same database; only the database's checksum in it changed.
