.. =============================================================================
.. integration.rst : notes for using the chip on a module
.. =============================================================================

==============================
Nufenen-L1DC integration notes
==============================

Nufenen-L1DC is a 2,160 by 2,160 um IHP SG13G2 die with 71 pads: 55 signal
pads, ten core supply pads and six I/O supply pads. It receives crossings
from a front end on 41 lanes with a forwarded clock, sends triggered events
on four lanes with a forwarded clock, and is configured over SPI. The ports
and registers are specified in the interface specification, the pad order
and bond-pad coordinates in the pad map (``pad_map.rst``).

The hand-off views are those of release 1.6's release run, run 48, built
from commit ``1924f61``. Release 1.6 is the 125 MHz grade: a full layout,
from synthesis to the filled GDS, with the core clock at 8.0 ns and
``out_clk`` at 16.0 ns, and antenna diodes at every SRAM input and beside
every gate that an SRAM drives. The part also runs at 117.5 MHz. Its RTL
includes ECO 1, by which the header of a truncated event carries the pixel
and strip counts of the event that it stands for (interface specification,
section 4), and keeps an armed error injection through ``core_reset`` and
BIST. Every figure below was measured in run 48, on its sign-off run and
the hand-off reports built from it, unless another run is named. The chip
is not signed off, and section 12 lists what is still open. Release 1.5
(run 42) is described in Nufenen-L1DC releases, section 11.

1 Supplies and power
====================

1.1 Supplies
------------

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

All signal pads switch at IOVDD levels.

1.2 Supply current
------------------

The sign-off run of release 1.6 in run 48 computed 40.47 mW for the peak
workload, the burst of the testbench's workload run (``+test=workload``)
from 30,175 ns to 40,100 ns, with triggers at the minimum spacing and full
frames, in ``func`` mode at 8.0 ns and the typical corner, with extracted
parasitics. Of this, 8.18 mW is dissipated in the pads, almost all of it by
the five output pads driving 5 pF each, and is drawn from IOVDD. The
remaining 32.29 mW is the core's, 9.81 mW of it in the clock network, and
is drawn from VDD. This is the split that the sign-off IR analysis uses.
Over the whole workload run, buffer fill and drain included, release 1.5's
layout took 26.86 mW (run 41), and run 48 was not read over the whole
run.

The power figures are estimates. They were computed at the typical corner
only, with activity from a simulation without cell delays, so glitch power
is left out. The currents below follow from them at the nominal supplies and
are averages over the burst, so they are estimates as well. The split
between the pads of one supply assumes an even share, because the pad
ring's rail was not analysed.

=======  ====  ================  ================  =============  ===============
Supply   Pads  Current, all      Current, all      Per pad        Per pad
               pads              pads at 1.25 x                   at 1.25 x
=======  ====  ================  ================  =============  ===============
VDD      5     26.9 mA           33.6 mA           5.4 mA         6.7 mA
VSS      5     26.9 mA           33.6 mA           5.4 mA         6.7 mA
IOVDD    3     2.5 mA            3.1 mA            0.83 mA        1.03 mA
IOVSS    3     2.5 mA            3.1 mA            0.83 mA        1.03 mA
=======  ====  ================  ================  =============  ===============

The 1.25 x column is the margin on which the IR budget of the specification
(section 10) is set. In run 48 the static drop at the peak workload was
3.37 mV (0.281%) on VDD and 2.41 mV (0.201%) on VSS against 1.6%, so about
4.2 mV (0.35%) and 3.0 mV (0.25%) at 1.25 times the power against the 2%
limit. The worst points are at
``clkbuf_1_1__f_u_core.u_engine.u_image.g_row[5].gated_clk_copy6``
(1,350.22, 896.35 um) on VDD and at ``clkbuf_leaf_8_clk_core`` (1,290.48,
1,247.79 um) on VSS, two leaf buffers of the core clock tree. The analysis feeds each rail at the
strap of each of its five pads. The drop rests on the estimated core power
above and is an estimate too.

2 Power-up and reset
====================

