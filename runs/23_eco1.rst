.. =============================================================================
.. 23_eco1.rst : ECO 1 on a rebuild of release 1.1
.. =============================================================================

Run 23: ECO 1 on a rebuild of release 1.1
=========================================

Run 23 rebuilt release 1.1 from commit 619cd83's sources with ``make finish``
at 8 threads in an empty build folder, then made ECO 1 (truncated events keep
their cluster counts, specification section 12) on its final database with
``make eco1``, and ran both sign-off configurations. It is not the release
run: the ECO scripts were written while the base was building, and the
sign-off runs and own checks were started by hand, not by one ``make
signoff`` from a fresh clone.

Rebuild of release 1.1
----------------------

Every stage repeated run 21. Global-route repair, the first route and the
post-route stage printed the same figures (``routed func_slow setup -0.297 ns
hold 0.010 ns``, ``repaired func_slow setup 0.139 ns``), and sign-off read
the same slack. The rebuild took 4 h 19 min to the filled GDS (04:42 to
09:01).

.. code-block:: text

   SIGNOFF OPEN nufenen (not signed off): 29 passed; open: routing

Edit and route
--------------

.. code-block:: text

   ECO 1: spare_40_inv1 drives place17958/A from net23641 (path 191.6 um); place17958/A left net17958, spare_40_inv1/A left spare_40_tie3_net
   ECO 1: nets changed 4 (net23641 spare_40_tie3_net net17958 eco1_header_go_n), spares used 1
   held 47687 nets and 0 fill shapes (24.6 s)
   route round 0 on 4 nets from Metal2: 0 over the antenna ratio (78.2 s)
   held wires   47746 nets compared word for word (29.9 s), 0 differ (), 0 missing, 0 added
   drc          4 net boxes, 0 markers on the listed nets, 0 between held nets only (41.4 s)

The edit and the route of the four nets took about 4 minutes. The final
report, GDS and seal ring with fill took about 15 minutes more. The two
spare inverters of group 40 lie under their own tie net, which is routed
again anyway. On an earlier copy, the edit chose a group whose outputs no
other wire covered.

Sign-off of release 1.2
-----------------------

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        63 of 63 items passed
   FAIL  routing      5 of 6 items passed
           fail top_layer: 55 nets above Metal5: clk on TopMetal2 ...
   SIGNOFF FAIL nufenen_eco1 (not signed off): 29 passed; failed: routing

The one failing item is the command's top-layer item, which counts the bond
pads (as for release 1.1). Its pending row was added after this run, so the
verdict with the row is ``SIGNOFF OPEN``; that is not yet seen in a run. The
ECO's own figures are listed below.

=================================  ===========  ===========
Figure                             Release 1.1  Release 1.2
=================================  ===========  ===========
nets rerouted                      n/a          4
cells added, removed, moved        n/a          0, 0, 0
cells resized                      n/a          0
spares used                        n/a          1 (inverter)
setup, func and bist, slow         +0.060549    +0.060549
setup, shift, slow                 +6.071       +6.071
hold, func and bist, fast          +0.069288    +0.069288
hold, shift, fast                  +0.072       +0.072
hold, func, slow / typical         +0.236 / +0.134  +0.236 / +0.134
power (typical, estimate)          31.8 mW      31.8 mW
IR drop VDD                        0.214%       0.214%
=================================  ===========  ===========

The ECO's own timing (``eco/timing.tcl``, one corner per session) read the
same slack on both databases: setup +0.061 ns at slow and hold +0.069 ns at
fast in func and bist, hold +0.072 ns in shift.

Own checks on the ECO database
------------------------------

Layout (with ``spare_40_inv1`` named as used; without that the
``spare_inputs`` item fails on its input, as it should), scan shift of all
four chains with 98 spare flops outside them, the reset simulation, and the
output-pad antenna check (worst 22.97 of 200 on ``spi_miso``) pass. The clock
check on the ECO's sign-off parasitics, the pad-map comparison, the per-layer
GDS comparison and ``make handoff`` were not run. The goals in
``signoff/nufenen_eco1.toml`` were added after the run and have not been
judged by a run.
