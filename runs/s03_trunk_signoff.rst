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

S04 ran on R16 and S05 on revision B of R16 (E03). Both were still running
when this record was written: S04 had passed every check but mutants, which
was still running, and S05 every check that had ended. The lines below are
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

3 Not yet seen
==============

S04's mutants check and S05's clocks, sdc, routing, gatesim, rtl, power,
ir and mutants checks had not ended when the work was handed over, so
neither run has given its verdict, and the design is not signed off on
their evidence. The figures line that each run prints at its end, with the
setup and hold slack, clock latency and port skew, was not seen either.
