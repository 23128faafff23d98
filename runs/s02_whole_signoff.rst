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
slack          pass     45 of 45 items, both modes, three corners
clocks         fail     port_skew at ss in func: the lane RPC register at 5.48 ns
                        against a mean of 4.91 ns, 0.569 ns over the 0.5 ns bound
electrical     pass     19 of 19
lvs            pass     the SRAMs as black boxes
ir, power      pass     static drop well under 3% on each rail
drc            open     the deck had not finished when these results were committed
=============  =======  ===========================================================

2 Causes
========

The port skew miss and the project's own clock check (5.592 ns of insertion
and a 0.722 ns spread at ss) have one cause: the gate of each lane's 128-bit
RPC register has three buffer levels behind it in this layout. R04c's layout
passed the same clocks check in S01. Splitting that gate into groups the size
of a gain entry is the fix that remains to be tried in the RTL.

The mutants check of this run used the bench of commit ``9f92117``. The bench
of commit ``b158a81`` reaches every lane and passes it (run F02).
