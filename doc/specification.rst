.. =============================================================================
.. specification.rst : chip specification, floorplan and clocking
.. =============================================================================

==========================
Nufenen-L1DC specification
==========================

1 Design
========

Nufenen-L1DC is a triggered readout compressor that sits beside one pixel and
strip front-end pair on a tracker module hybrid. It keeps every 25 ns bunch
crossing for the trigger latency (12.5 us by default). For each L1 trigger it
clusters the hits of the crossing one latency back and of its two neighbours,
and sends the result out as one event. The chip is a standalone IHP SG13G2 die
in a 71-pad ring. It is implemented flat as the single sign-off level
``nufenen``, whose top module ``nufenen`` holds the pads and the core instance
``u_core`` (module ``nufenen_core``).

A crossing arrives as an 80-bit frame on 40 front-end lanes clocked at 80 MHz,
with the L1 trigger and the crossing-number reset on a 41st lane. The
front-end receiver deserializes the frame, finds the crossing phase, numbers
the crossing and pushes it with its trigger bits into the crossing FIFO. In
the core clock domain every crossing is SEC-DED encoded and written into the
latency buffer, and a crossing that carries L1A is queued as a trigger. For
each trigger three crossings are read back, decoded into a window and ORed
into a pixel image and a strip image. The row extraction units split the
images into clusters, and the event builder merges them in row-major order,
applies the caps, forms the header and writes the event into the
derandomizer. The output serializer sends events on four lanes with a
forwarded clock. SPI on its own clock configures the chip and reads counters,
and a memory BIST controller tests all six SRAM macros.

The pixel record is one 4x4 pixel region with a 16-bit hit map, the region
shape recommended in "Pixel Region optimization for CMS pixel phase2"
(section "Conclusion"). The ten overflow flags per frame report the front-end
buffer overflows whose probability that document estimates in section "Number
of required buffers". The data-buffering note "Data buffering" (section
"Buffering requirements") accepts a small loss of hits but no loss of event
synchronization. The chip therefore writes at least a header for an event
that does not fit, and an event that must be discarded leaves a gap in the
trigger count of the next header.

The ports, formats and registers seen from outside are specified in the
interface specification (``interface.rst``).

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The chip has three input clocks, asynchronous to each other, and one
forwarded output clock. The SDC clock names in the table below are fixed by
the sign-off limits. From release 1.4 the core is closed at 125 MHz
(section 14), and the part also runs at the 117.5 MHz of the earlier
releases.

=============  ============  ===========  ========  ==================================================
SDC clock      Port          Frequency    Period    Domain
=============  ============  ===========  ========  ==================================================
``clk_core``   ``clk``       125 MHz      8.0 ns    latency buffer, engine, builder, output, status, BIST
``clk_fe``     ``fe_clk``    80 MHz       12.5 ns   lane capture, crossing number, FIFO write side
``clk_spi``    ``spi_sclk``  10 MHz max   100 ns    SPI shifter and configuration registers
``clk_out``    ``out_clk``   62.5 MHz     16.0 ns   generated from ``clk_core``, output lanes
=============  ============  ===========  ========  ==================================================

2.2 Output clock
----------------

The output clock has no divided clock tree. The lane registers are rising-edge
core registers enabled in every second core cycle, and ``out_clk`` is driven
by a falling-edge core register that copies the enable phase register. The
lanes therefore change on core rising edges, and ``out_clk`` rises 1.5 core
cycles (12.0 ns) after each lane change and 0.5 core cycle (4.0 ns) before
the next one. Against the 8.5 ns output delay this leaves 3.5 ns of setup
margin and 4.0 ns of hold margin with ideal clocks.

The SDC gives the lane paths to ``clk_out`` a multicycle of 2 for setup and 1
for hold, both ``-start``, because the lane registers load only in enabled
cycles. The falling-edge register is listed as a half-cycle timing offset.
Note that the multicycle check is valid only for the phase above. With the
opposite phase the real setup margin would be 4.5 ns negative while the
report stayed clean, so the testbench asserts both the enable rule and the
``out_clk`` phase in every run.

2.3 Modes
---------

The chip is signed off in three modes, set by the two test pins as shown
below.

=========  =============  ===========  ==========================================================
Mode       ``test_mode``  ``scan_en``  Clocking
=========  =============  ===========  ==========================================================
``func``   0              0            all clocks as in section 2.1
``shift``  1              1            every domain from the ``clk`` pad at 50 ns (20 MHz)
``bist``   0              0            as ``func``, macros' ``A_BIST_EN`` held at 1 by case analysis
=========  =============  ===========  ==========================================================

In ``shift`` the front-end and SPI clock roots are taken from ``clk`` through
``clock_mux`` cells. The implementation flow uses one SDC with ``scan_en`` and
``test_mode`` left free, so shift paths also get hold repair, and each
sign-off mode fixes the two pins by case analysis.

2.4 Resets
----------

``rst_n`` is asynchronous and active low. The core and front-end domains each
release through a ``reset_sync`` (asynchronous assertion, release on the
second rising edge of the domain clock), and each datapath reset follows one
edge later from a register that also takes the soft reset. The SPI domain is
released by ``rst_n`` directly, because ``spi_sclk`` is stopped while
``spi_cs_n`` is high and a synchronizer would swallow the first two bits of
the first frame. For this reason the interface specification sets a minimum
time from ``rst_n`` rising to the first frame. In ``test_mode`` the
synchronizers are bypassed and ``rst_n`` drives every reset directly, the
SPI shifter's clear included.

Two bits of the CONTROL register each hold one domain's datapath in reset
while the rest of the chip runs on. The table below lists what each reset
covers.

========================  ======================================================  ============================================
Reset                     Covers                                                  Leaves alone
========================  ======================================================  ============================================
``rst_n`` low             the whole chip                                          nothing
``core_reset`` or BIST    ``lb_ctrl`` apart from the pending injection, window,   configuration copies, command receivers,
                          image, row units, builder, derandomizer pointers,       pending error injection, counters and
                          serializer, trigger count, crossing FIFO (both sides)   monitors, ``mbist``, ``fe_rx``
``fe_reset``              ``fe_rx``, crossing FIFO (both sides), fill count       the core domain apart from the fill count
``spi_cs_n`` high         SPI shifter (returns to idle)                           all registers
========================  ======================================================  ============================================

The core datapath reset is active while ``core_reset`` is set or BIST runs,
including the idle cycle after ``A_BIST_EN`` falls. Configuration copies,
command receivers, the pending error injection, counters and ``mbist`` stay
on ``rst_n`` alone, so a soft reset neither loses configuration or an armed
injection nor replays a command. Each side of the crossing FIFO is held in
reset while the other side is, and the front-end side drops crossings while
the core datapath is in reset, so no port accepts a
transfer while the logic behind it is in reset.

