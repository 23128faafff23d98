.. ============================================================================
.. r50_presetn_withdrawal.rst
.. presetn withdraws an APB access, layouts R50 and E11
.. ============================================================================

=========================================
R50 presetn Withdraws a Waiting Access
=========================================

Release 1.1 (R49 and E10) left the APB crossing busy after presetn when an
access was waiting in a lane. This record gives the cause, the RTL change and
its bench run, the new check of the SRAM read path reserve, and the layouts
R50 and E11 with their sign-offs. Both layouts were made by ``make`` from a
checkout of the commit named, at 8 threads.

1 Fault
=======

With the time base aligned, a GAIN write to lane k just after its window
opening is held pending until the next opening. A second GAIN write to the
lane waits in its access phase. When presetn was then held for its 200 ns
minimum, the next access of any register but ID kept pready low until the
lane's next opening, up to 72,576 clk cycles (0.70 ms), and the abandoned
write was still carried out. A GAIN read waiting for the 66-cycle totals
pass held the crossing in the same way, for the rest of the pass.

presetn clears the pclk side's request at once, but the core side left its
busy state only on a lane's acknowledge, and the pclk side launches an access
only when it sees the core idle. The lane answered the withdrawn request
whenever the pending register or the pass let it.

2 Change
========

Commit ``22beed1`` changes two units. In ``flm_apb`` the core side leaves
CORE_BUSY for CORE_IDLE (one step of the Gray code) when the synchronized
request falls, and lowers cfg_valid. In ``flm_lane`` a request is dropped in
the cycle after cfg_valid falls, answered or not. In normal operation
cfg_valid stays high until the answer, so nothing else changes. The
withdrawal takes at most 4 x 9.688 + 2 x 20 = 79 ns of the 200 ns minimum
(Invermere-FLM Specification, section 2.2). A write that presetn cuts is done
whole or not at all (Invermere-FLM Interface, section 8).

The resets run of the bench (commit ``710fb80``) now cuts, with presetn held
for exactly 200 ns, a GAIN write held behind a pending one and a GAIN read
waiting for a pass. After each cut an access to PILOT_LEVEL, LANE_CTRL or a
GAIN entry begins in the first pclk cycle after the release, and the run
fails at once when it has more than 8 wait states. The two entries are then
read back. On the RTL of release 1.1 the run fails at the first access:

.. code-block:: text

    [2470113000] cycle 254965 G 211206: APB access to 0014 still waiting after 9 pclk cycles
    run resets: 1 bench errors, 0 model mismatches, 0 ambiguous cases
    BENCH FAIL

On ``22beed1`` it ends BENCH PASS, the six first accesses taking 5, 7, 7, 5,
7 and 7 wait states. The run grows by 205 cycles, to 416,211. A run with only
the read case also failed on release 1.1, with 11 to 14 wait states.

A write held behind a pending one is still carried out when the pending one
commits within the four or five clk edges before the lanes drop the request.
A scratch run (not kept) with presetn falling one to four cycles before the
opening, or one after it, saw the write carried out, and five to seven
cycles before it, dropped. The Invermere-FLM Interface, section 8, states
this. No bench run covers it.

3 SRAM Read Path Reserve
========================

The specification's SRAM read path section asks that at least 2 ns of the
4.844 ns half period from the macro's falling-edge read to the read register
stay free at ss_100C_1v60. Nothing held it: the constraints give the falling
edge only the common 0.3 ns uncertainty, the clock check skips falling-edge
pins, and the last measured figure was 2.82 ns on R08. scripts/check_sram_read.tcl
reads the final layout with the slow libraries, the functional constraints
and the slow parasitics, and fails when any of the 32 dout0 pins of a macro
has no timed path from clk to a register or less than 2 ns of slack. make
signoff runs it on both revisions (check-sram-read, check-sram-read-revb).

The worst path of each macro on R50 is as follows (check-sram-read).

