==========================================
Run 00: floorplan on a scratch top
==========================================

The pad ring, macro placement, power grid and spare blockages were first
built against a scratch top with the chip's ports, pads and six macros and a
few hundred flops, before the chip's RTL existed. The run reached the
floorplan. Its placement was stopped, because 36,000 um2 of cells in a
2.2 mm2 core (2.3% utilization) gave the placer nothing to converge on.

Three flow faults showed up and were mended in the scripts:

1. Synthesis removed every input pad whose lane the scratch logic left
   unread, and the pad ring then stopped::

     Error: floorplan.tcl, 117 no pad on port fe_data[36]

   The chip top keeps its supply pads with ``(* keep *)`` and reads every
   lane, so nothing was changed in the flow.

2. Generated pad names hold escaped brackets, which ``place_pads``,
   ``place_bondpad`` and ``place_io_terminals`` misread::

     [ERROR PAD-0102] Unable to find instance: g_core_supply[0].u_vdd

   The edge lists are now built as proper Tcl lists, and bond pads and pad
   terminals are given database objects.

3. The core was snapped to the site grid and lost its square shape::

     [WARNING IFP-0028] Core area lower left (337.500, 337.500) snapped to (337.920, 340.200).

   The core side is now a multiple of 30.24 um (whole sites and whole rows),
   starting from the snapped corner.

The table below gives the floorplan of this run.

=====================  ================
Item                   Value
=====================  ================
Core                   1,481.8 um
Die                    2,160 um
Macros placed          6 of 6, fixed
Spare groups           49, 12 moved
Supply grid            ring, TopMetal1/2 mesh, Metal5 over the macros
=====================  ================

Nothing was timed. Pad order and power grid were checked only by the
flow's own messages.