**Front-end domain alone.** While ``fe_reset`` is set the receiver loses
alignment and discards the lanes, the crossing FIFO is empty, and the core
holds the latency-buffer fill count at 0. The core keeps running. Triggers
already queued finish, their events are built with the stale flags recorded
when their crossings were written, and the derandomizer drains to idle words.
After release the receiver waits for a BCR on ``fe_trig`` before it delivers
crossings. Windows that reach back before the release are marked stale until
the buffer has refilled.

**Core domain alone.** While ``core_reset`` is set the queued triggers, the
window, the image, any event in progress and the events held in the
derandomizer are lost without being counted. ``out_clk`` is held low and
``out_data`` at 0, which can cut a word short. ``fe_rx`` keeps its alignment
and its crossing number, and the FIFO drops crossings. After release the
trigger count restarts at 0, the fill count starts from 0, and the serializer
starts on a word boundary with an idle word. Crossing numbers stay in step
with BCR because they are counted in the front-end domain.

**SPI domain.** The SPI domain has no soft reset. Only ``rst_n`` resets it,
and raising ``spi_cs_n`` returns the shifter to idle without changing any
register.

3 Ports and pads
================

3.1 Pad ring
------------

The top module has 55 signal ports, each through an IHP I/O cell
(``sg13g2_IOPadIn`` for inputs, ``sg13g2_IOPadOut16mA`` for outputs). Sixteen
supply pads (five VDD, five VSS, three IOVDD, three IOVSS) and four
``sg13g2_Corner`` cells complete the ring, 71 pads in all. The signal ports
keep the pinout of the previous part, with the front-end lanes on the west,
south and north edges and the output, SPI, reset, test and core clock pads on
the east edge.

The port count per group is given below.

=======================================  =====  =========================
Group                                    Pads   Edge
=======================================  =====  =========================
``fe_data``, ``fe_clk``, ``fe_trig``     42     west, south, north
``out_data``, ``out_clk``                5      east
SPI                                      4      east
``rst_n``, ``scan_en``, ``test_mode``    3      east
``clk``                                  1      east, north end
core supply (VDD, VSS)                   10     all edges, two pairs west
I/O supply (IOVDD, IOVSS)                6      north, south, east
=======================================  =====  =========================

3.2 Pad map
-----------

The pad order on every edge, as placed by the flow, is listed below. West and
east edges run from south to north, south and north edges from west to east.
One core pair sits at the south end of the west edge and the other between
``fe_data[5]`` and ``fe_data[6]``. ``fe_clk`` is at the north end of the west
edge, level with the north latency-buffer row, and reaches the receiver in
the band through the west margin.

=====  ==========================================================================  =====
Edge   Pads in order                                                               Count
=====  ==========================================================================  =====
West   VDD, VSS, ``fe_data[0]`` to ``fe_data[5]``, VDD, VSS,                       18
       ``fe_data[6]`` to ``fe_data[11]``, ``fe_trig``, ``fe_clk``
South  ``fe_data[12]`` to ``fe_data[18]``, VDD, VSS, IOVDD, IOVSS,                 18
       ``fe_data[19]`` to ``fe_data[25]``
North  ``fe_data[26]`` to ``fe_data[32]``, VDD, VSS, IOVDD, IOVSS,                 18
       ``fe_data[33]`` to ``fe_data[39]``
East   ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``rst_n``,          17
       ``test_mode``, ``scan_en``, VDD, VSS, ``out_data[0]`` to ``out_data[3]``,
       ``out_clk``, IOVDD, IOVSS, ``clk``
=====  ==========================================================================  =====

4 Units
=======

The core contains the units below. Each is one module in one file, and SRAMs,
clock gates, clock multiplexers and synchronizers are instantiated only
through the wrappers ``sram_512x32``, ``clock_gate``, ``clock_mux``,
``sync_2ff`` and ``reset_sync``. ``clu_engine`` joins the window, the image,
the row units, the builder and the packer. The flop and cell figures are
planning estimates made for four row units (cells exclude flops). The counts
measured after synthesis and placement are recorded in ``runs/``.

===================================  ========  ========================================================  =====  =====
Unit                                 Clock     Function                                                  Flops  Cells
===================================  ========  ========================================================  =====  =====
``fe_rx``                            fe        41 lane deserializers, crossing phase, crossing number    260    700
``cross_fifo``                       fe, core  asynchronous FIFO, 4 entries of 94 bits, Gray pointers    400    600
``lb_ctrl``, ``secded32_enc``,       core      write pointer, fill count, four (32,26) encoders and      440    1,600
``secded32_dec``                               decoders, error injection, trigger queue, read
                                               scheduler, grant, read capture
``clu_window``                       core      two window sets of three 92-bit crossing records          560    600
``clu_image``                        core      16 x 120 pixel image, 120-strip image, masks, one-cycle   2,040  9,000
                                               load
``row_unit``                         core      ``ROW_UNITS`` pixel units and one strip unit              1,250  6,000
``evt_build``, ``evt_pack``          core      row-major merge, caps, header, packing, derandomizer      400    1,500
                                               writes
``derand``, ``out_ser``              core      derandomizer pointers and reads, four-lane serializer,    250    800
                                               idle words, output clock
``status``, ``core_cfg``             core      counters, performance monitors, snapshot, configuration   350    900
                                               copies, command receivers, datapath reset
``spi_regs``                         spi       SPI slave and configuration registers                     250    500
``mbist``                            core      March C- on all six macros in parallel                    80     600
===================================  ========  ========================================================  =====  =====

The estimates add up to about 6,300 flops and 22,800 other cells.
``ROW_UNITS`` is 2. With four units the first full synthesis gave 35,228 cells
once the ABC buffers were removed, before clock tree and hold repair, which is
already above the 31,000 placed instances planned. The engine meets its
10-cycle bound for any ``ROW_UNITS`` from 2 to 8 (section 6.4), so two units
are enough.

The planned size is corrected from the counts of the final database of run
14, listed below (``runs/cell_count.tcl``). Synthesis gives 6,755 flops, 64
clock gates and 25,207 other cells, about 32,000 instances, close to the
sum of the unit estimates once the image (2,069 flops, 11,552 other cells)
and the latency-buffer control (727 flops, 2,461 other cells) are taken at
their measured size. The flow adds about 17,000 cells, most of them to keep
every net within the Liberty fanout limit of 8 (the image's row selects, the
scan enable, the resets and the gate enables), so about 49,000 standard
cells are placed, within the limit of 62,000.