=========  ========  ===============
Lane       Worst     Read register
=========  ========  ===============
0          3.246 ns  read_data[3]
1          3.077 ns  read_data[9]
2          3.178 ns  read_data[25]
3          3.455 ns  read_data[31]
4          3.046 ns  read_data[6]
5          3.179 ns  read_data[27]
6          3.348 ns  read_data[1]
7          3.253 ns  read_data[4]
=========  ========  ===============

E11 reads the same 256 paths and the same worst, 3.046 ns. The worst path
starts at the falling edge (4.844 ns), reaches the macro's clock pin 3.906 ns
later and dout0 at 9.181 ns, after the derated read delay of 0.431 ns, and
meets a required time of 12.586 ns. check-sram-read-failure runs the check
with tests/cases/sram_read_slow.sdc, which derates the macro four times over
and makes one dout0 pin false. It failed as it should, with 71 findings:
the false pin ("has no timed path") and 70 paths under the reserve, the worst
at 1.607 ns.

4 Constraint Comments
=====================

The mode comments of constraints/flm.sdc said that scan_mode enables every
clock gate. Every clock gate takes scan_en as its test input, and scan_mode
only bypasses the reset synchronizers. The comments now say so (commit
``39ec9ba``). The case analysis is unchanged.

5 R50 and E11
=============

R50 is the whole flow on ``22beed1``, from an empty build folder. The RTL
change moved the placement, so the layout differs from R49 throughout.

============================  ==========  ==========
Figure                        R49         R50
============================  ==========  ==========
Synthesized cells             87,632      87,851
Setup slack, flow             +0.082 ns   +0.046 ns
Hold slack, flow              +0.091 ns   +0.107 ns
Global route overflow         2,309       4,118
Detailed route violations     0           0
clk insertion, ss, latest     4.395 ns    4.268 ns
clk register spread, ss       0.454 ns    0.392 ns
SRAM read reserve, worst      not read    3.046 ns
============================  ==========  ==========

The flow's worst setup path on R50 runs from lane 3's MAC sum into its chip
register (+0.046 ns). Global routing ends with 4,118 tracks of overflow
against its reduced capacity, 3.7% of the die above what detailed routing
can fill at the tightest gcell, and detailed routing ends with no violation.

E11 is the revision B ECO on R50's database. It changes 1,236 instances
(1.10%, against 1,381 on E10) and ends at setup +0.028 ns and hold
+0.107 ns after extraction (E10: +0.100 ns and +0.086 ns). The project's
checks all pass on R50 and E11: scan, clocks at both corners and modes,
four-state, equivalence of both revisions, the revision B window, mcon, the
ECO share, the SRAM read reserve of both revisions, and the views of both
with their LEF and port checks.

6 Sign-off
==========

P01 is the slack and electrical checks of sign-off on R50 (``--only``). They
passed, with setup +0.246 ns in the functional mode (lane 5's RPC register
into its MAC sum), +0.421 ns on the assertion of rst_n in the shift mode
(S14: +0.023 ns), and hold +0.100 ns at ff_n40C_1v95. The sign-off record
(runs/signoff.csv) holds the figures of R49 and E10, which the record check
compares within 2%, so P02 (R50) and P03 (E11) ran the checks that give
those figures (size, sdc, slack, power, routing, exceptions, constrained)
with ``--record``.

S16 and S17 are one ``make signoff SIGNOFF_JOBS=12`` in a clean clone of
commit ``ce652b3`` with an empty build folder. It synthesized the RTL, laid
out R50 again to the same final DEF and netlist as the first R50, ran the
project's checks, made E11 and its checks, and then signed off the base
revision and revision B, one after the other. CI ran on another clean
clone of ``ce652b3`` beside it, with an empty HOME, and passed in
1 h 27 min.

