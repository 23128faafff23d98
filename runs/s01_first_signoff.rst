.. ============================================================================
.. s01_first_signoff.rst
.. First sign-off of the full-size layout
.. ============================================================================

========================
S01 First Sign-Off
========================

The sign-off command ran on R02's layout (flow of commit ``99fdcd8``) with
every group but function (run S01, 108 minutes, of which the DRC deck took
all but 20), and with lock, design, bench and mutants on the same RTL (run
F01, 53 minutes on 4 jobs).

1 Verdicts
==========

Every check below passed but three.

=============  =======  ===========================================================
Check          Result   Figure or failing item
=============  =======  ===========================================================
slack          pass     setup +0.168 ns (ss, func), hold +0.094 ns (ff, func)
clocks         pass     latency 3.94 ns at ss, clock-pin slew 134 ps at typical
electrical     pass     176 SRAM address and mask pins held to the SDC's limit
routing        pass     0 router violations, 8.51 m of wire, 1.15 M vias
lvs            pass     10 of 10, the SRAMs as black boxes
ir             pass     0.93 mV (0.05%) on each rail at 178 mW
equiv, rtl     pass     scan_en held at 0, scan outputs not compared
crossings      pass     83 crossings, every scheme as listed
structure      fail     unread inputs penable and pwdata[31:25]
drc            fail     4 markers of ct.1_b (mcon longer than 0.17 um)
mutants        fail     23 of 30 caught over all modules (85% needed), 17 of 20 in
                        control logic
=============  =======  ===========================================================

2 Causes and fixes
==================

The unread APB inputs are allowed with their reasons in the sign-off
configuration, since the slave needs neither penable nor write-data bits
above bit 24.

The four ct.1_b markers lie among decap and tap cells at row boundaries,
at (745.55, 1543.52) and (118.57, 948.00) among others. The router's own
checker does not hold this rule. Their cause was not found in this session,
and they stay open in signoff/pending.

The seven surviving mutants sit in lanes 1, 3, 4 and 5, which the directed
runs did not reach, and in the pclk reset synchronizer. They stay open in
signoff/pending until the bench reaches every lane.

3 Not run
=========

S01 left out gatesim, coverage and the project group. They ran in S02.
