.. =============================================================================
.. 20_post_route_fixes.rst : run 20, post-route stage on run 18's route
.. =============================================================================

=================================================
Run 20: post-route stage on run 18's route
=================================================

Run 20 took run 18's routed database through the post-route stage
(``make signoff ECO=1 NUM_CORES=7`` in a clone of run 18's commit
``45dca88`` with ``flow/eco.tcl`` of the newest commit, whose build folder
held a copy of run 18's). It started four times; each start found a fault
of the stage, which was fixed before the next. The fourth start ran to the
end of the stage. Sign-off was not run on it, since its route showed the
fault of DR-74, and the stage was changed again before run 21.

Starts
======

First start (``flow/eco.tcl`` of ``2e761e0``). The stage raised the fanout
limit to 100 for its design repair, which still reported 16 fanout
violations: the Liberty files' default limit of 8 is not relaxed by
``set_max_fanout`` (DR-70). The stage's report before repair also read
``func`` at +0.048 ns of setup where sign-off found -0.188 ns. Legalization
then failed on one hold buffer::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  hold28095
   [ERROR DPL-0036] Detailed placement failed.

Second start (``1d224d4``): the nets over 8 loads only with their diodes
held out of design repair, and the decap window around each changed cell
grown up to 48 um. It was stopped a few minutes in, when a separate
session on run 18's database showed the cause of the ``func`` figure:
``set_mode`` leaves the command mode at ``bist``, the last mode read, so
``set_propagated_clock`` had reached ``bist`` alone, and ``func`` and
``shift`` were timed with ideal clocks (DR-71)::

   none      func_slow  0.048   shift_slow 6.739   bist_slow  0.048
   set_mode loop        0.048              6.739              -0.188
   set_cmd_scene loop  -0.188              7.191              -0.188

Third start (``45bff65``): each mode's commands through its command scene.
All six scenes now matched sign-off before repair (``func`` and ``bist``
-0.188 ns setup at slow and -0.053 ns hold at fast, ``shift`` -0.040 ns
hold at fast), and design repair found no fanout violation. Legalization
failed again, on ``hold28109``, with up to 48 um of decap taken out around
each changed cell: decap fills every gap wider than three sites, a
``sg13g2_decap_8`` is 7 sites and a ``sg13g2_dlygate4sd3_1`` 9 (DR-73).

Fourth start (``c468b8b``): every decap cell out before legalization, and
``flow/decap.tcl`` fills again after it.

Stage log of the fourth start
=============================

::

   routed       bist_slow  setup   -0.188 ns  hold   -0.007 ns
   routed       func_fast  setup    3.341 ns  hold   -0.053 ns
   routed       shift_fast setup   11.459 ns  hold   -0.040 ns
   routed       slew misses 6, capacitance misses 2
   signal nets over 8 loads: 0 without their diodes, 18 only with them
   [INFO RSZ-0034] Found 66 slew violations.
   [INFO RSZ-0036] Found 14 capacitance violations.
   [INFO RSZ-0038] Inserted 41 buffers in 58 nets.
   [INFO RSZ-0051] Resized 11 instances: 11 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 123 hold buffers.
   repaired     bist_slow  setup    0.120 ns  hold    0.238 ns
   repaired     func_fast  setup    3.341 ns  hold    0.080 ns
   repaired     shift_fast setup   11.459 ns  hold    0.080 ns
   largest legalization move of a changed cell: 214.5 um (hold28109)
   cells added or resized 199, decap cells taken out 47330
   decap 305450 of 452731 empty sites (67.5%), 41366 sites left to fill
   (detailed route: 24,219 violations after the first round, 0 after the
   ninth; antenna rounds 24, 3, 1 and 0 nets)
   after eco    bist_slow  setup    0.009 ns  hold    0.242 ns
   after eco    func_fast  setup    3.360 ns  hold    0.072 ns
   after eco    shift_fast setup   11.464 ns  hold    0.073 ns
   after eco    slew misses 31, capacitance misses 1

The "after eco" lines come from the stage's own timing on a fresh
extraction of its route at sign-off's corner capacitance: setup and hold
read as met in every mode, which no earlier routed database of the chip
did, and the route and its antennas converged. Sign-off did not judge
them.

The slew read of the same extraction, in ``func`` at the slow corner
without the stage's 1.2 ns design limit, found 22 SRAM input pins over
their 0.595 ns (run 18's route had 6), worst ``A_BIST_ADDR[8]`` of both
derandomizer macros at 2.15 ns, and ``A_DOUT[0]`` of ``u_dr_sram0`` at
70 fF. Each of the worst pins hangs on a ``sg13g2_buf_1`` or ``buf_2`` that
the stage's design repair inserted (``wire28002`` drives 242 fF into both
``A_BIST_ADDR[8]`` pins). The extraction covers only the nets that were
routed; a net that repair makes or splits has none, and the timer fell
back to wire-load models without wire (EST-0027 in the log), so repair
sized those buffers for pin loads alone (DR-74). A session that estimated
every net from placement instead replaced the extraction for all nets
(worst setup +0.309 ns where the extraction gives -0.188 ns), so that is no
way out either.

The moved hold buffer ``hold28109`` feeds the scan input of
``u_out_ser.lane_data[0]`` 467 um away (84 fF behind a delay cell): repair
put it in the channel between the derandomizer macros, and legalization
took it to the nearest free site.

Changes after the run
=====================

The stage runs no design repair, and its setup repair resizes cells and
swaps pins only (``-skip_buffering -skip_gate_cloning``); its setup repair
in this run had added no buffer anyway. The repair on global routes now
also runs design repair after hold repair (DR-72).

The SRAM pins that slew and load repair never reached get a buffer of their
own, placed by rule beside the macro (DR-75): an input over 0.50 ns of
slew at the slow corner a ``sg13g2_buf_4`` that drives only the pin, an
output whose loads lie more than 150 um away a ``sg13g2_buf_8`` that takes
them all. A session of the stage on run 18's route, stopped before
routing, buffered 77 pins (26 inputs, 51 outputs), and the timer's slew
misses went from 6 to 0. Its one capacitance miss left, ``A_DOUT[9]`` of
``u_lb_sram1``, is the old extraction of a net that now runs only from the
macro to its buffer, and it is routed again. Legalization moved no buffer
more than 40.3 um. Run 21 carries these changes.
