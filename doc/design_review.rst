.. =============================================================================
.. design_review.rst : failing cases found in the plan and their fixes
.. =============================================================================

==========================
Nufenen-L1DC design review
==========================

1 Findings
==========

The plan was checked against the requirements by working concrete cases
through it step by step: area and pad counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Only faults shown by a failing case were recorded. DR-01
to DR-12 were found in the first plan, DR-13 to DR-18 in the revised plan,
DR-19 and DR-20 in the implementation, DR-21 in a global route of the first
floorplan, DR-22 to DR-25 in a review of the floorplan that replaced it, DR-26
to DR-30 in a review of the clock and scan structure, DR-31 to DR-33 in the
timing and grid of run 13, DR-34 to DR-46 in a review of run 13's records,
reports, scripts and layout pictures (nothing was run for it), DR-47 to DR-50
in a review of the clock and floorplan changes that followed, made from the
requirements, the specification and the changes alone, DR-51 and DR-52 in
run 14, DR-53 to DR-56 in run 14's sign-off reports, DR-57 to DR-60 in a
review of the scan clock tap change made from the requirements, the
specification and the change alone, DR-61 to DR-64 in run 15, DR-65 and
DR-66 in CI and in a comparison of run 15's estimated and extracted
parasitics, DR-67 to DR-69 in the post-route stage and in run 17, and
DR-70 in run 19, DR-71 to DR-75 in run 18's route and the post-route
stage of run 20, DR-76 in run 21, and DR-77 to DR-81 in a review of release
1.1's documents, flow and sign-off reports. Run 13's layout check covered
DR-12. Run 14 closed DR-29 (by DR-34), DR-32 (by DR-40), DR-33 (by DR-38),
DR-35, DR-39, DR-41's output setup, DR-42 and DR-46 (planned size corrected
from its counts). Run 15 closed DR-37 (shift hold, by DR-54), DR-41's port
skew in ``shift`` (by DR-55), DR-43 (fill density) and DR-56. Run 17 closed
DR-26 (routed skew 0.372 ns at the slow corner, by DR-66), DR-61 and DR-62,
and run 18 closed DR-69 (clock-pin slew). Run 21, whose sign-off run met
every slack and electrical item in all modes and corners, closed DR-36's
post-route part and DR-70 to DR-76. Run 25, the release run of release 1.2,
closed DR-77, DR-79 and DR-81, and DR-78 was closed in this document.
DR-82 to DR-85 come from a review of release 1.2's record, scripts,
configuration, README and reports, and DR-86 to DR-93 from a review of
release 1.3's clock and tie-cell change, made from the specification and
the change alone before the release run. Run 27, the first build of
release 1.3, passed the clock check (DR-88: insertion 2.372 ns and skew
0.324 ns at the slow corner) and sign-off's ``clocks``, ``constrained`` and
``slack`` items (DR-86, DR-89 with leaves merged within 150 um, DR-90), and
its post-route stage moved setup by +20 ps (DR-84). Run 32, release 1.3's
release run, closed DR-94 and DR-95. DR-97 to DR-107 come from a review of
release 1.3's runs 27 to 32, its post-route stage, README and picture, and
from the 125 MHz work of release 1.4. DR-108 comes from a failing testbench
run and DR-109 from the power window of release 1.5's sign-off
configuration. DR-110 comes from an antenna check of release 1.5's GDS
with the macros' own layout, and DR-111 from the clock check of the first
builds with its fix. The table below gives each case, its
severity, the fix, and the testbench run (by its ``+test`` name) or the
flow step that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-01
     - Four row units each emit a cluster per cycle. With hits at columns 0,
       2, 4 and 6 in rows 0 to 3, eight clusters are out after two cycles and
       the cap is declared, although columns 4 and 6 of row 0 belong to the
       first eight.
     - high
     - The builder takes one cluster per cycle from the unit with the lowest
       unfinished row while the others hold. The bound stays at eight cycles.
     - ``+test=caps``, this pattern against the model, then full frames
       under several caps
   * - DR-02
     - ``rst_n`` rises while ``spi_sclk`` is stopped. A synchronized SPI
       reset would release on the first two edges of the first frame, which
       then loses two bits.
     - high
     - The SPI domain is released by ``rst_n`` directly, with at least 200 ns
       from ``rst_n`` rising to ``spi_cs_n`` falling.
     - ``+test=resets``, a write in the first frame 200 ns after each
       ``rst_n``, read back
   * - DR-03
     - With ``out_clk`` and the lanes both launched by rising-edge registers,
       the lanes change 0 or 8.51 ns from an ``out_clk`` edge. Setup then
       misses by 0.25 to 0.63 ns against the 8.5 ns output delay, or hold
       fails.
     - high
     - ``out_clk`` comes from a falling-edge register. The lane paths get a
       two-cycle multicycle, justified by the alternate-cycle enable, and the
       testbench asserts that the lanes change only in enabled cycles.
     - Output timing at the slow and fast corners at sign-off. The output
       monitor of every bench run checks that the lanes change only on core
       rising edges and at most once per ``out_clk`` period
   * - DR-04
     - The snapshot acknowledge reached the SPI side after edges 9 and 10,
       while data bits 31 and 30 were already shifting out. A counter passing
       from 0x3FFF_FFFF to 0x4000_0000 could read as 0.
     - medium
     - The snapshot is requested at the first ``spi_sclk`` edge of every
       frame and acknowledged by the third.
     - ``+test=spi``, three CNT_CROSSINGS reads with a carry into bit 8
       inside the frame, each between the counts at edges 1 and 3. A carry
       into bit 30 cannot be reached in simulation
   * - DR-05
     - Triggers at the minimum spacing fill the derandomizer after about 141
       events. Once header-only events have used the last words, the builder
       must either overwrite unsent words or stall and lose triggers.
     - medium
     - An event that finds no free word is discarded and counted, and the
       trigger count of the next header shows the gap.
     - ``+test=overflow``, events (whole or truncated, trigger counts
       included) against the model, discards and losses against the
       triggers without an event, and each decision against the words held
   * - DR-06
     - BIST is started, caps and masks are written, then ``core_reset`` is
       pulsed. Core-side configuration copies and command receivers return to
       their defaults, BIST runs again, and the engine uses default caps while
       SPI reads back the written ones.
     - high
     - Configuration copies, command receivers, counters and ``mbist`` are
       reset by ``rst_n`` alone. Soft resets cover only the datapath.
     - ``+test=resets``, a refused BIST start and a counter clear not
       replayed by a later ``core_reset``, configuration read back and events
       checked against the model after it. ``+test=bist``, a ``core_reset``
       after BIST does not start it again
   * - DR-07
     - A crossing write falls in every three consecutive core cycles, so
       switching ``A_BIST_EN`` breaks the macro's idle-cycle rule. BIST also
       overwrites queued derandomizer words.
     - high
     - BIST starts only while ``core_reset`` holds the datapath, with one
       idle cycle on each side of every ``A_BIST_EN`` change.
     - ``+test=bist``, a start in mid-traffic is refused and traffic goes
       on, a start under ``core_reset`` runs and passes
   * - DR-08
     - ``fe_reset`` held for 2.4 us loses about 96 crossings while the write
       pointer stops. A trigger at L = 500 then reads a crossing 596 back
       without a flag.
     - medium
     - The fill count is cleared by the soft resets and BIST, and locations
       not written since read as stale.
     - ``+test=resets``, ``fe_reset`` in mid-traffic and stale events after
       it. ``+test=latency``, stale records after ``fe_reset`` at L = 2 and
       L = 505
   * - DR-09
     - The 873 by 520 um band was to hold about 362,000 um2 of cells, 80% raw
       and 94% inside the macro keep-outs.
     - high
     - The band is raised to about 780 um, for about 60% local density.
     - Placement runs, congestion after global routing recorded in
       ``runs/``
   * - DR-10
     - The derandomizer pair (463 um tall) could not sit beside the output
       pads without overlapping the north latency-buffer row, and left a
       40 um column for the serializer.
     - high
     - The pair is placed east of the band, 40 um clear of both rows, with
       the serializer between the pair and the pads.
     - Floorplan check in CI (macro orientation and clearance, keep-outs)
   * - DR-11
     - The pad ring takes 320 um on each side, so a 1,900 um die fits 15
       pads per edge instead of 18. The 6,300 scan flops alone take
       400,000 um2, so the cell area was underestimated.
     - medium
     - The core is sized for 52% starting utilization counted on scan
       flops, 1,481.76 um in the flow, with a die of 2,160 um.
     - Starting utilization in the floorplan check in CI, figures recorded
       in ``runs/``
   * - DR-12
     - The two macro rows cover every y value modulo 300 um, so a 300 um
       spare-cell grid leaves cells up to 297 um from a group.
     - low
     - A 220 um grid, with blocked points moved to the nearest free site.
     - Layout check ``spare_distance`` (at most 250 um) from run 13 on:
       worst cell 155.1 um from a group in run 13, 156.7 um in run 21
   * - DR-13
     - Nothing told the receiver which of the two bits starts a crossing.
       If ``fe_reset`` ends one ``fe_clk`` edge off, every frame mixes two
       crossings and L1A and BCR swap, with no recovery.
     - high
     - The receiver takes its phase from the first 1 on ``fe_trig`` after
       each reset, which the front end sends as a BCR.
     - ``+test=phase``, both starting phases after ``rst_n``, and two
       ``fe_reset`` with the crossing grid moved by one bit
   * - DR-14
     - The output clock phase was stated in two contradictory ways, and the
       multicycle path would hide the wrong one. With the wrong phase setup
       fails by 4.24 ns.
     - high
     - ``out_clk`` rises 12.77 ns after each lane change and 4.26 ns before
       the next. The multicycle is 2 for setup and 1 for hold, both
       ``-start``, and the testbench asserts the phase.
     - The output monitor of every bench run checks that ``out_clk`` rises
       1.5 core cycles after each lane change. Output timing at sign-off
   * - DR-15
     - With four units, two clusters in each of rows 0, 4, 8 and 12 all come
       from one unit, which loses a cycle at every row change. The engine is
       busy 13 cycles, events fall behind, and at L = 500 reads return
       overwritten crossings without a flag.
     - high
     - Every unit prefetches its next non-empty row in each cycle.
     - ``+test=caps``, this pattern at the minimum spacing against the
       model, PERF_ENGINE_MAX at most 11. ``+test=workload``, PERF_ENGINE_MAX
       9 to 11 after full events at the minimum spacing
   * - DR-16
     - Clearing ``core_reset`` while BIST ran let the datapath use macros
       under test.
     - high
     - The datapath is held in reset while ``core_reset`` is set or BIST
       runs, including the idle cycle after ``A_BIST_EN`` falls.
     - ``+test=bist``, ``core_reset`` cleared in mid-run, output held until
       BIST ends, then released without a further write
   * - DR-17
     - The output receiver could neither find word boundaries nor tell idle
       words from events.
     - high
     - An idle word with the illegal pixel count 15 that differs from all its
       nibble rotations. The serializer starts on a word boundary with an
       idle word after every reset, and receivers align on it.
     - ``+test=phase``, a second receiver that starts late aligns on an idle
       word and matches the first
   * - DR-18
     - ``core_reset`` restarted the core's crossing counter out of step with
       BCR, so headers carried wrong crossing numbers until the next BCR.
     - medium
     - The crossing number is counted in the front-end domain and travels
       with each crossing through the FIFO.
     - ``+test=resets``, events after a ``core_reset`` in mid-traffic,
       crossing numbers included, against the model
   * - DR-19
     - In the overflow run at seed 1, the truncated header of trigger count
       21 carried ``strip_cap`` = 1, although its window held exactly eight
       strip clusters. Records arrive four cycles after ``lb_ctrl`` starts
       their reads, and the window still offered a set while the first
       record of the event ahead was in flight, so a queued trigger's record
       overwrote an event waiting for the image.
     - high
     - The window offers a set only while both sets are free and none is
       filling.
     - ``+test=overflow`` (triggers one crossing apart queue up behind a
       busy engine)
   * - DR-20
     - ``fe_reset`` clears the crossing FIFO while the core reads it. The core
       can then write one all-zero crossing into the latency buffer, counted
       in CNT_CROSSINGS, and an L1A in that crossing is lost. The crossing is
       written before the fill count is cleared, so it is stale in every
       later window.
     - low
     - None. Removing it would need a reset crossing from the core into
       front-end flops.
     - ``+test=resets``, ``fe_reset`` in mid-traffic. Triggers pause around
       the reset, so the lost L1A is not exercised
   * - DR-21
     - A macro blocks Metal1 to Metal4 and Metal5 runs east-west, so nothing
       crosses a macro north to south. With the north latency-buffer row at
       y = 1,011 um, the write data, address and lanes from the strip north
       of it reached the band only through two 40 um channels, and the
       derandomizer pair faced 376 pins into one 80 um channel with about
       257 usable horizontal tracks. A full global route of that placement
       ended with a total overflow of 5,519.
     - high
     - North row at the core's north edge, front end in the band, and the
       derandomizer macros back to back with each pin edge facing open area
       (specification, section 9.2).
     - Run 09: no congested gcell in the ten-round estimate after placement
   * - DR-22
     - The band density was given as 45%. The plan's own cell sizes give
       416,800 um2 for the band's units, plus 55,600 um2 for the receiver and
       crossing FIFO, against 872,600 um2 of placeable area: 54%.
     - medium
     - Figure corrected in section 9.3.
     - Run 09, placed density map
   * - DR-23
     - The clock root was still given at the old band centre (x = 475,
       y = 620 um). From the northeast pad that makes the path to the
       farthest register about 3.7 mm, against 2.65 mm with the root near
       the band's east side.
     - medium
     - Root position taken from the tree builder, section 9.4 corrected.
     - Clock check on the routed database
   * - DR-24
     - The macro was said to have 186 signal pins. Its LEF has 188, all on
       Metal2 along one edge, of which 65 are tied.
     - low
     - Figure corrected.
     - None needed
   * - DR-25
     - Stale text: the west margin also carries four west-edge signals, the
       ``fe_clk`` pad is not beside the receiver any more, and the macros no
       longer sit toward the southwest only.
     - low
     - Text corrected in sections 3 and 9.
     - None needed
   * - DR-26
     - Leaves are delayed only up to the 90th percentile of the arrivals and
       only when at least 0.2 ns early, so the skew that is left is the late
       tail (2% of the registers 0.3 to 0.8 ns behind) plus the dead band.
       Run 12 measured 1.165 ns at the slow corner and 0.681 ns at the fast
       one, and insertion is set by the tail (3.725 ns). The tail itself came
       from the balance: a delay cell in front of a leaf net's driver also
       delayed every subtree below that driver.
     - high
     - Closed in run 17 (DR-66). From run 13 on, delay goes in front of
       the highest tree cell whose whole subtree is early, sized to its
       least gap to the latest sink, in three rounds; a buffer beside the
       ``clk`` pad takes the run to the root. After the tree, with
       placement parasitics: insertion 3.219 ns and skew 0.410 ns slow,
       1.946 ns and 0.447 ns fast, with 1,519 delay cells in place of
       2,725. Routed and extracted,
       insertion is met (3.222 / 2.048 / 1.404 ns) but skew is 1.115 ns
       slow and 0.652 ns typical (0.426 ns fast), because the routed wires
       are faster than the estimate that sized the cells. Run 17 estimates
       clock wires with Metal4's values instead, and its routed skew is
       0.372, 0.262 and 0.282 ns (run 21: 0.355, 0.256 and 0.278 ns).
       The limit is 0.6 ns.
     - Clock check on the routed database
   * - DR-27
     - The balance walks the tree through buffers, delay cells and clock
       gates only, so the falling-edge ``out_clk`` register behind its
       clock inverter is never measured or balanced, and it set the
       insertion delay in run 10.
     - medium
     - Fixed in run 13. The walk passes inverters, and a falling-edge sink
       counts from the falling edge.
     - Clock check on the routed database
   * - DR-28
     - The macros' ``A_BIST_CLK`` pins reach 0.36 ns before the earliest
       register (spread 1.521 ns with them, 1.165 ns without), although they
       sit 1.5 um from ``A_CLK`` with the same load, so they hang on another
       branch of the tree.
     - medium
     - Fixed in run 13 by the balance, which counts every macro clock pin as
       a sink (spread of the twelve macro clock pins 0.091 ns slow, 0.211 ns
       fast, placement parasitics).
     - Clock check, ``bist`` mode timing
   * - DR-29
     - Halving by count stops at four to eight registers, so the 5,604 gated
       registers get 1,655 copies (3.4 each) where 701 would do. The extra
       copies load the enables with 64 to 90 pins and switch every cycle
       (about 4 mW at the typical corner, estimated).
     - low
     - Closed in run 14 by DR-34, which replaced this fix: 510 copies for
       clusters of at most 48 registers in place of 1,655, and 13.3 mW in
       the clock network in place of 33.9 mW (typical corner, estimated).
     - Cell count and power of run 14
   * - DR-30
     - The scan chain table of section 8.1 put the lockup latches on chains
       1 and 2, and the text said a latch sits only on the way into the core
       tree. Run 12 has them on chains 0 and 1, and the script places one at
       every change of root between rising-edge flops.
     - low
     - Table and rule corrected.
     - Floorplan and scan check
   * - DR-31
     - The pads' minimum input delay is 0 at the pins, and the first flop of
       each scan chain takes its scan data straight from the pad while its
       clock comes through the core tree and a test clock multiplexer:
       2.17 ns short of hold at the fast corner and 3.69 ns in the flow's
       two-corner view (run 13 after the tree). Repair after the tree left
       these endpoints alone, as in run 12 (-1.18 ns).
     - high
     - Fixed in run 13: delay chains in front of every endpoint whose hold
       path starts at an input port (94 cells, ``flow/hold_inputs.tcl``).
     - Hold in ``shift`` and ``func`` at every corner
   * - DR-32
     - Chains 2 and 3 start on a core flop. In ``func`` and ``bist`` mode the
       path from their scan input to that flop's scan data pin is a crossing
       from ``clk_fe`` into ``clk_core`` and must meet the 8.51 ns bound after
       a 5.6 ns input delay, while shift needs more than the core tree's
       insertion (about 3.5 ns at the slow corner) in front of it for hold.
       Both cannot hold. A false path for the unsampled pin would remove the
       crossing's bound, which sign-off does not allow.
     - medium
     - Closed in run 14 by DR-40. Every chain starts on a front-end flop,
       so the scan input's first path stays in ``clk_fe``.
     - Setup in ``func`` and ``bist``, hold in ``shift``
   * - DR-33
     - The core ring meets the pad ring over straps on the east and west
       edges only. The north and south supply pads have none, so their
       current runs about 800 um along the pad ring's rail, whose resistance
       no tool here models, and the sign-off IR run can only feed them at the
       nearest west-edge strap.
     - medium
     - Closed in run 14 by DR-38, straps from the ring to every I/O cell on
       the north and south edges. Fed at the ten pads' straps, the static
       drop was 0.228% on VDD and 0.215% on VSS (run 21: 0.214% and
       0.207%). The 20 strap markers of run 14's DRC were cleared in run 15.
     - IR drop fed from the ten pads

   * - DR-34
     - The 1,719 clock-gate copies of run 13 each drive up to eight flops
       directly, and the kit's gate has drive 1 only: clock-pin slew reaches
       727 ps at the typical corner against 150 ps, 2,529 clock buffers (1,519
       of them delay cells) balance them, and the clock network takes 33.9 of
       52.3 mW.
     - high
     - Copies per cluster of at most 48 registers within 300 um, one buffer
       at each copy's output and leaf buffers of eight below it, resized to
       ``sg13g2_buf_8`` and ``sg13g2_buf_4`` at the centre of their loads
       (section 9.4), so no gate drives a register and fewer cells switch
       every cycle.
     - Sign-off ``clocks``, clock check at every corner
   * - DR-35
     - Detailed routing did not converge in the strip x 1,100 to 1,400 um, y
       600 to 1,300 um (die), beside the derandomizer: cells covered 55% there
       after placement and 68 to 80% after the tree and repair, with about 0.2
       pins per um2 against 0.13 to 0.15 elsewhere, about 900 of them
       ``sg13g2_a22oi_1`` image read multiplexers and 131 ``sg13g2_buf_16``
       clock buffers.
     - high
     - The derandomizer pair stands against the east core edge (the band's
       east end gains 72 um), the multiplexers keep one free site on each side
       in every legalization after placement, and DR-34 removes most clock
       cells there. Detailed routing is no longer time-boxed.
     - Sign-off ``routing``, ``drc``, ``lvs``
   * - DR-36
     - No timing repair ran after global routing. Run 13 read -5.15 ns there,
       107 slew and 19 capacitance misses, and sign-off found -5.43 ns at slow
       on nets the router made long (a ``nand4_1`` driving 354 fF). The reset
       fan-out reached recovery -0.61 ns through a chain of ``buf_1``.
     - high
     - Repair of slew, capacitance, setup and hold on the global routes in a
       bounded session after the stage (``flow/grt_repair.tcl``), then a post-
       route stage on the extracted routes (``flow/eco.tcl``) in every mode
       and at both corners, which routes the changed nets again.
     - Sign-off ``slack``, ``electrical``
   * - DR-37
     - Hold in ``shift`` is never repaired: the flow's merged constraints
       false-path the front-end and SPI inputs and the crossings against
       ``clk_core``, which hides every shift hold path (``spi_mosi`` to
       ``u_spi_regs.shift_in[0]`` -1.34 ns at slow).
     - high
     - The post-route stage loads ``func``, ``shift`` and ``bist`` as modes,
       each at the slow and fast corner, and repairs hold in all six scenes at
       once.
     - Sign-off hold in ``shift`` at every corner
   * - DR-38
     - The core ring meets the pad ring only on the east and west edges, so
       the north and south supply pads feed the core through the pad ring's
       rail, and the IR run of run 13 fed them at a west-edge strap about 800
       um away.
     - high
     - Straps from the ring to every I/O cell on the north and south edges
       (``flow/pad_straps.tcl``, one VDD strap on TopMetal2 and one VSS strap
       on TopMetal1 per cell, each good for 150 mA against 10.8 mA per pad at
       1.25 times the workload), and ``[power] sources`` at the five straps of
       each net's pads. This closes DR-33.
     - Sign-off ``grid`` and ``ir``
   * - DR-39
     - ``u_mbist.bist_addr`` to the macros' ``A_BIST_ADDR`` misses hold by up
       to 0.29 ns in ``func`` and ``bist`` at every corner, since repair after
       the tree did not reach the macro pins.
     - medium
     - Hold repair on the global routes and in the post-route stage, whose
       ``bist`` scenes time these pins (on run 13's routes it mended them from
       -0.36 ns).
     - Sign-off hold in ``bist`` and ``func``
   * - DR-40
     - Chains 2 and 3 start on a core flop (DR-32).
     - medium
     - Every chain starts on front-end flops, and the floorplan and scan check
       requires it (``scan_chain_starts``). This closes DR-32.
     - Floorplan and scan check, setup from ``fe_data[39]``
   * - DR-41
     - ``spi_miso`` misses output setup by 0.24 ns at slow: its register's
       output also feeds the next scan flop far away (453 fF, 2.19 ns) ahead
       of the pad. In ``shift`` the register sits 1.53 ns from the mean clock
       arrival.
     - medium
     - Repair of capacitance and setup after global routing and after the
       route separates the scan load from the pad path.
     - Sign-off ``output_setup``, ``port_skew``
   * - DR-42
     - 24 nets break the antenna ratio (worst 248 against 200), since repair
       after the route was skipped.
     - medium
     - Antenna repair after global routing, after the route (three rounds) and
       in the post-route stage.
     - Sign-off ``antenna``
   * - DR-43
     - 22 fill windows lie under the kit's minimum density (M2.j, M2Fil.h to
       M5Fil.h).
     - medium
     - Closed in run 15. Fill of ``flow/gds_finish.py`` goes around the
       pad cells' shapes, over the SRAMs above their own metal layers and
       in small pieces between routed wires. Run 14's DRC still found 19
       density items, run 15's none.
     - Sign-off ``drc``
   * - DR-44
     - The SPI shifter's asynchronous clear comes from ``spi_cs_n`` in test
       mode too, so a tester pin can clear scan flops while they shift, and
       the macros are read and written at random addresses during shift.
     - medium
     - In test mode a high ``spi_cs_n`` clears the frame synchronously on
       ``clk``, and both macro ports are disabled while ``scan_en`` is high
       (RTL change after freeze).
     - Scan shift simulation with ``spi_cs_n`` toggling and the macro enable
       assertion
   * - DR-45
     - ``top_layer`` counts the 55 port nets, whose pins are their bond pads
       on TopMetal2, while no signal wire lies above Metal5.
     - low
     - Listed as a fault of the command for a padded chip; the layout check's
       ``top_layer`` item finds no signal or clock wire or via above Metal5
       and fails on a damaged copy.
     - Layout check ``top_layer``
   * - DR-46
     - 49,647 placed cells against about 31,000 planned, with two row units.
     - medium
     - Closed in run 14. The planned size is corrected from that run's
       counts per unit and per cause (specification, section 4): about
       32,000 instances after synthesis and about 49,000 placed, against
       the limit of 62,000. Run 21 placed 48,322.
     - Cell count of run 14 (``runs/cell_count.tcl``), sign-off ``size``
   * - DR-47
     - Review of DR-34: an ungated leaf group needs a 0.54 ns chain, a single
       delay cell, which then drives the flops (0.17 ns slew at typical with 7
       flops and 100 um).
     - high
     - A chain in front of sink pins ends in a ``sg13g2_buf_4``, and the chain
       cells are sized from their slow-corner delays.
     - Sign-off ``clocks``
   * - DR-48
     - Review of DR-35: the strip was no fuller than the band after placement,
       so moving the macros alone frees area where the added cells do not go.
     - medium
     - The multiplexer padding of DR-35 applies in every legalization after
       placement, where those cells are added.
     - Placed density map after the tree
   * - DR-49
     - Review of DR-34: a 64-register cluster can need nine leaf buffers, one
       more than the fanout limit.
     - low
     - Clusters of at most 48.
     - Electrical fanout
   * - DR-50
     - Review of DR-34: a cluster can straddle a macro and place its copy
       inside it.
     - low
     - None. Legalization moves the copy beside the macro, 37 to 58 um at
       most.
     - Clock check

   * - DR-51
     - Run 14's first tree kept the builder's buffers below the copies, all
       sg13g2_buf_16 (2,521, 113,000 um2); legalization pushed 482 of them
       into the channel east of the south latency-buffer row, which then held
       84 to 96% cells, and global routing overflowed by 50 gcells there.
     - high
     - Fixed in run 14: leaf buffers resized to sg13g2_buf_4 and the level
       above to sg13g2_buf_8, each moved to the centre of its loads before
       legalization; global route then 0 overflow at 23.3%.
     - Global route of run 14
   * - DR-52
     - The merged flow constraints let the front-end flops take clk_core
       through the test multiplexers, so at global route the scan inputs read
       -4.5 ns against the 8.51 ns crossing bound. Repair chased those,
       resized the hold chains into buffers (hold -1.77 ns), and never reached
       the image-to-row-unit paths that sign-off then found at -2.22 ns.
     - high
     - The hold chains are dont_touch for repair, and the flow constraints
       cut setup from the scan inputs into clk_core (shift.sdc gives the
       tester's budget). On run 14's global routes repair then covers all
       816 real endpoints and reaches -0.75 ns.
     - Sign-off setup in func and bist
   * - DR-53
     - Run 14's single-drive gates on the image-to-row-unit paths (a
       nand4_1 and a nand3_1) read 1.7 to 2.0 ns of slew and 130 fF on
       global routes, under every limit, and 3.0 ns and 224 fF after detailed
       routing, so the paths missed setup by 2.2 ns and 18 pins broke the
       slew limit.
     - high
     - The flow constraints limit slew to 1.0 ns, so repair buffers such
       nets before routing (run 14's global routes: 1.97 to 0.37 ns on the
       nand4_1). Repair on global routes keeps 0.2 ns of setup margin.
     - Sign-off setup and electrical in func and bist
   * - DR-54
     - shift.sdc launched the tester's inputs at the ideal clock edge,
       while every register sits 1.1 to 3.5 ns down the tree, so spi_mosi
       missed hold in shift by 1.97 ns at the slow corner.
     - high
     - Tester ports were timed from the mean clock arrival. On run 14's
       layout shift hold then read -0.16 ns (one scan data pin) instead.
       Replaced by DR-65: the tester's inputs change 3 ns or more after the
       edge at the ``clk`` pin.
     - Sign-off hold in shift
   * - DR-55
     - In shift the fe and spi trees hang below their test clock muxes, whose
       clk input sat on a core leaf, so the spi registers arrived 1.17 ns and
       spi_miso's register 1.6 ns after the core mean at the slow corner (port
       limit 1.5 ns), and the fe registers 0.88 ns after it.
     - medium
     - Each mux input moves up the core tree by its domain's excess
       (flow/clock_mux_tap.tcl). On run 14's tree the fe mean then lands
       0.02 ns and the spi mean 0.24 ns after the core mean.
     - Sign-off port skew in shift
   * - DR-56
     - A clock buffer that drove leaf buffers and one register together kept
       the tree builder's place, 700 um from its loads, and the register saw
       178 ps of clock slew at the typical corner (limit 150 ps).
     - low
     - Such buffers move to the centre of their loads with the leaf and
       branch buffers.
     - Sign-off clock slew
   * - DR-57
     - Review of DR-55: the walk up the tree took any buffer or delay cell,
       so the tap could land inside a balance chain or on a gate copy's
       drive-1 output, and could give a tree net a ninth load (Liberty
       fanout limit 8). Timing was not updated between the two moves.
     - high
     - Only sg13g2_buf_8 and sg13g2_buf_16 tree buffers with fewer than
       eight loads are taken, the walk stops at a gate or an inverter, and
       timing is updated after each move. The core arrivals are reported
       before and after (run 14's tree: latest core register 3.024 to
       3.074 ns).
     - CTS log (FLW 945 to 947), sign-off max_fanout and clocks
   * - DR-58
     - Review of DR-55: with test_mode free, the flow times core-to-fe and
       core-to-spi paths as one-cycle clk_core paths, and the late muxed
       trees had given them 0.9 to 1.2 ns of credit that the taps remove.
       Repair would chase paths that no mode has.
     - medium
     - None. A bound on those paths named the muxed domains' registers with
       all_registers -clock, which returned nothing when the flow read the
       constraints, so the bound covered every clk_core path (the output
       lanes then read -4.9 ns); it was taken out before routing. On the
       first build with the taps, no core-to-fe or core-to-spi path was among
       the worst at global route, whose worst endpoints were the row units
       and the output lanes' flow artefact.
     - Repair logs at global route (run 15)
   * - DR-59
     - Review of DR-55: an empty register list or an inverted clock on the
       walk stops the flow with a Tcl error, and the spi_miso register,
       clocked on the falling edge, was left out of the reported arrivals.
     - low
     - Explicit errors for an empty list, inverters end the walk, and
       falling-edge registers count from the falling edge in the report.
     - CTS log
   * - DR-60
     - Review of DR-55 and DR-56: specification 8.1 still gave the first
       flop's clock after the whole core tree and a multiplexer, and 9.4
       said that every clock pin is driven by a sg13g2_buf_4 while a
       mixed-load buffer keeps sg13g2_buf_16.
     - low
     - Both sections rewritten with the change.
     - None (document)
   * - DR-61
     - Run 15: the row unit's prefetch reduces each 120-bit image row to an
       occupied flag, picks the first row and multiplexes it into
       ``next_bits`` in one cycle. With every flow cause removed (DR-52,
       DR-53) it still misses setup at the slow corner by 1.758 ns on 316
       endpoints: a nor4_2 of the reduction drives 90 fF at 1.2 ns of slew,
       and the capture clock behind the fetch gate copy arrives 0.34 ns
       before the launch.
     - high
     - The image loads an occupied flag for each row in the same cycle as
       the row, decoded from the records, and the row units pick from the
       flags. The 120-bit reduction leaves the path at no cycle cost (bench:
       10 event cycles, 20 latency cycles, as before).
     - Sign-off setup in func and bist
   * - DR-62
     - Run 15: in shift, rst_n reaches 24 flops of the event packer through
       fourteen buffers in series (nine sg13g2_buf_1 in one chain) that
       placement repair built for the fanout limit, 8.33 ns against the
       8.51 ns bound.
     - medium
     - The 8.51 ns bound was no tester timing. In shift rst_n is now a tester
       input like the others (3 to 12 ns after the clock edge) and its
       recovery is checked against the 50 ns scan clock. The buffer chain
       itself remains, and no reset tree is planned yet.
     - Sign-off recovery in shift
   * - DR-63
     - Run 15: the flow holds nets to 1.0 ns of slew, above the SRAM input
       pins' own limit (0.595 ns at the slow corner), and the derandomizer
       macros' data inputs and read outputs came out of detailed routing
       over their limits (11 pins, worst 0.842 ns; two outputs at 68.5 fF
       against 64 fF).
     - medium
     - The timer takes no slew limit on a pin, so repair on global routes
       keeps 30% slew and 25% capacitance margin (DR-66). Repair on the
       extracted routes waits for the post-route stage.
     - Sign-off electrical
   * - DR-64
     - Flow constraints: set_max_delay -to [all_registers -clock clk_spi]
       was written as -from clk_core alone, because the register list came
       back empty when the floorplan read the constraints, so every clk_core
       path got the bound (the output lanes read -4.9 ns).
     - high
     - Taken out before the release build (DR-58). A constraint whose list
       comes from a query must be read back from the written SDC.
     - Written SDC of the floorplan, run 15
   * - DR-65
     - CI: the lock check fails a sign-off configuration that sets a port
       entry's basis (``against``), which only the locked limits may do, so
       DR-54's shift entries failed it.
     - high
     - The shift constraints time the tester from the ``clk`` pin. Inputs
       change 3 to 12 ns after the edge, outputs keep 10 ns and 0 ns, and
       the entries take the default pin basis (sdc check on run 15's layout:
       34 of 34).
     - Sign-off lock and sdc
   * - DR-66
     - Run 15: on nets above 60 fF the nominal extraction is a median 17%
       above the global-route estimate (up to 60% on the long nets into the
       derandomizer), before the slow corner's 12%, while nets below 10 fF
       come out at 64% of it. The
       clock tree, balanced on placement estimates to 0.21 ns at the slow
       corner, reads 0.507 ns on global routes and 0.626 ns extracted, as
       the short leaf nets behind the delay chains are slower in the
       estimate than in the layout.
     - medium
     - Margins on global routes (DR-63). The clock tree stage estimates
       clock wires with Metal4's values, which put run 15's sinks within
       0.285 ns of their extracted latency. Run 17's routed skew: 0.372,
       0.262 and 0.282 ns at the slow, typical and fast corners.
     - Sign-off electrical, ``make check-clock`` (run 17)
   * - DR-67
     - Run 16: the post-route stage extracted parasitics before writing its
       database, and extraction rebuilds every routed wire without the
       router's minimum-area patches (95,447 in run 15's DEF, 23 in run
       16's), so sign-off found 9,642 minimum-area markers that the router
       had not left.
     - high
     - The stage writes its database first. On run 15's route sign-off
       ``routing`` then found no marker besides the top-layer item, and
       ``drc`` none.
     - Sign-off routing and drc after the post-route stage
   * - DR-68
     - Run 17: the post-route stage timed both corners on the nominal
       extraction, while sign-off takes its capacitance times 1.12 at the
       slow corner and 0.88 at the fast one. The worst setup path read
       +0.147 ns there and -0.277 ns in sign-off, so no setup path was
       repaired.
     - high
     - Each corner's scene reads a copy of the extraction with the scaled
       capacitance unit, as sign-off does.
     - Sign-off slack after the post-route stage
   * - DR-69
     - Run 17: the balance put one delay chain, ending in a sg13g2_buf_4,
       in front of two sinks of a level-4 tree buffer 723 um apart, and
       their clock pins read 170 ps of slew at the typical corner (limit
       150 ps).
     - medium
     - Sinks directly on a tree net are grouped within 120 um squares,
       each group with its own chain. The post-route stage upsizes a tree
       buffer whose clock pins exceed 0.20 ns at the slow corner.
     - Sign-off clocks
   * - DR-70
     - Run 19: the post-route stage's design repair found 14 fanout misses
       on run 17's route, where sign-off found none, and buffered them. A
       sg13g2_buf_1 of that repair drives 180 fF at 1.14 ns of slew on the
       new worst path, legalization moved one changed cell by 123.6 um, and
       setup fell from -0.277 to -1.013 ns on 539 endpoints. Design repair
       counts the router's antenna diodes as fanout and sign-off does not.
       On run 17's route 15 signal nets carry more than 8 loads, and every
       one of them carries 8 or fewer without its diodes.
     - high
     - The stage no longer repairs fanout (nor runs design repair at all,
       DR-74). It counts the nets over 8 loads without their diodes and
       reports each as a miss. ``set_max_fanout`` in the stage did not
       serve, since the Liberty files' default limit of 8 stays in force.
       On run 18's route the stage found 18 nets over 8 loads only with
       their diodes and none without them (run 20).
     - Sign-off slack and ``max_fanout`` after the post-route stage
   * - DR-71
     - Run 20: the post-route stage applied ``set_propagated_clock`` and its
       slew limit per mode through ``set_mode``, which leaves the command
       mode where the last ``read_sdc`` put it (``bist``). ``func`` and
       ``shift`` were timed with ideal clocks: on run 18's route ``func``
       read +0.048 ns of setup where sign-off found -0.188 ns, and
       ``shift`` at the fast corner +0.168 ns of hold against sign-off's
       -0.040 ns, so the stage could not see those misses.
     - high
     - Each mode's commands go through its command scene
       (``sta::set_cmd_scene``), and the stage stops when the command mode
       is not the one asked for. All six scenes then matched sign-off
       before repair.
     - Sign-off slack after the post-route stage
   * - DR-72
     - Run 18: hold repair on the global routes puts its delay cell at the
       driver, and the long wire stays behind it. A ``sg13g2_dlygate4sd3_1``
       drove 91 fF of wire into ``A_ADDR[1]`` of ``u_lb_sram3`` at 0.838 ns
       of slew (limit 0.595 ns), and no design repair followed hold repair.
     - medium
     - Design repair runs again after hold repair on the global routes and
       in the post-route stage, with the delay cells of hold repair held
       as they are so that it buffers behind them (on run 18's global
       routes: 33 slew misses to 18, setup and hold unchanged).
     - Sign-off ``electrical`` slew
   * - DR-73
     - Run 20: legalization in the post-route stage failed (DPL-0036) on
       one hold buffer. Decap fills every gap wider than three sites, a
       ``sg13g2_decap_8`` is 7 sites and a ``sg13g2_dlygate4sd3_1`` 9, and
       the buffer sat at an SRAM pin inside the macro's 10 um halo. Taking
       out the decap within 6 um, and within up to 48 um, of each changed
       cell both failed.
     - high
     - Every decap cell is taken out before legalization, the changed cells
       are legalized with all other cells locked, and ``flow/decap.tcl``
       fills the empty sites again (67.5% of them on run 18's route).
     - Post-route stage log, sign-off ``placement``, ``make check-layout``
       decap share
   * - DR-74
     - Run 20: the post-route stage times on the extraction, which covers
       the routed nets only. A net that repair makes or splits has no
       parasitics, and the timer falls back to wire-load models without
       wire (EST-0027), so design repair sized its buffers for pin loads:
       ``sg13g2_buf_1`` cells in front of up to 242 fF of wire into the
       derandomizer macros' ``A_BIST_ADDR`` pins (2.15 ns of slew against
       0.595 ns) and of about 110 fF into ``A_DIN`` pins, 22 SRAM pins over
       slew after the stage's route where run 18's route had 6.
       Estimating every net from placement instead replaces the extraction
       of every net (worst setup +0.309 ns against -0.188 ns extracted).
     - high
     - The stage runs no design repair, and its setup repair resizes cells
       and swaps pins but adds no buffer and no clone. Slew and load are
       repaired on the global routes. Hold buffers remain, on nets that the
       timer sees without wire.
     - Sign-off ``electrical`` and ``slack`` after the post-route stage
   * - DR-75
     - Runs 17 to 20: SRAM inputs over their 0.595 ns of slew and outputs
       over their 64 fF survive every repair. On run 18's route six inputs
       missed (``A_ADDR[1]`` of ``u_lb_sram3`` at 0.838 ns) and two outputs
       (``A_DOUT[9]`` of ``u_lb_sram1`` at 81.9 fF, for 250 um of wire to
       two capture flops), after repair on global routes with 30% slew and
       25% capacitance margin; the routes into and out of the macros come
       out of detailed routing longer than global routing estimated.
     - high
     - The post-route stage gives such a pin a buffer of its own, placed by
       rule beside the macro just outside its keep-out: an input over
       0.50 ns at the slow corner gets a ``sg13g2_buf_4`` that drives only
       the pin, an output whose loads lie more than 150 um away a
       ``sg13g2_buf_8`` that takes the whole load. On run 18's route that
       is 77 pins (26 inputs, 51 outputs), the timer's slew misses went
       from 6 to 0, and legalization moved no buffer more than 40.3 um
       (a session of the stage stopped before routing).
     - Sign-off ``electrical`` after the post-route stage
   * - DR-76
     - Run 21: the post-route stage's setup repair reached +0.139 ns at the
       slow corner and its hold repair after it took that to +0.032 ns,
       below the 0.15 ns margin kept for the step to the new route.
     - medium
     - Hold repair keeps the same 0.15 ns setup margin.
     - Sign-off setup and hold after the post-route stage
   * - DR-77
     - Sections 1 to 9 of the integration notes still give run 15's supply
       currents, IR drop and pin margins, while the hand-off views are
       those of run 21. The notes must give the figures of the release
       that they ship with.
     - medium
     - The figures of sections 1 to 9 are taken again from the sign-off
       run of the release, and the pin margins from a hand-off report of the
       worst slack at each port group (``flow/port_margins.tcl``). Closed in
       run 25.
     - Release 1.2 run (run 25), ``make handoff``
   * - DR-78
     - DR-12, DR-26, DR-29, DR-32, DR-33, DR-43 and DR-46 still read "Open"
       or "not yet checked" in this table, while runs 13 to 21 closed them.
     - low
     - Each row gives its status and the run that closed it. Closed.
     - None (document)
   * - DR-79
     - In run 21 the post-route stage timed output hold at ``out_data[2]``
       at +0.008 ns at the fast corner after its repair, where sign-off
       found +3.333 ns. The stage's view of the port paths differs from
       sign-off's, so its hold repair can spend delay on a port path that
       sign-off finds 3.3 ns clear.
     - medium
     - Sign-off is right. The stage loads the slow and the fast corner in
       one session, and the generated ``clk_out`` then takes the slow
       corner's latency at the fast corner too. On release 1.1's placed
       tree the same path reads -0.60 ns with both corners loaded and
       +3.42 ns with the fast corner alone. The ECO's timing
       (``eco/timing.tcl``) loads one corner per session. The post-route
       stage of release 1.1 stays as it is, and its repair has spent hold
       delay on the output lanes. Closed in run 25, where the hand-off
       report, one corner per session, read +3.333 ns at ``out_data[2]``
       at the fast corner, as sign-off did.
     - ``eco/timing.tcl`` on both final databases against sign-off,
       release 1.2 run
   * - DR-80
     - The post-route stage removes every wire and routes the whole chip
       again after its repair. Between its repair and the new route, setup
       at the slow corner moved by -0.08 to -0.18 ns in runs 20 to 22 (run
       21: +0.139 to +0.061 ns), so release 1.1's +0.060 ns rests on a
       single new route.
     - medium
     - Open for the next release of the base. Routing only the changed nets
       was tried (run 24): once held wires were restored after extraction and
       the held nets that block the new routes were routed again too (587
       nets), the route converged, but slow setup fell 128 ps from the
       repaired figure, more than the full reroute's 78 ps, on a net that
       the held wires pushed from Metal5 to Metal3.
     - Sign-off setup after the post-route stage, run 24
   * - DR-81
     - The sign-off run's antenna section reports that the inputs of
       ``sg13g2_IOPadOut16mA`` and ``bondpad_70x70`` are not checked, since
       the kit's LEF gives them no ANTENNAGATEAREA, while the README
       reports antennas clean without that caveat.
     - low
     - An own check computes the antenna ratios of the six nets that drive
       output pads, with the rules of the technology LEF and the pad
       input's gate area from the kit's pad netlist
       (``tests/check_pad_antenna.tcl``). Closed in run 25, which passed
       it on both layouts.
     - ``make check-pad-antenna``, release 1.2 run (run 25)
   * - DR-82
     - Release 1.2's goals on slack named only the worst setup and hold.
       Its fast-corner setup came out 3 fs below release 1.1's
       (+3.358242 against +3.358245 ns) while every goal passed.
     - low
     - Release 1.3's goals state setup at the slow corner and hold at the
       fast corner for each of ``func``, ``shift`` and ``bist``
       (``signoff/nufenen.toml``), and its run record compares every mode
       and corner with release 1.2.
     - Release 1.3's sign-off run, ``goals``
   * - DR-83
     - Two long paragraphs stood between the README's picture and its
       targets table, and the figures of three releases were mixed in it.
     - low
     - The README gives the chip, the picture, one table of releases
       (commit, run, verdict, change, open items, rebuild command) and the
       newest release's targets. Older figures are in the record of the
       releases (``runs/releases.rst``).
     - README at commit ``e39f16f``
   * - DR-84
     - As DR-80: the post-route stage's new route moved slow-corner setup
       by 78 ps from its repaired estimate in release 1.2 (+0.139 to
       +0.061 ns), so the margin rests on how one route falls.
     - medium
     - The stage reports its setup after repair and after its own route
       (FLW-0970, ``repaired`` and ``after eco``), and every release record
       gives both. Release 1.3 aims at a step within 50 ps, and its record
       gives the cause from the paths where the step is larger.
     - Post-route stage of every release run
   * - DR-85
     - A change to the floorplan, pad ring, clock structure or pipeline
       could be made without a review of the change itself.
     - process
     - Such a change is reviewed from the specification and the change
       alone before its release run, and the findings enter this table.
       Release 1.3's clock and tie-cell change was reviewed so (DR-86 to
       DR-93).
     - This table
   * - DR-86
     - The leaf merge re-clusters register clock pins and removes the
       spare leaf buffers. A leaf that also drives a scan clock multiplexer
       or the ``out_clk`` clock inverter would lose that load.
     - high
     - None needed in the script as built: a leaf is a buffer whose every
       load is a flop or latch clock pin, so a buffer that drives a
       multiplexer or the inverter is never merged, and every pin taken
       from a removed leaf is connected to a kept leaf on the same net.
       Sign-off's ``clocks`` and ``constrained`` items find an unclocked
       register.
     - Release 1.3 sign-off, ``clocks`` and ``constrained``
   * - DR-87
     - With gate copies of up to 900 um, the registers at the pins of both
       derandomizer macros (about 860 um, width plus height) form one
       cluster, whose copy lands between the macros, about 210 um from a
       legal site, and whose leaves lie beyond the 300 um buffer distance.
     - high
     - Gate copies span at most 600 um (``flow/clock_gates.tcl``), which
       keeps the two sides of the pair apart.
     - Release 1.3 layout, ``make check-clock``
   * - DR-88
     - The change gave no insertion delay or skew at the register clock
       pins at any corner, and a deeper tree below each copy eats the
       0.48 ns of insertion margin.
     - high
     - The trial figures (2.23 to 2.44 ns) are the latencies at every
       register clock pin after the balance, at the slow corner on
       placement parasitics. Insertion and skew on sign-off parasitics at
       all three corners are measured by the clock check of the release
       run.
     - ``make check-clock``, release 1.3
   * - DR-89
     - Leaves of eight registers within 150 um can carry twice the load
       of release 1.2's leaves (about 60 to 70 fF against 25 to 35 fF),
       and the clock-pin slew limit of 0.15 ns is no longer shown.
     - medium
     - Measured by sign-off's clock-pin slew on the release 1.3 layout.
     - Release 1.3 sign-off, ``clocks``
   * - DR-90
     - The clock gates' enable setup is checked at the copy's clock pin,
       which is earlier than the registers by the copy's subtree, so the
       enable paths lose about 0.23 to 0.34 ns when that subtree grows.
     - medium
     - Sign-off times the clock-gating checks in every mode. The enable
       paths are repaired with the rest after the tree.
     - Release 1.3 sign-off, ``slack``
   * - DR-91
     - A hold margin of 0.06 ns on the global routes leaves every path
       between 0.06 and 0.08 ns for the routed design, where the post-route
       stage already ends short of its 0.08 ns target.
     - medium
     - The margin on the global routes is 0.08 ns, the post-route stage's
       own (``flow/grt_repair.tcl``).
     - Release 1.3 layout, post-route stage
   * - DR-92
     - A tie cell or merged leaf buffer put at the centre of its pins can
       land on a macro's edge or inside a macro.
     - low
     - Both steps are followed by detailed placement and the placement
       check, which move such a cell to a legal site.
     - Release 1.3 layout, ``check_placement``
   * - DR-93
     - The change's power figures (15.0 against 6.7 mW for the
       free-running clock network) are on another basis than the sign-off
       power at the workload (13.49 mW for the whole clock network).
     - low
     - The trial figures are estimates on placement parasitics with the
       tool's default enable activity, used only to rank the trials. The
       targets are judged on sign-off power at the workload.
     - Release 1.3 sign-off, ``power``
   * - DR-94
     - Run 27 met its hold repair margin after the post-route stage's
       repair, but the stage's new route of the whole chip left
       ``u_dr_sram0`` ``A_BIST_ADDR[4]`` at +0.052 ns at the fast corner,
       against the goal of +0.069 ns. SRAM inputs fell up to 28 ps below
       the margin of 0.08 ns and register inputs up to 10 ps.
     - medium
     - Hold at the macro inputs is repaired with 40 ps more hold
       uncertainty on the macros' clock pins, on the global routes and
       after routing, and the post-route stage repairs hold to 0.09 ns.
       Sign-off times the constraints as written.
     - Release 1.3 release run, sign-off ``goals``
   * - DR-95
     - Run 30's sign-off failed on one antenna net (202.87 against 200 on
       Metal2). With decap in every gap, the post-route stage's diodes were
       legalized 57 to 180 um from the gate, and five rounds did not mend
       it.
     - high
     - Before each antenna round the post-route stage takes out the decap
       within 8 um of each gate over the ratio, so that its diode lands
       beside it. Decap still holds 69% of the empty sites.
     - Release 1.3 release run (run 32), sign-off ``antenna``
   * - DR-96
     - For one and the same repair, fast hold after the post-route stage's
       new route ranged from -0.006 to +0.088 ns across the variants of
       run 31, since the route moves clock leaf nets (one from 0.116 to
       0.182 pF, 53 ps later at a strip-unit capture register). Release
       1.3's +0.088 ns rests on how its route fell.
     - medium
     - Open, as part of DR-80. A hold repair on the final route with a
       route of the changed nets alone took a +0.034 ns variant to
       +0.088 ns in a trial (run 31); it is not yet in the flow.
     - Run 31
   * - DR-97
     - The post-route stage repairs on its first route and then routes the
       whole chip again, so its last repair does not see the route that
       sign-off times (DR-80, DR-96). Release 1.3's setup moved +100 ps
       from repair to route, and fast hold ranged from -0.006 to +0.088 ns
       for one repair in run 31.
     - medium
     - The stage repairs in rounds on the route it keeps, routes only the
       nets that the repair touched, and extracts again after each round
       (specification, section 14.3). On run 32's first route (run 34) a
       route of 428 nets after 221 changed cells, then of 17 nets after 9.
     - Release 1.4 release runs (runs 36 and 40): ``make check-stage``
       read 0 ps between the stage and sign-off in every mode
   * - DR-98
     - With both corners in one session and one mode for both, the stage's
       timer took ``clk_out``'s latency from one corner at the other:
       ``out_data[1]`` read +0.08 ns of setup at the slow corner on run
       32's final database, where sign-off reads +2.95 ns, and repair worked
       on that false miss.
     - medium
     - Each mode is read once for each corner, so each scene has its own
       clocks. The same database then reads +3.05 ns at that port, and
       every mode's worst setup and hold equal sign-off's.
     - ``make check-stage``, release 1.4 release run
   * - DR-99
     - In the same sessions the board's 5 pF loads and 0.5 ns input slews
       of the mode constraints did not reach the scenes: ``spi_miso`` read
       +7.12 ns of ``shift`` setup against sign-off's +6.04 ns, with no load
       on its pad.
     - medium
     - The stage sets each mode's ``set_load`` and ``set_input_transition``
       again with each scene in command, read from the mode's constraint
       files.
     - ``make check-stage``, release 1.4 release run
   * - DR-100
     - Extraction rebuilds the routed wires of the database it reads. A
       stage that routes again after extracting in the same session met
       DRT-1010 (a diagonal wire at an SRAM input pin of run 32's first
       route), and wires rebuilt that way lose the router's minimum-area
       patches.
     - high
     - The stage extracts a copy of its database in a session of its own
       (``flow/extract.tcl``).
     - Run 34, release 1.4 release run, sign-off ``drc``
   * - DR-101
     - About 1,000 of release 1.3's 1,277 hold cells were added after the
       tree and on the global routes, whose clock estimate reads more skew
       than extraction, and most are not needed in sign-off's view (run 29).
     - low
     - Hold on the global routes is repaired only where it misses (margin
       0), and the post-route stage repairs the rest on the extracted
       route.
     - Release 1.4 release run, ``make cell-count``
   * - DR-102
     - At 8.0 ns each event counter's 32-bit add mapped to one ripple chain,
       -0.59 ns on the global routes of run 33 (``lb_wen`` into
       ``u_status.count[255]``).
     - high
     - The counters add in byte segments whose carries come from AND trees.
       The value is the same in every cycle.
     - ``+test=workload`` and the bench's SPI status reads, run 35
   * - DR-103
     - ``drain_set`` selects 240 window bits for the image through one
       register and about 1 ns of buffer tree, release 1.3's worst path
       (+0.072 ns at 8.51 ns).
     - medium
     - Each window slot's select has a copy of ``drain_set`` that toggles
       with it. No cycle changes.
     - Every bench run, run 35
   * - DR-105
     - Run 35's post-route stage upsized four clock drivers for clock-pin
       slew and routed their nets again. Three clock trunk nets with the
       non-default rule came out in two pieces each (sign-off ``routing``,
       ``lvs``, ``parasitics`` and five Metal3 minimum-area markers), which
       the stage's own ``design_is_routed`` did not see.
     - high
     - Clock drivers are upsized on the global routes (bound 0.16 ns at
       the slow corner), so the stage changes no cell on a clock net. Run
       36 still broke the same three nets, and lifting their rule (run 37)
       did not help. Run 39 placed the break in the first round's detailed
       route, which moves a few of their wires without being asked to route
       them; marking the nets fixed or don't-touch did not stop it, and
       routing the trunk nets in every round gives each round a trunk that
       its repair has not seen (tried with pin swaps only, DR-106). The
       stage now looks for
       nets in pieces in every extraction, routes each again on its own,
       and judges its goals on that route; an open net after the last round
       stops the flow.
     - Run 39; run 40, sign-off ``routing``, ``lvs`` and ``parasitics``
       passed
   * - DR-104
     - The README's release table held paragraphs in its cells.
     - low
     - One short line for each cell, the detail in the releases record.
     - README
   * - DR-106
     - The stage's setup repair swapped one gate's inputs in every round. The
       swapped pins kept the extracted wires of their old nets, so the
       timer read a gain that the route took back: +0.054, +0.065 and
       +0.065 ns after repair against -0.071, -0.099 and +0.065 ns after
       each route (run 39).
     - medium
     - Setup repair in the stage swaps no pins. Sizing keeps each pin on
       its net, so the extracted wires stay valid for it.
     - Runs 39 and 40 (two rounds, +0.065 ns after the last route)
   * - DR-107
     - The GDS fill took the sparsest Metal5 pitch when the densest one
       came to 55.0%, just over its own 55% cap, and the wider gaps of the
       sparse pitch took more pieces: 60.6% of Metal5 over the die, over
       the kit's 60% maximum (M5.k, run 36).
     - medium
     - Where no pitch meets the caps, the fill keeps the one that exceeds
       them least. On run 36's GDS that is 6.2 x 5.0 um at 55.01%.
     - Run 40, sign-off ``drc`` passed (Metal5 at 55.00%)
   * - DR-108
     - An ERR_INJ arm written under ``core_reset`` or BIST, or pending when
       either starts, was lost: ``inject_pending`` in ``lb_ctrl`` was
       cleared by the core datapath reset, while the arm pulse comes from a
       command receiver on the chip reset. STATUS read 0x03 in
       ``+test=ecc`` and 0x07 in ``+test=bist``, with ``err_inj_pending``
       (bit 6) clear.
     - high
     - ``inject_pending`` is reset by the core domain's chip reset
       (``core_rst_n``) alone. No other state that stands for an accepted
       command lies under the datapath reset.
     - ``+test=ecc`` and ``+test=bist`` on the RTL and, in runs 41 and 42,
       on the synthesized and final netlists
   * - DR-109
     - Sign-off power and IR drop were averaged over the whole
       ``+test=workload`` run (176 us at 8.0 ns), of which the burst of
       triggers at the minimum spacing, the peak workload of the
       requirement, is about 6%.
     - medium
     - The locked limits take the power window from the run's
       ``workload_start_ns`` to ``workload_end_ns``, and the power goals,
       IR drop and supply currents are read in that window.
     - Runs 41 and 42, sign-off ``power`` and ``ir``; the two power goals,
       set on the whole run, are missed in the window and listed in
       ``signoff/pending``
   * - DR-110
     - On release 1.5's GDS a strict copy of the kit's antenna deck, which
       counts a driver or diode only from the metal that joins it and reads
       the macros' own layout, found ``place23767/A`` at 234.9 against 200
       on Metal3, on the net into ``u_dr_sram0`` pin ``A_BIST_ADDR[2]``,
       and a gate inside ``u_dr_sram0`` at 203.1 on Metal4, while
       ``check_antennas`` and sign-off passed (run 43). The router's check
       reads the SRAM as its abstract, without the macro's own metal and
       gates on each input. Four standard-cell gates that
       ``check_antennas`` put at 199.3 to 199.9 read 200.0 to 201.3.
     - high
     - Every SRAM input gets a diode just outside its keep-out and every
       gate that an SRAM drives a diode beside it, before the first global
       route and again after each repair (specification, section 9.5).
       The post-route stage gives every gate within 10% of an antenna limit
       a diode beside it. The GDS antenna check (``make
       check-antenna-gds``) is an own check, seen to fail on run 43's GDS
       and on a small damaged layout.
     - Runs 43 to 48, ``make check-antenna-gds``
   * - DR-111
     - The first builds with the SRAM diodes failed the clock check at the
       slow corner, with 0.747 ns of skew in run 44 and 0.740 ns on run
       47's first route, against 0.6. Two mbist capture clusters of the
       gate copies held flops below ``u_dr_sram0`` and above
       ``u_dr_sram1`` within 600 um. Their copies were legalized to one
       side of the pair, and ``u_cell_copy14`` drove 176 fF over 450 um to
       its subtree's buffer on the other side on run 47's first route
       (0.927 ns, 1.1 ns slew). The routes round the diodes had grown that
       wire from 105 fF in run 42 to 150 fF in run 44, in sign-off's slow
       extraction.
     - high
     - A cluster with registers on both sides of an SRAM is split at the
       macro, one copy for each side (specification, section 9.4).
     - Runs 47 and 48, ``make check-clock``

The latency budget of the first plan also counted cycle 9 twice. The
implemented pipeline writes the header at most 20 cycles after trigger
capture (specification, section 6.3), against the limit of 24, and the
workload run (``+test=workload``) measured 20.

2 Checked without a finding
===========================

The same cases found no fault in the pad counts per edge (18, 18, 18 and 17),
the SEC-DED sizing, the event size and the 82% lane load, the trigger latency
budget, the read margin at L = 505 with legal trigger spacing, the SRAM read
path (about 1.0 ns of slack, estimated), the front-end input budget (about
3 ns spare, estimated), the crossing bound, the clock insertion delay (about
3.0 to 3.2 ns estimated, which is tight), the engine throughput (10 of 11
cycles), caps of 0, the crossing-number wrap, the test-mode reset bypass and
the clock-gate test enable.
