.. ============================================================================
.. runs.rst
.. Table of layout and sign-off runs
.. ============================================================================

=========
Run Table
=========

Every layout run of the full-size design is listed below, newest last.
Slack is at ss_100C_1v60 (setup) and the worse of ss_100C_1v60 and
ff_n40C_1v95 (hold), with 5% OCV, from the flow's own timer on extracted
wires unless the stage says otherwise. Overflow is the global router's count
against its reduced capacity. DRC is the detailed router's count. Area is the
die.

=====  ==========  ===========  ==========  ==========  ==========  ===========  =====  ==========  =====================
Run    Commit      Stage        WNS         TNS         Hold        Overflow     DRC    Area        Record
=====  ==========  ===========  ==========  ==========  ==========  ===========  =====  ==========  =====================
R01    a8ade4f     synthesis    n/a         n/a         n/a         n/a          n/a    n/a         r01_trial_synthesis
R02    99fdcd8     GDS          +0.115 ns   0           +0.109 ns   42,164       0      6.118 mm2   r02_first_layout
R03    99fdcd8     clock tree   +0.40 ns    0           +0.13 ns    n/a          n/a    6.118 mm2   r03_clock_skew_bound
R04a   4b80aca     GDS          +0.134 ns   0           +0.088 ns   35,930       0      6.118 mm2   r04_lane_order
R04b   6c0fea5     GDS          -0.765 ns   -11.844 ns  +0.075 ns   not kept     0      6.118 mm2   r04_lane_order
R04c   ff28ddf     GDS          +0.134 ns   0           +0.088 ns   35,930       0      6.118 mm2   r04_lane_order
R05    9f92117     GDS          +0.192 ns   0           +0.096 ns   32,770       0      6.118 mm2   r05_scan_port_net
R06    9f92117+    GDS          +0.033 ns   0           +0.100 ns   not kept     0      6.118 mm2   r06_clock_gate_clones
R07    16f7274+    GDS          +0.070 ns   0           +0.081 ns   19,802       0      6.156 mm2   r07_clock_trunk
R08    16f7274+    GDS          +0.226 ns   0           +0.082 ns   6,972        0      6.156 mm2   r07_clock_trunk
R09    94f8d30     GDS          -0.056 ns   -0.056 ns   +0.083 ns   8,211        0      6.156 mm2   r07_clock_trunk
R10    94f8d30+    GDS          +0.042 ns   0           +0.081 ns   8,002        0      6.156 mm2   r07_clock_trunk
R11    5403806     GDS          +0.244 ns   0           +0.081 ns   996          0      6.156 mm2   r07_clock_trunk
R12    7cede24     GDS          +0.182 ns   0           +0.083 ns   1,209        0      6.156 mm2   r07_clock_trunk
R13    d251b98     clock tree   n/a         n/a         n/a         n/a          n/a    6.156 mm2   r07_clock_trunk
R14    ec62594     GDS          +0.331 ns   0           +0.081 ns   1,338        0      6.156 mm2   r07_clock_trunk
R15    7190445     GDS          +0.251 ns   0           +0.085 ns   1,580        0      6.156 mm2   r07_clock_trunk
R16    bdc2e6a     GDS          +0.119 ns   0           +0.084 ns   1,192        0      6.156 mm2   r07_clock_trunk
R17    c3a6f21     GDS          +0.030 ns   0           +0.091 ns   4,972        0      6.118 mm2   r17_frozen_outline
R18    cfe44c5     GDS          -1,060 ns   n/a         +0.085 ns   3,261        0      6.118 mm2   r17_frozen_outline
R19    27e6171     GDS          -0.608 ns   -222.2 ns   +0.085 ns   4,626        0      6.118 mm2   r17_frozen_outline
R20    11ff4ab     detail rte   +0.192 ns   0           +0.103 ns   32,005       0      6.118 mm2   r20_south_strip_overflow
R21    11ff4ab+    GDS          +0.134 ns   0           +0.076 ns   4,819        0      6.118 mm2   r20_south_strip_overflow
R22    99fdcd8     GDS          +0.115 ns   0           +0.109 ns   42,164       0      6.118 mm2   r22_mcon_cuts
R23    99fdcd8+    GDS          +0.105 ns   0           +0.109 ns   42,164       0      6.118 mm2   r22_mcon_cuts
R24    3912b90     global rte   n/a         n/a         n/a         559          n/a    6.118 mm2   r24_layer_adjustments
R25    3912b90+    global rte   -0.859 ns   n/a         n/a         802          n/a    6.118 mm2   r24_layer_adjustments
R26    3912b90     GDS          +0.334 ns   0           +0.073 ns   559          0      6.118 mm2   r24_layer_adjustments
R27    3912b90+    global rte   n/a         n/a         n/a         559          n/a    6.118 mm2   r24_layer_adjustments
R28    3912b90+    global rte   n/a         n/a         n/a         559          n/a    6.118 mm2   r24_layer_adjustments
R29    291b67c     GDS          -0.906 ns   -249.8 ns   +0.091 ns   4,804        0      6.118 mm2   r17_frozen_outline
R30    ea033c7     GDS          +0.039 ns   0           +0.081 ns   4,798        0      6.118 mm2   r17_frozen_outline
R31    f0b9000     GDS          +0.432 ns   0           +0.081 ns   1,307        0      6.118 mm2   r17_frozen_outline
E01    2acca89     GDS (ECO)    +0.108 ns   0           +0.096 ns   468          0      6.118 mm2   e01_revb_eco
E02    4e9f48d     GDS (ECO)    +0.055 ns   0           +0.081 ns   not read     0      6.156 mm2   e01_revb_eco
E03    bdc2e6a     GDS (ECO)    +0.112 ns   0           +0.084 ns   not read     0      6.156 mm2   e01_revb_eco
E04    c3a6f21     GDS (ECO)    +0.094 ns   0           +0.091 ns   not read     0      6.118 mm2   r17_frozen_outline
E05    291b67c     GDS (ECO)    +0.065 ns   0           +0.091 ns   not read     0      6.118 mm2   r17_frozen_outline
E06    ea033c7     GDS (ECO)    +0.073 ns   0           +0.081 ns   not read     0      6.118 mm2   r17_frozen_outline
E07    f0b9000     GDS (ECO)    +0.102 ns   0           +0.081 ns   not read     0      6.118 mm2   r17_frozen_outline
R32    72d9b97     GDS          +0.123 ns   0           +0.075 ns   2,915        0      6.118 mm2   r32_reset_stages
R33    6dac1ef     GDS          +0.112 ns   0           +0.088 ns   4,255        0      6.118 mm2   r32_reset_stages
E08    6dac1ef     GDS (ECO)    +0.104 ns   0           +0.088 ns   not read     0      6.118 mm2   r32_reset_stages
R34    6c22c5e     GDS          +0.030 ns   0           +0.093 ns   6,907        0      6.118 mm2   r32_reset_stages
R35    5c20822     GDS          +0.112 ns   0           +0.088 ns   4,255        0      6.118 mm2   r32_reset_stages
E09    5c20822     GDS (ECO)    +0.104 ns   0           +0.088 ns   not read     0      6.118 mm2   r32_reset_stages
R36    822d88d     global       +0.232 ns   0           +0.072 ns   11,182       n/a    6.118 mm2   r36_stagger_predecode
                   route