=================================================  ======  ============
Kind (run 14, final database)                      Cells   Area (um2)
=================================================  ======  ============
flops (all scan flops)                             6,755   429,022
clock gates and their copies                       574     17,705
synthesis logic                                    25,207  239,045
clock tree buffers                                 2,522   51,104
clock balance delay cells                          635     6,385
repair after placement (fanout, slew, length)      10,633  118,878
repair for setup                                   133     1,272
repair for hold, input hold chains included        1,243   20,241
tie cells, lockup latches, spares, diodes          1,434   15,755
placed standard cells (no decap, fill, tap)        49,136  899,409
=================================================  ======  ============

5 Memories and protection
=========================

Six ``RM_IHPSG13_1P_512x32_c2_bm_bist`` single-port macros (416.64 x 191.34 um)
are used, with ``A_DLY`` tied to 1. Their roles are listed below.

=================================  ==========================  ===================================
Instances                          Array                       Word
=================================  ==========================  ===================================
``u_lb_sram0`` to ``u_lb_sram3``   latency buffer, 512 x 128   macro k holds code word k
``u_dr_sram0``                     derandomizer, 512 x 64      bits 63:32 of the event word
``u_dr_sram1``                     derandomizer, 512 x 64      bits 31:0 of the event word
=================================  ==========================  ===================================

A latency-buffer word holds 92 payload bits, the 12-bit crossing number and
the 80-bit frame. The payload is split 23 bits to a macro, and each macro
stores one extended Hamming (32,26) code word whose three spare data bits are
written as 0. Decoding is done per macro, so each decoder sits beside its
macro's pins. A single-bit error in a macro word is corrected and counted. A
double-bit error in any macro word makes the whole crossing uncorrectable, so
its records are dropped and the event's ``ecc`` flag is set. A stale location
may hold anything, so the decoder results of a stale record are not used. It
sets no ``ecc`` flag and adds to neither ECC counter. An SPI error-injection
control inverts chosen stored bits of one crossing, so the decoders can be
tested from the pins.

At the slow corner the macro clock-to-output time is 6.4 ns of the 8.0 ns
period. ``A_DOUT`` therefore feeds a capture register placed at the macro pins
with no logic in between, and decoding happens in the next stage. Address,
data and enables come from registers one cycle ahead of the macros (the grant
stage). The address inputs have hold times up to 0.85 ns at the slow corner,
so hold repair is expected at the macro inputs. The flow repairs them with
40 ps more hold uncertainty than the constraints' 50 ps, set on the macros'
clock pins for its repair steps alone, because their long input wires move
most when the chip is routed again (run 27: 28 ps below the repair margin at
``u_dr_sram0`` ``A_BIST_ADDR[4]``, against at most 10 ps at register inputs).

6 Pipeline, throughput and latency
==================================

6.1 Buffer write and trigger
----------------------------

The core pops one FIFO entry per crossing, on average once every 2.94 core
cycles, and writes it at the write pointer, which advances by one per write
modulo 512. A fill count (0 to 512, saturating) counts the writes since the
last clear. A crossing that carries L1A is a trigger at crossing n. It enters
a 4-entry trigger queue, and the crossings n-L-1, n-L and n-L+1 are read back
as window records 0, 1 and 2, where L is the trigger latency in crossings. A
window crossing d crossings behind the trigger crossing is stale when d is at
least the fill count at the write of crossing n, that count including crossing
n itself. A stale record adds no hits and sets the event's ``stale`` flag.

The buffer has a single port. A crossing write always wins, trigger reads use
the free cycles, and the three reads of one event are issued in order 0, 1
and 2.

6.2 Trigger latency range
-------------------------

The buffer holds 512 crossings, so the slot of crossing m is rewritten by
crossing m+512. The oldest window crossing of a trigger at n is n-L-1, and its
slot is rewritten by crossing n+511-L. A read margin of six crossings is kept
between the trigger crossing and that rewrite, which gives 511-L >= 6, so L is
at most 505. At L = 505 the rewrite comes 150 ns (17.6 core cycles) after the
trigger crossing, while the three reads are granted by cycle 4 of the pipeline
in section 6.3. With triggers at least four crossings apart the reads of one
trigger never wait behind the previous one, so about 13 cycles of the margin
are spare.

At the lower end, L = 2 places the newest window crossing (n-1) one crossing
before the trigger crossing, so every window crossing is in the buffer before
its trigger is captured. The latency therefore ranges from 2 to 505 crossings
(50 ns to 12.625 us) and resets to 500 (12.5 us).

6.3 Trigger latency
-------------------

Trigger capture is the cycle in which the trigger is written into the trigger
queue, and header write the cycle in which the header word's write enable is
presented at the derandomizer. The pipeline between the two is shown below
for an event that finds the engine free. Cycle 0 is the capture cycle, and L
is the cycle in which the image is loaded.

==============  ========================================================================================
Cycle           Step
==============  ========================================================================================
0               trigger queued, its crossing granted the port
1               crossing written, read 0 granted
2               read 0 at the macros, read 1 granted
3               read 0 captured, read 1 at the macros, read 2 granted
4               read 0 decoded, read 1 captured, read 2 at the macros
5               record 0 presented to the window
6               record 1 presented
7               record 2 presented (8 if one crossing write falls between the reads)
L = 8 (or 9)    image loaded from the complete window set
L+1             row units fetch their first non-empty rows
L+2             first cluster of every unit ready
L+3 to L+10     one cluster of each kind taken per cycle, image released by L+10
L+11 at most    header word written in the cycle after the image is released (section
                6.4), which is L+11 for eight clusters of each kind and earlier for fewer
==============  ========================================================================================

Crossing writes come two or three cycles apart, so at most one of them falls
between the three reads. The header is therefore written in cycle 20 at the
latest, against the limit of 24. PERF_LATENCY_MAX counts the difference
between the header-write and capture cycles. The four spare cycles leave room
for a register stage where timing needs one.

6.4 Engine throughput
---------------------

The window sets are double-buffered, so the reads for the next event overlap
extraction of the current one, and the image is loaded from a complete set in
one cycle. Pixel unit u owns rows u, u+N, u+2N and so on (N = ``ROW_UNITS``).
After the load every unit fetches its first non-empty row and then holds the
next cluster of its current row ready, prefetching its next non-empty row in
every cycle. The image loads an occupied flag with each row, set when a record
of a decoded column region has a map bit in that row, and the units pick rows
from these flags rather than from the 120 row bits. The builder takes one cluster per cycle from the unit holding the
lowest unfinished row while the others hold. Every cluster taken is then among
the first eight in row-major order, and a unit that supplies consecutive
clusters from several rows changes row without losing a cycle. The strip unit
runs in parallel.

At most eight clusters of each kind are taken, in cycles L+3 to L+10. The
take that reaches a cap releases the image in the same cycle, and an event
with fewer clusters than its caps is released in the cycle after its last
take. The image is therefore free for the next load by L+10 for any hit
pattern and any ``ROW_UNITS`` from 2 to 8. Counted from the load cycle, the
engine is busy at most 10 cycles per event, against the required 11 and the
minimum trigger spacing of four crossings (100 ns, 11.75 core cycles).

