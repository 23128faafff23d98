.. ============================================================================
.. r02_first_layout.rst
.. First full-size layout at eight lanes
.. ============================================================================

==================================
R02 First Full-Size Layout
==================================

The first layout of the complete RTL at LANES = 8 ran from synthesis to GDS
with the flow of commit ``99fdcd8`` (RTL of ``607b17e``), on 8 threads in
about 9 minutes.

1 Outline
=========

The synthesized netlist held 86,623 cells (24,490 registers) and
1,061,681 um2 of cells, with 2,276,308 um2 of macros. At 55% starting
utilization the core is 3,481.7 x 1,740.8 um and the die 3,492.7 x 1,751.7 um
(6.118 mm2). The region stack, orientations and pin sides passed the
floorplan check.

2 Timing
========

Each stage was timed at ss_100C_1v60 with maximum RC and ff_n40C_1v95 with
minimum RC, with 5% OCV and 10% on the SRAMs.

================  ==========  ==========  ==========  ======================
Stage             Setup WNS   Setup TNS   Hold WNS    Parasitics
================  ==========  ==========  ==========  ======================
placed            -0.860 ns   -16.18 ns   +0.044 ns   placement estimate
clock tree        +0.130 ns   0           +0.075 ns   placement estimate
routed            +0.115 ns   0           +0.099 ns   extracted
final             +0.115 ns   0           +0.109 ns   extracted per corner
================  ==========  ==========  ==========  ======================

The placed miss came from the time base's lane stagger chain into each lane's
chip multiplexer, which repair after the tree closed. The run before this one
passed slack but failed the clock-pin slew at the typical corner (162 ps
against 150 ps on 21 pins), the port buffers (52 ports) and two data slews of
1.09 ns. A buffer at every port, a 0.9 ns slew limit in the flow and a 0.22 ns
sink slew bound on the tree mended all three.

3 Routing
=========

Global routing reported overflow of its reduced capacity on 6.0% of the die,
tightest at the mouth of south channel 0, with raw tracks free everywhere.
Detailed routing ended with no violation, 8.5 m of wire and 1.15 million
vias. Channel crossings used 15% to 45% of the usable tracks, under the 70%
target, and up to 100% with the logic placed inside the channels counted.

4 Clock tree
============

The tree builder gave 3.71 to 3.99 ns of insertion at ss. The project's clock
check, with the SDC's 5% late derate, read 4.585 ns and a spread of 0.755 ns
over all 24,404 clk registers, against 4.5 ns and 0.6 ns. The latest sinks sit
behind the RTL's clock gates (gain tables, lane RPC register). Run record R03
follows this up.

5 Sign-off
==========

The whole sign-off less the function group (run S1, record S01) ran on this
layout.
