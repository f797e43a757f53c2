.. =============================================================================
.. 43_gds_antenna_check.rst : run 43, GDS antenna check on release 1.5
.. =============================================================================

Run 43: GDS antenna check on release 1.5
========================================

Run 43 rebuilt commit ``aece993`` (release 1.5's flow and RTL, as run 42)
to the filled GDS with an empty build folder, by ``make finish`` at 8
threads, and ran the new GDS antenna check (``tests/antenna_gds/check.sh``)
on it at 7 threads, in 1,207 s. The flow printed the same post-route stage
lines as run 42 (583 cells changed and 1,154 nets routed in round 1), and
sign-off's ``antenna`` check, which reads the routed database, passed run
42's copy of this layout.

The check found six gates over the limit of 200 (59 items of the deck,
one for each transistor gate and layer):

::

    FAIL  antenna_gate     place23767 (sg13g2_buf_4; A=net27209): Ant.b: 234.9 on Metal3 against 200, worst 234.9 on 5 layers
    FAIL  antenna_gate     inside u_core.u_dr_sram0.u_macro (RM_IHPSG13_1P_512x32_c2_bm_bist): Ant.b: 203.1 on Metal4 against 200, worst 203.1 on 4 layers
    FAIL  antenna_gate     _62034_ (sg13g2_and3_1; A=_29132_ B=net22558 C=_29121_): Ant.b: 201.3 on Metal3 against 200, worst 201.3 on 5 layers
    FAIL  antenna_gate     _62050_ (sg13g2_nor4_1; A=net22558 B=_29146_ C=_29147_ D=_29148_): Ant.b: 200.3 on Metal3 against 200, worst 200.3 on 5 layers
    FAIL  antenna_gate     _40315_ (sg13g2_a21o_2; A2=net24141 A1=net19127 B1=net24358): Ant.b: 200.1 on Metal4 against 200, worst 200.1 on 4 layers
    FAIL  antenna_gate     _34790_ (sg13g2_o21ai_1; B1=net21944 A1=net19657 A2=net19656): Ant.b: 200.0 on Metal4 against 200, worst 200.0 on 4 layers
    FAIL  antenna_gds      6 gates over the antenna limits (59 items of the deck)

Cause
-----

The first two are gates on nets into the SRAMs. ``net27209`` joins
``place23767/A`` to ``u_dr_sram0`` pin ``A_BIST_ADDR[2]``, and its driver
is joined to that part of the net only above Metal3. ``check_antennas``
reads the gate at 136.3 on Metal3, while the deck, which also counts the
macro's own wire and gates on the pin, reads 234.9. The second finding is
a gate of the macro's own layout, on an input net whose driver joins above
Metal4. ``check_antennas`` cannot see either, since it reads the macro as
its abstract.

The other four are plain standard-cell nets that ``check_antennas`` puts
just under the limit, at 199.28 to 199.87 (``_62034_/B`` at 199.87 and
``_62050_/A`` at 199.72 on Metal3, ``_40315_/B1`` at 199.50 and
``_34790_/A1`` at 199.28 on Metal4). The deck counts each cell's own pin
metal in full and reads them 0.3% to 0.7% higher.

The deck was checked on the macro alone too. With 100 um2 of Metal2 added
to ``A_DOUT[0]`` and a gate below it, it found no fault, and without the
macro the same wire read 437.7. The SRAM joins its output driver on Metal2,
as its abstract states, so the gates that it drives are in
``check_antennas``'s view.

Fix
---

The flow now puts an antenna diode at every SRAM input and beside every
gate that an SRAM drives (``flow/macro_diodes.tcl``, specification section
9.5). Run 44 is the first build with it.