The power-up and reset sequence is as follows.

1. While the supplies ramp, hold ``rst_n`` low, ``test_mode``, ``scan_en``,
   ``spi_sclk`` and ``fe_trig`` low, and ``spi_cs_n`` high.
2. Start ``clk`` and ``fe_clk``.
3. Raise ``rst_n``. The SPI domain is released at once, and the core and
   front-end domains on the second rising edge of their own clock, so a
   stopped clock keeps its domain in reset.
4. After at least 200 ns, read CHIP_ID over SPI and check 0x4E31_4443.
5. Program the registers (section 7), then align the front end (section 5)
   and the output receiver (section 6).

``spi_sclk`` must stay low while ``rst_n`` is low, because the SPI domain is
released by ``rst_n`` directly. ``test_mode`` and ``scan_en`` must be 0 in
operation.

3 Clocks
========

The three input clocks have no phase or frequency relation to each other.
``out_clk`` is forwarded by the chip at half the ``clk`` rate. The clocks
and the edges that carry data are listed below.

==============  ========================  ===========  ===========  ==================================================
Clock           Source                    Frequency    Period       Data
==============  ========================  ===========  ===========  ==================================================
``clk``         module clock              125 MHz      8.0 ns       core registers on the rising edge, 20 MHz at most
                                                                    in scan shift
``fe_clk``      front end, with lanes     80 MHz       12.5 ns      lanes sampled on the rising edge, two bits per
                                                                    crossing
``spi_sclk``    SPI master                10 MHz max   100 ns min   mode 0, idles low, MOSI sampled on the rising
                                                                    edge, MISO changed on the falling edge
``out_clk``     this chip, with lanes     62.5 MHz     16.0 ns      receiver samples ``out_data`` on the rising edge
==============  ========================  ===========  ===========  ==================================================

``out_clk`` comes from a register on the falling edge of ``clk``. The lanes
change on rising ``clk`` edges in every second cycle, and ``out_clk`` rises
12.0 ns after each lane change and 4.0 ns before the next one. At
117.5 MHz the figures are 8.51 ns, 58.75 MHz, 12.77 ns and 4.26 ns.

4 Board timing at the pins
==========================

The requirements below are those of the sign-off constraints (``func`` and
``bist`` mode) and of the interface specification (sections 1 and 7.3).
Every input sees a 0.5 ns transition, and every output drives 5 pF. The
margin column gives the worst slack at the pins in ``func`` mode over the
three corners, from the hand-off report ``port_margins.tsv`` of run 48, which
times the sign-off run's parasitics and constraints (``bist`` gives the same
figures). Every margin below is met.

==========================  ====================  ========================================  ==================================
Ports                       Reference             Requirement                               Margin in run 48
==========================  ====================  ========================================  ==================================
``fe_data``, ``fe_trig``    rising ``fe_clk``     change 0 to 5.6 ns after the edge,        setup 3.52 ns (slow corner), hold
                                                  sampled at the next rising edge           0.26 ns (fast corner)
``out_data``                rising ``out_clk``    valid 8.5 ns before the edge, held 0 ns   setup 2.54 ns (slow), hold 2.92 ns
                                                  after it                                  (slow)
``spi_mosi``, ``spi_cs_n``  falling ``spi_sclk``  changed 0 to 40 ns after the edge,        setup 4.28 ns (``spi_mosi``,
                                                  sampled at the next rising edge           slow), recovery 5.00 ns (slow) and
                                                                                            removal 0.46 ns (fast, both
                                                                                            ``spi_cs_n``)
``spi_miso``                falling ``spi_sclk``  launched on the edge, valid 40 ns before  setup 1.52 ns (slow), hold 52.9 ns
                                                  the next rising edge, held 0 ns after it  (fast)
``rst_n``                   none                  asynchronous, active low                  not a pin requirement
``test_mode``, ``scan_en``  none                  static, 0 in operation                    not timed in ``func``
==========================  ====================  ========================================  ==================================

