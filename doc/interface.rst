.. =============================================================================
.. interface.rst : ports, formats, timing and registers
.. =============================================================================

======================
Nufenen-L1DC interface
======================

1 Ports
=======

Nufenen-L1DC receives one crossing every 25 ns from a front end on 40 data
lanes and a trigger lane with a forwarded clock. It sends triggered events on
four output lanes with a forwarded clock, and it is configured and read over
SPI. Every signal port passes through an IHP I/O cell at IOVDD levels
(``sg13g2_IOPadIn`` for inputs, ``sg13g2_IOPadOut16mA`` for outputs). The
ports are listed below.

=============  ===  =====  =============================================================
Port           Dir  Width  Function
=============  ===  =====  =============================================================
``clk``        in   1      core clock, 125 MHz at most (scan clock, 20 MHz, in test mode)
``rst_n``      in   1      chip reset, asynchronous, active low
``fe_clk``     in   1      forwarded front-end clock, 80 MHz
``fe_data``    in   40     front-end lanes (scan inputs on bits 0, 13, 26, 39 in test mode)
``fe_trig``    in   1      trigger lane, L1A and BCR
``out_clk``    out  1      forwarded output clock, 62.5 MHz (core clock / 2)
``out_data``   out  4      output lanes (scan outputs 3 to 0 in test mode)
``spi_sclk``   in   1      SPI clock, mode 0, 10 MHz at most
``spi_cs_n``   in   1      SPI chip select, active low
``spi_mosi``   in   1      SPI data in
``spi_miso``   out  1      SPI data out
``scan_en``    in   1      scan shift enable, also the clock-gate test enable
``test_mode``  in   1      test mode (see below)
=============  ===  =====  =============================================================

With ``test_mode`` = 1 the reset synchronizers are bypassed, the front-end and
SPI clock roots are taken from ``clk``, and ``out_data`` carries the scan
outputs. ``test_mode`` and ``scan_en`` must be 0 in operation. In test mode
a high ``spi_cs_n`` clears the SPI shifter at the next rising ``clk`` edge
(the next falling edge for the MISO register) instead of asynchronously, so
``spi_cs_n`` may take any value during scan shift, where the scan path
bypasses that clear. Both ports of every SRAM macro are disabled while
``scan_en`` is 1.

The port timing below is checked at the pins by sign-off in the ``func`` and
``bist`` modes.

============================  ========================  ============================================================
Ports                         Reference edge            Requirement
============================  ========================  ============================================================
``fe_data``, ``fe_trig``      rising ``fe_clk``         change 0 to 5.6 ns after the edge, sampled at the next rising
                                                        edge
``out_data``                  rising ``out_clk``        valid 8.5 ns before the edge and held 0 ns after it, 5 pF load
``out_clk``                                             5 pF load
``spi_mosi``, ``spi_cs_n``    falling ``spi_sclk``      changed by the master 0 to 40 ns after the edge, sampled at
                                                        the next rising edge
``spi_miso``                  falling ``spi_sclk``      launched on the edge, valid 40 ns before the next rising edge,
                                                        at which the master samples it, held 0 ns after that edge,
                                                        5 pF load
============================  ========================  ============================================================

2 Front-end link
================

2.1 Lanes and frame
-------------------

The lanes and ``fe_trig`` are sampled on rising ``fe_clk`` edges. A crossing
lasts 25 ns, two ``fe_clk`` periods, and each lane carries two bits of it,
bit 0 first and then bit 1. Frame bit f[2i+b] is bit b of lane
``fe_data[i]`` (i = 0 to 39, b = 0 or 1). The fields of the 80-bit frame are
given below.

============  ==========================================
Frame bits    Field
============  ==========================================
f[15:0]       pixel record 0 hit map
f[22:16]      pixel record 0 region address
f[38:23]      pixel record 1 hit map
f[45:39]      pixel record 1 region address
f[53:46]      strip record 0 map
f[57:54]      strip record 0 group address
f[65:58]      strip record 1 map
f[69:66]      strip record 1 group address
f[79:70]      overflow flags (10 bits)
============  ==========================================

2.2 Records
-----------

A pixel record covers one 4x4 pixel region. In the region address a[6:0],
a[6:5] is the region row (0 to 3) and a[4:0] the region column (0 to 29).
Region columns 30 and 31 are invalid, and such a record is ignored. Hit-map
bit 4r+c (r, c = 0 to 3) is pixel row 4 a[6:5] + r and pixel column
4 a[4:0] + c. A record with an all-zero hit map is empty.

