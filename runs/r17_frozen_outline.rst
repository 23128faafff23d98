.. ============================================================================
.. r17_frozen_outline.rst
.. Frozen outline, port buffers and the scan_mode paths, both revisions
.. ============================================================================

=====================================================
R17 to R30 Frozen Outline, Port Buffers and Sign-off
=====================================================

S04 failed the die area goal because the floorplan sized the die from the
synthesized cell area, and the gate split had added about 1,000 cells
(run record S03). The runs below set the frozen outline and mend what the
next sign-off runs found. Each layout is a whole flow from synthesis at
8 threads, from a checkout of the commit named. The slack is the flow's own
timer on extracted wires, and the clock figures come from the project's
clock check at ss_100C_1v60 with the 5% late derate.

1 Frozen Outline (R17)
======================

Commit ``c3a6f21`` sets the core to 640 rows by 7,569 sites, a die of
3,492.78 x 1,751.68 um, and stops the floorplan when a netlist fills it over
57% at the start. The netlist of commit ``bdc2e6a`` fills it to 55.4%.

=========================  ==============  ==============
Figure                     R16             R17
=========================  ==============  ==============
Commit                     ``bdc2e6a``     ``c3a6f21``
Die                        3,503.36 x      3,492.78 x
                           1,757.12 um     1,751.68 um
Setup slack                +0.119 ns       +0.030 ns
Hold slack                 +0.084 ns       +0.091 ns
Global route overflow      1,192           4,972
Detailed route violations  0               0
clk insertion delay, ss    4.315 ns        4.181 ns
clk spread, ss             0.458 ns        0.383 ns
clk insertion delay, ff    1.581 ns        1.534 ns
clk spread, ff             0.194 ns        0.169 ns
=========================  ==============  ==============

The overflow grew fourfold for 0.6% less core area; 3,710 of R17's 4,972
tracks are on met1. Detailed routing still ends with no violation. The
revision B ECO on R17 (E04) changed 839 instances (0.76%) and placed the
samp_out pins at x = 2,340.71 to 2,836.59 um, inside the window of
2,338.52 to 2,838.52 um, which R16's wider die had missed by 4.97 um.

S06 (base, R17, with ``--record``) and S07 (revision B, E04) ran side by
side at 6 jobs each. S07 was stopped after 28 minutes, and S06 after
108 minutes, once R17 had been replaced. Their misses were these:

::

    S06
    FAIL  electrical   18 of 19 items passed, 1387 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

    S07
    FAIL  electrical   18 of 19 items passed, 1661 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    FAIL  slack        44 of 45 items passed, 1669 s
            fail setup/func/ss_100C_1v60: -0.2389 ns (at least 0), samp_in[5] to
            u_samp_stage_0.q[5]$_DFF_P_/D; 2 of 55224 endpoints miss, by 0.2552 ns in all

Before it was stopped, S06 passed lock, design, size, structure, crossings,
antenna, bench, equiv, grid, placement, parasitics, slack, corners,
exceptions, clocks, constrained, sdc, power, lvs, coverage, ir, rtl and
macros. Its drc, routing, gatesim, mutants and goals checks had not ended,
and it wrote no record.

2 Port Buffer of rst_n (R18, R19, R29)
======================================

The repair after the clock tree had rebuffered the core reset
synchronizer's reset, and put both of its flip-flops on the rst_n port net
beside a buffer. Three fixes were tried.

* R18 (commit ``cfe44c5``): every port net held against repair once the
  port buffers were in. buffer_ports leaves scan_en alone, since the scan
  swap made its net, so scan_en stayed on 24,572 loads unbuffered, and the
  worst slack was -1,060 ns. The ECO then stopped on a held samp_out net
  (ODB-0372).
* R19 (commit ``27e6171``): scan_en given its own buffer before the hold.
  Held port nets could not be buffered where their buffer had been placed
  far from the pin: samp_out[11] had 2.562 ns of slew against the 0.9 ns
  limit, on five outputs in all, and the worst setup slack was -0.608 ns.
* R29 (commit ``291b67c``): the hold taken out again. After each repair,
  input-port loads that are not buffers, inverters or delay cells get a
  buffer of their own, placed at their middle (flow/setup.tcl,
  buffer_bare_ports). The check found rst_n's two flip-flops after the
  tree, as on R17, and buffered them.