6.5 Output bandwidth and derandomizer
-------------------------------------

A full event has eight pixel and eight strip clusters, 32 + 8 x 14 + 8 x 10 =
224 bits, which fill four 64-bit words. The four lanes carry 4 bits per
``out_clk`` period, 235 Mb/s, and one word takes 16 periods (32 core cycles,
272 ns). At the 750 kHz average trigger rate full events need
750 kHz x 256 bits = 192 Mb/s, a lane load of 82%. This holds for random
triggers, each spacing four crossings plus a geometrically distributed number
of crossings, while a longer run at the minimum spacing fills the
derandomizer as described below.

The derandomizer holds 512 words, that is 128 full events. Triggers at the
minimum spacing add four words every 11.75 cycles while the lanes remove
11.75 / 32 = 0.37 words, so an empty derandomizer fills after about
512 / 3.63 = 141 such events. An event that finds fewer free words than it
needs, but at least one, is written as its header alone with ``truncated``
set, and when no word is free it is discarded and counted. Idle words are
sent whenever no complete event is held.

7 Clock-domain crossings
========================

Every crossing between domains is listed below. Each is bounded by
``set_max_delay -ignore_clock_latency`` of one core period, 8.0 ns, with
``set_false_path -hold``.

===========  ==============================================  ============================================================
Direction    Signals                                         Scheme
===========  ==============================================  ============================================================
fe to core   FIFO write pointer                              Gray code through ``sync_2ff`` and one more register
fe to core   FIFO entries (94 bits)                          held in the entry, qualified by the synchronized pointer
fe to core   FIFO write side alive                           ``sync_2ff``, stops reads and clears the fill count
fe to core   ``fe_aligned``                                  ``sync_2ff`` into the status word
core to fe   FIFO read pointer                               Gray code through ``sync_2ff``
core to fe   FIFO read side alive                            ``sync_2ff``, drops crossings
spi to core  configuration bus                               held, captured on the synchronized ``cfg_toggle``
spi to core  ``core_reset``, ``fe_reset``                    levels through ``sync_2ff``
core to fe   ``fe_reset``                                    the core's synchronized level through a second ``sync_2ff``
spi to core  BIST start, counter clear, injection arm        toggle through ``sync_2ff``
spi to core  snapshot request                                toggle at the first ``spi_sclk`` edge of every frame
core to spi  snapshot acknowledge and data                   toggle through ``sync_2ff`` by edge 3, data held by the core
pad to core  ``rst_n``                                       ``reset_sync``
pad to fe    ``rst_n``                                       ``reset_sync``
pad to spi   ``rst_n``                                       released directly, ``spi_sclk`` is stopped
===========  ==============================================  ============================================================

Each side of the crossing FIFO holds its alive level low for 16 of its own
clock cycles after its reset ends. The other side then sees even a short
reset pulse, and its pointer is cleared and resynchronized before traffic
resumes.

No scan chain ends on the first stage of a synchronizer.

8 Test
======

8.1 Scan
--------

Every flop is the scan flop ``sg13g2_sdfrbpq_1``, stitched in placement order
after detailed placement into four chains. Each chain ends on its own output
lane register, so ``out_data`` keeps its functional path. Wherever a chain
passes between rising-edge flops of two clock roots (the core tree and the
front-end or SPI tree behind its scan clock multiplexer), in either
direction, a lockup latch (``sg13g2_dllrq_1``, open while the launching
clock is low) holds the bit for half a cycle. With ``test_mode`` = 1 the
chains use the front-end and output lane pads as listed below, with the
figures of run 12.

=====  ===============  ================  =====  =======  ============
Chain  Scan input       Scan output       Flops  Lockups  Shift cycles
=====  ===============  ================  =====  =======  ============
0      ``fe_data[0]``   ``out_data[0]``   1,689  1        1,689
1      ``fe_data[13]``  ``out_data[1]``   1,688  1        1,687
2      ``fe_data[26]``  ``out_data[2]``   1,689  0        1,689
3      ``fe_data[39]``  ``out_data[3]``   1,689  0        1,688
=====  ===============  ================  =====  =======  ============

Each scan input drives the first flop of its chain from the pad, while that
flop's clock arrives after the whole core tree and a test clock
multiplexer (about 2.2 ns at the fast corner). The inputs' minimum delay is
0 at the pins, so a chain of delay cells sits in front of that flop, and of
every other endpoint whose hold path starts at an input port; the chains
are sized after the tree (``flow/hold_inputs.tcl``). Every chain starts on
a front-end flop, so in ``func`` and ``bist`` the path from its scan input
stays in ``clk_fe``. In ``shift`` the tester changes its inputs 3 to 12 ns
after the clock edge at the ``clk`` pin.

Lockup latches and the two falling-edge flops (``out_clk`` and ``spi_miso``)
add no shift cycle. The flow writes the chains of each build to
``scan_chains.rpt`` in its reports, which the scan shift simulation reads.

Shift runs at 20 MHz from ``clk``. ``test_mode`` switches the front-end and
SPI clock roots to ``clk`` and bypasses the reset synchronizers.
Every asynchronous clear then comes from ``rst_n``. A high ``spi_cs_n``
clears the SPI shifter synchronously on ``clk`` in test mode, which the scan
path bypasses, so the tester may leave ``spi_cs_n`` at any value during
shift. While ``scan_en`` is 1 both ports of every SRAM macro are disabled,
so the macros stay idle while the chains carry random data into their
enables.

8.2 Clock gating
----------------

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper,
with the test enable driven by ``scan_en`` so that every flop shifts. The
image, the window sets, the FIFO entries, the row units, the derandomizer
registers, the BIST controller and the configuration copies are gated.

8.3 Memory BIST
---------------

``mbist`` drives the ``A_BIST_*`` pins of all six macros and runs March C- with
a solid (all 0) and a checkerboard background on all of them in parallel. It
keeps one idle cycle (``MEN`` = 0) on each side of every ``A_BIST_EN`` change,
as the macro datasheet requires. March C- makes ten operations per address,
so the two backgrounds at one operation per cycle take 2 x 10 x 512 = 10,240
cycles, and with the idle cycles a run takes 10,244 core cycles (about
87 us). A start is accepted only while ``core_reset`` is set, so no
functional access can reach a macro under test, and the datapath stays in
reset until BIST is done and ``core_reset`` is cleared. Results are reported
per macro with the first failing macro and address. BIST leaves the macro
contents undefined and the fill count cleared.

9 Floorplan
===========

The areas in this section are planning estimates from the unit table. The
core and die sides and the macro positions are those set in the flow.
Coordinates are in um from the lower left corner of the core.

9.1 Core and die
----------------