R37    8468b3f     GDS          +0.116 ns   0           +0.094 ns   17,635       0      6.118 mm2   r36_stagger_predecode
R38    f29cc68     clock tree   -78.5 ns    -277,406    +0.005 ns   n/a          n/a    6.118 mm2   r36_stagger_predecode
                   (stopped)                ns
R39    bb68ffd     clock tree   +0.319 ns   0           +0.063 ns   89,049       n/a    6.118 mm2   r36_stagger_predecode
R40    3facd36     clock tree   +0.161 ns   0           +0.064 ns   47,609       n/a    6.118 mm2   r36_stagger_predecode
R41    8e5b6bd     clock tree   +0.142 ns   0           +0.060 ns   23,800       n/a    6.118 mm2   r36_stagger_predecode
R42    182f5dc     GDS          +0.116 ns   0           +0.094 ns   17,635       0      6.118 mm2   r36_stagger_predecode
R43    2098fc9     clock tree   +0.232 ns   0           +0.072 ns   11,831       n/a    6.118 mm2   r36_stagger_predecode
R44    8d9001e     clock tree   +0.137 ns   0           not read    13,738       n/a    6.118 mm2   r36_stagger_predecode
R45    e58832f     clock tree   +0.127 ns   0           not read    17,848       n/a    6.118 mm2   r36_stagger_predecode
R46    cc86d01     clock tree   +0.261 ns   0           not read    7,228        n/a    6.118 mm2   r36_stagger_predecode
R47    0f8d41f     GDS          -0.510 ns   -1.743 ns   +0.051 ns   4,420        0      6.118 mm2   r36_stagger_predecode
R48    7d9d639     GDS          +0.081 ns   0           +0.091 ns   2,309        0      6.118 mm2   r36_stagger_predecode
R49    dc36626     GDS          +0.082 ns   0           +0.091 ns   2,309        0      6.118 mm2   r36_stagger_predecode
E10    dc36626     GDS (ECO)    +0.100 ns   0           +0.086 ns   not read     0      6.118 mm2   r36_stagger_predecode
R50    22beed1     GDS          +0.046 ns   0           +0.107 ns   4,118        0      6.118 mm2   r50_presetn_withdrawal
E11    22beed1     GDS (ECO)    +0.028 ns   0           +0.107 ns   not read     0      6.118 mm2   r50_presetn_withdrawal
=====  ==========  ===========  ==========  ==========  ==========  ===========  =====  ==========  =====================

