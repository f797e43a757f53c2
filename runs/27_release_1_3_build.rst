.. =============================================================================
.. 27_release_1_3_build.rst : run 27, first full build of release 1.3
.. =============================================================================

Run 27: first full build of release 1.3
=======================================

Run 27 is the first build of release 1.3 from synthesis to the filled GDS,
with its sign-off run, in a fresh clone with an empty build folder, at 8
threads. The clock tree and tie cells are those of run 26's choice: gate
copies of at most 64 registers within 600 um, the builder's gate clusters
of 200 um and register clusters of 150 um, leaf buffers merged within 150
um, shared tie cells, and hold on the global routes repaired to 0.08 ns.

It did not run in one piece. The first start, at commit ``d3db6f5``, still
had copies within 900 um and stopped at placement, where the flow's check
found 30 mask pins of ``u_lb_sram0`` unconstrained behind a shared tie cell
that had been a scan lockup latch's (fixed in ``5b800bf``). The second
start, at ``5b800bf``, ran to the detailed route (21:28 to 22:16) and stopped
in the post-route stage: the clock-pin slew step looked up a gate copy by
the timer's name, which drops the escapes of bracketed names (``invalid
command name "NULL"``). The driver with an over-limit clock pin was not
logged. Ten gate copies of the window slots and the BIST capture drive one
register each, their clusters split off by span, and such a copy, whose
name holds brackets, is the likely one. With that fixed
(``7d932f4``), ``make signoff`` took up the build at the post-route stage
(22:58), which ended at 23:25, the GDS at 23:31, and the sign-off run at
00:03. The stages before it are those of ``5b800bf``. Between the two commits
only the post-route script changed among the flow's inputs; the others
changed documents, reports and own checks.

Sign-off
--------

The sign-off run reads ``SIGNOFF FAIL``. Every check passes except
``electrical`` (16 of 28 items) and the top-layer item of ``routing``, the
command's own fault on a padded chip, which stays pending. Two kinds of
electrical miss are new:

- Three root buffers of gated subtrees drive more than the fanout limit of
  8: ``clkbuf_0_`` of ``g_unit[0]``'s and ``g_unit[1]``'s ``fetch_clk``
  (13 and 9) and of ``u_lb_ctrl``'s ``capture_clk`` (11). The tree builder
  gave the root of these subtrees of up to 64 registers more than eight
  leaves, and the post-route stage's fanout check passes over clock nets.
  Antenna diodes, which the flow's raw report counts on some signal nets,
  are not counted by sign-off.
- ``u_lb_sram1`` pin ``A_DIN[19]`` sees 0.620 ns of slew at the slow
  corner, against the macro's limit of 0.595 ns.

The output pads' own slew and capacitance lines in the same reports are
those of ``[[timing.macro_pin]]``, as in every earlier run.

Release 1.3's figures against its targets are below, with release 1.2's
(run 25) beside them. Power is the sign-off run's at the workload, typical
corner, an estimate.

===============================================  ============  ============  ============  =========
Figure                                           Release 1.2   Target        Run 27        Met
===============================================  ============  ============  ============  =========
power at the workload                            31.80 mW      28.5 mW max   25.32 mW      yes
clock network                                    13.49 mW      10.5 mW max   7.08 mW       yes
placed standard cells                            48,322        46,000 max    46,029        no, +29
standard cell area                               871,674 um2   850,000 max   826,466 um2   yes
setup, slow corner, ``func`` and ``bist``        +0.060 ns     +0.060 min    +0.079 ns     yes
setup, slow corner, ``shift``                    +6.071 ns     +0.060 min    +5.903 ns     yes
hold, fast corner, ``func`` and ``bist``         +0.069 ns     +0.069 min    +0.052 ns     no
hold, fast corner, ``shift``                     +0.072 ns     +0.069 min    +0.070 ns     yes
===============================================  ============  ============  ============  =========

The other corners read, for ``func`` and ``bist``: setup +3.165 ns typical
and +3.327 ns fast (release 1.2: +3.096 and +3.358), hold +0.191 ns slow and
+0.129 ns typical (+0.236 and +0.134); for ``shift``: setup +9.172 and
+10.870 ns (+9.273 and +10.934), hold +0.240 and +0.139 ns (+0.264 and
+0.157). The worst setup path is the image load from the window's
``drain_set``, as in release 1.2. The worst hold path at the fast corner
runs from ``u_mbist.bist_addr[4]`` into the address of ``u_dr_sram0``.

The clock network's 7.08 mW splits into 3.55 mW in the 124 ``sg13g2_buf_16``
cells of the tree above the gates (300 in release 1.2, 8.28 mW), 1.40 mW in
the ``sg13g2_buf_4`` leaves, 0.56 mW in ``sg13g2_buf_8``, 0.88 mW in the
delay cells and 0.57 mW in the 296 gates and copies. The flops, macros and
pads take what they took in release 1.2 (5.48, 2.71 and 8.64 mW).

Cells
-----

The final database holds these cells by kind (``runs/cell_count.tcl``),
against run 25's.