Starting utilization counts the synthesized cells, with flops already
replaced by scan flops, and the macros, over the core area. The core side
follows from the areas below.

===========================================================  ==============
Item                                                         Area
===========================================================  ==============
6,300 scan flops at 63.5 um2 (16.8 x 3.78 um)                400,000 um2
22,800 other cells                                           240,000 um2
six macros at 416.64 x 191.34 um                             478,000 um2
total                                                        1,118,000 um2
core at 52% utilization                                      2,150,000 um2
===========================================================  ==============

A square core of 2,150,000 um2 has a side of 1,467 um. The flow sets the side
from the synthesized area at the same 52% and rounds it to a whole number of
30.24 um steps, the shortest length that holds whole sites (0.48 um) and whole
rows (3.78 um), so the core stays square. With two row units the synthesized
cells take 670,760 um2 (scan flops and tie cells counted), so the core is 49
steps, 1,481.76 um, and starts at 52.3% (run 06 in ``runs/``). The supply ring
(at least 17.5 um) and the pad ring (180 um I/O cell, 70 um bond pad and a
70 um seal-ring offset) add about 340 um on each side, which gives a die of
2,160 um. That leaves about 1,520 um of pad row on each edge between the
corners, enough for 18 pads of 80 um (1,440 um).

9.2 Macro placement
-------------------

The latency buffer spans the west part of the core from its south to its
north edge, with the pixel image between its rows. A macro blocks Metal1 to
Metal4, and Metal5 runs east-west
only, so no signal can cross a macro from north to south. The latency-buffer
rows therefore stand at the south and north edges of the core with their pins
facing the band between them, and no logic lies beyond a row. The macro
positions from the flow's placement are given below. An MX macro has its
pins facing north and an R0 macro facing south.

==============  ===========  ==================  =================
Instance        Orientation  Lower left (x, y)   Pins face
==============  ===========  ==================  =================
``u_lb_sram0``  MX           40.26, 41.58        north, the band
``u_lb_sram1``  MX           497.22, 41.58       north, the band
``u_lb_sram2``  R0           40.26, 1,251.18     south, the band
``u_lb_sram3``  R0           497.22, 1,251.18    south, the band
``u_dr_sram0``  R0           1,025.70, 529.20    south, east column
``u_dr_sram1``  MX           1,025.70, 759.78    north, east column
==============  ===========  ==================  =================

The two latency-buffer rows span x = 40 to 913 um with a 40 um gap between
the macros of a row, 40 um from the core edges. The south row ends at
y = 233 um and the north row starts at y = 1,251 um. The two derandomizer
macros stand back to back with a 40 um gap, centred on the band and 40 um
from the east edge of the core (y = 529 to 951 um, x = 1,026 to 1,442 um).
Each one's 188 signal pins face open logic area, the lower macro's to the
south and the upper macro's to the north. The 112 um between the rows and
the pair widen the band's east end, where the image read multiplexers meet
the row units. In run 13, with the pair 40 um east of the rows, cells covered
68 to 80% of that end after the tree and detailed routing did not converge
there. The 40 um east margin holds no cells.

9.3 Regions and channels
------------------------

The regions between the macros are used as shown below.

=======================  ==============================  ================================================================
Region                   Extent                          Contents
=======================  ==============================  ================================================================
band                     x 40 to 913, y 233 to 1,251     receiver, crossing FIFO, encoders, read capture registers,
                                                         decoders, window, image, row units
east column              x 913 to 1,442, north and       builder, derandomizer pointers and capture, serializer, SPI,
                         south of the derandomizer       configuration, status, reset synchronizers, ``mbist``
=======================  ==============================  ================================================================

The band is 873 by 1,018 um, 889,000 um2, of which 872,600 um2 lie outside
the macro keep-outs. Its logic is about 416,800 um2 of cells (3,978 scan
flops at 63.5 um2 and 15,600 other cells at 10.5 um2) plus 55,600 um2 for the
receiver and the crossing FIFO, 54% of the placeable area. This is the congestion centre, because the
128-bit read path fans out through the decoders into the 1,920-bit image and
from there into the row units.

The 40 um margins between the rows and the core edges, the 40 um gap in each
row, the gap between the derandomizer macros and their east margin hold no
cells. Only the
front-end lanes of the south and north pads, and four west-edge signals
that enter beside a row (``fe_data[0]``, ``fe_data[11]``, ``fe_trig`` and
``fe_clk``), run through them. Vertical
tracks are counted on Metal2 and Metal4 together (0.48 um pitch).

===========================================  ======  =========  ===================================================
Channel                                      Width   Tracks     Use
===========================================  ======  =========  ===================================================
west edge to the rows (x 0 to 40)            40 um   about 166  lanes and fe_clk at the west end of the rows
gap in each row (x 457 to 497)               40 um   about 166  south and north lanes into the band
east of the rows (x 913 to 1,026)            112 um  about 466  band to the east column, image to row units
east of the derandomizer (x 1,442 to 1,482)  40 um   about 166  ``scan_en`` and two output lanes from the east pads
===========================================  ======  =========  ===================================================

9.4 Clock tree
--------------

The ``clk`` pad is at the north end of the east edge, about 2.6 mm of
routing from the farthest registers in the band. A ``sg13g2_buf_16`` just
inside the core beside the pad takes the run to the tree's root, so that the
pad drives a short net only. The core tree is built by the flow's tree
builder below it, with buffers at most 300 um apart and leaf clusters of at
most eight sinks, the Liberty fanout limit. Clock nets of 1,000 um or more
(the run from the pad and the upper levels of the tree) carry a non-default
rule of double width and double spacing on Metal3 to Metal5.

Most registers sit behind one of 64 clock gates, each of which drives up to
300 registers spread over the band. Left as they are, every gated net gets a
tree of its own below its gate, and the gated registers end up 1 to 2 ns
later than the ungated ones. Before the tree is built each gate is therefore
copied once for every cluster of at most 64 of its registers within 600 um
(width plus height), and the copy is placed at the cluster's centre. The
clusters are found by splitting the registers along the longer side of
their box, evenly where the split is made for their count. A cluster with
registers on both sides of an SRAM is split again at the macro, because its
centre lies on the macro or in the channel between the derandomizer pair,
and the copy would be legalized to one side with its output crossing the
macro (0.74 ns of skew at the slow corner on run 47's first route). The copies share
the gate's clock, enable and test-enable nets. The kit's clock gate
(``sg13g2_slgcp_1``) has drive 1 only, so no copy drives a register: the
tree builder puts one buffer at each copy's output and leaf buffers of at
most eight registers below it, within the Liberty fanout limit of 8.

The gates' clock pins and the tree above them switch in every cycle, while
the tree below a copy switches only while its gate is enabled. Release 1.2's
copies of at most 48 registers within 300 um came to 591, and with the tree
above them took 10.6 of the clock network's 13.5 mW at the workload (run
26). The tree builder clusters the copies and the macro clock pins eight at
most within 200 um, and the ungated registers eight at most within 150 um.

