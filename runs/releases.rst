.. =============================================================================
.. releases.rst : releases of the chip and how to rebuild them
.. =============================================================================

=====================
Nufenen-L1DC releases
=====================

Nufenen-L1DC is released either as a full layout built from the sources or
as a metal-only change made on the final database of an earlier release.
Each release is built from its own commit, in a fresh clone with an empty
build folder, by one ``make signoff`` and then ``make handoff``, and its
release run has a record in this folder. Only ``SIGNOFF PASS`` is signed
off, and no release has reached it. Release 1.3 (section 9) is a full
layout at 117.5 MHz with the change that release 1.2 made as ECO 1, and its
release run is run 32. Release 1.4 (section 10), the 125 MHz grade, is a
full layout at 8.0 ns, and its release run is run 40. Release 1.5
(section 11) keeps an armed error injection through ``core_reset`` and
BIST and reads power in the workload run's burst, and its release run is
run 42. Release 1.6 (section 12) adds antenna diodes at the SRAMs and
splits the clock-gate clusters at the SRAMs, and its release run is run
48.

1 Rebuilding a release
======================

A release is rebuilt at the commit given below. Release 1.1 is rebuilt
either at its own commit or at ``f6e4d56``, the last commit that builds
release 1.1 and then ECO 1. Run 25 rebuilt release 1.1 exactly in this way
at ``8a94a0b``, and the later commits up to ``f6e4d56`` change no input of
the two layouts or of their sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 10 14 46 30

   * - Release
     - Commit
     - Commands, fresh clone and empty ``build/``
     - Views
   * - 1.1
     - ``2465530``
     - ``make signoff ECO=1``, then ``make handoff``
     - release 1.1's
   * - 1.1
     - ``f6e4d56``
     - ``make signoff``, then ``make handoff RELEASE=1.1``
     - release 1.1's
   * - 1.2
     - ``f6e4d56``
     - ``make signoff``, then ``make handoff``
     - release 1.2's
   * - 1.3
     - ``ecae3ce``
     - ``make signoff``, then ``make handoff``
     - release 1.3's (run 32)
   * - 1.4
     - ``1baff7e``
     - ``make signoff``, then ``make handoff``
     - release 1.4's (run 40)
   * - 1.5
     - ``7c8779b``
     - ``make signoff``, then ``make handoff``
     - release 1.5's (run 42)
   * - 1.6
     - ``1924f61``
     - ``make signoff``, then ``make handoff``
     - release 1.6's (run 48)

At ``f6e4d56``, ``make signoff`` runs the whole flow to GDS, ``signoff run
--record`` and every own check (``make own-checks``), then ECO 1 and its
sign-off and own checks. The ECO's own targets at that commit are listed
below. Main no longer has them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Command
     - What it does at ``f6e4d56``
   * - ``make eco1``
     - ECO 1 on release 1.1's final database: patched sources and their
       synthesis, the connection edit, the route of the changed nets alone
       and its check, the final report and GDS
   * - ``make eco1-signoff``
     - release 1.2's sign-off run (``signoff/nufenen_eco1.toml``) and the
       own checks on its layout; ``make signoff`` runs it after release
       1.1's

2 Release 1.2
=============

Release 1.2 (ECO 1, specification section 12) is release 1.1 with one
change made as a metal-only ECO on its final database: a truncated event's
header carries the pixel and strip counts of the event it stands for. Its
release run is run 25: one ``make signoff`` from a fresh clone of
``8a94a0b`` rebuilt release 1.1 exactly and signed it off (``SIGNOFF
OPEN``, 28 passed, only the top-layer item), made the ECO (one spare
inverter, four nets routed again, no cell added, removed, moved or resized)
and signed it off: ``SIGNOFF OPEN``, 29 checks passed, ``[frozen]`` holding
the base layers, clock tree, ports, pins and outline against release 1.1,
equivalence with the patched RTL, the patched testbench with its truncation
checks, every ECO goal met, worst setup and hold equal to release 1.1's,
and every other slack within 0.02 ps of it. Every own check passed on
release 1.1's layout, and every one that reads the final layout on release
1.2's. Release 1.2 is not signed off for the same single reason as release
1.1, the command's top-layer item (``tool:`` in ``signoff/pending``). The
output-pad nets, whose pad inputs the sign-off antenna check skips for want
of gate area in the kit's LEF, are covered by the own check ``make
check-pad-antenna`` (worst 22.97 of 200 on both layouts).