A strip record covers eight strips. Group addresses 0 to 14 are valid and 15
is invalid, so such a record is ignored. Map bit j of group g is strip 8g+j.

2.3 Trigger lane and alignment
------------------------------

Bit 0 of ``fe_trig`` is the L1 trigger (L1A) and bit 1 the crossing-number
reset (BCR).

After ``rst_n`` or ``fe_reset`` the receiver is not aligned and discards
everything. It leaves reset on the third rising ``fe_clk`` edge after ``rst_n``
rises (the fourth when ``rst_n`` rises close to an edge), and at most 100 ns
after the 40th rising ``spi_sclk`` edge of the write that clears
CONTROL.fe_reset. ``fe_trig`` is ignored while the receiver is in reset.
From the rise of ``rst_n``, or from the 40th rising ``spi_sclk`` edge of the
write that clears CONTROL.fe_reset, the front end must keep ``fe_trig`` at 0
until it sends a BCR, without L1A, as the first 1.

The receiver takes the first 1 it samples on ``fe_trig`` as bit 1 of a
crossing. That crossing, made of the bit-0 samples of the edge before and the
bit-1 samples of this edge, is the first crossing delivered, and the receiver
stays aligned until the next reset. Later BCRs only clear the crossing number.
STATUS.fe_aligned shows the state. The bit-1 sample of the first BCR must
fall on the second rising ``fe_clk`` edge after the receiver leaves reset or
later. On the first edge the bit-0 half of the BCR crossing would be taken as
zeros.

The crossing FIFO accepts crossings once both of its sides are out of reset,
16 ``fe_clk`` periods after the receiver leaves reset and at most 300 ns after
``rst_n`` rises. Crossings before that are numbered but dropped, so an early
BCR still sets crossing number 0 but its own crossing is not written.

The crossing number is 12 bits wide and is counted in the front-end domain.
The crossing that carries BCR has number 0, each following crossing one more,
wrapping from 4095 to 0. A crossing is dropped, and not counted, when the
crossing FIFO is full or the core datapath is in reset.

3 Event content
===============

3.1 Triggers and window
-----------------------

Every delivered crossing is written into the latency buffer. A crossing that
carries L1A is a trigger at crossing n, where n counts crossings in the order
they are written. Every trigger increments the 6-bit trigger count, which is
0 for the first trigger after ``rst_n``, ``core_reset`` or BIST and wraps from
63 to 0. A trigger enters a 4-entry trigger queue. When the queue is full the
trigger is lost and counted in CNT_TRIG_LOST, and its trigger count is used
up, so the next header shows the gap.

The window of trigger n is the crossings n-L-1, n-L and n-L+1, read as window
records 0, 1 and 2. L is the LATENCY register, 2 to 505 crossings, and
triggers must come at least four crossings apart.

The fill count counts buffer writes since the last clear, from 0 to 512,
saturating. It is cleared by ``rst_n``, ``core_reset`` and BIST, and held at 0
while the front-end side is in reset. The window record of crossing m, at
distance d = n - m behind the trigger crossing (d = L+1, L or L-1), is stale
if d is at least the fill count at the write of crossing n, that count
including crossing n. A window record that is not stale is uncorrectable when
any of its four code words holds a double-bit error (section 11). A stale
record is not decoded, so it sets no ``ecc`` flag and adds to neither ECC
counter. A record that is neither stale nor uncorrectable is valid.

3.2 Image
---------

The valid pixel records of the valid window records are ORed into a 16-row by
120-column pixel image, and their valid strip records into a 120-strip image.
Masking follows. PIXEL_MASK bit c = 1 clears pixel column c in every row, and
STRIP_MASK bit s = 1 clears strip s.

3.3 Clusters and caps
---------------------

A cluster is a run of set bits in one pixel row or in the strip image. A run
longer than eight is split into pieces of eight from the lowest column up,
and the last piece may be shorter. Pixel clusters are ordered row-major (rows
0 to 15, and in each row by ascending start column), strip clusters by
ascending start.

CAPS.pixel_cap and CAPS.strip_cap (0 to 8) limit the clusters kept. The event
keeps the first pixel_cap pixel clusters and the first strip_cap strip
clusters in that order. The ``pixel_cap`` flag is set when more pixel
clusters existed than were kept, and ``strip_cap`` likewise for strips. A cap
of 0 keeps no cluster.

