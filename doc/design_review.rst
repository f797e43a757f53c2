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
design's own hazards. Only faults shown by a failing case were recorded.
DR-01 to DR-12 were found in the first plan and DR-13 to DR-18 in the revised
plan. Every fix is part of the specification. The table gives each case, its
severity, the fix, and the testbench run (by its ``+test`` name) or the flow
step that covers it.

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
     - ``+test=caps_masks``, this pattern and dense random patterns against
       the model
   * - DR-02
     - ``rst_n`` rises while ``spi_sclk`` is stopped. A synchronized SPI
       reset would release on the first two edges of the first frame, which
       then loses two bits.
     - high
     - The SPI domain is released by ``rst_n`` directly, with at least 200 ns
       from ``rst_n`` rising to ``spi_cs_n`` falling.
     - ``+test=resets``, a write in the first frame after each reset, read
       back
   * - DR-03
     - With ``out_clk`` and the lanes both launched by rising-edge registers,
       the lanes change 0 or 8.51 ns from an ``out_clk`` edge. Setup then
       misses by 0.25 to 0.63 ns against the 8.5 ns output delay, or hold
       fails.
     - high
     - ``out_clk`` comes from a falling-edge register. The lane paths get a
       two-cycle multicycle, justified by the alternate-cycle enable, and the
       testbench asserts that the lanes change only in enabled cycles.
     - Output timing at the slow and fast corners in every sign-off run, and
       the assertion in every bench run
   * - DR-04
     - The snapshot acknowledge reached the SPI side after edges 9 and 10,
       while data bits 31 and 30 were already shifting out. A counter passing
       from 0x3FFF_FFFF to 0x4000_0000 could read as 0.
     - medium
     - The snapshot is requested at the first ``spi_sclk`` edge of every
       frame and acknowledged by the third.
     - ``+test=workload``, counter reads while counting
   * - DR-05
     - Triggers at the minimum spacing fill the derandomizer after about 141
       events. Once header-only events have used the last words, the builder
       must either overwrite unsent words or stall and lose triggers.
     - medium
     - An event that finds no free word is discarded and counted, and the
       trigger count of the next header shows the gap.
     - ``+test=overflow``, discard count and header gaps against the model
   * - DR-06
     - BIST is started, caps and masks are written, then ``core_reset`` is
       pulsed. Core-side configuration copies and command receivers return to
       their defaults, BIST runs again, and the engine uses default caps while
       SPI reads back the written ones.
     - high
     - Configuration copies, command receivers, counters and ``mbist`` are
       reset by ``rst_n`` alone. Soft resets cover only the datapath.
     - ``+test=resets``, each soft reset alone in mid-traffic, configuration
       checked afterwards
   * - DR-07
     - A crossing write falls in every three consecutive core cycles, so
       switching ``A_BIST_EN`` breaks the macro's idle-cycle rule. BIST also
       overwrites queued derandomizer words.
     - high
     - BIST starts only while ``core_reset`` holds the datapath, with one
       idle cycle on each side of every ``A_BIST_EN`` change.
     - ``+test=bist``, a start in mid-traffic (refused) and under
       ``core_reset`` (passes), and BIST on the final netlist
   * - DR-08
     - ``fe_reset`` held for 2.4 us loses about 96 crossings while the write
       pointer stops. A trigger at L = 500 then reads a crossing 596 back
       without a flag.
     - medium
     - The fill count is cleared by the soft resets and BIST, and locations
       not written since read as stale.
     - ``+test=resets``, ``fe_reset`` in mid-traffic, events stale until the
       buffer refills
   * - DR-09
     - The 873 by 520 um band was to hold about 362,000 um2 of cells, 80% raw
       and 94% inside the macro keep-outs.
     - high
     - The band is raised to about 780 um, for about 60% local density.
     - First placement, band density and congestion map recorded in runs/
   * - DR-10
     - The derandomizer pair (463 um tall) could not sit beside the output
       pads without overlapping the north latency-buffer row, and left a
       40 um column for the serializer.
     - high
     - The pair is placed east of the band, 40 um clear of both rows, with
       the serializer between the pair and the pads.
     - Floorplan check in CI (macro overlap, keep-outs, pin sides)
   * - DR-11
     - The pad ring takes 320 um on each side, so a 1,900 um die fits 15
       pads per edge instead of 18. The 6,300 scan flops alone take
       400,000 um2, so the cell area was underestimated.
     - medium
     - The core is about 1,475 um and the die about 2,150 um, with
       utilization counted on scan flops.
     - First synthesis and floorplan, utilization and die size recorded in
       runs/
   * - DR-12
     - The two macro rows cover every y value modulo 300 um, so a 300 um
       spare-cell grid leaves cells up to 297 um from a group.
     - low
     - A 220 um grid, with blocked points moved to the nearest free site.
     - Spare-distance script on the placed and final layouts
   * - DR-13
     - Nothing told the receiver which of the two bits starts a crossing.
       If ``fe_reset`` ends one ``fe_clk`` edge off, every frame mixes two
       crossings and L1A and BCR swap, with no recovery.
     - high
     - The receiver takes its phase from the first 1 on ``fe_trig`` after
       each reset, which the front end sends as a BCR.
     - ``+test=phase``, both starting phases
   * - DR-14
     - The output clock phase was stated in two contradictory ways, and the
       multicycle path would hide the wrong one. With the wrong phase setup
       fails by 4.24 ns.
     - high
     - ``out_clk`` rises 12.77 ns after each lane change and 4.26 ns before
       the next. The multicycle is 2 for setup and 1 for hold, both
       ``-start``, and the testbench asserts the phase.
     - The assertion in every bench run, and output timing in every sign-off
       run
   * - DR-15
     - With four units, two clusters in each of rows 0, 4, 8 and 12 all come
       from one unit, which loses a cycle at every row change. The engine is
       busy 13 cycles, events fall behind, and at L = 500 reads return
       overwritten crossings without a flag.
     - high
     - Every unit prefetches its next non-empty row in each cycle.
     - ``+test=caps_masks``, sustained triggers with this pattern, and
       PERF_ENGINE_MAX in ``+test=workload``
   * - DR-16
     - Clearing ``core_reset`` while BIST ran let the datapath use macros
       under test.
     - high
     - The datapath is held in reset while ``core_reset`` is set or BIST
       runs, including the idle cycle after ``A_BIST_EN`` falls.
     - ``+test=bist``, ``core_reset`` cleared in mid-run
   * - DR-17
     - The output receiver could neither find word boundaries nor tell idle
       words from events.
     - high
     - An idle word with the illegal pixel count 15 that differs from all its
       nibble rotations. The serializer starts on a word boundary with an
       idle word after every reset, and receivers align on it.
     - ``+test=phase``, with a receiver that starts late
   * - DR-18
     - ``core_reset`` restarted the core's crossing counter out of step with
       BCR, so headers carried wrong crossing numbers until the next BCR.
     - medium
     - The crossing number is counted in the front-end domain and travels
       with each crossing through the FIFO.
     - ``+test=resets``, header crossing numbers after ``core_reset``

The latency budget of the first plan also counted cycle 9 twice. The
corrected budget is 21 cycles against the limit of 24.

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
