.. ============================================================================
.. r36_stagger_predecode.rst
.. Lane time decoded a cycle ahead, layouts R36 to R49
.. ============================================================================

=============================================
R36 to R49 Lane Time Decoded One Cycle Ahead
=============================================

The signed-off base layout R35 still has a path at placement that is mostly
logic, from the time base's stagger registers into each lane's chip
multiplexer. This record reads it, gives the RTL change that removes it, and
lays the change out until its layout meets the flow's targets (R49). The
layouts were made from branch ``stagger``, which holds the change apart from
release 1.0, or from trial branches off it. Each is a whole flow from a
checkout of the commit named, at 8 threads unless stated; R49 restarts R48
from its clock-slew stage.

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

6 R39 to R41: Lanes Held to Their Columns
=========================================

R39 (commit ``bb68ffd``) gave each column's two lanes an inclusive region
between the macro rows' outer edges, as R38 did, but found the lanes' cells
by their nets. The named cells and the SRAMs seed a label (a lane, or the
top level), and every other cell takes the label that most of its
neighbours on nets of up to 40 pins carry. The labels came out even, 21,052
to 21,207 cells and 296,088 to 297,072 um2 for each column, with 3,159 cells
at the top level, and the placer kept each lane to its column. The regions
were removed before repair. Two trials on branches of their own, at 7
threads, changed only the regions: R40 (``3facd36``) used them for the first
global placement pass alone, and R41 (``8e5b6bd``) let them reach into the
north strip but for a band of 50 um along the core edge.

=====================  ==========  ==========  ==========  ==========
Figure                 R36         R39         R40         R41
=====================  ==========  ==========  ==========  ==========
Placed HPWL            n/a         8.64 mm     n/a         n/a
WNS after the tree     +0.232 ns   +0.319 ns   +0.161 ns   +0.142 ns
Global route demand    n/a         46.18%      46.69%      48.17%
Global route overflow  11,182      89,049      47,609      23,800
Global route           stopped     stopped     stopped     stopped
=====================  ==========  ==========  ==========  ==========

Held to its column, a lane's logic needs 14 to 19% more tracks than R35
(40.35%), and each shape stopped global routing (GRT-0116). R39 overflowed
over the whole spine (7,058 nets across its edge against 5,258 tracks), and
R41 in the channels where the SRAMs' port 0 pins face each other, between
columns 2 and 3. Commit ``71502b8`` reverts the regions.

7 R42 to R45: Placement Settings
================================

R42 (``182f5dc``, 8 threads) made both global placement passes routability
driven, and R43 (``2098fc9``, 7 threads) did so without the soft blockage of
R37. The placer's congestion estimate changed its target density in the
second pass, but R42 reproduced R37 exactly (overflow 17,635, setup
+0.116 ns, hold +0.094 ns, clock insertion 4.614 ns), and R43 stopped where
R36 did (overflow 11,831, the same GRT-1285 box). On R42, 94% of lane 3's
MAC combiner lay in the north strip, and the latest clock pin of the
project's check is behind one of the three buffers that the clock-slew stage
added there: lane 3's gain entry 34, whose gate drives eight registers over
about 60 by 50 um of the crowded strip (0.253 ns at ss_100C_1v60), took a
clkbuf_8 that adds 0.282 ns.

R44 (``8d9001e``, 8 threads) lowered the placement density from 0.60 to
0.50, and R45 (``e58832f``, 7 threads) did so without the soft blockage.
Spread wider, the lanes needed more tracks (46.17% and 43.99%), and both
stopped global routing, with the shortfall now at the north strip's west end
(overflow 13,738 and 17,848).

8 R46 and R47: the Strips Hold Only Their Units
===============================================

The specification's floorplan section lists the units of each strip: the
ingress, the RPC port, APB and the reset synchronizers in the north, the
output stage and the pass-through stages in the south. Every layout of the
stagger change had let lane logic into the north strip, up to 53% of lane 3
on R42, and the north strip's congestion followed it. R46 (``cc86d01``)
gave the north units the group of an inclusive region over the north strip
during global placement, with the cells given to units by their nets as in
R39, so that no other cell enters the strip; the lanes stay free across the
columns. 1,571 cells of 26,158 um2 form the group. The north strip then
routed with no shortfall, and global routing stopped only at the east end
gap of the south row (1,382 nets across against 1,166 tracks), below which
lanes 2 and 5 had put 13% of their cells into the south strip's free band.
R47 (``0f8d41f``) holds the south units (548 cells, 15,107 um2) to a
region over the south strip in the same way.