4 Event format
==============

4.1 Header
----------

Every event starts with the 32-bit header below.

=========  ===================  ======================================================================
Bits       Field                Content
=========  ===================  ======================================================================
[31:26]    trigger count        6 bits
[25:14]    crossing number      record 1's stored crossing number if record 1 is valid, otherwise
                                (trigger crossing number - L) mod 4096
[13:10]    pixel count          clusters kept after the cap, 0 to 8, also in a truncated event
[9:6]      strip count          clusters kept after the cap, 0 to 8, also in a truncated event
[5]        ``fe_overflow``      OR of the overflow flags of every valid window record
[4]        ``pixel_cap``        more pixel clusters than kept
[3]        ``strip_cap``        more strip clusters than kept
[2]        ``ecc``              some window record uncorrectable
[1]        ``stale``            some window record stale
[0]        ``truncated``        event written as its header alone (section 5)
=========  ===================  ======================================================================

4.2 Clusters
------------

The cluster fields follow. The width field holds the width minus one.

==============  ======  ============================================
Cluster         Bits    Fields, MSB first
==============  ======  ============================================
pixel           14      row[3:0], start column[6:0], width - 1[2:0]
strip           10      start strip[6:0], width - 1[2:0]
==============  ======  ============================================

4.3 Bit stream and words
------------------------

An event is a bit stream of header[31] to header[0], then the kept pixel
clusters in order and the kept strip clusters in order, each MSB first,
padded with zeros to a multiple of 64 bits. Stream bit k goes to word k/64,
bit 63 - (k mod 64). An event with P pixel and S strip clusters takes
ceil((32 + 14P + 10S) / 64) words, from 1 to 4. For example, three pixel
clusters and one strip cluster make 84 bits, which take two words with the
last 44 bits zero.

A truncated event carries the counts P and S of the event that it stands
for, but no cluster follows its header and it takes one word. A receiver
must therefore read ``truncated`` before it derives the word count from P
and S.

4.4 Idle word
-------------

The idle word is 64'hB2E1_BC3F_0F1E_2D4B. Read as a header it has pixel count
15, which no event header can have, and it differs from each of its 15 nibble
rotations, so a receiver can find the word boundary from a run of idle words.

5 Derandomizer
==============

Events are stored in a derandomizer of 512 64-bit words. The free count is
512 minus the words held, and a word counts as free once its read toward the
serializer is issued. The serializer holds one word ready besides the word on
the lanes. A word's read is issued as soon as its event is complete, the word
before it has started on the lanes and no derandomizer write takes that
cycle. At the header write the builder compares the free count
with the words the event needs and acts as shown below.

==========================  ===================================================  ============================
Free words                  Written                                              Counted in
==========================  ===================================================  ============================
at least the words needed   the whole event                                      CNT_EVENTS
1 to words needed - 1       the header alone as one word (header, then 32        CNT_EVENTS and CNT_TRUNCATED
                            zero bits), ``truncated`` = 1, pixel and strip
                            counts and the other flags as for the whole event
0                           nothing, the event is discarded                      CNT_DISCARDED
==========================  ===================================================  ============================

An event becomes visible to the serializer only after its last word is
written. Events leave in the order their headers were written.

6 Output lanes
==============

A 64-bit word is sent in 16 ``out_clk`` periods, most significant nibble
first. Period k (k = 0 to 15) carries word[63-4k : 60-4k] on
``out_data[3:0]``, so ``out_data[3]`` carries the highest bit of each nibble.
The words of an event follow each other without a gap, and the idle word is
sent whenever no complete event is held.

The lanes change on core rising edges in every second core cycle. ``out_clk``
rises 1.5 core periods (12.0 ns) after each lane change and 0.5 core period
(4.0 ns) before the next one, and the
receiver samples on the rising edge of ``out_clk``. At the pins the lanes meet
the setup and hold times of section 1.

While the core datapath is in reset, ``out_clk`` is held low and ``out_data``
at 0. On leaving reset the serializer starts on a word boundary and sends at
least one idle word before any event word. ``out_clk`` stays low until the
lanes carry the first nibble, so its first rising edge never samples the
lanes' reset value.

7 SPI
=====

7.1 Frame
---------