===============================================  ======  ======  ===========
Kind                                             Run 25  Run 27       Change
===============================================  ======  ======  ===========
clock gates and copies                              655     296         -359
clock tree buffers                                2,676   1,702         -974
clock balance delay cells                           642     536         -106
tie cells                                           397      91         -306
repair after placement (``place*``)               7,784   7,686          -98
fanout repair (``fanout*``)                       1,462   1,339         -123
hold repair (``hold*``, ``holdin*``)              1,721   1,393         -328
other repair (wire, rebuffer, SRAM pins, slew)      470     471           +1
antenna diodes                                      383     321          -62
flops, latches, synthesis logic, spares          32,132  32,194          +62
placed standard cells                            48,322  46,029       -2,293
===============================================  ======  ======  ===========

Post-route stage
----------------

The stage's own figures (FLW-0970, slow corner, ``func``) are -0.338 ns on
the first route, +0.010 ns after its repair and +0.030 ns after its new
route, a step of +20 ps, against -78 ps in release 1.2 (+0.139 to +0.061 ns).
Sign-off reads +0.079 ns on the same layout. Hold at the fast corner reads
+0.005, +0.073 and +0.052 ns in the stage, and +0.052 ns in sign-off.

What follows
------------

Three changes since run 27 are for the release run, and none of them has
been through a route:

- Commit ``a2d1f0d`` merges leaves within 260 um, which on run 27's
  placement kept 1,111 leaf buffers against 1,259 and needed 1,068 hold
  buffers on the global routes against 1,213 (a trial to global route,
  45,438 cells against 45,730).
- Commit ``1b06c6b`` gives a clock buffer with more than eight loads after
  the leaf merge ``sg13g2_buf_8`` cells below it, eight loads each. On run
  27's placement it added 4 buffers and left no clock buffer over 8 loads,
  with the same worst clock-pin slew on placement parasitics.
- The same commit buffers an SRAM input in the post-route stage when its
  driver lies more than 550 um away, whatever its slew in the stage's own
  view. Run on run 27's route up to its repair, the stage buffered 78 SRAM
  pins against 64, ``lb_sram1`` ``A_DIN[19]`` among them.

Hold into the ``u_dr_sram0`` address at the fast corner (+0.052 ns against
the target of +0.069 ns) has no fix yet.

Power by kind
-------------

``make cell-count`` gives run 27's cells, area and power by kind, from the
sign-off power table and OpenROAD's own analysis at the same activity.

.. code-block:: text

   ============================================  =======  ==========  ===================  ===============
   Kind                                            Cells  Area (um2)  Sign-off power (mW)  Flow power (mW)
   ============================================  =======  ==========  ===================  ===============
   flops (sg13g2_sdfrbpq, sg13g2_dfr)              6,771     430,074                5.483            5.471
   lockup latches (sg13g2_dllrq)                       5         145                0.007            0.007
   clock gates, original                              64       1,974                0.127            0.127
   clock gates, copies (_copyN)                      232       7,156                0.444            0.444
   clock tree buffers (clkbuf, clk_trunk)          1,702      31,473                5.563            5.563
   clock tree dummy loads (clkload)                    0           0                0.000            0.000
   clock balance delay cells (clkdelay)              536       5,176                0.879            0.879
   synthesis logic, anonymous (_N_)               24,730     233,599                0.315            0.315
   synthesis logic, module path                        2          40                0.013            0.013
   synthesis buffers, anonymous (_N_)                  0           0                0.000            0.000
   tie cells                                          91         660                0.000            0.000
   antenna diodes                                    321       1,747                0.000            0.000
   spare cells (spare_)                              686      10,846                0.000            0.000
   repair place*                                   7,686      63,682                0.581            0.581
   repair fanout*                                  1,339      10,021                0.010            0.010
   repair hold*                                    1,327      21,669                0.355            0.355
   repair wire*                                      224       4,115                0.098            0.100
   repair rebuffer*                                  151       1,217                0.006            0.006
   repair holdin*                                     66         965                0.034            0.034
   repair sram_buf*                                   64       1,355                0.007            0.005
   repair load_slew*                                  32         550                0.008            0.008
   decap                                          50,738     597,792                0.037            0.037
   fill                                           27,895      74,608                0.000            0.000
   tap                                                 0           0                0.000            0.000
   I/O cells and corners                              75   1,152,000                8.643            8.644
   I/O fill                                          171      72,000                0.000            0.000
   bond pads                                          71     347,900                0.000            0.000
   macros                                              6     478,319                2.712            2.710
   repair cells, all prefixes                     10,889     103,575                1.099            1.099
   standard cells without decap, fill, tap, I/O   46,029     826,466               13.931           13.919
   all instances                                 124,985   3,549,086               25.322           25.310

Own checks
----------

Every own check passed (``PASS  own checks``), each with its damaged run:
the floorplan and scan check, the layout check, the clock check at three
corners (insertion 2.372 ns slow and 1.206 ns fast, skew 0.324 ns slow and
0.306 ns fast, against 3.5 and 0.6 ns), scan shift through the four chains
on the final netlist, the reset simulation, the output-pad antenna check
and the cell count. ``make signoff`` ended with exit code 2 from the sign-off
run's verdict.

Not checked
-----------

``make handoff`` was not run on run 27, whose sign-off failed. Hold into
the ``u_dr_sram0`` address was not repaired by script on the routed
database.
