.. ============================================================================
.. r36_stagger_predecode.rst
.. Lane time decoded a cycle ahead, trial layouts R36 to R38
.. ============================================================================

===================================================
R36 to R38 Lane Time Decoded One Cycle Ahead
===================================================

The signed-off base layout R35 still has a path at placement that is mostly
logic, from the time base's stagger registers into each lane's chip
multiplexer. This record reads it, gives the RTL change that removes it, and
lays the change out three times. The layouts were made from branch
``stagger``, which holds the change apart from release 1.0, and none is
signed off. Each is a whole flow from a checkout of the commit named, at 8
threads unless stated.

1 The Path on R35
=================

R35's placed database (3_place.odb, before the repair after the clock tree)
was read with the flow's constraints and placement parasitics. The worst
path of clk is the stagger chain into the chip register.

.. code-block:: text

    Startpoint: u_timebase.stagger_q[35]$_DFF_PP0_
    Endpoint: g_lane[2].u_lane.u_chipmux.prepared_q[7]$_DFF_PP0_
     ... 22 logic cells (a41o, o21a, xnor2, fa, a22o, ..., a21o, o21ai)
     ... and 12 repair buffers and inverters ...
              -1.015   slack (VIOLATED)

The range decode of the pilot field (``is_pilot`` on ``lt_chip``) takes
about 2.9 ns with the buffer tree that carries it to the 26 bits of the
pilot or data selection. The PN negations, the spread add and subtract and
the saturation follow in the same cycle. Wire is under 1 ns of the path, so
this is logic depth, and the floorplan cannot mend it. The path into the
mapper's Walsh sum, from the same registers, reads -0.148 ns. The repair
after the tree closes both (R35: +0.112 ns in the flow, S12: +0.365 ns).

2 Change
========

Commit ``49037e5`` registers the fields one cycle ahead. In the chip
multiplexer ``is_pilot`` and ``is_mac`` become registers that take the
field of the chip that the lane will see in the next cycle. The chip number
moves only where the phase wraps from 83 to 0, so at phase 83 each range is
compared one lower on the current chip. In the mapper ``clear``,
``accumulate``, ``symbol`` and ``negate`` become registers in the same way,
and a negated term enters the add inverted, with its 1 as the carry in. The
form proposed in run record R20, section 5, is not exact before alignment
and was not used. Each lane gains nine registers, all with reset.

The outputs keep their cycle. ``scripts/prove_decode`` (commit ``822d88d``,
outside CI) proves each unit against the previous revision by induction from
reset, with the lane time taken from a real time base and every other input
free. All 16 proofs (two units, lanes 0 to 7) passed in 7 minutes, and four
altered copies (an off-by-one range, an inverted enable, and the R20 form)
did not. The three unit testbenches and the bench's nine runs pass on the
new RTL. The whole chip, the scan bypass and the netlists are not covered by
the proof, and no sign-off has run on this RTL.

3 R36
=====

R36 is the flow on commit ``822d88d``, which also lowers the clock-slew
stage's limit from 245 to 230 ps (commit ``8d2c34d``, run record R32,
section 6). At placement the worst slack of the whole design is +0.021 ns,
and +0.232 ns after the tree, against -0.786 ns and the stagger path's
-1.015 ns on R35.

Global routing stopped with GRT-0116. It still overflowed by 11,182 tracks
after its iterations, 2.6 times R35's figure, and the router named the
cause.

.. code-block:: text

    [WARNING GRT-1285] 1646 nets must cross the edge of the area from
    (1614.6, 1276.5) to (1869.9, 1751.7) um, but at these settings the
    router counts 1370 tracks across it, so the route can't finish.

That area is the north half of the middle channel, between the macros of
lanes 2 and 4, and the north strip above it. The picture below is drawn by
``scripts/congestion_picture.tcl`` from R36's placed DEF and its congestion
report. Green tiles are short of fewer than 25 tracks and blue tiles of
more.

.. image:: r36_congestion.png
   :width: 600

The placer had put 862 cells of lane 3 into that part of the channel,
although lane 3's macro lies in the south row of column 1, and lane 0's
logic moved north as well (1,841 of its cells above y = 1,276 um, against
775 on R35). On R35 the same channel held 683 cells of lane 2, whose macro
borders it, and the channel routed. Nothing holds a lane's logic to its
column, so a change in the timing weights of placement can move whole lanes,
which is the likely reason here.

4 R37
=====

The middle channel holds no port 0 pins, since the macros on both sides face
away from it, so it needs no store logic. Commit ``8468b3f`` puts a soft
blockage over each such north-row channel, leaving it to the crossings of
the north strip's buses as the floorplan section of the specification plans.

============================  ==========  ==========  ==========
Figure                        R35         R36         R37
============================  ==========  ==========  ==========
Placed WNS, all paths         -0.786 ns   +0.021 ns   -5.833 ns
Placed stagger paths          -1.015 ns   >=+0.021    +0.312 ns
WNS after the tree            n/a         +0.232 ns   +0.206 ns
Global route overflow         4,255       11,182      17,635
Detailed route violations     0           not run     0
Final setup, hold             +0.112 ns,  not run     +0.116 ns,
                              +0.088 ns               +0.094 ns
Clock insertion delay, ss     4.142 ns    not run     4.614 ns
Clock-slew buffers            1           not run     3
============================  ==========  ==========  ==========

R37 routes with no violation. Global routing ends with no gcell edge short
of free tracks, so it does not stop, but its overflow is the largest of any
recent run, 14,518 tracks of it on met1, and the tightest spot, 139% of what
detailed routing can fill, lies in the north strip at (966, 1,670) um. At
placement lane 3's logic is now split across the spine, so its MAC sum path
from stage A to stage B reads -5.833 ns before repair. The project's clock
check fails: insertion delay 4.614 ns at ss_100C_1v60 against the 4.5 ns
limit, at a gain register of lane 3 (g_entry[34].drc_gain). The floorplan
check passes.

5 R38
=====

R38 (commit ``f29cc68``, at 4 threads) put each column's two lanes into an
inclusive region between the macro rows' outer edges, reaching halfway into
the channels beside it. The placer treats such a region as a fence for
every cell outside its group, and the group holds only cells with a name in
the lane's hierarchy, 6,134 for each column. Synthesis names about half of
a lane's cells outside it, so 521,800 um2 of cells were placed in the free
area left outside the regions, the north and south strips. The placed worst
slack was -78.5 ns and the run was stopped after the clock tree step.
Commit ``9d8bc65`` reverts it.

6 Result and Next Step
======================

The RTL change removes the logic-depth path at placement, as the stagger
paths read +0.312 ns on R37 against -1.015 ns on R35. The layouts show that
the lanes' placement, and not the stagger logic, now decides congestion and
the clock tree. A lane whose logic leaves its column makes the crossings and
the tree longer. The next step is to hold each lane's logic to its column,
with a region whose group takes every cell of the lane (found by its nets,
since names do not serve, R38) or by soft blockages between the columns in
the spine, and to lay the change out again. Both revisions would then need their whole sign-off.
Release 1.0 keeps R35 and E09, without this change.

Not run on R36 and R37: the ECO, the views, the project's other checks and
the sign-off command.