R29's worst path, at -0.906 ns, ran from scan_mode through the reset muxes
to a recovery check at its 2.906 ns budget. The flow leaves scan_mode free
so that repair sees its slew (S03), but both sign-off modes hold it constant,
so sign-off times none of its paths. Repair after detailed routing stalled
on those paths and left real ones at -0.52 ns, where R17's repair had ended
at +0.025 ns. The R29 ECO (E05) changed 1,023 instances (0.92%).

3 scan_mode Paths False in the Flow (R30)
=========================================

Commit ``ea033c7`` makes every path from scan_mode false in the flow's
constraints, and keeps the port free for slew repair. The reason is the case
analysis of both sign-off modes (0 in func, 1 in shift).

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      R17         R18         R19         R29         R30
==========================  ==========  ==========  ==========  ==========  ==========
Commit                      c3a6f21     cfe44c5     27e6171     291b67c     ea033c7
Setup slack                 +0.030 ns   -1,060 ns   -0.608 ns   -0.906 ns   +0.039 ns
Setup TNS                   0           n/a         -222.2 ns   -249.8 ns   0
Hold slack                  +0.091 ns   +0.085 ns   +0.085 ns   +0.091 ns   +0.081 ns
Global route overflow       4,972       3,261       4,626       4,804       4,798
Detailed route violations   0           0           0           0           0
Revision B ECO              E04         stopped     stopped     E05         E06
==========================  ==========  ==========  ==========  ==========  ==========

On R30 the clock check reads 4.212 ns of insertion delay and 0.387 ns of
spread at ss_100C_1v60, and 1.520 and 0.144 ns at ff_n40C_1v95. The
revision B ECO on R30 (E06) changed 881 instances (0.79%), and its flow
slack is +0.073 ns setup and +0.081 ns hold. The pins of both revisions lie
where R17 put them.

4 Pass-through Input of Revision B
==================================

S07's samp_in[5] path runs 2.2 mm along the south strip, from the pin at the
west edge through a buf_2 and eight inv_2 to the first pass-through stage,
which the placer put near x = 2,200 um. The flow read +0.168 ns on it and
sign-off -0.239 ns: sign-off's extraction gave its nets 6 to 19% more
capacitance, and the data path 0.30 ns more delay. The launch reference
came 0.05 ns later and the capturing clock 0.05 ns earlier in sign-off. Commit ``2c61892`` makes the ECO repair the
pass-through inputs against a budget 0.45 ns longer, and set the 4.85 ns of
the specification again afterwards.

The cause, the first stage's place 1.8 to 3.0 mm from its pins (x = 1,806
to 3,012 um on R30), is left. The plan's stages at one third and two thirds
of the core width would shorten the wire to about 1.2 mm; R31 (section 6)
tried them.

5 Reset Recovery Slack
======================

The recovery path from the core reset synchronizer to the lane registers
kept 1.098 ns in S06 (R17) and keeps 0.053 ns in S08 (R30), under the
0.3 ns below which the reset distribution is to be redesigned. On R30 the
path runs from u_clk_reset_sync.stage2_q in the north strip through the
scan_mode mux and 35 buffers of the repair's own tree to lane 0's chip
registers in the south-west, 8.5 ns of the 9.688 ns period. Its slack is
chance: the flow's repair builds that tree only until the path meets, and
R17's stronger tree had been built for the scan_mode paths that R30 made
false. R31 (section 6) reads +1.130 ns on the same path in the flow.

The designed distribution is not made. It would be a pipelined synchronized
reset: one register stage for each lane and for the shared units, fed by
the synchronizer, released in the same cycle everywhere, and placed in its
own region, so that no reset path crosses the die. It changes the RTL, the
reset's minimum length and the resets run of the bench.

6 Pass-through Stages in Regions (R31, Not Adopted)
===================================================