The SPI is a mode 0 slave, MSB first. A transfer is framed by ``spi_cs_n``
low, MOSI is sampled on rising ``spi_sclk`` edges and MISO changes on falling
edges. A frame has 40 bits, laid out as below (bit 0 is sent first).

============  ============================================
Frame bits    Content
============  ============================================
0             1 for a write, 0 for a read
1 to 7        address a[6:0], MSB first
8 to 39       data[31:0], MSB first
============  ============================================

A write updates the register at the 40th rising edge. A frame shorter than 40
bits is discarded and bits after the 40th are ignored. Raising ``spi_cs_n``
at any time returns the shifter to idle.

In a read, MISO carries data[31] after the falling edge that follows the 8th
rising edge, then data[30] to data[0] after the following falling edges, so
the master samples data[31] on rising edge 9 and data[0] on rising edge 40.
MISO is 0 at all other times. The MOSI data bits of a read are ignored.

7.2 Status snapshot
-------------------

At the first rising ``spi_sclk`` edge of every frame the SPI side requests a
snapshot of all counters, monitors and status bits. The core takes it and
acknowledges it before the 3rd rising edge at 10 MHz. Every read of a counter
therefore returns one consistent value taken at the start of its frame.

The snapshot data is used only once the acknowledge has arrived. A register
taken from the snapshot (STATUS, BIST_RESULT, ERR_INJ.arm, the counters and
the monitors) reads 0 if the acknowledge has not arrived by the 8th rising
edge, when its data is loaded for shifting. An ``spi_sclk`` of 10 MHz or less
cannot cause this, but a faster one can.

7.3 Timing
----------

The frame timing limits are listed below.

=============================================  ========  ========
Parameter                                      Min       Max
=============================================  ========  ========
``spi_sclk`` frequency                                   10 MHz
``spi_sclk`` high time and low time            50 ns
``rst_n`` rising to ``spi_cs_n`` falling       200 ns
``spi_cs_n`` falling to first rising edge      50 ns
``spi_cs_n`` high between frames               200 ns
40th rising edge to effect of a write                    1 us
=============================================  ========  ========

The last row applies to writes of configuration registers, CONTROL and
COMMAND, and covers both the core and the front-end domain. ``spi_sclk``
idles low and must stay low while ``rst_n`` is low, because the SPI domain is
released by ``rst_n`` directly.

8 Register map
==============

Registers have a 7-bit address and 32 bits. Unmapped addresses (0x1A to
0x7F) read 0 and ignore writes, writes to read-only registers are ignored,
and unused bits read 0. The map is given below.

=============  ======================  ======  =============  ==================================================
Address        Name                    Access  Reset          Content
=============  ======================  ======  =============  ==================================================
0x00           CHIP_ID                 R       0x4E31_4443    chip identifier ("N1DC")
0x01           CONTROL                 RW      0x0000_0000    soft resets
0x02           COMMAND                 W       0x0000_0000    commands, reads 0
0x03           STATUS                  R       0x0000_0000    state
0x04           LATENCY                 RW      0x0000_01F4    trigger latency L (500)
0x05           CAPS                    RW      0x0000_0808    cluster caps
0x06           ERR_INJ                 RW      0x0000_0000    error injection
0x07           BIST_RESULT             R       0x0000_0000    BIST result
0x08 to 0x0B   PIXEL_MASK0 to 3        RW      0x0000_0000    pixel column masks
0x0C to 0x0F   STRIP_MASK0 to 3        RW      0x0000_0000    strip masks
0x10           CNT_CROSSINGS           R       0x0000_0000    crossings written to the latency buffer
0x11           CNT_TRIGGERS            R       0x0000_0000    triggers received (L1A)
0x12           CNT_EVENTS              R       0x0000_0000    events written, whole or truncated
0x13           CNT_TRUNCATED           R       0x0000_0000    events written as the header alone
0x14           CNT_DISCARDED           R       0x0000_0000    events discarded, derandomizer full
0x15           CNT_TRIG_LOST           R       0x0000_0000    triggers lost, trigger queue full
0x16           CNT_ECC_CORRECTED       R       0x0000_0000    corrected macro words
0x17           CNT_ECC_UNCORRECTED     R       0x0000_0000    uncorrectable crossings read
0x18           PERF_LATENCY_MAX        R       0x0000_0000    largest trigger capture to header write
0x19           PERF_ENGINE_MAX         R       0x0000_0000    largest engine busy time per event
=============  ======================  ======  =============  ==================================================