Route ``fe_clk`` with the 41 lanes so that the lanes never lead the clock
edge that launched them and settle within 5.6 ns of it at the pins. Route
``out_clk`` with ``out_data``, since the board skew between them comes out
of the margins above. The chip samples the lanes 12.5 ns after the
launching ``fe_clk`` edge and allows 0.38 ns of clock uncertainty within that
period.

The ``fe_data`` margin is that of the lanes other than the four scan
inputs ``fe_data[0]``, ``[13]``, ``[26]`` and ``[39]``, which the report
lists apart because they also reach the first flops of chains 0 to 3
(section 9). In run 48 the paths from the scan inputs met setup by 2.20 ns at
the slow corner and hold by 0.60 ns at the fast corner in ``func`` mode.

``spi_miso`` is timed against the rising edge, valid 40 ns before it at a
50 ns low time. It met that budget by 1.52 ns at the slow corner in run 48,
which is the margin for a master that needs 40 ns of setup before its rising
edge. ``spi_miso`` settles about 8.5 ns after the falling edge there, so a
master that samples 40 ns after the falling edge has about 31 ns of margin.
The SPI frame timing is listed below.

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

A frame holds 40 bits, MSB first: a write flag, a 7-bit address and 32 data
bits. The frame and the register map are given in the interface
specification (sections 7 and 8), and the programming order in section 7
below.

5 Front-end alignment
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

6 Output receiver alignment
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
   event header. If its ``truncated`` bit (bit 0) is 1, the header is the
   whole event and takes one word. Otherwise the event takes
   ceil((32 + 14P + 10S) / 64) words, with P and S the pixel and strip
   counts of the header. Do not search for the idle word inside an event.
   Releases 1.2 and later put the counts of the event into a truncated
   header (release 1.1 wrote 0), so a receiver that takes the word count
   from P and S alone loses the word boundary at the first truncated event.
5. Realign after every ``rst_n``, ``core_reset`` and BIST, because the lanes
   may stop within a word.

7 Register programming order
============================

The register map, with addresses, reset values and fields, is given in the
interface specification (section 8). The registers are best written while
both domains are held in reset, so that no event is built from a partial
configuration. The order is as follows.

1. Write CONTROL = 0x3 to hold the front-end and core domains in reset.
2. Run BIST if wanted (section 8).
3. Write LATENCY, CAPS, PIXEL_MASK0 to 3 and STRIP_MASK0 to 3, and read them
   back. LATENCY and CAPS read back clamped.
4. Write COMMAND = 0x2 to clear the counters and monitors.
5. Write CONTROL = 0x0 to release both domains.
6. Align the front end (section 5) and the output receiver (section 6).

Registers can also be written while triggers run. An event whose trigger
comes within 1 us of a write may then use either value, so LATENCY and the
masks are best changed with triggers paused. Counters can be read at any
time, and each read returns the value at the start of its frame.

8 BIST
======

BIST runs March C- with a solid and a checkerboard background on all six
SRAM macros in parallel. It is accepted only while ``core_reset`` is set,
and it runs for 10,244 core cycles (82.0 us at 125 MHz, 87.2 us at 117.5 MHz). The procedure is
as follows.

1. Write CONTROL = 0x2 (or 0x3 to hold the front end as well).
2. Wait at least 1 us.
3. Write COMMAND = 0x1.
4. Read STATUS and check that bist_refused is 0 and bist_busy is 1.
5. Poll STATUS until bist_done is 1. Do not write COMMAND.bist_start again
   while bist_busy is 1.
6. Read bist_pass and BIST_RESULT.
7. Write CONTROL = 0x0, then align the output receiver again (section 6).
   The front end stays aligned unless fe_reset was set.

A failure reads back as shown below. When several macros fail first in the
same cycle, the lowest macro index is reported.

=========================  ========  ==========================================================
Field                      Bits      Reading after a failure
=========================  ========  ==========================================================
STATUS.bist_pass           [4]       0
BIST_RESULT.fail           [5:0]     one bit per failing macro, lb0 to lb3 in bits 0 to 3,
                                     dr0 and dr1 in bits 4 and 5