Commit ``f0b9000`` adds the flow option STAGE_REGIONS, off by default. Set
to 1, each pass-through stage's 160 flip-flops go to an exclusive region of
200 x 50 um in the free band of the south strip, at x = 1,166.0 and
2,326.8 um. R31 is ``make final revb STAGE_REGIONS=1`` at that commit, at
3 threads while S08 and S09 ran, and E07 is its revision B ECO. A first try
on a working tree, with regions of 130 x 80 um at y = 60 to 140 um, stopped
in global placement (GPL-0301, 622% utilization in the region), since the
south strip's soft blockage covers the strip above its 60 um band.

=============================================  ==========  ==========
Figure                                         R30         R31
=============================================  ==========  ==========
Revision B samp_in slack at placement           -0.790 ns   +1.477 ns
(budget 4.85 ns, ideal clocks)
Setup slack, routed                            +0.039 ns   +0.432 ns
Hold slack, routed                             +0.081 ns   +0.081 ns
Reset recovery slack, routed (flow)            +0.049 ns   +1.130 ns
Global route overflow                          4,798       1,307
clk insertion delay, ss                        4.212 ns    4.406 ns
clk spread, ss                                 0.387 ns    0.657 ns
ECO instances changed (E06, E07)               881         899
=============================================  ==========  ==========

R31 fails the project's clock check: the spread of 0.657 ns is over the
0.6 ns limit. The latest register, g_lane[3].u_lane.u_store.tx_read_page,
hangs 4.406 ns late under the north strip tap of column 3, where the tap
trim put a clkbuf_2 (0.676 ns) ahead of the tap, and the tap's three-level
subtree added 1.1 ns; the earliest, an APB write data register, arrives at
3.392 ns. The trim aims each tap's middle at a common target, and does not
see a tap whose subtree is deeper than the others. The option stays off
until the trim holds every tap's latest register to the target as well.

7 S08, S09 and S09b
===================

S08 (base, R30) and S09 (revision B, E06) ran side by side at 6 jobs each,
with ``--record``, from the project's checkout at commit ``ea033c7``, each
on a copy of the layout files. S08 took 174 minutes and ended as follows.

::

    PASS  electrical   19 of 19 items passed, 5770 s
    PASS  slack        45 of 45 items passed, 5777 s
    PASS  drc          3 of 3 items passed, 6868 s
    PASS  ir           2 of 2 items passed, 7758 s
    PASS  clocks       16 of 16 items passed, 8046 s
    PASS  gatesim      18 of 18 items passed, 8123 s
    PASS  rtl          7 of 7 items passed, 8714 s
    PASS  mutants      2 of 2 items passed, 10392 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS flm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

S08 also passed lock, design, size, structure, crossings, bench, coverage,
equiv, grid, antenna, placement, lvs, parasitics, corners, power, macros,
exceptions, constrained, sdc and routing. Its figures are these.

==================================  ==========================
Figure                              S08
==================================  ==========================
Worst setup slack, func, ss         +0.071 ns
Worst recovery slack, func, ss      +0.053 ns
Worst hold slack, ff                +0.082 ns
Port register skew, clk, ss         0.151 ns (limit 0.5 ns)
Clock-pin slew, tt                  147.86 ps (limit 150 ps)
Mean clk arrival, ss / tt / ff      3.717 / 2.071 / 1.383 ns
Power, workload, tt                 184.4 mW, clock 53.4 mW
IR drop, worst rail                 0.93 mV (0.052%)
Mutants, all and control            29 of 30, 19 of 20
Coverage, lines and branches        99.4%, 98.0%
==================================  ==========================

The clock-pin slew at the typical corner is 2.14 ps under its limit. The
mutants survivors are of the two kinds that the README argues: the clock
of one gain entry's gate inverted, and bit 3 of the PN index where a seek
is abandoned.

S09 passed 15 checks, frozen, electrical (19 of 19), slack (45 of 45),
placement, bench and equiv among them, and was killed by the kernel for
memory after 69 minutes, its master at 13.8 GB beside S08's. Its worst
slack was +0.108 ns setup and +0.082 ns hold, and its worst samp_in path
+0.244 ns. S09b then ran revision B's layout checks alone (``--only``
lvs, drc, clocks, sdc, exceptions, constrained, routing, at 4 jobs). It
passed clocks, sdc, exceptions and constrained in 1,787 s, LVS in 2,446 s
and routing in 2,605 s, and passed DRC in 5,448 s.
Revision B has no whole sign-off.
