.. =============================================================================
.. 26_count_and_clock_trials.rst : run 26, cells and power by kind, clock trials
.. =============================================================================

Run 26: cells and power by kind, and clock tree trials
======================================================

Run 26 counts release 1.2's cells and power by kind, on run 25's final
database and sign-off power report, and tries changes of the clock tree and
tie cells for release 1.3 up to the tree and global route. The trials ran
at 4 threads each, from the placed database of commit ``ab62332`` (release
1.2's flow with ECO 1 in the RTL), as flow variants outside ``build/``.
Nothing of run 26 was routed in detail or signed off.

Release 1.2 by kind
-------------------

The table was made by ``runs/cell_count.tcl`` (``make cell-count``) on run
25's final database, with run 25's sign-off power table and OpenROAD's own
analysis at the typical corner with the same activity and parasitics. The
two agree to 13 uW. The flow column misses 766 pins behind the SRAM data
outputs, whose arc in the kit's Liberty is a clock edge, so OpenROAD drops
their activity (18.5 uW), and it times the free-running clock pins at the
SDC's rate, which adds 5 uW on ``spi_sclk``.

.. code-block:: text

   ============================================  =======  ==========  ===================  ===============
   Kind                                            Cells  Area (um2)  Sign-off power (mW)  Flow power (mW)
   ============================================  =======  ==========  ===================  ===============
   flops (sg13g2_sdfrbpq, sg13g2_dfr)              6,771     430,084                5.483            5.471
   lockup latches (sg13g2_dllrq)                       5         145                0.011            0.011
   clock gates, original                              64       1,974                0.127            0.127
   clock gates, copies (_copyN)                      591      18,229                1.156            1.156
   clock tree buffers (clkbuf, clk_trunk)          2,676      53,770               10.373           10.373
   clock tree dummy loads (clkload)                    0           0                0.000            0.000
   clock balance delay cells (clkdelay)              642       6,367                1.766            1.766
   synthesis logic, anonymous (_N_)               24,668     233,069                0.309            0.309
   synthesis logic, module path                        2          40                0.011            0.011
   synthesis buffers, anonymous (_N_)                  0           0                0.000            0.000
   tie cells                                         397       2,881                0.000            0.000
   antenna diodes                                    383       2,085                0.000            0.000
   spare cells (spare_)                              686      10,846                0.000            0.000
   repair place*                                   7,784      65,870                0.543            0.543
   repair hold*                                    1,661      27,109                0.428            0.428
   repair fanout*                                  1,462      10,943                0.051            0.051
   repair wire*                                      205       3,754                0.105            0.106
   repair rebuffer*                                  139       1,129                0.002            0.002
   repair sram_buf*                                   74       1,609                0.005            0.002
   repair holdin*                                     60         880                0.028            0.028
   repair load_slew*                                  52         891                0.008            0.008
   decap                                          46,979     552,151                0.034            0.034
   fill                                           28,307      75,042                0.000            0.000
   tap                                                 0           0                0.000            0.000
   I/O cells and corners                              75   1,152,000                8.646            8.647
   I/O fill                                          171      72,000                0.000            0.000
   bond pads                                          71     347,900                0.000            0.000
   macros                                              6     478,319                2.712            2.710
   repair cells, all prefixes                     11,437     112,184                1.170            1.169
   standard cells without decap, fill, tap, I/O   48,322     871,674               20.407           20.393
   all instances                                 123,931   3,549,086               31.798           31.785

The clock network (cells with a clock on an output pin) splits as below. A
cell is gated when a clock gate lies above it.

.. code-block:: text

   ======================================  ============  =====  ===================  ===============
   Kind                                          Branch  Cells  Sign-off power (mW)  Flow power (mW)
   ======================================  ============  =====  ===================  ===============
   clock gates, original                   free-running     64                0.127            0.127
   clock gates, copies (_copyN)            free-running    591                1.156            1.156
   clock tree buffers (clkbuf, clk_trunk)  free-running    495                9.917            9.918
   clock tree buffers (clkbuf, clk_trunk)         gated  2,181                0.455            0.455
   clock balance delay cells (clkdelay)    free-running    455                1.758            1.758
   clock balance delay cells (clkdelay)           gated    187                0.008            0.008
   synthesis logic, anonymous (_N_)        free-running      2                0.001            0.001
   synthesis logic, module path            free-running      2                0.011            0.011
   repair wire*                            free-running      2                0.054            0.057
   I/O cells and corners                   free-running      3                0.026            0.028
   standard cells                          free-running  1,611               13.025           13.029
   standard cells                                 gated  2,368                0.463            0.463
   standard cells                                  both  3,979               13.489           13.492
   all cells                                       both  3,982               13.515           13.520

Of the 13.49 mW in the clock network, 13.03 mW switch in every cycle: the
300 ``sg13g2_buf_16`` cells of the tree above the gates (8.28 mW, most of it
internal power, 27.6 uW each), 455 delay cells on ungated branches (1.76
mW), 173 ungated leaf buffers (1.20 mW) and the 655 gates and copies (1.28
mW). The 2,368 cells below the gates take 0.46 mW. The tree's leaf
clusters of gate copies hold two to four copies each, because the tree
builder takes the copies as macro sinks with the 60 um macro cluster
diameter, and its register leaves hold four registers on average.

The repair cells, traced up to the first cell that is not a repair buffer,
serve these nets (run 25's final database).

=================================================  =====  ==========================================
Repair cells and the net that they buffer          Cells  Cause
=================================================  =====  ==========================================
``place*`` on 1,759 anonymous nets               5,657  about 100 of them with 120 to 260 loads,
                                                          in trees of 20 to 43 buffers; the image's
                                                          unit holds 5,332 repair cells
``fanout*`` on ``scan_en_core``                    1,308  6,771 scan enables and 655 gate test enables
``place*`` on the resets                           1,092  ``dp_rst_n``, ``core_rst_n``, ``fe_dp_rst_n``,
                                                          ``rst_n_core`` to 6,771 reset pins
``hold*`` on ``u_status.count``                      257  counters into the snapshot, a gated branch
``hold*`` on ``lb_din``, ``dr_din``                  333  SRAM data-in hold at the macro pins
``hold*`` on ``fe_data_core``, ``frame_data``        250  front-end input and FIFO write paths
``hold*`` on the row units' ``rows``                 118  image into the row units
=================================================  =====  ==========================================

The fanout trees need at least one buffer for every seven loads under the
Liberty fanout limit of 8, so the scan enable and reset trees (about 970
buffers each at the least) are near their floor. The nets of 120 loads and
more take about 40% more buffers than that floor, for slew and wire length
across the band. A comparison with fanout trees built in the RTL or in synthesis was
not made in run 26.

Tie cells: 397 tie cells drive one pin each, 384 of them the six macros'
bit-mask and delay pins.

Clock tree trials
-----------------

Each trial ran the tree stage (``clock_gates.tcl``, the tree builder,
``clock_balance.tcl``, timing repair) on the same placed database. The
free-running clock power is an estimate on placement parasitics at the
typical corner with the tool's default enable activity, used only to rank
the trials (run 25's tree gave 16.1 mW on that basis, against 13.0 mW in
sign-off at the workload). Latency is the range at every core register and
macro clock pin after the balance, slow corner.

=====  ==================  =======  ==========  =====  ======  ========  ===========  ==============
Trial  Gate copies         Copies   Tree cells  Delay  Cells   Area      Free clock   Latency (ns)
                                                cells          (um2)     (mW, est.)
=====  ==================  =======  ==========  =====  ======  ========  ===========  ==============
e0     48, 300 um           567     2,691       398    45,285  826,559   14.96        2.094 to 2.316
e1     64, 600 um           235     1,980       422    44,184  799,292    9.54        2.120 to 2.356
e2     64, 900 um           126     1,836       514    43,998  792,087    7.37        2.229 to 2.435
e4     e2, leaves 150 um    126     1,831       595    44,078  792,913    7.36        2.204 to 2.429
e5     64, 1,200 um          74     1,927       614    44,156  794,631    6.65        2.552 to 2.799
e7     e4, gates 200 um     126     1,635       696    43,965  789,921    6.69        2.226 to 2.440
e8     e1, as e7            235     1,718       419    43,842  792,434    8.26        2.168 to 2.391
=====  ==================  =======  ==========  =====  ======  ========  ===========  ==============

"Gate copies" gives the cluster size and span of ``clock_gates.tcl``.
"Leaves 150 um" widens the builder's register clusters from 100 to 150 um,
which alone changed little, and "gates 200 um" its macro clusters from 60 to
200 um. e7 and e8 also re-cluster the registers below the leaves of each
net to eight within 150 um (171 to 201 leaf buffers fewer). A buffer list of
``sg13g2_buf_4``, ``_8`` and ``_16`` for the builder (e3, as e1) gave the
same tree as e1. Cells are the standard cells at the tree stage, fill, decap
and taps aside.

On the global routes, repair added these hold buffers.

=====  ===========  ============  ===============  ===========
Trial  Hold margin  Hold buffers  Worst hold (ns)  Cells
=====  ===========  ============  ===============  ===========
e0     0.10 ns      1,256         +0.086           47,438
e2     0.10 ns      1,406         +0.047           46,184
e7     0.10 ns      1,543         +0.024           46,394
e7     0.05 ns        894         -0.045           45,743
=====  ===========  ============  ===============  ===========

Wider gate copies cost 150 to 290 hold buffers, on the paths between
registers on different branches, the counter-to-snapshot paths among them.

Choice
------

Release 1.3 takes e8's clock settings: gate copies of at most 64 registers
within 600 um, macro clusters of 200 um, register clusters of 150 um and the
leaf merge. The 900 um span of e7 saved another 1.6 mW of estimated clock
power but needed 277 more delay cells, and its review found that a copy
could then serve both sides of the derandomizer pair and land between the
macros (DR-87). Count splits of the clusters share the registers evenly.
Tie cells are shared by up to eight pins within 40 um (397 to 96 on the
placed database), and hold on the global routes is repaired to 0.08 ns, the
post-route stage's margin (DR-91).

The first build with these changes (commit ``d3db6f5``, then at 900 um and
0.06 ns) stopped at placement: the flow's check found 30 mask pins of
``u_lb_sram0`` unconstrained, which were then driven by a shared tie cell
first made for a scan lockup latch. The lockup latches' ties are left out of
the sharing since commit ``5b800bf``; on that build's database the check
then passes (392 ties to 86).

Not done
--------

The trials stop at the global route, and their power is an estimate. The
repair trees of the nets with 120 loads and more were not compared with trees built in the
RTL or in synthesis.
