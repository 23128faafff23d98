.. ============================================================================
.. s02_whole_signoff.rst
.. Whole sign-off of the layout of commit 9f92117
.. ============================================================================

========================
S02 Whole Sign-Off
========================

The sign-off command ran whole, with every group, on R05's layout (commit
``9f92117``) and the RTL and bench of that commit, on 8 jobs, with
``--record``.

1 Verdicts
==========

The checks came out as follows.

=============  =======  ===========================================================
Check          Result   Figure or failing item
=============  =======  ===========================================================
bench          pass     8 runs, chip interval 84 cycles, no idle slot
coverage       pass     at least 90% of lines and branches
gatesim        pass     16 of 16, synthesized and final netlists, random starts
equiv, rtl     pass     scan_en held at 0, scan outputs not compared
structure      pass     the unread APB inputs listed with their reasons
crossings      pass     every scheme as listed
slack          pass     setup +0.247 ns at ss, hold +0.092 ns at ff, both modes
clocks         fail     port_skew at ss in func: the lane RPC register at 5.48 ns
                        against a mean of 4.91 ns, 0.569 ns over the 0.5 ns bound
electrical     pass     19 of 19
lvs            pass     the SRAMs as black boxes
ir, power      pass     0.93 mV (0.05%) on each rail at 174.8 mW
mutants        fail     29 of 30 and 17 of 20 caught, failed only on the stale
                        pending row flm:mutants, since removed
drc            pass     no marker (S01's layout had four of ct.1_b)
=============  =======  ===========================================================

2 Causes
========

The port skew miss and the project's own clock check (5.592 ns of insertion
and a 0.722 ns spread at ss) have one cause: the gate of each lane's 128-bit
RPC register has three buffer levels behind it in this layout. R04c's layout
passed the same clocks check in S01. Splitting that gate into groups the size
of a gain entry is the fix that remains to be tried in the RTL.

The mutants check compiled the bench after commit ``b158a81`` had extended it
to every lane, and caught enough mutants, so the pending row that listed the
earlier miss failed as stale. The row is removed.

3 Report excerpt
================

The command printed these lines.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  bench        12 of 12 items passed, 312 s
    PASS  coverage     3 of 3 items passed, 439 s
    PASS  crossings    8 of 8 items passed, 456 s
    PASS  antenna      1 of 1 items passed, 646 s
    PASS  equiv        6 of 6 items passed, 648 s
    PASS  placement    4 of 4 items passed, 1049 s
    PASS  grid         7 of 7 items passed, 1278 s
    PASS  parasitics   3 of 3 items passed, 1543 s
    PASS  electrical   19 of 19 items passed, 1543 s
    PASS  slack        45 of 45 items passed, 1553 s
    PASS  corners      12 of 12 items passed, 1567 s
    PASS  lvs          10 of 10 items passed, 3308 s
    PASS  exceptions   3 of 3 items passed, 3402 s
    PASS  constrained  19 of 19 items passed, 3405 s
    FAIL  clocks       15 of 16 items passed, 3405 s
    PASS  sdc          23 of 23 items passed, 3409 s
    PASS  power        4 of 4 items passed, 3828 s
    PASS  macros       7 of 7 items passed, 3839 s
    PASS  rtl          6 of 6 items passed, 3883 s
    PASS  gatesim      16 of 16 items passed, 4117 s
    PASS  ir           2 of 2 items passed, 4166 s
    PASS  routing      6 of 6 items passed, 4809 s
            fail port_skew/func/ss_100C_1v60/clk: 0.56851 ns (at most 0.5), g_lane[2].u_lane.u_mac.rpc_bits[94]$_DFF_PN0_/CLK at 5.483, mean 4.914; 1 of 7
    FAIL  mutants      2 of 3 items passed, 6097 s
    PASS  drc          3 of 3 items passed, 6475 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL flm (not signed off): 27 passed; failed: mutants, clocks; not applicable: frozen, rebuilt, levels
