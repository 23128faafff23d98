.. ============================================================================
.. r22_mcon_cuts.rst
.. Router vias merged with cell cuts that the LEF leaves out
.. ============================================================================

====================================
R22 and R23 Cell Cuts and ct.1_b
====================================

The sign-off DRC of S01 (R02's layout) reported four ct.1_b markers, mcon
longer than 0.17 um, and S02 (R05's layout) none. This record finds their
cause, mends it in the routing script and shows the fix on R02's own flow.

1 Markers
=========

The four markers are the two long edges of two cuts. Each site was read in
S01's GDS, shape by shape, with the cell instance that holds it.

=======================  ===========================  ==============================
Marker box, um           Cell cut                     Router cut
=======================  ===========================  ==============================
(745.400, 1543.345)      sdfstp_1 at (738.76,         VIA_L1M1_PR at 745.525 to
(745.695, 1543.515)      1544.96), flipped, x 745.40  745.695, on SET_B
                         to 745.57
(118.420, 948.005)       sdfstp_1 at (111.78,         VIA_L1M1_PR at 118.545 to
(118.715, 948.175)       946.56), x 118.42 to 118.59  118.715, on SET_B
=======================  ===========================  ==============================

At both sites the router dropped an li1 to met1 via onto the first li1 port
of a scan flip-flop's SET_B pin, 0.125 um from a cut that the cell layout
holds at (6.64, 1.445) (6.81, 1.615) in cell coordinates. The two cuts
overlap by 0.045 um and merge into one of 0.295 x 0.17 um.

2 Cause
=======

The cell LEF does not list that cut, neither in the pin's port nor as an
obstruction, while it lists the matching cut of SET_B's second port. The
router cannot see a shape that the LEF leaves out, so its own check passed
the layout. ``scripts/cell_cuts`` compares every cell's mcon shapes in the
cell GDS with its LEF and finds 23 such cuts in 22 cells, among them RESET_B
of every dfrtp and sdfrtp flip-flop, SET_B of sdfstp and sdfsbp, CLK of
dlclkp_2, and cuts of dlclkp_4, fah_1, mux4_1 and xor2_2. R21's layout
holds 6,582 instances of them (5,861 sdfrtp, 689 sdfstp and 32 xor2_2 of
the kinds above), so any layout can hit the fault. R05 missed it by chance.

3 Fix
=====

``flow/route.tcl`` adds each of these cuts to its cell as an mcon
obstruction before detailed routing, from the table ``flow/cell_cuts.tcl``
that ``scripts/cell_cuts`` writes. The router then keeps every via 0.19 um
from them, so no via can merge with one.

4 Result
========

``scripts/check_mcon`` merges the mcon layer of a GDS outside the SRAM
arrays and lists every cut that is not one 0.17 um square, as the kit's
ct.1_b rule does. It stands in for the search only. Run on S01's GDS it
gave exactly the two sites above, and on S02's none. ``make
check-mcon-failure`` shows it failing on ``tests/cases/mcon_merged.txt``.

R22 rebuilt R02 from S01's netlist with R02's flow (commit ``99fdcd8``) on
4 threads, and R23 did the same with the fix of section 3 added. R22
reproduced R02 exactly (placed -0.860 ns, overflow 42,164 tracks, final
+0.115 ns). The runs compare as follows.

=========================  ================  ================
Figure                     R22 (R02)         R23 (R02, fix)
=========================  ================  ================
Merged cuts in the GDS     2 (S01's sites)   0
Router violations          0                 0
Final setup WNS            +0.115 ns         +0.105 ns
Wire                       8.507 m           8.507 m
Vias                       1,151,016         1,150,714
=========================  ================  ================

R21 (record R20), with the fix, has no merged cut either. The sign-off DRC
of the final layout with the fix is record R24's.

5 Not checked
=============

The table of missing cuts covers mcon only. Other layers of the cell LEF
were not compared with the cell GDS.