The release is summarized below.

.. list-table::
   :widths: 25 75

   * - Version
     - 1.2 (ECO 1 on release 1.1)
   * - Change
     - a truncated event's header carries the pixel and strip counts of the
       event it stands for (interface specification, sections 4.3 and 5,
       patched in ``eco/eco1`` up to ``f6e4d56``)
   * - Commit of its figures
     - ``8a94a0b`` (``make signoff``); hand-off at ``538de17``, whose
       changes are the hand-off's own scripts, tests and documents
   * - Built by
     - fresh clone, empty ``build/``, ``make signoff NUM_CORES=8`` once
       (3 h 23 min for both layouts, both sign-off runs and every own
       check), then ``make handoff`` (5 min 15 s, with the damaged cases of
       its reports)
   * - Sign-off, release 1.1
     - ``SIGNOFF OPEN``, 28 passed, only ``routing:top_layer`` open
   * - Sign-off, release 1.2
     - ``SIGNOFF OPEN``, 29 passed (``frozen`` 10 of 10, ``equiv`` 6 of 6,
       ``goals`` 7 of 7), only ``routing:top_layer`` open
   * - Nets routed again
     - 4, goal at most 4 (``net23641``, ``spare_40_tie3_net``,
       ``net17958``, ``eco1_header_go_n``)
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0, goal 0
   * - Spares used
     - 1 inverter (``spare_40_inv1``)
   * - Setup against release 1.1
     - slow +0.060549 ns in both (``func``, ``bist``); typical +3.096228
       against +3.096217; fast +3.358242 against +3.358245 (3 fs less);
       ``shift`` equal
   * - Hold against release 1.1
     - equal in every mode and corner: +0.236, +0.134, +0.069288 ns
       (``func``, ``bist``), +0.264, +0.157, +0.072 ns (``shift``)
   * - Mask layers changed
     - Metal1 (one polygon of 0.008 um2), Via1, Metal2, Via2, Metal3, Via3,
       Metal4, and the Metal2 to Metal4 fill; no base layer, Metal5 or
       TopMetal
   * - Own checks
     - pass on both layouts: layout (with the used spare), clock, scan shift
       on the ECO netlist (98 spare flops outside the chains), reset,
       output-pad antennas, pad map equal to release 1.1's
   * - Open
     - ``routing:top_layer``, the command's (``tool:``); the post-route
       stage's reroute risk (DR-80, run 24)

3 Release 1.1
=============

Release 1.1 is run 21, built from a fresh clone by ``make signoff ECO=1``
and ``make handoff``. Its figures come from commit ``2465530``. Its
sign-off run ended ``SIGNOFF OPEN`` with 28 checks passed: setup and hold
in ``func``, ``shift`` and ``bist`` at the slow, typical and fast corners
(worst setup +0.060 ns at slow, worst hold +0.069 ns at fast), the slew,
load and fanout limits, clocks, DRC on the filled GDS with seal ring, LVS,
antennas, IR, power, the gate-level simulations and equivalence. Every own
check passes on the same layout. The chip is not signed off. The one item
still failing is the top-layer item of ``routing``, which counts the 55
port nets because their bond pads lie on TopMetal2. That is the sign-off
command not serving a padded chip, so the item stays open in
``signoff/pending`` with a reason that starts with ``tool:``, and the layout
check's own ``top_layer`` item stands in for it (no signal or clock wire or
via above Metal5 on 47,690 routed nets, and it fails on a damaged copy).

The release is summarized below.

.. list-table::
   :widths: 25 75

   * - Version
     - 1.1
   * - Commit of its figures
     - ``2465530`` (flow, constraints, RTL and testbench as built); later
       commits change documents, the default of ``ECO`` (now 1, as built)
       and the post-route stage's key list (now with ``flow/decap.tcl``,
       which makes a build of ``2465530`` redo that stage once on the same
       inputs)
   * - Built by
     - ``make signoff ECO=1``, then ``make handoff``, in a fresh clone with
       an empty ``build/``; the record of run 21 gives how its post-route
       stage and sign-off run were started again in that clone, 5 h 22 min
       from the clone to the end of the own checks
   * - Signed off
     - no: ``SIGNOFF OPEN``, 28 checks passed, every slack, electrical, DRC
       and LVS item met
   * - Open
     - the ``routing`` top-layer item, the command's (``tool:``); the layout
       check's ``top_layer`` item stands in
   * - Hand-off
     - GDS, LVS and simulation netlists, LEF, Liberty and SPEF for three
       corners, SDC of three modes, timing and IR reports, pad map (see the
       record of run 21)