R03's slack is with placement parasitics on R02's placement, for the 0.45 ns
skew bound that was kept. R06 ran on an uncommitted change of the tree
settings, which was rejected. The route logs of R04b and R06 were not kept,
so their overflow cannot be read any more; R05's is the last line of its
global route log. R07, R08 and R10 ran on working trees after the commit
named (see their record). R13 was stopped after the clock tree step. R20
to R28 ran at 4 threads, which gave R05's and R02's figures exactly; R25's
WNS is the placed one. E01 is the revision B ECO on R05's layout, and its
overflow is that of the incremental global route. E02 and E03 are the same
ECO on R14's and R16's layouts; their global route counts were not read.
R07 to R16, E02 and E03 have the die that the floorplan derived from the
cell area of commit ``16f7274`` on, 3,503.36 x 1,757.12 um; from R17 on the
floorplan sets the frozen outline. R18's TNS was not read. E04 to E06 are
the ECO on R17, R29 and R30; the ECO stopped on R18 and R19 (record R17).
R31 and E07 ran at commit ``f0b9000`` with STAGE_REGIONS=1, at 3 threads.
E08 is the ECO on R33 and E09 that on R35. R35's overflow is that of its
global route, which it shares with R33; before its commit the clock-slew
stage was tried by hand on R33's final database, with the figures of R35.
A clean clone's CI run rebuilt R35 to the same final netlist. R36 and R37
ran on branch ``stagger``, which is not part of release 1.0; R36's slack is
that after the clock tree, since its global route stopped. R38 ran at 4
threads and was stopped after the clock tree; its figures are those at
placement. R39 to R49 and E10 ran on branch ``stagger`` or on trial branches
off it; R40, R41, R43 and R45 at 7 threads. Where the stage is the clock
tree, global routing stopped (GRT-0116) and the slack is that after the
tree, and the overflow that of the stopped global route. R49 restarts R48
from its clock-slew stage and shares its global route; E10 is the ECO on
R49. R50 ran from an empty build folder in a checkout of ``22beed1``, and
make signoff in a clean clone of ``ce652b3`` (run record R50, section 6)
made it again, to the same final DEF and netlist; E11 is the ECO on R50.

The sign-off runs are listed below.

=====  ==========  ========  ==============================================  =====================
Run    Layout      Checks    Verdict                                         Record
=====  ==========  ========  ==============================================  =====================
S01    R02         all but   FAIL on structure (unread APB inputs, since     s01_first_signoff
                   function  allowed with reasons), every other check PASS
F01    R02 RTL     lock,     FAIL on mutants, 23 of 30 caught over all       s01_first_signoff
                   design,   modules, 17 of 20 in control logic
                   bench,
                   mutants
S02    R05         all       FAIL on clocks (port register skew 0.569 ns     s02_whole_signoff
                             against 0.5 ns) and on a stale mutants row,
                             27 checks PASS, DRC and LVS clean
F02    b158a81     mutants   pass, 29 of 30 over all modules and 17 of 20    s01_first_signoff
       bench                 in control logic, after the bench reached
                             every lane
S20    R26         drc       PASS, no marker                                 r24_layer_adjustments
F03    16f7274     lock,     PASS (partial run): 29 of 30 and 19 of 20       f03_bench_cases
       RTL,        design,   mutants caught, coverage 99.4% lines and
       1c9f16b     bench,    98.0% branches, bench 666 s
       bench       coverage
                   mutants
