.. =============================================================================
.. 34_post_route_stage_rounds.rst : run 34, repair on the kept route
.. =============================================================================

Run 34: post-route stage with repair on the route it keeps
==========================================================

Run 34 took release 1.3's first route (run 32's ``5_2_route.odb``, 8.51 ns
constraints of ``ecae3ce``) through the reworked post-route stage of
``eb5dd8b`` at 6 threads, and read run 32's final database in the stage's
timing view to compare it with sign-off.

The stage's view
----------------

Three faults of the view came to light, each against run 32's sign-off run
on the same final database.

=============================================  ==============  ==============  ==========
Item, run 32's final database                  Both corners,   One mode per    Sign-off
                                               one mode        scene
=============================================  ==============  ==============  ==========
``out_data[1]`` setup, slow corner             +0.08 ns        +3.05 ns        (+2.95 ns)
``spi_miso`` setup in ``shift``, slow corner   +7.12 ns        +7.12 ns        +6.04 ns
=============================================  ==============  ==============  ==========

With one mode shared by the slow and fast scenes, ``clk_out`` takes its
latency from one corner in both. With a mode read for each corner the
output pads still drove no load (``report_checks -fields cap`` gave 0 at
``u_pad_spi_miso/pad``), since the constraints' ``set_load`` and
``set_input_transition`` reach a scene only when set again with the scene
in command. With both fixes every mode's worst setup and hold in the
stage's view equal sign-off's: +0.072 / +0.088 ns in ``func`` and
``bist``, +6.043 / +0.088 ns in ``shift``.

The first attempt at the rounds stopped in the router with

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1754.4, 1291.19)
    end=(1754.88, 1320.48), layer Metal3 on net net25685

on the net into ``u_dr_sram1`` ``A_DIN[29]``. The stage had extracted in the
same session, and extraction rebuilds the wires that it reads. Extraction
now runs on a copy of the database in a session of its own
(``flow/extract.tcl``).

The rounds
----------

The table gives the stage's figures (slow corner setup, fast corner hold,
worst over the modes) in each round. The ``shift`` figures of this run came
before the board loads were set again.

=======  =============  ===========  ==============  ===========  ===========
Round    Cells changed  Nets routed  Antenna rounds  Repaired     Routed
=======  =============  ===========  ==============  ===========  ===========
1        221            428          6 (6 gates)     +0.060 /     +0.079 /
                                                     +0.077 ns    +0.039 ns
2        9              17           1 (none)        +0.079 /     +0.079 /
                                                     +0.079 ns    +0.083 ns
=======  =============  ===========  ==============  ===========  ===========

In round 1 the route of 428 nets, among them two clock nets whose drivers
were upsized for clock-pin slew and 77 SRAM pin nets, took hold down by
38 ps. Round 2 repaired on that route, and its route of 17 nets moved hold
by +4 ps and setup by nothing, so the stage ended with both goals met. Decap
and fill taken out around changed cells came to 2,566 cells. The stage took
48 min, against 37 min for run 32's stage at 8 threads.

Nothing was signed off from this run: its database is a trial of the stage
on release 1.3's constraints.
