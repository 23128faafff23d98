.. ============================================================================
.. r04_lane_order.rst
.. Lanes by column, skew bound, and a rejected gate size
.. ============================================================================

=============================================
R04 Lanes by Column and the Clock Gate Size
=============================================

Three layouts followed R02 and R03, each from synthesis to GDS on 8 threads in
about 5 minutes. All three put lane 2c in the north row and lane 2c+1 in the
south row of column c, so that the chip pins below the columns run in lane
order, and bound the tree's skew at 0.45 ns (R03).

1 Result
========

The clock figures come from the project's clock check on the routed layout
at ss_100C_1v60 with the SDC's 5% late derate.

=====  =================  ==========  ==========  =========  =========  ==========
Run    Clock gate cell    Setup WNS   Hold WNS    Insertion  Spread     Kept
=====  =================  ==========  ==========  =========  =========  ==========
R02    sdlclkp_2          +0.115 ns   +0.109 ns   4.585 ns   0.755 ns   no
R04a   sdlclkp_2          +0.134 ns   +0.088 ns   4.810 ns   0.551 ns   yes
R04b   sdlclkp_4          -0.765 ns   +0.075 ns   4.511 ns   0.632 ns   no
R04c   sdlclkp_2          +0.134 ns   +0.088 ns   4.810 ns   0.551 ns   yes
=====  =================  ==========  ==========  =========  =========  ==========

R04a met timing and the 0.6 ns spread, and missed the 4.5 ns insertion limit
by 0.31 ns. The tree has ten buffer levels of about 0.4 ns each from the north
pin, and the skew bound delays the ungated branches to meet the registers
behind the clock gates.

R04b tried the strong clock gate cell, so that a gain entry's gate drives its
16 flip-flops without a buffer. Insertion fell by 0.3 ns, but the spread rose
and the routed recovery path from the core reset synchronizer to the lane
PN registers missed by 0.765 ns. That path crosses the die through about 14
buffers. The change was reverted (commit ``ff28ddf``), and R04c rebuilt R04a
exactly, which shows that the flow repeats at a fixed thread count.

2 Routing
=========

R04a's detailed route ended with no violation. Global routing reported
overflow of its reduced capacity near the channel mouths, with raw tracks
free. Crossings used 9% to 47% of each channel's usable tracks, and up to 95%
with the logic placed inside the channel counted.

3 Open
======

The insertion miss stands in signoff/pending. Two fixes remain untried: a
shallower tree with a wider fanout per level from the north pin, and local
reset synchronizers in each lane, which would shorten the recovery path that
limited R04b.
