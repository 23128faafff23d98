.. ============================================================================
.. r20_south_strip_overflow.rst
.. Lane logic kept out of the south strip
.. ============================================================================

=========================================
R20 and R21 Lane Logic in the South Strip
=========================================

R05's global route overflowed its reduced capacity by 32,005 tracks, and its
placed worst path missed by 1.519 ns. Both came from one placement fault:
the placer had moved the MAC combiners of lanes 2 and 5 out of the spine
into the south strip. R21 keeps lane logic out of the strip.

Both runs used 4 threads. R20 is R05's flow (commit ``11ff4ab``) rebuilt
from synthesis, and every figure of it equals R05's, so the flow repeats at
4 threads as it does at 8. R21 adds the strip blockage of this record and
the cell cut obstructions of record R22 to the same netlist (working tree,
committed with this record). A first try of R21 had picked up an
uncommitted clock tree script from the checkout and was discarded.

1 Overflow of R05
=================

The route log of R05 (and R20) ends its global route with these lines.

.. code-block:: text

    [WARNING GRT-9013] The tracks can't carry the wires: upper layers are routed off them, ...
    [INFO GRT-9010] 19584 gcell edges exceed the adjusted capacity by 32005 tracks; all have free tracks.
    Total          2506863       1098190           43.81%            10 /  6 / 32005
    [INFO GRT-9011] Tightest area (2042.4, 234.6) (2070.0, 262.2) um: 120% of what detailed routing can fill; 4.5% of the die is above 100%.

The incremental route after repair read 32,196 tracks. ``scripts/congestion_regions``
sums the congestion report by region, as follows (tracks over capacity,
horizontal and vertical).

===============================  ==========  ==========
Region                           Horizontal  Vertical
===============================  ==========  ==========
South strip                      24,880      136
Spine                            4,721       275
All channel mouths               433         264
Channel middles and end gaps     2           125
===============================  ==========  ==========

The channel mouths, which the plan names as the risk, hold 2% of the
overflow. The south strip holds 81%, almost all of it horizontal and spread
evenly over every gcell row of the strip below the SRAMs of columns 1 and
2. ``scripts/congestion_picture.tcl`` draws it over the placed DEF in the
picture below. A green tile of 34.5 um is short of 1 to 24 tracks in all,
a blue one of more. The hatched boxes are the mouth blockages.

.. image:: r20_congestion.png
   :width: 100%

The placed DEF shows why. The strip, meant for the output and pass-through
stages, held 178,000 um2 of cells, of which 83,000 um2 were the MAC
combiners of lanes 2 and 5 (lane 2's SRAM is in the north row). Their adder
trees and gain tables, stretched along a strip 240 um high, run mostly
horizontal wires, and the strip's horizontal layers (met1 at 50% and met3 at
80% of their tracks) could not carry them.

2 Placed path of R05
====================

The placed worst path is not the lane stagger chain that R02 showed, but a
lane's configuration read-back.

.. code-block:: text

    Startpoint: g_lane[2].u_lane.request_offset[7]$_DFFE_PP0P_
    Endpoint: g_lane[2].u_lane.cfg_rdata[1]$_DFF_PP0_
     ... 13 gates and 10 buffers ...
              -1.519   slack (VIOLATED)

``report_failing_paths`` splits it as below (times in ps).

=======================  ======  =======  ======  =========  ========  ========  ======
Path                     Logic   Buffers  Wire    Best wire  Distance  Length    Detour
=======================  ======  =======  ======  =========  ========  ========  ======
lane 2 read-back, R05    3,768   3,978    1,746   146        423 um    2,970 um  7.0
lane 5 read-back, R05    3,892   3,809    1,329   97         287 um    3,022 um  10.5
=======================  ======  =======  ======  =========  ========  ========  ======

The read-back selects one of 64 gain entries, so its select lines reach all
1,024 gain flip-flops. With the gain table in the south strip and the
request register in the spine, the path runs 3 mm for a distance of 0.4 mm,
and buffers and wire take 5.7 ns against 3.8 ns of logic. The miss is wire,
not logic depth, so it is mended by where the lane's registers are placed.

3 Fix
=====

``flow/floorplan.tcl`` puts a soft placement blockage over the south strip
from 60 um above the core edge up to the mouths of the south row. Lane logic
then stays in the spine, the channels and the north strip, each lane near
its SRAM column. The 60 um band keeps room for the output registers, the
pass-through stages and the port buffers.

4 Result
========

The two runs compare as follows. Slack is at ss_100C_1v60 (setup) and the
worse corner (hold), from the flow's reports.

==========================  ================  ================
Figure                      R20 (as R05)      R21
==========================  ================  ================
Placed setup WNS            -1.519 ns         -0.007 ns
Placed setup TNS            -54.249 ns        -0.007 ns
Clock tree setup WNS        +0.248 ns         +0.231 ns
Final setup WNS             +0.192 ns         +0.134 ns
Final hold WNS              +0.096 ns         +0.076 ns
Global route overflow       32,005 tracks     4,819 tracks
After repair                32,196 tracks     5,131 tracks
Router violations           0                 0
Wire                        7.73 m            7.48 m
Cells in the south strip    177,630 um2       18,936 um2
Widest channel crossing     41.9%             46.8%
==========================  ================  ================

R21's remaining overflow lies in the spine (4,163 horizontal tracks) and at
the top of south channel 1 (144), in the densest lane logic. Record R24
takes it up. Every channel's crossings stay under 70% of its usable tracks.

R21's placed worst path is now the lane stagger chain into the mapper's
Walsh sum (u_timebase.stagger_q to g_lane[5].u_lane.u_mapper.sum_i[7],
-0.007 ns). It is logic: 22 cells with two full adders, about 6.4 ns of
logic against 0.8 ns of wire and 0.8 ns of buffers over 1.2 mm. The flow
repairs it after the tree. The change that would remove it is an RTL change
and is not made here (section 5).

5 Proposed RTL change
=====================

In flm_mapper the sum registers take, in one cycle, the lane's time from
the time base's stagger register, the symbol index ``lt_phase[3:0] - 1``,
the next chip ``lt_chip + 1``, the range compare of ``accumulate``, the
parity ``negate``, a 16:1 selection of ``period_bits``, the symbol map, a
negation and the 8-bit add. All the phase decoding can be done a cycle
earlier from the time that the lane sees then, since the counters are known
ahead:

.. code-block:: verilog

    // Phase decode for the next cycle
    reg [3:0] symbol_q;
    reg       accumulate_q;
    reg       negate_q;
    reg       clear_q;

    always @(posedge clk) begin
        symbol_q     <= lt_phase[3:0];
        accumulate_q <= lt_phase <= 7'd15;
        negate_q     <= ^(lt_phase[3:0] & next_column);
        clear_q      <= lt_phase == 7'd83;
    end

``symbol``, ``accumulate``, ``negate`` and the clear at phase 0 then come
from these registers, and the negation joins the adder as its carry in
(``sum + (term ^ {8{negate_q}}) + negate_q``). The chip number does not
change within phases 1 to 16, so ``next_column`` is the same in both
cycles. The sum path keeps the selection, the map and one add, and the
decode path ends at registers in the lane. The cost is seven registers per
lane. The time base jumps once, when it aligns to cb_sync, so the decode
registers must take the aligned time in that cycle, and the bench must
cover a chip summed right after alignment.

6 Not checked
=============

R21 was not signed off. Its DRC is judged in record R22 and its routed
overflow in record R24.