S16, the whole sign-off of R50, took 1 h 56 min. Its lines, without most of
the notes:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 114 s
    PASS  bench        13 of 13 items passed, 431 s
            note: the runs took 835 s in all; over 40 s makes gatesim and mutants slow
    PASS  antenna      1 of 1 items passed, 484 s
    PASS  coverage     3 of 3 items passed, 511 s
    PASS  crossings    8 of 8 items passed, 546 s
    PASS  equiv        6 of 6 items passed, 825 s
    PASS  grid         7 of 7 items passed, 870 s
    PASS  parasitics   3 of 3 items passed, 887 s
    PASS  electrical   19 of 19 items passed, 888 s
    PASS  slack        45 of 45 items passed, 904 s
    PASS  corners      12 of 12 items passed, 944 s
    PASS  placement    4 of 4 items passed, 1186 s
    PASS  macros       7 of 7 items passed, 3083 s
    PASS  exceptions   3 of 3 items passed, 3140 s
    PASS  constrained  19 of 19 items passed, 3143 s
    PASS  clocks       16 of 16 items passed, 3144 s
    PASS  sdc          23 of 23 items passed, 3146 s
    PASS  power        4 of 4 items passed, 3770 s
    PASS  lvs          10 of 10 items passed, 4164 s
    PASS  gatesim      18 of 18 items passed, 4369 s
    PASS  ir           2 of 2 items passed, 4410 s
    PASS  routing      6 of 6 items passed, 4709 s
    PASS  rtl          7 of 7 items passed, 5306 s
    PASS  mutants      2 of 2 items passed, 6850 s
            note: survivor 7 (all): rtl/flm_clkgate.v:13: ... clk inverted at
                  pin CLK of g_lane[5].u_lane.u_mac.g_entry[5].u_drc_gate.u_cell
            note: control: set aside by rule, without proof, and redrawn: 101, 105
            note: survivor 95 (control): rtl/flm_chipmux.v:147: ...pn_index[3]
                  inverted in 'seeking <= 1'b0;'
            note: survivor 111 (control): rtl/flm_mac.v:57:
                  g_lane[4].u_lane.u_mac.word_taken is never reset
    PASS  drc          3 of 3 items passed, 6965 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS flm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures against S14's on R49:

===============================  ==============  ==============
Figure                           S14 (R49)       S16 (R50)
===============================  ==============  ==============
Setup slack, func                +0.028 ns       +0.246 ns
Reset assertion, shift           +0.023 ns       +0.421 ns
Hold slack                       +0.094 ns       +0.100 ns
Port register skew               0.169 ns        0.254 ns
Clock-pin slew, tt               144.08 ps       134.94 ps
Mean clk arrival, ss             3.865 ns        3.748 ns
Power, sustained workload        188.3 mW        186.4 mW
IR drop                          0.93 mV         0.93 mV
Mutants, all and control         29/30, 18/20    29/30, 18/20
Coverage, lines and branches     99.4%, 97.9%    99.4%, 97.9%
Synthesized cells                87,632          87,843
===============================  ==============  ==============

The worst setup path in the functional mode runs in lane 5's MAC, from an
RPC register into the first stage of a gain sum, and in the shift mode it is
the assertion of rst_n into lane 1's register read data. The three mutant
survivors are the kinds that the README argues; the word_taken survivor is
numbered 111 in this draw (110 in S14).

S17, the whole sign-off of E11, followed in the same run and took
2 h 1 min. It ended with ``SIGNOFF PASS flm_revb: 31 passed; not
applicable: rebuilt, levels, faults``, frozen, DRC, LVS, slack, clocks,
gatesim, rtl, mutants and record among the passed checks, with setup
+0.104 ns (the same path in lane 5's MAC), +0.422 ns on the assertion of
rst_n in the shift mode, hold +0.100 ns, port register skew 0.254 ns,
power 184.5 mW, and the same three mutant survivors as S16. ``make
signoff`` exited 0.

7 Result
========

presetn now returns both sides of the APB crossing to idle within 79 ns of
its 200 ns minimum, and the bench holds the first access after it to
8 wait states. Every SRAM read path keeps at least 3.046 ns of the half
period at ss_100C_1v60 against the 2 ns reserve, and make signoff checks it.
R50 and E11 form release 1.2. Not checked: the cut GAIN write at the
boundary of a commit by a bench run, the congestion map of R50, and the
split of R50's remaining overflow by region.
