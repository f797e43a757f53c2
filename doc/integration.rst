.. =============================================================================
.. integration.rst : notes for using the chip on a module
.. =============================================================================

==============================
Nufenen-L1DC integration notes
==============================

1 Supplies and power-up
=======================

Nufenen-L1DC has a core supply and an I/O supply. The five VDD and five VSS
pads feed the core alone, and the three IOVDD and IOVSS pairs feed the pad
ring. Every supply pad must be bonded, because the IR-drop budget assumes all
ten core pads. The supply ranges are listed below.

=========  ========  ================  ==============================================
Supply     Nominal   Range             Source of the range
=========  ========  ================  ==============================================
VDD        1.2 V     1.08 to 1.32 V    sign-off corners
IOVDD      3.3 V     3.0 to 3.6 V      corners of the IHP SG13G2 pad library
=========  ========  ================  ==============================================

All signal pads switch at IOVDD levels. The power-up and reset sequence is as
follows.

1. While the supplies ramp, hold ``rst_n`` low, ``test_mode``, ``scan_en``,
   ``spi_sclk`` and ``fe_trig`` low, and ``spi_cs_n`` high.
2. Start ``clk`` and ``fe_clk``.
3. Raise ``rst_n``. The SPI domain is released at once, and the core and
   front-end domains on the second rising edge of their own clock, so a
   stopped clock keeps its domain in reset.
4. After at least 200 ns, read CHIP_ID over SPI and check 0x4E31_4443.
5. Program the registers (section 5), then align the front end (section 3)
   and the output receiver (section 4).

2 Clocking at the board
=======================

The three input clocks have no phase or frequency relation to each other.
Their sources and board rules are listed below.

==============  ========================  ===========  ================================================
Clock           Source                    Frequency    Board rule
==============  ========================  ===========  ================================================
``clk``         module clock              117.5 MHz    20 MHz at most in scan shift
``fe_clk``      front end, with lanes     80 MHz       lanes change 0 to 5.6 ns after its rising edge
                                                       at the pins
``spi_sclk``    SPI master                10 MHz max   idles low (mode 0)
``out_clk``     this chip, with lanes     58.75 MHz    receiver samples ``out_data`` on its rising edge
==============  ========================  ===========  ================================================

Route ``fe_clk`` with the 41 lanes so that the lanes never lead the clock
edge that launched them and settle within 5.6 ns of it at the pins. Route
``out_clk`` with ``out_data``. At its pins the chip guarantees 8.5 ns of
setup and 0 ns of hold for the lanes against each rising ``out_clk`` edge,
and the board skew between clock and lanes comes out of these margins. Every output pad drives
at most 5 pF.

3 Front-end alignment
=====================

The receiver learns the crossing phase from the first 1 it samples on
``fe_trig`` after a reset, so the front end must make that 1 a BCR. Alignment
is needed after ``rst_n`` and after CONTROL.fe_reset. It is kept through
``core_reset`` and BIST. The procedure is as follows.

1. Keep ``fe_trig`` at 0, with no L1A and no BCR.
2. Release the receiver, either by raising ``rst_n`` or by writing
   CONTROL.fe_reset = 0.
3. Wait at least 1 us.
4. Send one BCR without L1A. The crossing that carries it becomes crossing
   number 0 and the first crossing delivered.
5. Read STATUS.fe_aligned and check that it is 1.
6. Send triggers. Events are flagged ``stale`` until L+2 crossings have been
   written after the release.

Note that if the first 1 is an L1A, the receiver aligns one ``fe_clk`` edge
off. Every frame then mixes two crossings and L1A and BCR swap places, while
STATUS.fe_aligned still reads 1. Step 1 must therefore hold from the release
until the BCR.

4 Output receiver alignment
===========================