The fields of the control, status and test registers are given below.

=============  ========  ===================  ===============================================================
Register       Bits      Field                Meaning
=============  ========  ===================  ===============================================================
CONTROL        [0]       fe_reset             1 holds the front-end domain in reset
CONTROL        [1]       core_reset           1 holds the core datapath in reset
COMMAND        [0]       bist_start           write 1 to start BIST (section 10)
COMMAND        [1]       counter_clear        write 1 to clear every counter and monitor
STATUS         [0]       fe_aligned           receiver aligned
STATUS         [1]       core_in_reset        ``core_reset`` set or BIST running
STATUS         [2]       bist_busy            BIST running
STATUS         [3]       bist_done            BIST finished
STATUS         [4]       bist_pass            BIST finished without a failure
STATUS         [5]       bist_refused         last start refused, until the next accepted start
STATUS         [6]       err_inj_pending      error injection armed
LATENCY        [8:0]     L                    bits 8:0 of the written value, clamped to 2 to 505
                                              (writing 512 gives 2)
CAPS           [3:0]     pixel_cap            values 9 to 15 read back and act as 8
CAPS           [11:8]    strip_cap            values 9 to 15 read back and act as 8
ERR_INJ        [6:0]     bit_a                first bit position, 0 to 127
ERR_INJ        [7]       enable_a             invert bit_a
ERR_INJ        [14:8]    bit_b                second bit position, 0 to 127
ERR_INJ        [15]      enable_b             invert bit_b
ERR_INJ        [27:16]   crossing             crossing number to inject into
ERR_INJ        [31]      arm                  write 1 to arm, reads err_inj_pending
BIST_RESULT    [5:0]     fail                 one bit per macro, lb0 to lb3 in bits 0 to 3, dr0 and dr1 in 4, 5
BIST_RESULT    [8:6]     first_macro          first failing macro, 0 to 5 in the same order
BIST_RESULT    [17:9]    first_address        first failing address
BIST_RESULT    [31]      any_fail             some macro failed
=============  ========  ===================  ===============================================================

Pixel column c is masked by bit c mod 32 of PIXEL_MASK(c / 32), and strip s
by bit s mod 32 of STRIP_MASK(s / 32). Bits 31:24 of PIXEL_MASK3 and
STRIP_MASK3 read 0.

9 Resets and soft resets
========================

The reset sources and what they do at the ports are listed below.

==========================  ===================================================  ============================================
Source                      While asserted                                       After release
==========================  ===================================================  ============================================
``rst_n`` low               whole chip in reset, SPI ignored, ``out_clk`` low    registers at reset values, receiver waits
                                                                                 for a BCR, SPI frames after 200 ns
CONTROL.fe_reset = 1        receiver not aligned, crossings discarded, fill      receiver waits for a BCR
                            count 0, queued events still sent
CONTROL.core_reset = 1      queued triggers and held events lost, crossings      idle word first, trigger count from 0,
                            dropped, ``out_clk`` low, ``out_data`` 0             fill count from 0
COMMAND.counter_clear       every counter and monitor set to 0
``spi_cs_n`` high           SPI shifter idle
==========================  ===================================================  ============================================

The soft resets leave the configuration, the counters, the monitors, the
BIST result and a pending error injection unchanged. ``core_reset`` leaves the receiver's alignment and
crossing number alone, so crossing numbers stay in step with BCR across it.

When ``fe_reset`` clears the crossing FIFO, the core can still read one entry
that has just been cleared and write it into the latency buffer as an
all-zero crossing, which is counted in CNT_CROSSINGS. That write comes before
the fill count is cleared, so the crossing is stale in every later window. An
L1A in that crossing is lost.

10 BIST
=======

COMMAND.bist_start is accepted only while CONTROL.core_reset is 1. Otherwise
it is refused and STATUS.bist_refused stays 1 until the next accepted start.
An accepted start clears the previous results, sets bist_busy and runs March
C- with a solid and a checkerboard background on all six macros in parallel,
for 10,244 core cycles (about 87 us). A start while BIST runs is ignored. At
the end bist_busy falls, bist_done is set, bist_pass is set when no macro
failed, and BIST_RESULT holds the failing macros and the first failing macro
and address. When several macros fail first in the same cycle, the lowest
macro index is reported. While BIST runs the datapath stays in reset even if
``core_reset`` is cleared, and it is released only once BIST is done and
``core_reset`` is 0. BIST leaves the macro contents undefined and the fill
count cleared, so events are stale until the buffer has refilled.

