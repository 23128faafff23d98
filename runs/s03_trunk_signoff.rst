.. ============================================================================
.. s03_trunk_signoff.rst
.. Sign-off of the designed clock trunk, both revisions
.. ============================================================================

=================================================
S03 to S05 Sign-off with the Designed Clock Trunk
=================================================

The sign-off command ran whole on three layouts with the designed clock trunk
of record R07: S03 on R14 (commit ``ec62594``), stopped once three checks
had failed, S04 on R16 (commit ``bdc2e6a``) and S05 on revision B of R16,
made by the ECO script (run E03). S04 and S05 ran side by side, at 6 and 4
jobs, from a checkout of commit ``bdc2e6a``. The lock check reads the locked
limits relative to the working folder, so it reported N/A there, and was run
alone from the project's checkout, where it passed.

1 S03
=====

S03 passed 15 checks before it was stopped after 44 minutes, among them
bench, equiv, slack (45 of 45 items), coverage and sdc. Three failed:

::

    FAIL  crossings    6 of 8 items passed, 901 s
            fail unlisted/func: 32 crossings with no [[crossing]] entry:
            u_apb.g_result_group[1].rdata[1] (clk) to u_apb.prdata[9] (pclk)
    FAIL  electrical   17 of 19 items passed, 1223 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst max_cap39000/A 1.025 ns (at most 1)
    FAIL  clocks       14 of 16 items passed, 2483 s
            fail slew/func/tt_025C_1v80: 158.33 ps (at most 150),
            g_lane[4].u_lane.u_mac.g_entry[26].rpc_gain[0]$_DFF_P_/CLK; 8 of 24498 pins over

The causes and fixes were these.

* The APB result register had been renamed by the gate split, and the
  crossing list still named it by its old name. Both configurations now name
  the new groups (commit ``b96537a``), and the crossings check passes on
  R14 alone.
* The flow held scan_mode constant by case analysis, so the timer saw no
  slew on its net and repair left a 1.6 mm branch unbuffered. The flow now
  leaves scan_mode free as it leaves scan_en (commit ``7190445``).
* One gain entry's gate drove its group over a detour beside the trunk in the
  middle channel, 0.273 ns of slew at ss_100C_1v60. On R16 the largest
  register clock slew at ss is 0.241 ns.

2 S04 and S05
=============

S04 ran on R16 and S05 on revision B of R16 (E03). S04 ended with SIGNOFF
FAIL on two checks, after 27 had passed; S05 was stopped before its end,
and had passed every check that had ended. The lines below are
from their logs at that time.

::

    S04 (base, R16)
    PASS  design       14 of 14 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 841 s
    PASS  bench        12 of 12 items passed, 1129 s
    PASS  crossings    8 of 8 items passed, 2097 s
    PASS  lvs          10 of 10 items passed, 3172 s
    PASS  coverage     3 of 3 items passed, 4029 s
    PASS  power        4 of 4 items passed, 4715 s
    PASS  electrical   19 of 19 items passed, 5828 s
    PASS  slack        45 of 45 items passed, 5837 s
    PASS  drc          3 of 3 items passed, 6385 s
    PASS  ir           2 of 2 items passed, 6746 s
    PASS  clocks       16 of 16 items passed, 7235 s
    PASS  routing      6 of 6 items passed, 7422 s
    PASS  gatesim      16 of 16 items passed, 7489 s
    PASS  rtl          6 of 6 items passed, 7493 s

    S05 (revision B, E03)
    PASS  frozen       6 of 6 items passed, 1411 s
    PASS  lvs          10 of 10 items passed, 5313 s
    PASS  electrical   19 of 19 items passed, 5542 s
    PASS  slack        45 of 45 items passed, 5550 s
    PASS  drc          3 of 3 items passed, 6207 s

S04 passed 26 checks, among them size, structure, antenna, placement, grid,
parasitics, corners, macros, sdc, constrained and exceptions, whose lines are
left out above. S05 passed 19, among them design, bench, coverage, equiv,
crossings and placement. The worst slack in the timing reports of the two
runs, over every path group, is as follows.

========  ==========================  ==========================
Run       Setup, func, ss_100C_1v60   Hold, ff_n40C_1v95
========  ==========================  ==========================
S04       +0.285 ns                   +0.081 ns
S05       +0.039 ns                   +0.081 ns
========  ==========================  ==========================

S05's setup slack is revision B's, at the 4.85 ns and 5.33 ns budgets. The
clock check of S04 passed the port register skew and the clock-pin slew at
the typical corner, which had failed in S02 and S03.

3 S04's Misses, and What Was Not Seen
=====================================

S04 also passed mutants (9,208 s), and failed two checks:

::

    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2/max: 6.1558e+06 (at most 6.1183e+06)
    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 13444, recorded as 13428 (within 0.02)
            fail power_mw: 186.05, recorded as 174.76 (within 3.5)
    figures: ... setup_slack_ns=0.28529 hold_slack_ns=0.080937 ...
    SIGNOFF FAIL flm (not signed off): 27 passed; failed: goals, record

The floorplan derives the die from the synthesized cell area at 55%
utilization, and the gate split of commit ``16f7274`` added about 1,000
cells, so R16's die is 3,503.36 x 1,757.12 um against the outline frozen at
3,492.78 x 1,751.68 um. The fix is to set the frozen outline in the floorplan
script itself and lay out both revisions again. The recorded figures of S02
must be recorded again from a passing run.

S05's clocks, sdc, routing, gatesim, rtl, power, ir and mutants checks had
not ended when it was stopped, so revision B has no verdict from it. Both
revisions were laid out and signed off again on the frozen outline (run
record R17).
