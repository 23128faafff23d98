.. ============================================================================
.. r06_clock_gate_clones.rst
.. Clock gate copies in the tree, tried and rejected
.. ============================================================================

===============================
R06 Clock Gate Copies, Rejected
===============================

R05's insertion delay came from the gate of each lane's 128-bit RPC register,
which had three buffer levels behind it. This run let the tree builder copy
RTL clock gates into the clusters of their registers, on R05's netlist and
flow otherwise unchanged (working tree on commit ``9f92117``, not committed).

1 Result
========

The clock figures come from the project's clock check at ss_100C_1v60 with
the 5% late derate, on the routed layout.

======  ==========  ==========  ==========  ==========  =============
Run     Setup WNS   Hold WNS    Insertion   Spread      Equivalence
======  ==========  ==========  ==========  ==========  =============
R05     +0.192 ns   +0.096 ns   5.592 ns    0.722 ns    proved, 53 s
R06     +0.033 ns   +0.100 ns   4.456 ns    0.708 ns    undecided
======  ==========  ==========  ==========  ==========  =============

The copies brought the insertion delay under the 4.5 ns limit, left the
spread over 0.6 ns, and cost 0.16 ns of setup slack. The equivalence check
of the final netlist against the RTL had not decided after 20 minutes, where
it proves R05 in under a minute, so CI could not run on this flow. The
change was therefore not taken. Splitting the RPC register's gate in the RTL
into groups the size of a gain entry would give the same tree without
copies, and remains to be tried.