=========================  ==========  ==========  ==========
Figure                     R35         R46         R47
=========================  ==========  ==========  ==========
Placed stagger paths       -1.015 ns   n/a         +0.638 ns
Placed WNS, clk            -1.015 ns   n/a         -0.733 ns
WNS after the tree         n/a         +0.261 ns   +0.318 ns
Global route demand        40.35%      44.05%      39.55%
Global route overflow      4,255       7,228       4,420
Global route               passed      stopped     passed
=========================  ==========  ==========  ==========

R47's worst placed path of clk now runs from APB's pilot level register in
the north strip to lane 5's chip register, a configuration path that the
repair after the tree closes, and the stagger paths keep 0.638 ns.

R47 routed with no violation, but its final setup is -0.510 ns (TNS
-1.743 ns, five endpoints) with hold at +0.051 ns. All five failing paths
start at one clock-gate group of lane 7's mapper (``g_bits_group[1]``),
which the placer had put into the 16 um end gap east of column 3's south
macro, at x = 3,472 um. Through the gap's crowded tracks the gate's output
takes 0.881 ns and two repair buffers on the data path 0.796 and 1.075 ns.
The macro's edge there carries only port 1's tied pins, so nothing of the
lane needs the gap. R48 (commit ``7d9d639``) keeps the four end gaps free
with soft blockages.

R48 routed with no violation. Its global route overflow, 2,309, is the
lowest since the outline was frozen (R35: 4,255), and its final setup and
hold are +0.081 ns and +0.091 ns. The project's clock check failed by
15 ps: insertion delay 4.515 ns at ss_100C_1v60 against the 4.5 ns limit,
at lane 2's gain entry 11, behind one of the eleven buffers that the
clock-slew stage had put after clock gates (0.326 ns). The stage's single
limit of 230 ps was set for the clkbuf_16 leaf nets, whose typical-corner
slew in sign-off is 0.62 of the slow one (run record R32, section 6). On
gate nets it is 0.58, so 245 ps keeps them at the same 143 ps or so. R49
(commit ``dc36626``) restarts R48 from the clock-slew stage with 245 ps on
nets that a gate drives and 230 ps on the others.

=========================  ==========  ==========  ==========
Figure                     R35         R48         R49
=========================  ==========  ==========  ==========
Global route overflow      4,255       2,309       2,309
Detailed route violations  0           0           0
Clock-slew buffers         1           11          5
Final setup                +0.112 ns   +0.081 ns   +0.082 ns
Final hold                 +0.088 ns   +0.091 ns   +0.091 ns
Insertion delay, ss        4.142 ns    4.515 ns    4.395 ns
Clock skew, ss             0.390 ns    0.574 ns    0.454 ns
Insertion delay, ff        1.499 ns    1.622 ns    1.597 ns
Clock check                PASS        FAIL        PASS
=========================  ==========  ==========  ==========

The picture below is drawn by ``scripts/congestion_picture.tcl`` from R48's
placed DEF and its global route's congestion report, as R36's in section 3:
green tiles are short of fewer than 25 tracks and blue tiles of more. The
strips, the channels and the end gaps are clear, and the short tiles lie in
the spine.

.. image:: r48_congestion.png
   :width: 600

R49's latest register clock pin is lane 3's reset stage, and its earliest
lane 1's chip register; the floorplan check passes on R48's placement,
which R49 shares.

At that placement, read as in section 1, the stagger paths keep +0.471 ns.
The worst path of clk is now inside lane 6's mapper, from its ``symbol``
register through the Walsh sum to ``sum_q[6]``, 28 cells at -1.307 ns. The
same path reads -0.207 to +0.202 ns in lanes 0 to 4 and -0.675 and
-0.665 ns in lanes 5 and 7 (R35: -0.148 to +0.239 ns in all lanes), so the
spread of the eastern lanes' mappers at this placement, not the logic, sets
it. The repair after the tree closes it, as it closed the stagger paths on
R35.

=====================================  ==========  ==========
Path at placement                      R35         R49
=====================================  ==========  ==========
Stagger registers to a lane            -1.015 ns   +0.471 ns
Mapper sum, worst lane                 -0.148 ns   -1.307 ns
Mapper sum, lanes 0 to 4               -0.080 ns   -0.207 ns
Worst of clk                           -1.015 ns   -1.307 ns
=====================================  ==========  ==========

