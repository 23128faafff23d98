.. ============================================================================
.. r32_reset_stages.rst
.. Pipelined core reset, its placement and the sign-off of both revisions
.. ============================================================================

===============================================
R32 and R33 Pipelined Core Reset and Sign-off
===============================================

S08 signed off R30 with 0.053 ns of recovery slack on the core reset, under
the 0.3 ns below which the reset distribution is to be redesigned (run
record R17, section 5). The runs below replace the die crossing by a reset
stage beside each unit. Each layout is a whole flow from synthesis at 8
threads, from a checkout of the commit named. The slack is the flow's own
timer on extracted wires, the asynchronous paths are read from the same
database with the flow's constraints, and the clock figures come from the
project's clock check at ss_100C_1v60 with the 5% late derate.

1 Cause
=======

On R30 the core reset synchronizer (u_clk_reset_sync) drives the reset pins
of every unit on clk through its scan_mode mux: 6,518 pins over the whole
die (741 in each lane). Nothing sets where that tree goes, so the repair builds it for
slew and fanout, and its deepest branch runs from the north strip to lane
0's chip registers in the south-west through 35 buffers, 8.5 ns of the
9.688 ns period. The recovery slack is what that tree happens to leave:
1.098 ns on R17, whose tree was built stronger for the scan_mode paths,
and 0.049 ns in the flow and 0.053 ns in S08 on R30.

2 Change
========

Commit ``72d9b97`` adds one reset stage (flm_reset_stage) for each unit on
the core reset: the time base, the ingress, the RPC port, the core side of
the APB slave, the output stage and each of the eight lanes, thirteen in
all. A stage is one register, cleared at once by the synchronized reset and
set on the next clk edge, with the same scan bypass as the synchronizer.
The synchronizer now drives only the thirteen stages, and each stage only
its own unit, so every unit still leaves reset in the same cycle, one clk
cycle later than before (the third edge after rst_n rises). Assertion is
unchanged, so the minimum reset length stays 200 ns; the specification's
resets section says so (Invermere-FLM Specification, section 2.2). Synthesis
keeps the thirteen registers apart, and its cell count went from 87,672 to
87,438. The bench's nine runs pass on the new RTL, resets among them, with
both resets pulsed at 200 ns (``signoff run --only bench``, 799 s).

3 Stages Left to the Placer (R32)
=================================

R32 is the flow on commit ``72d9b97``. The placer weighs a net of hundreds
of pins as almost nothing, so it pulled all thirteen stages to within 50 um
of the synchronizer, at about (1,845, 1,420) um. Each lane's reset tree
then started there and still crossed the die: lane 6's deepest branch ran
through 40 buffers, 8.3 ns. The recovery slack rose to +0.606 ns, by
chance of where the clock reached the stages, not by design.

4 Stages at the Median of Their Pins (R33)
==========================================