11 Error injection
==================

ERR_INJ names up to two stored bits and a crossing number. A bit position is
32 x macro + code-word bit (0 to 127), and the code layout within a word is
that of ``secded32_enc``. Writing 1 to ERR_INJ.arm arms the injection. The
first buffer write after that whose crossing number equals ERR_INJ.crossing
has the enabled bits inverted, and the injection then disarms. When bit_a
equals bit_b and both are enabled, that bit is inverted once.

When that crossing is read as a window record, a single inverted bit in a
macro word is corrected and CNT_ECC_CORRECTED rises by one for each corrected
macro word. Two inverted bits in one macro word make the crossing
uncorrectable. Its records are dropped, the event's ``ecc`` flag is set and
CNT_ECC_UNCORRECTED rises by one for each read of the crossing. Two bits in
different macros are two corrected single errors.

12 Counters and performance monitors
====================================

The counters of section 8 are 32 bits wide and wrap. They and the two
performance monitors are cleared only by ``rst_n`` and COMMAND.counter_clear.
CNT_ECC_CORRECTED adds the number of macro words corrected in each read, and
the other counters rise by one per event they count.

Trigger capture is the core cycle in which a trigger is written into the
trigger queue, and header write the cycle in which the header word's write
enable is presented at the derandomizer. PERF_LATENCY_MAX holds the largest
difference between the two, in core cycles, over all events with a header
write. It must stay within 24 without contention. The engine cycles of an
event run from the image load of the event until the image is free for the
next load, counted including the load cycle. PERF_ENGINE_MAX holds their
largest value over every event the engine processes, discarded events
included. It must stay within 11, and the design gives at most 10. An
event without clusters still counts 3 cycles, and a short event can count one
cycle more while the packer is still writing the words of the event before.

With no trigger in flight and no ``core_reset`` or BIST since the last clear,
CNT_TRIGGERS equals CNT_EVENTS + CNT_DISCARDED + CNT_TRIG_LOST.

13 Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is
given below. Where the outcome depends on which comes first, the order is
free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Crossing write and trigger read at the latency-buffer port
     - The write wins and the read takes the next free cycle. The three reads
       of an event are issued in order 0, 1, 2. With L at most 505 and
       triggers at least four crossings apart, every read returns its
       crossing before it is rewritten.
   * - Derandomizer write and serializer fetch
     - The write wins and the fetch waits a cycle. No word is lost and the
       lanes show no gap.
   * - Configuration write while the engine runs
     - The value takes effect within 1 us. An event whose trigger comes
       within 1 us of the write may use the old or the new value. A mask
       spread over four registers changes one register at a time.
   * - BIST start with ``core_reset`` = 0
     - Refused. bist_refused is set and traffic continues.
   * - BIST start with ``core_reset`` = 1
     - Accepted. Crossings are dropped until BIST is done and ``core_reset``
       is 0.
   * - ``core_reset`` cleared during BIST
     - The datapath stays in reset until BIST is done.
   * - ``fe_reset`` during BIST
     - BIST goes on and the receiver loses alignment.
   * - ``rst_n`` during BIST
     - BIST stops and the whole chip is reset.
   * - BIST start while bist_busy = 1
     - Ignored, and BIST goes on. If ``core_reset`` has been cleared in the
       meantime, the start is also reported as refused.
   * - Counter clear while counting
     - Counts in the 1 us before the clear takes effect may or may not
       survive it. Counting then continues from 0.
   * - Snapshot while counting
     - A count in the snapshot cycle may or may not be included.
   * - Error injection and a trigger on the same crossing
     - The trigger and its event are unaffected, because L1A and the
       trigger's crossing number do not pass through the buffer and a
       trigger's own crossing is never in its window. The inverted bits show
       when the crossing is read in the window of a later trigger.
   * - Arm while an injection is pending
     - One injection stays pending. It uses the ERR_INJ fields in force at
       the matching write, and a field write within 1 us of that write may
       or may not apply.
   * - ``fe_reset`` with triggers queued
     - The queued triggers complete with the stale flags recorded when their
       crossings were written.
   * - ``core_reset`` with events in flight
     - Queued triggers, events in progress and held events are lost without
       being counted, and the lanes stop, possibly within a word.
   * - Soft reset and counter clear together
     - Both act independently.
