=====================================
Run 08: full global route of run 07
=====================================

Run 08 is a global route of the placed database of run 07, outside the
flow, with the flow's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15
on Metal4 and Metal5), signal layers Metal2 to Metal5, and the router's full
set of 50 extra iterations on 4 threads. It took about 30 minutes and did
not converge::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          233966         96906           41.42%             1 /  2 / 606
  Metal3          406138        167641           41.28%             2 /  0 / 3095
  Metal4          576763        134875           23.38%             1 /  3 / 1451
  Metal5          693494        142010           20.48%             4 /  0 / 367
  Total          1910361        541432           28.34%             8 /  5 / 5519
  [WARNING GRT-0115] Global routing finished with congestion.

The average usage is low (28%), so the chip is not short of tracks overall.
The 5,396 congested gcells gather in three places (die coordinates):

- around x 1,300, y 1,100 um, the north-east corner of the band between the
  north latency-buffer row and the derandomizer, as in the estimate of run 07;
- around x 100 to 200, y 1,600 to 1,700 um, between the west pads and the
  core ring, where the west lanes enter;
- around x 500, y 1,400 um, at the west end of the north latency-buffer row
  and the 40 um west channel that carries the south lanes up to the front
  end.

This run changed nothing in the flow. It shows that detailed routing must
not start from this placement. The pad-side congestion points at the pin
access of the west pads and at the lane wiring through the west channel,
and the band corner at the density beside the macro pin edges. These are
the first items for the routing stage, together with a full global route
in the flow in place of the ten-round estimate.