On R49 the project's own checks pass: scan shift, clocks at both corners
and modes, four-state, equivalence, the revision B window and mcon. The
revision B ECO on it, E10, changed 1,381 instances (1.22%, 0.48% without
the removed repeaters), ends at setup +0.100 ns and hold +0.086 ns after
extraction, and passes its share, equivalence and scan checks.

9 Sign-off of R49
=================

S14 is the whole sign-off of R49, run at 10 jobs from a checkout of commit
``532a537`` (the flow and RTL of ``dc36626``) on a copy of R49's build
folder. It ran beside revision B's sign-off, whose first try was stopped for
memory after 55 minutes, and took 2 h 7 min. Its lines, without the notes
but for the mutants':

.. code-block:: text

    signoff 1.6d: flm (block, sky130hd)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        13 of 13 items passed, 721 s
    PASS  electrical   19 of 19 items passed, 1251 s
    PASS  slack        45 of 45 items passed, 1268 s
    PASS  clocks       16 of 16 items passed, 2869 s
    PASS  lvs          10 of 10 items passed, 4781 s
    PASS  gatesim      18 of 18 items passed, 4920 s
    PASS  rtl          7 of 7 items passed, 5517 s
    PASS  drc          3 of 3 items passed, 6783 s
    PASS  mutants      2 of 2 items passed, 7590 s
      note: survivor 7 (all): rtl/flm_clkgate.v:13: ... clk inverted at
            pin CLK of g_lane[5].u_lane.u_mac.g_entry[5].u_drc_gate.u_cell
      note: survivor 95 (control): rtl/flm_chipmux.v:147: ...pn_index[3]
            inverted in 'seeking <= 1'b0;'
      note: survivor 110 (control): rtl/flm_mac.v:57:
            g_lane[4].u_lane.u_mac.word_taken is never reset
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS flm: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

The other 17 checks (size, structure, antenna, equiv, crossings, grid,
coverage, parasitics, corners, placement, macros, exceptions, constrained,
sdc, power, ir, routing) passed as well. Its figures against S12's on R35:

===============================  ==============  ==============
Figure                           S12 (R35)       S14 (R49)
===============================  ==============  ==============
Setup slack, worst mode          +0.365 ns       +0.023 ns
Hold slack                       +0.083 ns       +0.094 ns
Port register skew               0.127 ns        0.169 ns
Clock-pin slew, tt               149.92 ps       144.08 ps
Mean clk arrival, ss             3.649 ns        3.865 ns
Power, sustained workload        185.8 mW        188.3 mW
IR drop                          0.93 mV         0.93 mV
Mutants, all and control         28/30, 19/20    29/30, 18/20
Coverage, lines and branches     99.4%, 97.8%    99.4%, 97.9%
Synthesized cells                87,430          87,632
===============================  ==============  ==============

The worst setup path in the shift mode is the assertion of rst_n through
the reset stages' bypass into the output stage, +0.023 ns against its
9.688 ns bound, and in the functional mode the RPC bus from its port
register in the north strip to lane 6's MAC, +0.028 ns. Both run from a pin
or a unit in one strip across the die; how their delay splits into cells
and wire was not read. The three mutant
survivors are the kinds that the README argues (the gate clock of a gain
entry, the PN index where a seek is abandoned, the reset of word_taken).

S15 is the whole sign-off of E10, revision B, the second try, run at 6 jobs
from the same checkout beside the last 50 minutes of S14 and then beside the
CI run on a clean clone; it took 3 h 6 min. It ended with
``SIGNOFF PASS flm_revb: 30 passed; not applicable: rebuilt, levels,
faults, record``, frozen, DRC, LVS, slack, clocks, gatesim, rtl and mutants
among the passed checks, with setup +0.046 ns (the assertion of rst_n into
the output stage, in the shift mode) and hold +0.094 ns, power
186.4 mW, and the same three mutant survivors as S14 (29 of 30 and 18 of
20).

10 Result and Next Step
=======================

The strips' regions and the free end gaps, which the specification's
floorplan section had planned, let the stagger change lay out: R49 meets the
flow's timing, routing and clock targets, and the stagger paths read
+0.471 ns at placement, where R35 had -1.015 ns. The placed worst path has
moved to the eastern lanes' mapper sums, a matter of their placement.
S14 and S15 signed both revisions off, and they form release 1.1. The
setup margins left, +0.023 ns and +0.028 ns on wires that cross the die
from a strip, are the next thing to widen.