The tree builder knows only ``sg13g2_buf_16``. Its first tree on this
floorplan held 2,521 of them (113,000 um2), and legalization pushed many out
of the band into the channel east of the south latency-buffer row, where
global routing then overflowed. Every buffer that drives only register clock
pins is therefore resized to ``sg13g2_buf_4`` and moved to the centre of its
pins, and every buffer that drives only such leaves to ``sg13g2_buf_8`` at
the centre of its leaves, before the tree is legalized and balanced. The
builder filled its leaves with four registers on average, so the registers
below the leaf buffers of each net are clustered again, eight at most within
260 um, and the leaf buffers left over are removed. A tree buffer that still
drives more than eight loads gets ``sg13g2_buf_8`` cells below it, eight
loads each. The builder's dummy
loads are not used. The levels from the pad are as follows.

=====================  ========================  ====================================================
Level                  Cell                      Fanout
=====================  ========================  ====================================================
pad buffer             ``sg13g2_buf_16``         1, the 1,200 um run to the root
core tree              ``sg13g2_buf_16``         2 to 8, buffers at most 300 um apart
gate copy              ``sg13g2_slgcp_1``        1, its root buffer
copy root buffer       ``sg13g2_buf_8``          up to 8 leaf buffers
leaf buffer            ``sg13g2_buf_4``          up to 8 registers within 260 um
balance chain          ``sg13g2_dlygate4sd*``    in front of a tree cell, or ending in a
                                                 ``sg13g2_buf_4`` where it drives clock pins
=====================  ========================  ====================================================

The gated path is longer than the ungated one by the copy and a buffer
level, about 0.5 ns at the slow corner, and the balance below makes up the
difference on the ungated branches. Nearly every clock pin is driven by a
``sg13g2_buf_4`` at a few tens of femtofarads, whose output slew stays under
0.1 ns at every corner, against the sign-off limit of 0.15 ns. The few
registers that the tree builder hangs on an upper-level net beside leaf
buffers are driven by its ``sg13g2_buf_16``, moved to the centre of its
loads. The part of the tree that switches every cycle ends at the clock
pins of the about 260 copies, the ungated registers and the macros. After the tree on placement parasitics,
the arrivals at the core tree's register and macro clock pins span 2.157 to
2.358 ns at the slow corner with 536 delay cells on run 27's build, whose
leaves were merged within 150 um.

The tree is then balanced with delay cells. Every sink (each register clock
pin, the falling-edge ``out_clk`` register behind its clock inverter counted
from the falling edge, and both clock pins of each macro) is early by its
gap to the latest sink. A chain of delay cells goes in front of the highest
tree cell whose whole subtree is early by at least 0.2 ns, sized to that
subtree's least gap less 0.05 ns, so one chain serves every sink below it
and no other sink moves. Sinks hanging directly on a net share one chain in
front of their own pins for each group of sinks within a 120 um square,
which ends in a ``sg13g2_buf_4``. The chain cells are sized from their
delays at the slow corner, and three rounds on fresh arrivals make up for
chains that fall short. The balance estimates clock wires with Metal4's
resistance and capacitance, because the long tree nets route on Metal3 to
Metal5 and the platform's clock wire values made them up to 0.35 ns slower
than extracted (run 15).

The insertion delay from the pad must stay within 3.5 ns and the skew within
0.6 ns, macro clock pins included. Measured figures are given in the run
records. The front-end tree starts at ``fe_clk`` on the west edge and the SPI
tree at the east edge, so both are short.

In ``shift`` the front-end and SPI trees hang below their scan clock
multiplexers, whose ``clk`` input the tree builder puts on a core leaf. The
registers behind them would then arrive one multiplexer and a whole tree
later than the core registers (run 14: 0.88 ns and 1.17 ns after the core
mean at the slow corner, 1.6 ns for the ``spi_miso`` register, against the
shift port limit of 3% of 50 ns). After the balance each multiplexer's
``clk`` input therefore moves up the core tree, never past a clock gate, to
the buffer whose output is earlier by the domain's excess over the core
mean. A buffer that drives leaf buffers and registers together also moves
to the centre of its loads, so that no register sits at the far end of an
upper-level net.

9.5 Spare cells, decap and fill
-------------------------------

Spare groups of two NAND2, two NOR2, two INV, one MUX2, one BUF and two scan
flops, inputs tied, are reserved as placement blockages on a 220 um grid. A
grid point inside a macro or its keep-out moves to the nearest free site.
Every standard cell must lie within 250 um of a group (about 198 um at most
estimated). The spare cells are placed into their sites once the clock
tree and its repair are done, and decap fills at least half of the empty
sites before detailed routing, so that the router sees it. The post-route
stage takes out the decap and fill around the cells it added or resized
before it legalizes them. Antennas are repaired on the global routes, after
detailed routing, and in rounds after each route of the post-route stage.
Before each of those rounds the decap within 8 um of every cell with a gate
over the ratio is taken out, since with decap in every gap the diodes were
legalized up to 180 um from their gates. Filler goes in after routing. The
seal ring and density fill are added to the GDS.

The router's antenna check reads each SRAM as its abstract, which leaves
out the metal and gates of the macro's own layout on each input pin, so a
gate on a net into a macro can pass it and break the rule in the GDS
(DR-110). Before the first global route every SRAM input, clock and tied
inputs included, gets an ``sg13g2_antennanp`` diode of its own just
outside its keep-out facing the pin, and every gate that an SRAM drives a
diode beside it. The same rule adds what is missing after repair on the
global routes and in each round of the post-route stage, where buffers and
hold cells put new gates and drivers on those nets. A diode counts for a
pin within 30 um and for a gate within 20 um, centre to centre. Each
round of the post-route stage also gives every gate within 10% of an
antenna limit in the router's check a diode beside it, since the GDS
antenna check counts each cell's own pin metal in full and read gates up to
0.7% higher (run 43). The GDS antenna check (section 11) judges the result
on the filled GDS with the macros' own layout.

10 Power grid and IR budget
===========================

The core is fed from the ten core supply pads alone (five VDD, five VSS),
and the I/O pairs supply only the pads' I/O rails. The core pads' current
enters the pad ring's core rail, which runs through every I/O cell, and
reaches the core ring over straps drawn to every I/O cell: on the east and
west edges TopMetal2 straps of the grid generator (32 for each net), on the
north and south edges one VDD strap on TopMetal2 and one VSS strap on
TopMetal1 for each cell (18 of each per edge), 10 um wide and joined to the
ring by TopVia2 arrays. Each strap carries 150 mA or more against 10.8 mA,
one pad's share of 1.25 times the workload's current, at the kit's DC
current limits. TopMetal1 and TopMetal2 carry the core straps. Over the macros the grid drops to Metal5 straps that
cross the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and
signals route on Metal1 to Metal5.