BIST_RESULT.first_macro    [8:6]     first failing macro, 0 to 5 in the same order
BIST_RESULT.first_address  [17:9]    first failing address
BIST_RESULT.any_fail       [31]      1
=========================  ========  ==========================================================

BIST leaves the buffer contents undefined and the fill count cleared, so
events are flagged ``stale`` until L+2 crossings have been written. The
results stay until the next accepted start or ``rst_n``.

9 Scan test
===========

Every flop is a scan flop, stitched into four chains that share the
front-end and output lane pads. ``test_mode`` = 1 switches the front-end and
SPI clock roots to ``clk``, bypasses the reset synchronizers so that
``rst_n`` acts directly, and puts the chain outputs on ``out_data``.
``scan_en`` = 1 shifts the chains and also enables every clock gate. Shift
runs at 20 MHz at most. The chains below are those of the scan insertion
report (``scan_chains.rpt``) of run 48. Every chain starts on a front-end
flop. Lockup latches and falling-edge flops add no shift cycle. The 98 scan flops
of the spare groups are not in any chain, and each of their pins is tied.

=====  ===============  ================  =====  =======  ============
Chain  Scan input       Scan output       Flops  Lockups  Shift cycles
=====  ===============  ================  =====  =======  ============
0      ``fe_data[0]``   ``out_data[0]``   1,694  1        1,694
1      ``fe_data[13]``  ``out_data[1]``   1,693  1        1,693
2      ``fe_data[26]``  ``out_data[2]``   1,694  1        1,693
3      ``fe_data[39]``  ``out_data[3]``   1,693  2        1,692
=====  ===============  ================  =====  =======  ============

The tester holds the pins as below during shift. Its timing is that of the
``shift`` constraints, counted from the rising edge at the ``clk`` pin.
Inputs, ``rst_n`` included, change 3 to 12 ns after that edge, and outputs
are valid 10 ns before the next edge and held 0 ns after it. In run 48 the
scan clock reached the registers 0.99 ns (fast corner) to 2.24 ns (slow
corner) after the pin on average, and 1.60 ns and 3.18 ns at the latest.
Inputs that change 3 ns after the edge therefore hold every first flop of a
chain without delay cells, by 3.25 ns at the fast corner, and the scan
outputs hold by 2.32 ns (fast).

===============================================  ==================================================
Pin                                              During shift
===============================================  ==================================================
``test_mode``                                    1
``scan_en``                                      1 (0 in capture cycles)
``clk``                                          scan clock, 20 MHz at most
``rst_n``                                        1, because every flop has an asynchronous reset
``fe_data[0]``, ``[13]``, ``[26]``, ``[39]``     scan inputs of chains 0 to 3
``out_data[0]`` to ``out_data[3]``               scan outputs of chains 0 to 3
``fe_clk``, ``spi_sclk``                         0, both roots are taken from ``clk``
``spi_cs_n``                                     0 or 1, see below
===============================================  ==================================================

In test mode ``spi_cs_n`` no longer clears the SPI frame shifter
asynchronously. A high level clears it synchronously on the next ``clk``
edge instead, which the scan path bypasses while ``scan_en`` is 1, so
``spi_cs_n`` does not disturb a shift. In a capture cycle a high level
clears the shifter, which the patterns must expect. Both ports of every SRAM
macro are disabled while ``scan_en`` is 1, because the enables then carry
scan data, so a shift neither reads nor writes the macros. A capture cycle
can, and the macro contents are undefined after a scan test.

A shift test loads a pattern longer than the longest chain and compares it at
the outputs after the chain length.

10 Sign-off coverage
====================

Sign-off checks the chip as one flat level in the ``func``, ``shift`` and
``bist`` modes at the corners slow 1.08 V 125 C (max RC), typical 1.20 V
25 C and fast 1.32 V -40 C (min RC). Release 1.6's sign-off run in run 48
ended with SIGNOFF OPEN, with 27 checks passed. Its checks are summarized
below.

