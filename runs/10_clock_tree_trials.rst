===========================================
Run 10: core clock tree on the run 09 layout
===========================================

The tree builder was run on the placed database of run 09 with the settings
below, each time from the same placement, and measured at the slow corner
with placement parasitics and ``constraints/func.sdc`` (so ``test_mode`` is
0 and the front-end and SPI registers behind the scan clock muxes are not
counted). Insertion and skew in the table come from ``tests/check_clock.tcl``
where it was run on that tree, and otherwise from the spread of the latest
arrival at the core registers (marked as spread). All are estimates, since no
tree was routed.

=====  ====================================================  ============  ==============
Trial  Settings                                              Insertion     Skew
=====  ====================================================  ============  ==============
A      buffers 300 um apart, leaf clusters 8 within 100 um   3.78 ns       2.15 ns
B      buffers 500 um apart, leaf clusters within 150 um     not run       2.0 ns spread
C      A, each clock gate copied per 8 registers             not run       1.73 ns spread
D      C, copies' tree buffers removed, gate clusters 60 um  not run       1.74 ns spread
E      D, copies within 80 um, delay cells up to 98th pct    4.20 ns       1.08 ns
F      E, delay cells up to the 90th percentile, rounded     3.50 ns       1.00 ns
=====  ====================================================  ============  ==============

The cause of the skew is the clock gating. 64 gates drive 5,604 of the 6,755
registers, some of them 300 registers spread over the whole band. The
builder gives every gated net a tree of its own, three to five levels of
``sg13g2_buf_16`` below a gate that itself takes about 0.5 ns, while the
ungated registers hang directly on the core tree::

   0.30    0.30 ^ u_pad_clk/p2c (sg13g2_IOPadIn)
   0.77    1.08 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
   ...
   0.44    2.25 ^ clkbuf_leaf_2_clk_core/X (sg13g2_buf_16)
   0.52    2.76 ^ u_core.u_mbist.u_sequencer_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.29    3.05 ^ clkbuf_0_u_core.u_mbist.sequencer_clk/X (sg13g2_buf_16)
   ...
   0.16    3.78 ^ u_core.u_mbist.compare_even_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

Wider buffer spacing (B) saved little. Copying each gate next to its
registers (``flow/clock_gates.tcl``, 1,703 copies at 80 um) and removing the
buffers that the builder still puts below each copy (``flow/clock_balance.tcl``,
4,203 buffers) brings the gated registers to one gate delay behind the
ungated ones. Delay cells in front of the early leaves then close most of the
rest: after trial F, 1% to 95% of the registers lie within 0.31 ns of each
other. The remaining skew comes from about 2% of the registers, late by 0.3 to
0.8 ns, whose leaf drivers carry long wires, and the insertion delay is set
by the falling-edge ``out_clk`` register. Trial F costs 2,582 delay cells.

Trial F is the flow's setting (``flow/nufenen/cts.mk``). It misses the skew
target, and insertion sits at the limit. The next step is the late tail:
splitting or upsizing the slow leaves before the delay cells go in.