The requirement limits static IR drop to 2% per rail at 1.25 times the power
of the peak workload (back-to-back triggers at the minimum spacing, full
frames, all macros active). Static drop is proportional to current, so the
limit at the workload's own power is 2% / 1.25 = 1.6%. The resulting budget
is summarized below.

=====================================  =========================
Quantity                               Value
=====================================  =========================
VDD nominal                            1.2 V
limit at 1.25 x peak workload power    2% (24 mV) per rail
limit at peak workload power           1.6% (19.2 mV) per rail
feeds                                  5 VDD and 5 VSS pads
=====================================  =========================

The chip is one flat level, so the whole budget belongs to it. The power comes
from the activity of the testbench's workload run (``+test=workload``) in the
window of its peak workload, the burst of triggers at the minimum spacing
between the times that the run prints as ``workload_start_ns`` and
``workload_end_ns`` (30,175 ns to 40,100 ns at 8.0 ns). The rest of the run,
the buffer fill, the isolated triggers and the drain, is left out.

The sign-off run feeds each supply net at one point for each of its pads
(``[power]`` in ``signoff/nufenen.toml``): the strap nearest to the pad,
within 75 um of it, on the east and west edges, and the pad's own strap
where it meets the pad's rail on the north and south edges. The rail's own
resistance is not modelled, so the drop is that of the core grid and its
straps alone.

11 Sign-off
===========

The level ``nufenen`` is signed off with ``signoff/nufenen.toml``, which
includes the locked ``signoff/nufenen.limits.toml``. The limits are
summarized below. Port budgets are those of the interface specification.

=====================================  =========================================================================
Item                                   Limit
=====================================  =========================================================================
corners                                slow 1.08 V 125 C (max RC), typical 1.20 V 25 C, fast 1.32 V -40 C (min RC)
checks                                 setup at the slow corner, hold at slow and fast, 5% OCV
setup uncertainty                      0.26 ns on ``clk_core``, ``clk_spi`` and ``clk_out``, 0.38 ns on ``clk_fe``
hold uncertainty                       0.05 ns
clock-domain crossings                 8.51 ns at most (8.0 ns in the constraints)
static IR drop                         1.6% at the workload's power
routing                                Metal5 top signal layer, TopMetal2 top supply layer
size                                   62,000 instances at most (about 49,000 planned)
goal ``bench_event_cycles``            at most 11
goal ``bench_trigger_latency_cycles``  at most 24
=====================================  =========================================================================

The testbench prints both goals from ``+test=workload`` as ``FIGURE
event_cycles`` and ``FIGURE trigger_latency_cycles``. It reads them from
PERF_ENGINE_MAX and PERF_LATENCY_MAX over SPI and cross-checks them against
its own timing at the ports.

The project's own scripts cover what the sign-off command does not
measure, each with a damaged input on which it must fail. The floorplan and
scan check (in CI) compares the floorplan and the placed design against
their targets: starting utilization, square core, macro orientation and
clearance, keep-outs, pad counts and sides, scan flops, chains that each
start on front-end flops, and routing layers. The layout check gives the
utilization at the start and the end, the decap share, the spare groups,
their distance and tied inputs, and that no signal or clock wire or via
lies above Metal5. The clock check gives insertion delay from the ``clk``
pad and skew at each corner on the sign-off run's parasitics. The scan shift
simulation shifts every chain of the final netlist with ``spi_cs_n``
toggling and checks that no SRAM is enabled while ``scan_en`` is high, and
the four-state reset simulation checks that no control output is unknown
after reset. The stage check holds the post-route stage's worst setup at the
slow corner and worst hold at the fast corner of each mode, read after its
last route, to the sign-off run's within 20 ps. The speed grade check runs
the testbench's workload at 8.51 ns and holds its engine and latency cycles
to the same limits as at 8.0 ns. The GDS antenna check runs a copy of the
kit's antenna deck on the filled GDS, macros' own layout included, in
which a driver or diode counts only from the metal that joins it, and holds
every gate to the limit without a diode (200 for metal, 20 for vias). The
IR drop fed from the ten core pads alone is the sign-off run's own, with
``[power] sources`` at the pads' straps.

12 ECO 1 (release 1.2)
======================

Release 1.2 is release 1.1 with one functional change, made as a metal-only
ECO on release 1.1's final database. A truncated event (interface
specification, section 5) carries in its header the pixel and strip counts
of the clusters that it would have kept after the caps, as a whole event
does, instead of 0. ``truncated`` = 1 tells the receiver that no cluster
words follow, and the event still takes one word. The data acquisition uses
the counts of the events that it loses for its dead-time and efficiency
monitoring.

The ECO moved one buffer's input to a spare inverter of ``header_go`` and
routed the four changed nets alone, with every other net's wiring held. Its
patches, edit script and sign-off configuration stand at commit
``f6e4d56``, which rebuilds release 1.1 and then release 1.2 by ``make
signoff``. From release 1.3 on the change is part of the RTL, the model, the
testbench and the interface specification, and the general scripts for a
metal-only change stay in ``eco/``.

13 Release 1.3
==============

13.1 Change
-----------

Release 1.3 is a new implementation from synthesis to the filled GDS, with
ECO 1 in the RTL. The die outline, pad ring, pad map, macro placement and
power grid stay as they are. It recovers power and area in the clock tree
and the flow's repairs, without giving away any slack.

Release 1.2's sign-off power at the workload is 31.80 mW, of which 8.65 mW
is in the pads and 13.49 mW in the clock network (typical corner, an
estimate). Of the clock network, 8.28 mW is in the 300 ``sg13g2_buf_16``
cells of the tree above the gate copies, which switch in every cycle, 1.71
mW in the delay cells on ungated branches and 1.28 mW in the 655 gates and
copies. The tree below the copies, which switches only while its gate is
enabled, takes 0.46 mW. The cells and power of release 1.2 by kind are
given in run 26's record.

13.2 Targets
------------

The targets below are set as goals in ``signoff/nufenen.toml``. Every other
target of this specification holds as it stands.

=======================================  ============  ============  ===================================================
Figure                                   Release 1.2   Release 1.3   Reason
=======================================  ============  ============  ===================================================
power at the workload (``power_mw``)     31.80 mW      28.5 mW max   the clock network's cut below; the pads' 8.65 mW
                                                                     stay
clock network (``clock_power_mw``)       13.49 mW      10.5 mW max   fewer gate copies and tree levels that switch in
                                                                     every cycle