4 Release 1.0 and the runs to release 1.2
=========================================

Release 1.0 was run 15 (commit ``cc7c9de``), which missed setup, hold and
the SRAM pin limits. Release 1.1 supersedes it. The runs from release 1.0
to release 1.2 are listed below, each with its record in this folder.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Built by
     - Result
   * - 17
     - fresh clone of ``5c98b9f``, ``make signoff NUM_CORES=10``,
       2 h 35 min
     - ``SIGNOFF FAIL``, 25 passed: setup -0.277 ns, hold -0.015 ns, two
       clock pins at 170 ps, SRAM pins
   * - 18
     - run 17's placement, flow of ``45dca88`` from the clock tree on,
       ``make signoff NUM_CORES=8``
     - ``SIGNOFF FAIL``, 26 passed: setup -0.188 ns, hold -0.053 ns, SRAM
       pins
   * - 19
     - run 17's route through the post-route stage of ``40d7d17``,
       ``make signoff ECO=1 NUM_CORES=7``
     - ``SIGNOFF FAIL``, 25 passed: setup -1.013 ns, one antenna net, SRAM
       slew; hold, clocks, DRC and LVS clean
   * - 20
     - run 18's route through the post-route stage, four starts with the
       fixes of DR-70 to DR-74
     - no sign-off run: the stage's own timing met setup (+0.009 ns) and
       hold, but 22 SRAM pins missed slew behind buffers sized without wire
   * - 21
     - fresh clone, ``make signoff ECO=1``
     - ``SIGNOFF OPEN``, 28 passed: release 1.1
   * - 22
     - run 18's route through the post-route stage of ``aae5a2f``, as in
       run 21
     - no sign-off run (stopped for run 21's): the stage's own timing read
       setup -0.055 ns at slow, hold +0.068 ns, no slew or load miss
   * - 23
     - ``make finish`` and ``make eco1`` from ``619cd83``, sign-off runs by
       hand
     - ECO 1 first made: release 1.1 ``SIGNOFF OPEN``, release 1.2
       ``SIGNOFF FAIL`` on the top-layer item before its pending row
   * - 24
     - post-route stage with only the changed nets routed, on copies of the
       first route
     - no sign-off run: converged on the second attempt with 587 nets, but
       slow setup fell 128 ps from the repaired figure
   * - 25
     - fresh clone of ``8a94a0b``, ``make signoff``, then ``make handoff``
     - release 1.2: both ``SIGNOFF OPEN`` (28 and 29 passed), only the
       top-layer item

5 RTL freeze
============

The RTL was frozen at commit ``0ce4b03``. At 52% starting utilization, with
the synthesized cells and scan flops (672,856 um2) and the six macros
(478,319 um2), the core is 1,481.76 um square and the die 2,160 um square
(4,665,600 um2). Two changes followed before release 1.1. With the run 13
review as its reason (commit ``ad7839e``), in test mode the SPI shifter's
clear comes from ``rst_n`` alone, a high ``spi_cs_n`` clearing it
synchronously on ``clk``, and both ports of every SRAM are disabled while
``scan_en`` is high. With run 15's sign-off setup report as its reason
(commit ``8184c55``), the image loads an occupied flag with each row and
the row units pick rows from these flags (DR-61), at no cycle cost.
Release 1.2 made ECO 1's change in metal alone, and for release 1.3 the
same change is taken into the RTL (commit ``ab62332``).

6 Verification of releases 1.1 and 1.2
======================================

The chip testbench (twelve runs, about 6 s of simulation in all) checks
every event against the reference model. The ``conflicts`` run covers the
requests that meet (BIST against soft resets and counter clears, BIST
restarts, ``rst_n`` during BIST). The ``bist_fault`` run holds one read bit
of ``u_lb_sram2`` at 1 during the first BIST, through the macro's
simulation model (``tb/sram_fault_model.sv``, given to sign-off as the
macro's model), and checks that BIST reports that macro alone and then
passes clean. Coverage over all runs is 100% of lines and 98.9% of
branches. The mutant check catches 27 of 30 mutants over all modules and 18
of 20 in control logic (sign-off run of run 21). The surviving mutants are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Reason
   * - bit 19 of a status counter stuck at 0
     - needs 2^19 counts, far beyond a short run
   * - output nibble counter bit 1 inverted
     - a different encoding of the same 16-state count, so the lanes do not
       change
   * - first stage of the core reset synchronizer stuck at 1
     - release one cycle earlier, not visible at the pins
   * - BIST start term of the failure registers stuck at 1
     - it changes the failure registers only when ``scan_en`` rises while
       BIST is idle, which the interface forbids in operation
   * - snapshot request flag without reset
     - it copies its synchronizer one cycle after reset, so only a snapshot
       in that first cycle differs, which no read can see

The project's own checks each fail on their damaged input: the scan shift
simulation through all four chains, with ``spi_cs_n`` toggling and an
assertion that no SRAM is enabled while ``scan_en`` is high, the four-state
reset simulation, the clock insertion and skew check, the layout check of
utilization, decap share, spare cells and the top layers, and the
floorplan and scan check, which also requires every chain to start on
front-end flops. On run 21 all of them pass, the clock check's skew
included (run 15 missed it at 0.626 ns). The row unit mutant that survived
run 14 (``local_first[0]`` stuck at 0) is caught by the ``caps`` run, which
now sends lone hits six columns apart. Static IR drop fed from the ten core
supply pads alone is judged by the sign-off run's own ``ir`` check, with
``[power] sources`` of the sign-off configuration at the strap of each pad
(the pad ring's own rail is not modelled, see the specification, section
10). Run 21's worst paths, generated from the sign-off run's reports, give
the worst path of each mode, corner and check.

7 Hand-off of release 1.2
=========================

``make handoff`` builds the views for chip integration into
``build/handoff/`` from the database, GDS and constraints that the last
sign-off run checked, and stops when one of them differs from that run's
record: the filled GDS with seal ring, the LVS netlist with supplies and
the simulation netlist, an abstract LEF of the chip (59 pins on the 71 bond
pads), a Liberty model of the ports for each corner in ``func``, the SPEF of
each corner, the SDC of the three modes, timing and IR reports, and the
worst slack at each port group for every mode and corner. At ``f6e4d56``,
for release 1.2, it adds the patched interface specification and the table
of mask layers that differ from release 1.1, from a layer-by-layer XOR of
the two GDS files, and compares the pad map of both databases. The pad map
document was generated from release 1.1's final database and its table for
comparison (``doc/pad_map.tsv``) from release 1.2's, whose pad rows are
equal. The integration notes hold release 1.2's figures for integration.

8 Targets and results of release 1.2
====================================

The table gives each target of the specification against what release 1.2
measured. Testbench and layout figures come from run 21 and its sign-off run
(extracted parasitics), commit ``2465530``, unless stated. Run 25 rebuilt
release 1.1 at commit ``8a94a0b`` and read the same figures, and release 1.2's
are the same except where section 2 says otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Engine cycles per event
     - at most 11
     - 10
     - testbench, ``+test=workload``
   * - Trigger capture to header write
     - at most 24 cycles
     - 20
     - testbench, ``+test=workload``
   * - Starting core utilization
     - 52%
     - 52.1% (core 1,481.76 um, die 2,160 um)
     - ``make check-layout``
   * - Final core utilization
     - reported
     - 61.4% of the core in cells and macros, fill and decap left out
     - ``make check-layout``
   * - Placed instances
     - about 49,000 (corrected from 31,000, specification section 4)
     - 48,322 standard cells besides fill and decap, 6 macros (31,505 logic cells after synthesis, buffers and ties aside)
     - sign-off ``size``
   * - Core clock setup, slow corner
     - 8.51 ns period
     - met, +0.060 ns (``func``, ``bist``)
     - sign-off ``slack``
   * - Hold, every corner
     - met
     - met: +0.069 ns fast, +0.134 ns typical, +0.236 ns slow; ``shift`` +0.072 ns fast
     - sign-off ``slack``
   * - Slew, load and fanout limits, SRAM pins included
     - met
     - met at every corner and mode
     - sign-off ``electrical``
   * - Reset recovery in ``shift``
     - met
     - met (tester timing from the ``clk`` pin)
     - sign-off ``slack``
   * - Clock insertion from the ``clk`` pad
     - at most 3.5 ns
     - 2.447 ns slow, 1.615 ns typical, 1.212 ns fast
     - ``make check-clock``
   * - Clock skew
     - at most 0.6 ns
     - 0.355 ns slow, 0.256 ns typical, 0.278 ns fast
     - ``make check-clock``
   * - Clock-pin slew, typical corner
     - at most 150 ps
     - 99.8 ps
     - sign-off ``clocks``
   * - Port skew in ``shift``
     - 3% of 50 ns
     - 0.836 ns (``spi_miso`` register)
     - sign-off ``clocks``
   * - Global-route overflow
     - none
     - 0
     - run 21
   * - Router violations
     - none
     - 0
     - run 21, sign-off ``routing``
   * - Antennas
     - none
     - 0 nets over the ratio
     - sign-off ``antenna``
   * - Decap share of the empty sites
     - at least half
     - 67.6%
     - ``make check-layout``
   * - Spare groups within 250 um of every cell
     - yes
     - 49 groups, worst 156.7 um, all inputs tied
     - ``make check-layout``
   * - Power at the workload
     - (reported)
     - 31.8 mW, 13.5 mW of it in the clock network (typical corner, an estimate)
     - sign-off ``power``
   * - Static IR drop
     - at most 1.6% at the workload's power
     - 0.214% VDD, 0.207% VSS, fed at the ten core pads' straps
     - sign-off ``ir``
   * - DRC
     - clean
     - clean, density rules included
     - sign-off ``drc``
   * - LVS
     - clean
     - clean (macros, pads and bond pads as the kit's black boxes)
     - sign-off ``lvs``
   * - Scan chains
     - four, in placement order
     - 1,693, 1,693, 1,692, 1,693 flops, each starting on front-end flops; all four shift on the final netlist with ``spi_cs_n`` toggling and no SRAM enabled while ``scan_en`` is high
     - ``make scan-shift``
   * - Reset: no unknown control output
     - yes
     - control outputs at 0 during reset and never unknown in 800 samples after release, on the final netlist
     - ``make reset-sim``

9 Release 1.3
=============

Release 1.3 is a new implementation from synthesis to the filled GDS at
117.5 MHz, with ECO 1 in the RTL, which recovered power and area in the
clock tree, the tie cells and the flow's hold repair (specification,
section 13). Its release run is run 32, at commit ``ecae3ce``: ``SIGNOFF
OPEN`` with 28 checks passed and only the command's top-layer item open,
every target of section 13 met. Runs 28 and 30, two earlier release runs,
failed on one antenna net, which the post-route stage's antenna rounds
mend since run 31. Its post-route stage repaired on the first route and
routed the whole chip again, so its hold rested on how that route fell
(DR-80, DR-96), which release 1.4 changes.

The table below gives each target of the specification against run 32
(extracted parasitics).

.. list-table::
   :header-rows: 1
   :widths: 28 20 36 16

   * - Target
     - Limit
     - Measured
     - Source
   * - Engine cycles per event
     - at most 11
     - 10
     - testbench, ``+test=workload``
   * - Trigger capture to header write
     - at most 24 cycles
     - 20
     - testbench, ``+test=workload``
   * - Starting core utilization
     - 52%
     - 52.16% (core 1,481.76 um, die 2,160 um)
     - ``make check-layout``
   * - Final core utilization
     - reported
     - 59.16% of the core in cells and macros, fill and decap left out
     - ``make check-layout``
   * - Placed instances
     - about 49,000 (corrected from 31,000, specification section 4)
     - 45,795 standard cells besides fill and decap, 6 macros (31,567 logic cells after synthesis, buffers and ties aside)
     - sign-off ``size``
   * - Core clock setup, slow corner
     - 8.51 ns period
     - met, +0.072 ns (``func``, ``bist``)
     - sign-off ``slack``
   * - Hold, every corner
     - met
     - met: +0.088 ns fast, +0.138 ns typical, +0.206 ns slow; ``shift`` +0.088 ns fast
     - sign-off ``slack``
   * - Slew, load and fanout limits, SRAM pins included
     - met
     - met at every corner and mode
     - sign-off ``electrical``
   * - Reset recovery in ``shift``
     - met
     - met (tester timing from the ``clk`` pin)
     - sign-off ``slack``
   * - Clock insertion from the ``clk`` pad
     - at most 3.5 ns
     - 2.518 ns slow, 1.630 ns typical, 1.231 ns fast
     - ``make check-clock``
   * - Clock skew
     - at most 0.6 ns
     - 0.415 ns slow, 0.272 ns typical, 0.295 ns fast
     - ``make check-clock``
   * - Clock-pin slew, typical corner
     - at most 150 ps
     - 122.5 ps
     - sign-off ``clocks``
   * - Port skew in ``shift``
     - 3% of 50 ns
     - 0.877 ns (``spi_miso`` register)
     - sign-off ``clocks``
   * - Global-route overflow
     - none
     - 0
     - run 32
   * - Router violations
     - none
     - 0
     - run 32, sign-off ``routing``
   * - Antennas
     - none
     - none
     - sign-off ``antenna``
   * - Decap share of the empty sites
     - at least half
     - 69.0%
     - ``make check-layout``
   * - Spare groups within 250 um of every cell
     - yes
     - 49 groups, worst 155.9 um, all inputs tied
     - ``make check-layout``
   * - Power at the workload
     - (reported)
     - 25.4 mW, 7.2 mW of it in the clock network (typical corner, an estimate)
     - sign-off ``power``
   * - Static IR drop
     - at most 1.6% at the workload's power
     - 0.151% VDD, 0.126% VSS, fed at the ten core pads' straps
     - sign-off ``ir``
   * - DRC
     - clean
     - clean, density rules included
     - sign-off ``drc``
   * - LVS
     - clean
     - clean (macros, pads and bond pads as the kit's black boxes)
     - sign-off ``lvs``
   * - Scan chains
     - four, in placement order
     - 1,693, 1,693, 1,692, 1,693 flops, each starting on front-end flops; all four shift on the final netlist with ``spi_cs_n`` toggling and no SRAM enabled while ``scan_en`` is high
     - ``make scan-shift``
   * - Reset: no unknown control output
     - yes
     - control outputs at 0 during reset and never unknown in 800 samples after release, on the final netlist
     - ``make reset-sim``

10 Release 1.4
==============

Release 1.4 is the 125 MHz grade of the chip (specification, section 14):
the core clock at 8.0 ns, ``clk_out`` at 16.0 ns, the same pads, outline,
macros and workload. Two RTL changes serve the period (the event counters
add in byte segments, and each window slot has its own copy of
``drain_set``), and the post-route stage repairs in rounds on the route it
keeps, routing only the nets that each round changes, with a timing view
that equals sign-off's.

Its release run is run 40, at commit ``1baff7e``, from a fresh clone with
an empty build folder, at 8 threads: ``make signoff`` took 2 h 07 min and
read ``SIGNOFF OPEN`` with 28 checks passed and only the command's
top-layer item open, and ``make handoff`` then wrote every view in 2 min.
Every target of section 14 is met (run 40's record gives the table), every
own check passes, and ``make check-stage`` read 0 ps between the stage and
sign-off in every mode. Setup at the slow corner is +0.065 ns at 8.0 ns and
hold at the fast corner +0.084 ns; the workload takes 26.50 mW (typical
corner, an estimate), 7.64 mW of it in the clock network, with 45,928
placed cells in 824,325 um2.

Runs 35 and 36, the release runs before it at ``eb5dd8b`` and
``7e772de``, failed sign-off on three clock trunk nets that the post-route
stage's router broke while it routed the changed nets, and run 36 also on
the Metal5 density that the GDS fill raised to 60.6%. Run 39 traced both.
The stage now finds nets in pieces in each extraction and routes them again
before it judges its goals, its setup repair swaps no pins, and the fill
keeps the pitch that exceeds its caps least.

The bench passes at 8.0 ns with 10 engine cycles and 20 latency cycles,
and at 8.51 ns (``make bench-grade``) with the same. Coverage is 100% of
lines and 98.9% of branches, and the mutant check catches 26 of 30 mutants
over all modules and 18 of 20 in control logic. Two of the surviving
mutants are in the event counters' high bits (``count`` bit 19 and
``next[14]`` of counter 4), which the bench's short runs never reach.

11 Release 1.5
==============

Release 1.5 is the 125 MHz grade of release 1.4 with one RTL change, laid
out anew from synthesis to the filled GDS (specification, section 15). An
ERR_INJ arm written under ``core_reset`` or BIST, or pending when either
starts, was lost, because its pending flag sat under the core datapath
reset. The flag is now reset by the chip reset alone, and the locked
testbench's ``+test=ecc`` and ``+test=bist`` runs, which failed on release
1.4's RTL, pass on the RTL and on the final netlist. From this release on,
the locked limits read power and IR drop in the workload run's burst of
triggers at the minimum spacing (30,175 to 40,100 ns), the peak workload
of the requirements, instead of over the whole run.

Its release run is run 42, at commit ``7c8779b``, from a fresh clone with
an empty build folder, at 8 threads: ``make signoff`` read ``SIGNOFF
OPEN`` with 27 checks passed, and ``make handoff`` then wrote every view.
Setup at the slow corner is +0.078 ns at 8.0 ns and hold at the fast corner
+0.085 ns, with 46,427 placed cells in 832,608 um2, and the stage's figures
equal sign-off's in every mode. The open items are the command's top-layer
item and the two power goals of release 1.4. In the burst the chip takes
40.70 mW against 28.5 mW and its clock network 10.00 mW against 8.5 mW
(typical corner, estimates), while over the whole run the same layout
takes 26.86 mW and 7.88 mW, within both goals as release 1.4 was. The IR
drop at the burst's power is 0.287% on VDD and 0.263% on VSS, against
1.6%. Run 41, the first build of the same layout at ``9f84f06``, failed
sign-off on those two goals alone, before they were listed.

The bench passes at 8.0 ns with 10 engine cycles and 20 latency cycles,
and at 8.51 ns (``make bench-grade``) with the same. Coverage is 100% of
lines and 98.9% of branches, and the mutant check catches 26 of 30 mutants
over all modules and 18 of 20 in control logic, as in release 1.4, with the
same survivors.

12 Release 1.6
==============

Release 1.6 is release 1.5 laid out anew with antenna diodes for the SRAMs
(specification, section 16). The router's antenna check reads each SRAM
as its abstract, so the metal and gates of the macro's own layout on an
input pin are not in its sums. A copy of the kit's antenna deck that counts
a driver or diode only from the metal that joins it found six gates over
the limit on release 1.5's GDS (run 43), the worst at 234.9 against 200 on
a net into ``u_dr_sram0``. Every SRAM input now has a diode just outside
its keep-out, every gate that an SRAM drives a diode beside it, and the
post-route stage gives a diode to every gate within 10% of a limit. The
first builds with the diodes failed the clock check at the slow corner
(0.747 ns of skew in run 44, 0.744 ns in run 47), because the routes round
the diodes lengthened the output of a clock-gate copy whose registers lay
on both sides of the derandomizer pair. Such clusters are now split at the
macro. The RTL, pads, outline, macros and targets are release 1.5's, and
the new GDS antenna check (``make check-antenna-gds``) is among the own
checks.

Its release run is run 48, at commit ``1924f61``, from a fresh clone with
an empty build folder, at 8 threads: ``make signoff`` read ``SIGNOFF
OPEN`` with 27 checks passed, and ``make handoff`` then wrote every view.
Setup at the slow corner is +0.084 ns at 8.0 ns and hold at the fast
corner +0.082 ns, with 47,663 placed cells in 836,672 um2, and the stage's
figures equal sign-off's in every mode. The clock skew at the slow corner
is 0.363 ns. The GDS antenna check finds no gate over a limit, while four
SRAM inputs and gates have no diode within reach at the end of the flow.
The open items are the command's top-layer item and the two power goals
of release 1.4: in the burst the chip takes 40.47 mW against 28.5 mW and
its clock network 9.81 mW against 8.5 mW (typical corner, estimates).

The RTL and the locked testbench did not change, and the sign-off run read
the same bench, coverage and mutant results as release 1.5's: 17 bench
items, 100% of lines and 98.9% of branches, 26 of 30 mutants over all
modules and 18 of 20 in control logic, with the same survivors.
