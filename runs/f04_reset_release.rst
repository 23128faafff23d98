.. ============================================================================
.. f04_reset_release.rst
.. Reset release check of the bench, runs F04 and F05
.. ============================================================================

=====================================
F04 and F05 Reset Release per Lane
=====================================

S12 and S13 each left one mutant alive in the reset stages that commit
``72d9b97`` added. This record shows how that mutant reaches the ports, the
bench check that now catches it, and the runs of the function checks of
both revisions on the new bench.

1 The Mutant
============

The mutants check reports it as follows (S12, S13).

.. code-block:: text

    survivor 11 (all): rtl/flm_reset_stage.v:29:
    g_lane_reset[0].u_lane_reset.scan_mode inverted as the condition of
    'scan_mode ? rst_n_in : stage_q', in the logic of
    g_lane_reset[3].u_lane_reset.rst_n_out

The change lies in lane 3's stage. The report names the condition by lane
0's instance, since scan_mode is one net for every stage, and the README and
run record R32 had first read it as lane 0's. In the functional mode lane 3
then takes the synchronizer's output and leaves reset one clk edge before
every other unit, which all leave it on the third edge after rst_n rises
(Invermere-FLM Specification, section 2.2).

Both designs were simulated side by side from the same start, and every
signal of lane 3 compared at the early edge. The SRAM's write port stays
off. Three registers that step with no input (the store's wr_ready and the
two PN output bits) take at that edge the values that the original takes
one edge later, and the ingress ignores the early wr_ready, since it holds
no beat then. The MAC's pass through its gain table, which totals each gain
column after reset, starts at once and stays one cycle ahead until it ends
66 cycles later. A read of the lane's gain table waits for that pass, so in
the mutant such a read, issued at once after reset, ends one clk cycle
sooner. pready shows the difference when the earlier core cycle falls on the
other side of a pclk edge: at 11 of 40 release times 0.5 ns apart, pready
rose 20 ns early. No other port changed. No bench run timed such a read
against another lane's, which is why the mutant survived. In scan shift the
tester holds rst_n inactive, so both inputs of the stage's multiplexer are
high after the first edge and that mode cannot show the mutant.

2 Check
=======

Commit ``e741d71`` adds a check to the resets run. For each lane it pulses
rst_n alone for 200 ns and, at once after the release, reads the lane's
first gain entry, again after each PSLVERR of the core's reset, and takes
the time from the release to the completed read. The release falls at
eight phases of pclk, each half a clk period after a clk edge. The releases
of one phase lie whole common periods of clk and pclk apart (2,500 clk
periods at the default periods), found from the periods as simulated, so
the check holds for any +period_ns. A lane whose time differs from lane
0's at the same phase by more than 1 ns fails the run. So does a lane 0
time under 64 clk periods, since the read was then not held by the pass and
nothing would have been compared. Commit ``8835d7a`` states the pass and the
held read in the interface specification (Invermere-FLM Interface,
section 7). The check adds 185 us of simulated time, about 1.2 s of the
resets run.

The check was run against the mutated design that the sign-off command had
built for S12, in the simulator, with the sign-off's seed and period.

.. code-block:: text

    +signoff_mutant=11:
    lane 3 gain read ended 733.132 ns after rst_n rose at phase 2, lane 0's 753.132 ns
    lane 3 gain read ended 730.836 ns after rst_n rose at phase 3, lane 0's 750.836 ns
    lane 3 gain read ended 728.540 ns after rst_n rose at phase 4, lane 0's 748.540 ns
    lane 3 gain read ended 726.244 ns after rst_n rose at phase 5, lane 0's 746.244 ns
    run resets: 4 bench errors, 0 model mismatches, 0 ambiguous cases
    BENCH FAIL

    no mutant:
    gain reads after rst_n, lane 0, ns: 738.348 736.052 753.132 750.836 748.540 746.244 743.324 741.028; 64 releases over 185.4 us
    BENCH PASS

3 Runs F04 and F05
==================

F04 and F05 run ``signoff run --only bench,gatesim,coverage,mutants`` at
5 jobs each, side by side, from a working tree whose RTL, bench and
configuration are those of commit ``8835d7a``, with the netlists and
layouts that S12 and S13 signed off: F04 with signoff/flm.toml on R35, F05
with signoff/flm_revb.toml on E09.

Their results are below. The mutants check of the same RTL and bench also
ran in a clean clone's CI run (``make ci`` on commit ``8835d7a`` with an
empty HOME, 87 minutes, exit 0), at the jobs that CI sets.

==========  =========================  =========================  =========================
Check       F04 (R35)                  F05 (E09)                  CI run
==========  =========================  =========================  =========================
bench       PASS, runs 972 s           PASS, runs 900 s           PASS
coverage    PASS, 99.4% and 97.8%      PASS, 99.4% and 97.8%      PASS, 99.4% and 97.8%
gatesim     PASS, 18 of 18 items       PASS, 18 of 18 items       not run
mutants     PASS, 29 of 30 and 19 of   PASS, 29 of 30 and 19 of   PASS, 29 of 30 and 19 of
            20, the reset stage's      20, the reset stage's      20, the reset stage's
            caught by test=resets      caught by test=resets      caught by test=resets
==========  =========================  =========================  =========================

Both ended with SIGNOFF PARTIAL and the four checks passed, F04 after 2
hours 32 minutes and F05 after 2 hours 33 minutes, side by side with the CI
run. The resets run took 95 s in F04, under load. The two mutants left alive
in all three runs are those argued in the README, the clock of one gain
entry's gate inverted and bit 3 of the PN index where a seek is abandoned.
F04 and F05 have no --record, so runs/signoff.csv keeps the figures of S12
and S13.
