.. =============================================================================
.. 33_first_build_at_8ns.rst : run 33, release 1.3's RTL at 8.0 ns
.. =============================================================================

Run 33: release 1.3's RTL at 8.0 ns, to the global route
========================================================

Run 33 built release 1.3's RTL (commit ``0674cea``) with the core clock at
8.0 ns, the constraints' crossing bounds at 8.0 ns and synthesis aimed at
8000 ps, up to the repaired global routes, at 8 threads. It was run to find
the paths that the 125 MHz grade must fix before any layout run.

Findings
--------

The placed design read -0.105 ns of setup on ``clk_core`` (strip unit) and
+0.036 ns on the window-to-image paths. On the repaired global routes the
worst ``clk_core`` endpoints were these (``grt_repair.tcl``'s report, both
corners in one session):

==========================================================  =========
Endpoint                                                    Slack
==========================================================  =========
``u_core.u_status.count[255]``                              -0.59 ns
``u_core.u_status.count[254]``                              -0.37 ns
``u_core.u_engine.u_strip_unit.head_width[0]``              -0.23 ns
``u_core.u_status.count[253]``                              -0.17 ns
``u_core.u_engine.g_unit[1].u_unit.current_bits[36]``       -0.09 ns
==========================================================  =========

The counter path starts at ``u_lb_ctrl.lb_wen`` and runs through one ripple
chain of 32 NAND and inverter pairs (4.5 ns), since synthesis maps the
32-bit add of each event counter for area. Setup repair with its margin of
0.4 ns could not mend it (RSZ-0062), and hold repair added only 68 buffers
where run 32 added 577, since most endpoints with a hold miss had no setup
slack to give.

The stage's own worst setup figure (FLW-0960) read -1.19 ns at
``out_data[1]``. That port is timed with both corners in one session, where
``clk_out`` takes its latency from one corner at the other (run 34), and
setup repair spent passes on it.

Fixes that followed
-------------------

Commit ``b415eaa`` changes the event counters to add in byte segments whose
carries come from AND trees, and gives each window slot its own copy of
``drain_set`` (release 1.3's worst path). Commit ``eb5dd8b`` leaves lane
setup to the mode constraints in the flow, as lane hold already was, and
groups the 100 worst paths by unit at placement and on the global routes.

Nothing after the global route was run.