Commit ``6dac1ef`` moves each stage and its bypass mux, after the first
global placement, to the median of its unit's reset pins, and holds them
there (LOCKED) through the scan stitch and the timing-driven placement, then
frees them for repair and legalization. The log names each move; lane 0's
stage went to (600.6, 1,096.3) um and lane 7's to (3,045.7, 927.9) um. The
recovery paths from the synchronizer now end at the thirteen stages, and the
worst of them (to the output stage's register in the south strip) keeps
2.205 ns. The worst asynchronous path in the flow is now the assertion from
the rst_n pin, timed at 9.688 ns by the SDC: in shift mode the pin drives
each stage's bypass mux, and the output stage's sinks span the die's width.

=====================================  ============  ============  ============
Figure                                 R30           R32           R33
=====================================  ============  ============  ============
Commit                                 ``ea033c7``   ``72d9b97``   ``6dac1ef``
Synthesized cells                      87,672        87,438        87,438
Setup slack                            +0.039 ns     +0.123 ns     +0.112 ns
Hold slack                             +0.081 ns     +0.075 ns     +0.088 ns
Recovery slack from a register         +0.049 ns     +0.606 ns     +2.205 ns
Assertion slack from rst_n (9.688 ns)  +1.332 ns     +0.900 ns     +0.454 ns
Global route overflow                  4,798         2,915         4,255
Detailed route violations              0             0             0
clk insertion delay, ss                4.212 ns      4.410 ns      4.142 ns
clk spread, ss                         0.387 ns      0.527 ns      0.390 ns
clk insertion delay, ff                1.520 ns      1.571 ns      1.499 ns
clk spread, ff                         0.144 ns      0.167 ns      0.151 ns
=====================================  ============  ============  ============

On R32 the worst recovery path started at lane 6's stage, beside the
synchronizer, and ended in that lane's store (+0.606 ns).

5 Clock-pin Slew at the Typical Corner (R34, R35)
==================================================

Sign-off holds every register clock pin to 150 ps at tt_025C_1v80, and S08
passed R30 with 147.86 ps. Before R33's sign-off reached its clocks check,
its clock pins were read at the typical corner with the flow's extracted
wires, once with the max and once with the min rules: lane 0's RPC group 11
read 172 and 151 ps, against 159 and 137 ps at S08's worst pin on R30, which
sign-off put at 147.86 ps. The group's gate drives its eight registers along
one row, 98 um wide, on a 155 um net. R33 would very likely have failed.

R34 tried to keep the groups compact at the clock tree step instead: each
group closed up round its gate in a block of three rows, and a gate whose
group still spanned a box over 85 um got a buffer from the tree builder
(24 gates). Legalisation spread the blocks again (57 groups over 80 um
against 62), and the router took one group's net round a crowded spot:
lane 7's entry 25 gate drove a 283 um net for a 65 um box, about 212 ps at
the typical corner. Setup fell to +0.030 ns and the overflow rose to 6,907.
Both changes were reverted (commits ``1e0ad44`` and ``e7d153f``).

A slow clock net is known only once routed, so commit ``5c20822`` adds a
stage after routing (flow/clock_slew.tcl). It extracts the routed layout,
reads every register clock pin at ss_100C_1v60, and gives each clock net
with a pin over 245 ps a clkbuf_8 at the middle of its registers, routed
incrementally. Across R30's pins sign-off's typical figure was 0.58 of the
slow one (147.86 ps for 254.76 ps), so 245 ps is about 142 ps there. The
SRAMs' clock pins are left out, as sign-off leaves them out of this limit.
The stage fails if a net is still over after the buffers. R35 is R33 with
this stage.

On R35 (commit ``5c20822``; the flow is R33's to the end of routing, which
it repeats exactly) the stage read one net over the limit, lane 0's RPC
group 11 at 278 ps, and buffered it. Read again as above, the worst register
clock pin at the typical corner now lies between 133 and 160 ps on the min
and max rules, at a leaf buffer of the north tap of column 1, and about
146 ps by the weights that fit S08; lane 0's group is no longer among the
slowest. Revision B's ECO on R35 is E09.

=====================================  ============  ============
Figure                                 R35           E09
=====================================  ============  ============
Commit                                 ``5c20822``   ``5c20822``
Setup slack                            +0.112 ns     +0.104 ns
Hold slack                             +0.088 ns     +0.088 ns
Global route overflow                  4,255         not read
Detailed route violations              0             0
Clock buffers added by the stage       1             none (frozen)
clk insertion delay, ss                4.142 ns      as R35
clk spread, ss                         0.390 ns      as R35
clk insertion delay, ff                1.499 ns      as R35
clk spread, ff                         0.151 ns      as R35
ECO instances changed                  n/a           1,107 (0.98%)
samp_out pins                          east edge     x = 2,340.71 to
                                                     2,836.59 um
=====================================  ============  ============

The project's own checks pass on both: scan shift through the eight chains
(both revisions), the clock check at both corners and modes, the four-state
reset simulation, equivalence of each final netlist with the RTL, the
revision B window, the mcon cuts and the ECO share. The views of both
revisions build and pass their LEF and port checks (``make views
views-revb``).

6 S12, the Whole Sign-off of R35
================================

S12 ran ``signoff run signoff/flm.toml --record`` at 8 jobs from the
project's folder on a copy of R35's files. It took 126 minutes, 37 of them
beside revision B's first sign-off try, and ended as follows.

::

    PASS  ir           2 of 2 items passed, 3298 s
    PASS  clocks       16 of 16 items passed, 4667 s
    PASS  gatesim      18 of 18 items passed, 5078 s
    PASS  lvs          10 of 10 items passed, 5176 s
    PASS  rtl          6 of 6 items passed, 5408 s
    PASS  drc          3 of 3 items passed, 6346 s
    PASS  mutants      2 of 2 items passed, 7508 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS flm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

S12 also passed lock, design, size, structure, bench, equiv, grid, crossings,
coverage, antenna, placement, macros, electrical, parasitics, slack, corners,
power, exceptions, constrained and sdc. Its figures are these, beside S08's
on R30.

==================================  ==============  ==============
Figure                              S08 (R30)       S12 (R35)
==================================  ==============  ==============
Worst setup slack, func, ss         +0.071 ns       +0.365 ns
Worst recovery slack, func, ss      +0.053 ns       +2.270 ns
Worst recovery slack, shift, ss     not read        +0.365 ns
Worst hold or removal slack         +0.082 ns       +0.083 ns
Port register skew, clk, ss         0.151 ns        0.127 ns
Clock-pin slew, tt (limit 150 ps)   147.86 ps       149.92 ps
Mean clk arrival, ss / tt / ff      3.717 / 2.071   3.649 / 2.029
                                    / 1.383 ns      / 1.355 ns
Power, workload, tt                 184.4 mW        185.8 mW
IR drop, worst rail                 0.93 mV         0.93 mV
Mutants, all and control            29 of 30,       28 of 30,
                                    19 of 20        19 of 20
Coverage, lines and branches        99.4%, 98.0%    99.4%, 97.8%
==================================  ==============  ==============

The worst recovery path in the functional mode now runs from the
synchronizer to the output stage's reset stage, and no recovery path crosses
the die within a cycle. In shift mode the stages are bypassed, and the worst
path is the assertion from the rst_n pin to the output registers, timed at
9.688 ns (+0.365 ns). The worst hold figure is a removal check of the APB
slave's read data at ff_n40C_1v95, from the pclk reset synchronizer.

The clock-pin slew passes by 0.08 ps, at a register on the leaf buffer of
column 1's north tap that the clock-slew stage had read at about 240 ps at
ss_100C_1v60, under its limit of 245 ps. On that clkbuf_16 leaf net the
typical figure is 0.62 of the slow one, not the 0.58 of the gate nets from
which the limit was set, so the limit leaves no margin on such nets. A limit
of about 230 ps would have buffered it; it is not changed here, since S12
signed off this layout.

The mutants check caught 28 of 30 over all modules. Besides the clock gate
survivor of S08, a new one survives in the reset stage: the bypass
condition inverted in lane 3's stage (the report names the condition's net
by lane 0's instance), so that in the functional mode lane 3 takes the
synchronizer's output and leaves reset one cycle before the other units.
The bench saw no difference. Record F04 shows that a gain read issued at
once after reset then ends one clk cycle early, and gives the bench check
that now catches it.

7 S13, the Whole Sign-off of E09
================================

S13 runs ``signoff run signoff/flm_revb.toml -D build=... --record`` on a
copy of R35's and E09's files. A first try beside S12, at 4 jobs, was
stopped for memory after 52 minutes, with 11 checks passed; a second, at 2
jobs, was stopped by hand after 26 minutes, since its mutants check would
have taken about two hours. A third, at 6 jobs, had passed 28 checks and
failed none when the working session that ran it ended during its mutants
check. The fourth ran alone at 10 jobs, from commit ``28cdc90``, on the same
copy, and ended with SIGNOFF PASS in 2 hours 18 minutes. These are its last
lines.

::

    PASS  slack        45 of 45 items passed, 1073 s
    PASS  clocks       16 of 16 items passed, 2799 s
    PASS  rtl          6 of 6 items passed, 3828 s
    PASS  lvs          10 of 10 items passed, 3864 s
    PASS  gatesim      18 of 18 items passed, 4104 s
    PASS  power        4 of 4 items passed, 4722 s
    PASS  routing      6 of 6 items passed, 4761 s
    PASS  ir           2 of 2 items passed, 4871 s
    PASS  mutants      2 of 2 items passed, 6535 s
    PASS  drc          3 of 3 items passed, 8292 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS flm_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are below.

================================  ===========================================
Figure                            S13 (E09, revision B)
================================  ===========================================
Setup, func, ss_100C_1v60         +0.241 ns, samp_in[57] into the first
                                  pass-through stage at its 4.85 ns budget
Setup, shift, ss_100C_1v60        +0.367 ns
Hold, func, ff_n40C_1v95          +0.083 ns
Port register skew                0.127 ns
Clock-pin slew, tt_025C_1v80      149.92 ps
Mean clk arrival, ss / tt / ff    3.649 / 2.029 / 1.354 ns
Power, sustained workload, tt     184.4 mW
IR drop                           0.93 mV (0.052%)
Mutants, all and control          28 of 30, 19 of 20
Coverage, lines and branches      99.4%, 97.8%
================================  ===========================================

The mutants check left the same three survivors as S12, the reset stage's
among them. Record F04 gives the bench check that now catches that one.