==============================================  ====================================================
Checks                                          Result in run 48
==============================================  ====================================================
lock, design, bench, coverage, mutants,         passed (27 checks)
gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, power, ir,
lvs, drc, corners, parasitics, constrained,
exceptions, sdc, clocks, slack, electrical,
antenna
equiv                                           passed: the final netlist equals the synthesized
                                                one (6,774 registers and 936 macro inputs),
                                                compared with ``scan_en`` and ``test_mode`` at 0
slack                                           passed: worst setup +0.084 ns at the slow corner
                                                and 8.0 ns (``func``, ``bist``), worst hold
                                                +0.082 ns at the fast corner in every mode
clocks                                          passed: clock-pin slew 111.4 ps at typical, port
                                                skew in ``shift`` 0.936 ns
antenna                                         passed: no net breaks an antenna rule in the
                                                router's view, which reads each SRAM as its
                                                abstract
electrical                                      passed: no pin is over its slew, load or fanout
                                                limit, the SRAM pins included
power, ir                                       passed, in the burst window of the workload run:
                                                40.47 mW, static drop 0.281% on VDD
goals                                           open: 12 of 14 goals met; the power goals, set on
                                                the whole run's average, are missed in the burst
                                                window (40.47 mW against 28.5 mW, clock network
                                                9.81 mW against 8.5 mW), both rows of
                                                ``signoff/pending``
routing                                         open: the top-layer item counts the 55 port nets,
                                                whose pins are the bond pads on TopMetal2, and its
                                                pending row marks it as the command's (0 opens,
                                                shorts and rule violations)
frozen, rebuilt, levels, faults, record         not applicable
==============================================  ====================================================

A check whose failing items all have a row in ``signoff/pending`` ends open,
and a row under which nothing fails any more fails its check. The layout
check's ``top_layer`` item stands in for the open one: no signal or clock
wire or via above Metal5 on 45,682 routed nets in run 48. The GDS antenna
check, an own check, reads the filled GDS with the macros' own layout and
found no gate over a limit in run 48.

The following was not covered by sign-off, or only as an estimate.

- The SRAM macro has no -40 C Liberty view. Its fast view at 1.32 V -55 C
  stands in at the fast corner, in sign-off and in the hand-off Liberty.
- The extraction rules are nominal only. The max and min RC corners are the
  nominal capacitance times 1.12 and 0.88.
- Power, the supply currents and the IR drop are from the typical corner
  alone, with activity over the workload run's burst (30,175 ns to
  40,100 ns) from a simulation without cell delays, so glitch power is left
  out. They are estimates.
- The static IR analysis feeds the core grid at each core supply pad's own
  strap, with ideal supplies. The pad ring's rail, the pads' own current and
  the IOVDD and IOVSS nets were not analysed, and the solver's
  electromigration figures were not judged.
- The output pads' Liberty limit is 2.1 pF at the slow corner and 4.2 pF at
  the typical one, below the 5 pF board load. Sign-off holds their load to
  the range of their delay tables (up to 15 pF) instead, so the delays at
  5 pF were used, but the load itself is beyond the characterized limit.
- The SRAM macros, I/O cells and bond pads are the kit's and are black boxes
  in LVS. Only their pins are compared.
- The hand-off Liberty is an abstract model of the ports extracted in
  ``func`` mode, and its figures are estimates against the full netlist.
- Signal integrity (crosstalk delay and noise) was not analysed.

11 Hand-off views
=================

The hand-off views are built from the files that the last sign-off run
checked, with ``make handoff`` after ``make signoff``. The build first
compares the final database, the GDS and the mode constraints with the
SHA-256 recorded by the sign-off run, and stops with an error if any differs
or if a view cannot be written. It also fails when the pad table differs from
the one in ``doc``, which run 48 found equal. The views are build outputs in
``build/handoff`` and are not kept in the repository. Release 1.6's views are
built by ``make handoff`` at main, and those given here were built in run 48
at ``1924f61``. Releases 1.3, 1.4 and 1.5 are rebuilt at ``ecae3ce``,
``1baff7e`` and ``7c8779b`` in a fresh clone with ``make signoff`` and then
``make handoff``. Releases 1.1 and 1.2 are rebuilt at their own commits in a fresh
clone: release 1.2 at ``f6e4d56`` with ``make signoff`` and then ``make
handoff``, and release 1.1 at ``2465530`` with ``make signoff ECO=1`` and
then ``make handoff``. Release 1.6's views are listed below.