placed standard cells, fill, decap and   48,322        46,000 max    fewer copies, leaf buffers and tie cells
taps aside (``placed_cells``)
standard cell area (``cell_area_um2``)   871,674 um2   850,000 max   the same cells; clock buffers are the largest
worst setup, slow corner, each mode      +0.060 ns     +0.060 min    no margin given away (``func``, ``shift``,
                                                                     ``bist``)
worst hold, fast corner, each mode       +0.069 ns     +0.069 min    no margin given away (``func``, ``shift``,
                                                                     ``bist``)
=======================================  ============  ============  ===================================================

The power figure comes from the same workload run as release 1.2's
(``+test=workload``), so that both agree in activity. The post-route stage
reports its setup after repair, on its estimate, and after its own route,
on extraction. The two should lie within 50 ps of each other, since a
larger step means that the closure rests on how the final route falls.

14 Release 1.4
==============

14.1 Change
-----------

Release 1.4 is a 125 MHz speed grade of the same chip: the pads, outline,
macros, power grid and workload stay, and the core clock period is 8.0 ns
(``clk_out`` 16.0 ns). It is a new implementation from synthesis to the
filled GDS. The crossing bounds of section 7 follow the period. The part
also runs at 117.5 MHz, where the engine and latency cycles are the same.
At 8.0 ns the 4-crossing minimum trigger spacing is 12.5 core cycles, so
the engine's 11 cycles per event still fit.

Two RTL changes serve the shorter period, each from a path report.

==================================  =====================================================  ==============================================
Change                              Path that called for it                                Report
==================================  =====================================================  ==============================================
event counters add in byte          ``u_lb_ctrl.lb_wen`` into ``u_status.count[255]``,     global routes of the first build at 8.0 ns
segments, carries from AND trees    a 32-bit ripple add, -0.59 ns
one ``drain_set`` copy for each     ``u_window.drain_set`` into ``u_image``, about 1 ns    sign-off of release 1.3, +0.072 ns at 8.51 ns
window slot                         in the select's buffer tree
==================================  =====================================================  ==============================================

Neither changes a cycle. The counter copies its value exactly, and each
copy of ``drain_set`` toggles on every load, as ``drain_set`` does.

The post-route stage repairs on the route that it keeps, and routes only
the nets that its repair touches (section 14.3). Hold on the global routes
is repaired only where it misses, since their clock estimate reads more
skew than extraction.

14.2 Targets
------------

The targets below are set as goals in ``signoff/nufenen.toml``, except the
last two rows, which the project's own checks measure (section 11). Every
other target of this specification holds as it stands.

=====================================  ===============  ==============  ====================================================
Figure                                 Release 1.3      Release 1.4     Reason
=====================================  ===============  ==============  ====================================================
core clock period, ``func``, ``bist``  8.51 ns          8.0 ns          the 125 MHz grade (``clk_out`` 16.0 ns)
worst setup, slow corner, each mode    +0.072 ns        +0.030 ns min   the stage's 20 ps agreement with sign-off and 10 ps
                                                                        more
worst hold, fast corner, each mode     +0.088 ns        +0.069 ns min   no worse than release 1.2
power at the workload, 8.0 ns          25.42 mW         28.5 mW max     release 1.3's core power scaled by 8.51 / 8.0, with
                                                                        room for the repair that the period needs
clock network power                    7.21 mW          8.5 mW max      7.67 mW when scaled by 8.51 / 8.0, and room for
                                                                        a tree that is 6% faster
placed standard cells, fill, decap     45,795           48,322 max      release 1.2's count
and taps aside
standard cell area                     822,468 um2      871,674 max     release 1.2's area
engine cycles per event, trigger       10, 20           11, 24 max      section 6, at 8.0 ns and at 8.51 ns
capture to header write
stage against sign-off, setup at slow  +100 ps step     20 ps           the stage's last figures are what sign-off will read
and hold at fast, each mode
=====================================  ===============  ==============  ====================================================

Sign-off power comes from the testbench's workload run at 8.0 ns, in the
window of section 10. The cycles at 8.51 ns come from the same run at that period (``make
bench-grade``).

14.3 Post-route stage
---------------------

The stage reads the routed database and extracts it as the sign-off run
does, on a copy in a session of its own, because extraction rebuilds the
wires that it reads and the router could then not take them up again. Each
mode is read once for each corner, so that every scene has clocks of its
own. Where two scenes share a mode, ``clk_out`` takes its latency from one
corner in both, and the board loads of the constraints must be set again
with each scene in command. Read that way, the stage's figures on release
1.3's final database equal the sign-off run's in every mode and corner.

The stage then repairs in rounds. Each round sizes cells for setup and adds
hold buffers, with 60 ps of setup margin and 85 ps of hold margin (the SRAM
clock pins' guard of section 5 on top), buffers SRAM pins by rule in the
first round, and takes out the decap and fill within 10 um of each changed
cell (30 um and 80 um where that is not enough). The changed cells are
legalized with every other cell locked. The nets whose pins changed and the
nets of changed cells lose their wires and are routed again, while every
other wire stays. The antenna rounds of section 9.5 follow, and the round
ends with a fresh extraction. A round that meets both goals, or changes no
cell, ends the stage, and four rounds at most are run. Setup repair sizes
cells but swaps no pins, because a swapped pin keeps the extracted wire of
its old net and the timer then reads a gain that the route takes back.

The router can break the wires of a net that it was not asked to route.
The clock trunk nets with the non-default rule are the known case: on
release 1.4's first route, the first round's route left three of them in
two pieces without a router violation. After every extraction the stage
therefore looks for nets whose pins lie on more than one piece of extracted
wire. Such a net loses its wires and is routed again on its own, with the
antenna rounds after it, and the round judges its goals on the mended
route. A net still open after two such routes, or any open net after the
last round, stops the flow.

15 Release 1.5
==============

Release 1.5 is the 125 MHz grade of section 14 with one RTL change, laid
out anew from synthesis to the filled GDS with the same flow, pads,
outline, macros and targets (section 14.2). The pending flag of an armed
error injection is reset by the core domain's chip reset instead of the
core datapath reset, so an arm written under ``core_reset`` or BIST, or
pending when either starts, is used by the first matching crossing write
after the release (section 2.4). From this release on, sign-off power, the
IR drop and the power goals of section 14.2 are read in the burst window of
section 10.

16 Release 1.6
==============

Release 1.6 is release 1.5 laid out with an antenna diode at every SRAM
input and beside every gate that an SRAM drives, and with a diode beside
every gate that the post-route stage finds within 10% of an antenna limit
(section 9.5, DR-110). The routes round those diodes lengthened the
output of a clock-gate copy whose registers lay on both sides of the
derandomizer pair, so such clusters are now split at the macro (section
9.4, DR-111). The RTL, pads, outline, macros and targets are release 1.5's
(section 14.2). The GDS antenna check of section 11 is a target of this
release: no gate of the filled GDS over the limit.