S03    R14         all,      FAIL on crossings (a renamed register),         s03_trunk_signoff
                   stopped   electrical (1.025 ns of slew on scan_mode's
                   after     net) and clocks (158 ps of clock-pin slew at
                   44 min    the typical corner on 8 pins); 15 checks PASS
S04    R16         all       FAIL on goals (die 6,155,758 um2 over the       s03_trunk_signoff
                             frozen outline) and record (power and
                             excepted endpoints moved from S02's record),
                             27 checks PASS, DRC, LVS and clocks among them
S05    E03         all,      stopped before its end, with 19 checks PASS,    s03_trunk_signoff
                   revision  DRC, LVS, slack and frozen among them
                   B
S06    R17         all,      FAIL on electrical (logic on the rst_n port     r17_frozen_outline
                   stopped   net); stopped after 108 min with 23 checks
                   after     PASS, clocks, slack, LVS and IR among them
                   108 min
S07    E04         all,      FAIL on electrical (as S06) and slack           r17_frozen_outline
                   revision  (samp_in[5] -0.239 ns at the 4.85 ns budget);
                   B,        stopped after 28 min
                   stopped
S08    R30         all       PASS: 29 checks PASS, DRC, LVS, slack, clocks,  r17_frozen_outline
                             gatesim and mutants among them; figures
                             recorded
S09    E06         all,      killed for memory after 69 min, with 15         r17_frozen_outline
                   revision  checks PASS, frozen, electrical and slack
                   B         among them
S09b   E06         layout    PARTIAL: clocks, sdc, exceptions, constrained,  r17_frozen_outline
                   checks,   LVS, routing and DRC PASS
                   revision
                   B
S10    E06         all,      stopped after 43 min to give S11 the memory,    r32_reset_stages
                   revision  with 16 checks PASS, frozen, slack and
                   B         electrical among them
S11    R33         all,      stopped after 50 min, when R33's clock pins     r32_reset_stages
                   stopped   were found over 150 ps at the typical corner;
                             LVS, slack, electrical and power PASS
S12    R35         all       PASS: 29 checks PASS, DRC, LVS, slack, clocks,  r32_reset_stages
                             gatesim and mutants among them; figures
                             recorded
S13    E09         all,      PASS: 30 checks PASS, frozen, DRC, LVS, slack,  r32_reset_stages
                   revision  clocks, gatesim and mutants among them;
                   B         figures recorded; three earlier tries stopped
                             (memory, speed, end of a working session)
F04    R35         bench,    PARTIAL, all four PASS: mutants 29 of 30 and    f04_reset_release
       RTL,        gatesim,  19 of 20, the reset stage's caught; gatesim
       e741d71     coverage  18 of 18 items
       bench       mutants
F05    E09         as F04,   PARTIAL, all four PASS, as F04                  f04_reset_release
                   revision
                   B
SB1    E01         timing,   FAIL on clocks (port register skew 0.569 ns     e01_revb_eco
                   logic,    against 0.5 ns, R05's tree), 16 checks PASS,
                   layout,   drc stopped after an hour
                   lvs
S14    R49         all       PASS: 29 checks PASS, DRC, LVS, slack, clocks,  r36_stagger_predecode
                             gatesim, rtl and mutants among them; setup
                             +0.023 ns, hold +0.094 ns; figures recorded
S15    E10         all,      PASS: 30 checks PASS, frozen, DRC, LVS, slack,  r36_stagger_predecode
                   revision  clocks, gatesim and mutants among them; setup
                   B         +0.046 ns, hold +0.094 ns; figures recorded
P01    R50         partial   PARTIAL: slack and electrical PASS; setup       r50_presetn_withdrawal
                             +0.246 ns, hold +0.100 ns
P02    R50         partial   PARTIAL: size, sdc, slack, power, routing,      r50_presetn_withdrawal
                             exceptions and constrained PASS; figures
                             recorded
P03    E11         partial,  PARTIAL: as P02                                 r50_presetn_withdrawal
                   revision
                   B
S16    R50         all       PASS: 30 checks PASS, DRC, LVS, slack, clocks,  r50_presetn_withdrawal
                             gatesim, rtl, mutants and record among them;
                             setup +0.246 ns, hold +0.100 ns; make signoff
                             in a clean clone
S17    E11         all,      PASS: 31 checks PASS, frozen, DRC, LVS, slack,  r50_presetn_withdrawal
                   revision  clocks, mutants and record among them; setup
                   B         +0.104 ns, hold +0.100 ns; make signoff
=====  ==========  ========  ==============================================  =====================