==================  ========================================  ============================================================
View                Files                                     Content
==================  ========================================  ============================================================
GDS                 ``gds/nufenen.gds``                       final layout with seal ring and density fill, the file that
                                                              sign-off checks
netlist             ``netlist/nufenen.v``                     gate-level Verilog of the final design, for simulation
LVS netlist         ``netlist/nufenen.pg.v``                  Verilog with supply connections that sign-off writes from
                                                              the checked database (``layout/final.pg.v`` of its run),
                                                              whose pins the lvs check compares with the extracted GDS
LEF                 ``lef/nufenen.lef``                       die outline, a pin on every bond pad by port name (every
                                                              supply pad on its supply pin), obstructions per layer
Liberty             ``lib/nufenen_<corner>.lib``              timing model of the ports in ``func`` mode, one per corner,
                                                              on that corner's extracted parasitics
SPEF                ``spef/<corner>.spef``                    parasitics of the sign-off run, one per corner
SDC                 ``sdc/constraints/*.sdc``                 ``func``, ``shift`` and ``bist`` as signed off, with
                                                              ``common.sdc``, read from ``build/handoff/sdc``
timing reports      ``reports/timing``                        summary of every mode, corner and check, the worst path of
                                                              each check, the sign-off run's path reports, the worst
                                                              slack at each port group (``port_margins.tsv``)
IR reports          ``reports/ir``                            worst static drop per rail and where, map of the drop
pad map             ``pad_map``                               table of the 71 pads and a picture of the ring
==================  ========================================  ============================================================

The Liberty models are written in one OpenROAD session per corner, because
with several corners loaded the fast model would get slow delays. A worst
path that the sign-off run's reports leave out (they list five paths per
path group) is reported again with the same libraries, parasitics and
constraints, and must match the sign-off slack. ``make pad-map`` renews the
pad map, ring picture and pad table in ``doc`` from the same database.

12 Open items
=============

Release 1.6's release run (run 48) is the latest layout. Its sign-off run
met every timing, electrical, antenna, DRC, LVS and IR item and every
target of the specification (section 14) but the two power goals, and ended
with SIGNOFF OPEN. The items left open are listed below.

==============================  ==================================================================
Item                            Figure in run 48
==============================  ==================================================================
Top-layer item of routing       the 55 port nets on their TopMetal2 bond pads, a limit of the
                                sign-off command for a padded chip (``tool:`` in
                                ``signoff/pending``). No signal or clock wire or via lies above
                                Metal5.
Power goal                      40.47 mW in the workload's burst against 28.5 mW, a goal set on
                                the whole run's average (26.86 mW on release 1.5's layout)
Clock network power goal        9.81 mW in the burst against 8.5 mW, set the same way (7.88 mW
                                over the whole run on release 1.5's layout)
SRAM diodes out of reach        4 of the 936 SRAM inputs and 361 gates that the SRAMs drive have
                                no diode within reach; the GDS antenna check passes their nets
==============================  ==================================================================

The smallest margins are setup at the slow corner, +0.084 ns at 8.0 ns into
an image register (``g_row[7].bits[77]``) from the window's
``drain_slot[0]``, and hold at the fast corner, +0.082 ns from the
front-end receiver's ``late_data[18]`` into the crossing FIFO
(``g_entry[3].entry[37]``). The post-route stage repaired both
on the route it kept, and its figures equal sign-off's in every mode
(``make check-stage``).
Release 1.0 (run 15) missed setup, hold, the reset bound in ``shift``, the
SRAM pin limits and the slow corner's clock skew, which runs 17 to 21 closed
(Nufenen-L1DC releases, section 4).