While the core datapath is in reset ``out_clk`` stays low. On release the
chip starts on a word boundary and sends at least one idle word
(64'hB2E1_BC3F_0F1E_2D4B) before any event. The idle word differs from each
of its nibble rotations, so a receiver can find the boundary in a stream of
idle words even if it starts late. The procedure is as follows.

1. Keep triggers off after the reset, so that only idle words are sent.
2. Sample ``out_data[3:0]`` on each rising ``out_clk`` edge and shift the
   nibbles, ``out_data[3]`` as the most significant bit, into a 64-bit
   window.
3. When the window equals the idle word, take the next nibble as the first
   of a word. Confirm on the next word, which must again be the idle word.
4. From then on read word by word. A word that is not the idle word is an
   event header, and the event takes ceil((32 + 14P + 10S) / 64) words, with
   P and S the pixel and strip counts of the header. Do not search for the
   idle word inside an event.
5. Realign after every ``rst_n``, ``core_reset`` and BIST, because the lanes
   may stop within a word.

5 Register programming order
============================

The registers are best written while both domains are held in reset, so that
no event is built from a partial configuration. The order is as follows.

1. Write CONTROL = 0x3 to hold the front-end and core domains in reset.
2. Run BIST if wanted (section 6).
3. Write LATENCY, CAPS, PIXEL_MASK0 to 3 and STRIP_MASK0 to 3, and read them
   back. LATENCY and CAPS read back clamped.
4. Write COMMAND = 0x2 to clear the counters and monitors.
5. Write CONTROL = 0x0 to release both domains.
6. Align the front end (section 3) and the output receiver (section 4).

Registers can also be written while triggers run. An event whose trigger
comes within 1 us of a write may then use either value, so LATENCY and the
masks are best changed with triggers paused. Counters can be read at any
time, and each read returns the value at the start of its frame.

6 BIST procedure
================

BIST is accepted only while ``core_reset`` is set, and it runs for 10,244
core cycles (about 87 us). The procedure is as follows.

1. Write CONTROL = 0x2 (or 0x3 to hold the front end as well).
2. Wait at least 1 us.
3. Write COMMAND = 0x1.
4. Read STATUS and check that bist_refused is 0 and bist_busy is 1.
5. Poll STATUS until bist_done is 1. Do not write COMMAND.bist_start again
   while bist_busy is 1.
6. Read bist_pass and BIST_RESULT.
7. Write CONTROL = 0x0, then align the output receiver again (section 4).
   The front end stays aligned unless fe_reset was set.

BIST leaves the buffer contents undefined and the fill count cleared, so
events are flagged ``stale`` until L+2 crossings have been written.

7 Scan test hook-up
===================

Scan uses four chains that share the front-end and output lane pads. Chain k
(k = 0 to 3) enters on ``fe_data[13k]`` and leaves on ``out_data[k]``. The
pins are set as below during shift.

===============================================  ==============================================
Pin                                              Shift
===============================================  ==============================================
``test_mode``                                    1
``scan_en``                                      1
``clk``                                          scan clock, 20 MHz at most
``rst_n``                                        1, because every flop has an asynchronous reset
``fe_data[0]``, ``[13]``, ``[26]``, ``[39]``     scan inputs of chains 0 to 3
``out_data[0]`` to ``out_data[3]``               scan outputs of chains 0 to 3
``fe_clk``, ``spi_sclk``                         0, both roots are taken from ``clk``
``spi_cs_n``                                     0
===============================================  ==============================================

With ``test_mode`` = 1 the reset synchronizers are bypassed and ``rst_n``
acts directly. A shift test loads a pattern longer than the longest chain and
compares it at the outputs after the chain length. The chain lengths are
those of the scan insertion report.

8 Hand-off views
================

The Makefile builds every hand-off view from a clean checkout. The views are
build outputs and are not kept in the repository. They are listed below.

=============  ===========================================================================
View           Content
=============  ===========================================================================
GDS            final layout with seal ring and density fill, DRC and LVS clean
LEF            abstract of the die with pad pins and blockages
Liberty        timing model of the chip ports
netlist        gate-level Verilog of the final design, and the netlist that LVS compares
SPEF           parasitics extracted from the final layout
SDC            constraints for the ``func``, ``shift`` and ``bist`` modes
pad map        pad order per edge, as in the specification (section 3.2)
reports        timing in every mode and corner, static IR drop
=============  ===========================================================================
