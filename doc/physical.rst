.. ============================================================================
.. physical.rst
.. Invermere-FLM floorplan, clocks, power and budgets
.. ============================================================================

==========================================
Invermere-FLM Specification, Physical Part
==========================================

13 Floorplan
============

The block is one flat level on a 2:1 outline. Two rows of SRAM macros run
across its width, and the lane logic lies in a spine between them. The ports
of the scheduler, the RPC source and APB3 enter on the north edge, and the
chip output leaves on the south edge. Signals use met1 to met4, and the
supplies use met4 and met5. The SRAM's obstructions cover met1 to met4 over
nearly its whole area, so every signal between the north strip, the spine
and the south strip passes through a channel between two macros.

13.1 Outline
------------

The core is sized for 55% starting utilization,

    U = (synthesized cell area + macro area) / core area = 0.55,

with a width of twice its height. The cell area is that of the first
synthesis at full size, before scan insertion and buffering. The figures
below use the planned cell area of 0.088 mm2 per lane and 0.050 mm2 for the
shared units. Each SRAM is 683.10 x 416.54 um (0.2845 mm2). The first
synthesis replaces the planned cell area, and the outline is frozen at RTL
freeze.

The core edges are rounded to the placement site of 0.46 x 2.72 um. The core
lies 5.52 um (12 sites) inside the west and east die edges and 5.44 um
(2 rows) inside the north and south die edges, which leaves room for the pins.

At LANES = 10 the core needs (0.930 + 10 x 0.2845) / 0.55 = 6.864 mm2, and
its height is sqrt(6.864 / 2) = 1.853 mm. Rounded to 681 rows and 8,054 sites
the core is 3,704.84 x 1,852.32 um, and the die is 3,715.88 x 1,863.20 um, or
6.923 mm2 against the limit of 7 mm2. The outline at both accepted sizes is
given below.

=========================  ===================  ===================
Quantity                   LANES = 10           LANES = 8
=========================  ===================  ===================
Cell area, planned         0.930 mm2            0.754 mm2
Macro area                 2.845 mm2            2.276 mm2
Core area needed at 55%    6.864 mm2            5.510 mm2
Core, width x height       3,704.84 x 1,852.32  3,318.44 x 1,659.20
                           um                   um
Rows, sites                681, 8,054           610, 7,214
Utilization as rounded     55.01%               55.04%
Die, width x height        3,715.88 x 1,863.20  3,329.48 x 1,670.08
                           um                   um
Die area                   6.923 mm2            5.561 mm2
=========================  ===================  ===================

13.2 Regions
------------

The core is divided into five regions, stacked from north to south. The
spine takes the height that remains, 1,852.32 - 150 - 2 x 416.54 - 240 =
629.24 um at LANES = 10. Heights and vertical extents in core coordinates are
as follows.

===============  =========  ====================  =========  ==================================
Region           Height,    Extent, LANES = 10    Height,    Contents
                 10 lanes                         8 lanes
===============  =========  ====================  =========  ==================================
North strip      150.00 um  1,702.32 to 1,852.32  150.00 um  north pins, flm_ingress,
                                                             flm_rpc_port, flm_apb, reset
                                                             synchronizers, clock entry
North macro row  416.54 um  1,285.78 to 1,702.32  416.54 um  SRAMs of the even lanes
Spine            629.24 um  656.54 to 1,285.78    436.12 um  lane logic, flm_timebase, scan
                                                             pins at the west and east ends
South macro row  416.54 um  240.00 to 656.54      416.54 um  SRAMs of the odd lanes
South strip      240.00 um  0 to 240.00           240.00 um  flm_outstage, both
                                                             flm_samp_stage, samp pins, chip
                                                             pins
===============  =========  ====================  =========  ==================================

The macro rows are snapped to a 6.9 um grid that the router reaches cleanly,
which moves a region edge by less than 7 um. The channels between macros hold
no logic, so the lane logic of the planned cell area fills about 38% of the
spine at LANES = 10 and 49% at LANES = 8.

13.3 Macros
-----------

The macros stand in columns, numbered 0 to LANES/2 - 1 from west to east.
Column c holds the SRAM of lane 2c in the north row and that of lane 2c + 1
in the south row. A lane's store, mapper, MAC combiner and chip multiplexer
are placed in the spine at its SRAM's pins, in the north half of the spine
for the north row and in the south half for the south row. Column c starts at
x = g + c x (683.10 + w), where g is the end gap and w the channel width of
section 13.4 (g = 16.10 um at both sizes, w = 64.29 um at LANES = 10 and
184.61 um at LANES = 8).

In orientation R0 the SRAM's port 0 pins lie on its south long edge and on
its west short edge (addr0[8:2], csb0, web0, clk0). The port 1 pins lie on
the north and east edges, except addr1[8:7] on the south edge, and only
csb1, clk1 and addr1 are tied. The north row uses R0 and MY, so its long-edge
pins face the spine. The south row uses MX and R180, which face them north. Macros are paired so that every
port 0 short edge opens on a channel and never on the core edge. The
orientations are as follows.

======  =====  =========  =========  ==================================
Column  Lanes  North row  South row  Port 0 short-edge pins open on
======  =====  =========  =========  ==================================
0       0, 1   MY         R180       channel 1
1       2, 3   R0         MX         channel 1
2       4, 5   MY         R180       channel 3
3       6, 7   R0         MX         channel 3
4       8, 9   R0         MX         channel 4 (LANES = 10 only)
======  =====  =========  =========  ==================================

The end gaps at the west and east ends of each row face the port 1 short
edges of the end macros. They must be at least 15 um wide, for the tie cells
of port 1 and for tap cells, and are set to 16.10 um (35 sites). Every macro
has a placement halo of 1.38 um (three sites).

13.4 Channels
-------------

Channel j lies between columns j - 1 and j. Its width is

    w = (core width - columns x 683.10 - 2 x g) / (columns - 1),

which gives (3,704.84 - 3,415.50 - 32.20) / 4 = 64.29 um at LANES = 10 and
(3,318.44 - 2,732.40 - 32.20) / 3 = 184.61 um at LANES = 8.

Signals cross a macro row on met2 (0.46 um pitch) and met4 (0.92 um pitch).
One track of each layer is lost at each macro edge. The met4 supply straps of
section 15 fall in a 64 um channel up to three times, and in a 185 um
channel up to eight times, and cover three met4 tracks each. The vertical capacity of one channel is as follows.

=================================  ==========  ==========
Tracks per channel                 LANES = 10  LANES = 8
=================================  ==========  ==========
met2, width / 0.46 um              139         401
met4, width / 0.92 um              69          200
Usable met2                        137         399
Usable met4, less supply straps    58          174
Usable in all                      195         573
70% of usable                      136         401
=================================  ==========  ==========

The north row carries every signal between the north strip and the spine.
Counted from the internal interfaces of section 12 at LANES = 10, the
crossings are as follows.

=============  ===============================================  ========  =========
Group          Signals                                          Toward    Crossings
=============  ===============================================  ========  =========
RPC bus        rpc_q_valid, rpc_q_lane, rpc_q_data              spine     133
Beat bus       beat_valid to beat_epoch                         spine     75
Configuration  cfg_valid, cfg_write, cfg_addr, cfg_wdata,       spine     61
               pilot_level
Read-back      cfg_ack, cfg_err, cfg_rdata, merged in the       strip     34
               spine by their OR tree
Returns        wr_ready, credit_valid, credit_pages, 9 per      strip     90
               lane
Time base      tb_aligned, tb_epoch, cb_sync, sync_miss_pulse   both      4
Other          clock, reset, scan_en, scan_mode, scan chain     both      about 20
               links
Total                                                                     about 420
=============  ===============================================  ========  =========

The pin order of section 13.5 and the placement of the north strip units
spread these over the four channels as planned below. The RPC bus keeps to
the two middle channels, which bounds its stage 1 wire (section 16.3). Each
line includes about five scan crossings.

=======  ================================================  =========  =========
Channel  Planned use                                       Crossings  Of usable
=======  ================================================  =========  =========
1        returns of columns 0 to 3                         77         39%
2        RPC bus bits 63:0 with rpc_q_valid and            118        61%
         rpc_q_lane, half the beat bus, clock trunk,
         reset, time base
3        RPC bus bits 127:64, half the beat bus            106        54%
4        configuration bus, pilot_level, read-back,        118        61%
         returns of column 4
=======  ================================================  =========  =========

The busiest channels stay under 70% of their 195 usable tracks. At LANES = 8
the north row carries about 400 crossings in three channels of 573 usable
tracks, which stays under 35% even if two channels carry all of it. The south
row carries the 240 lane chip outputs, tb_phase, tb_aligned, clock, reset and
scan links, about 270 in all. The chip outputs of column c leave through the
channels on either side of it, which puts at most about 80 crossings (41%)
in one channel.

The check is a global route of the floorplan with the synthesized netlist,
which reports the use of each channel against the 70% limit. The channels
narrow as the cell area falls. Under 56.2 um the busiest planned channel
passes 70%, which at LANES = 10 happens below 0.863 mm2 of cells, or below
0.815 mm2 if the router spreads the crossings evenly.

Each channel has a soft placement blockage over its whole length, which
reaches 10 um beyond each mouth into the strip or the spine. Global placement
keeps cells out of it, while buffers from timing repair may still be placed
there. The store logic that drives the short-edge pins of an SRAM stands in
the spine at the channel's mouth.

13.5 Pins
---------

North and south pins are on met2 and west and east pins on met3, at least two
tracks apart. Positions below are in die coordinates. The sides and order of
the pins are as follows.

=====  =============================================================  =====
Edge   Pins, west to east or south to north                           Count
=====  =============================================================  =====
North  rpc_valid, rpc_lane and rpc_data within 620 um west of the     309
       middle, clk at the middle with rst_n beside it, the coded
       bits and the scheduler side band (cb_*) within 320 um east of
       the middle, then the APB3 pins from 340 to 800 um east of the
       middle
South  chip_data of lane 0 to lane LANES - 1 in lane order, each      241
       lane below its column, then chip_strobe east of the last
       lane
West   samp_in[159:0] within the south strip, scan_en, scan_mode      170
       and scan_in[7:0] within the spine
East   samp_out[159:0] within the south strip, scan_out[7:0] within   168
       the spine
=====  =============================================================  =====

The counts are for LANES = 10. At LANES = 8 the south edge has 193 pins. The
samp pins lie at 1.36 um (two met3 tracks) and take 218 um of the south
strip's 240 um. The 24 chip pins of a lane take a band of 70 um, and the two
lanes of a column stand side by side in lane order from 20 um inside the
column's west edge.

A window of 500 um on the south edge is kept free of pins for the 160
samp_out pins of revision B (section 17). It starts 10 um east of two thirds
of the die width, at x = 2,487.25 um at LANES = 10 and 2,229.65 um at
LANES = 8, and lies in the east third of the edge. A lane band that would
fall in the window moves to 10 um east of it. At LANES = 10 no band meets the
window, and at LANES = 8 the bands of lanes 6 and 7 move to 2,739.65 um. The
30 um of the south strip inside the window hold a soft placement blockage, so
that revision B's output buffers find room without moving other cells.

13.6 Pass-Through
-----------------

The two samp register stages are placed in the south strip at one third and
two thirds of the core width, 1,234.95 and 2,469.89 um from the core's west
edge at LANES = 10. The second stage therefore lies just west of the
revision B window. Each of the three segments (west pin to stage 1, stage 1
to stage 2, stage 2 to east pin) is at most 1,234.95 + 5.52 = 1,240.47 um,
under 1.3 mm. At the largest core of section 16.1 the segment is 1.247 mm,
and at LANES = 8 it is 1.112 mm.

14 Clock Tree
=============

14.1 Core clock
---------------

clk enters at the middle of the north edge. A buffered trunk carries it to a
root buffer at the centre of the core, and a balanced tree from the root
reaches every sink. At LANES = 10 the middle of the north edge lies over the
macro of column 2. The trunk therefore runs 374 um west in the north strip to
channel 2, 926 um down the channel and spine, and 374 um east to the centre,
1.67 mm in all. At LANES = 8 the middle of the edge lies over channel 2 and
the trunk runs 0.83 mm straight down.

The farthest sinks are at the corners of the core, 1,852 + 926 = 2.78 mm from
the centre at LANES = 10. The tree reaches the strips through the channels.
Its sinks are about 21,000 flip-flops and the clk0 pins of the SRAMs, which
lie on the short edges in channels 1, 3 and 4 (1 and 3 at LANES = 8). The tree has one level of
clock gating. Every flm_clkgate cell is a leaf of the balanced distribution
and drives only local buffers and flip-flops, never another gate.

Insertion delay is budgeted at ss_100C_1v60 as follows. The figures are
estimates until the routed layout is measured.

=================================  ====================  ======
Segment                            Length, LANES = 10    Budget
=================================  ====================  ======
Pin to root buffer (trunk)         1.67 mm               1.2 ns
Root to regional buffers           up to 2.78 mm         1.4 ns
Clock gate                                               0.5 ns
Local buffers and wire to sinks    about 150 um          0.9 ns
Total                                                    4.0 ns
=================================  ====================  ======

The budget leaves 0.5 ns under the limit of 4.5 ns. Ungated sinks are
balanced to the gated ones. Skew between any two clk sinks, the SRAM clock
pins included, is held to 0.6 ns at both corners.

14.2 APB clock and shift mode
-----------------------------

pclk enters with the APB3 pins and drives only the pclk side of flm_apb in
the north strip, a few hundred sinks. Its tree is local, is not balanced with
clk and keeps the same 0.6 ns skew limit. In shift mode both trees run at
40 ns and every clock gate is held open by its test input.

15 Power Grid
=============

The supplies are vccd1 and vssd1. The grid is built from the layers below.

=================  ==========  ========  ========================  ==========================
Layer              Direction   Width     Pitch                     Extent
=================  ==========  ========  ========================  ==========================
met1 followpins    horizontal  0.48 um   2.72 um, every row        every row
met4 straps        vertical    1.60 um   one strap of each supply  strips, spine and channels,
                                         every 50 um               none over macros
met5 straps        horizontal  3.20 um   one strap of each supply  full core width, over
                                         every 50 um               macros too
=================  ==========  ========  ========================  ==========================

Via stacks join the followpins to the met4 straps, and via4 joins the met4
straps to the met5 straps at every crossing. Each SRAM has two vertical met4
stripes of each supply along its short edges (vccd1 at 4.76 to 6.50 um and
676.60 to 678.34 um, vssd1 at 1.36 to 3.10 um and 680.00 to 681.74 um from
its west edge in R0). Eight met5 straps of each supply cross every macro,
which gives 16 via4 arrays per supply per SRAM. The met4 straps take six of
every 54 met4 tracks over the logic.

The current is estimated at LANES = 10 as follows.

===========================  ======  ============================================
Load                         Power   Basis
===========================  ======  ============================================
10 SRAMs                     40 mW   4 mW each, the sign-off rule
Clock tree and clock pins    30 mW   about 11,000 ungated flip-flops at
                                     103.2192 MHz, estimate
Logic and leakage            30 mW   estimate
Total                        100 mW  62.5 mA per rail at 1.60 V
===========================  ======  ============================================

The limit is 3% of 1.60 V, 48 mV, on each rail. The met5 straps are fed at
their west and east ends. The 37 straps of each supply share 62.5 mA, or
1.69 mA each. A strap measures 0.0285 ohm/sq x 3,704.84 um / 3.20 um =
33.0 ohm, and with its current drawn evenly and fed from both ends the drop
at its middle is I x R / 8 = 7.0 mV. The 50 um met4 segments between met5
straps and the followpins between met4 straps add less than 0.2 mV each.
The static drop is therefore about 7 mV (0.4%) per rail. Fed from one end
only, a strap drops I x R / 2 = 28 mV (1.7%), still under the limit. At
LANES = 8 the estimate is 51 mA and 5.7 mV. Sign-off measures the drop with
the activity of the sustained workload and every SRAM at 4 mW.

16 Sizing and Budgets
=====================

16.1 Lane count
---------------

The first synthesis runs at LANES = 12. LANES is then set to the largest
value from 8 to 14 whose 55% 2:1 outline stays under 7 mm2 and whose north
row passes the track check of section 13.4. With the planned cell area the
candidates compare as follows.

=====  =========  ==========  ==================================================
LANES  Core       Die         Result
=====  =========  ==========  ==================================================
12     8.22 mm2   8.29 mm2    over 7 mm2
11     7.54 mm2   7.61 mm2    over 7 mm2, and six macros (4,098.6 um) are wider
                              than the 3,884 um core
10     6.86 mm2   6.92 mm2    fits, channels of 64.29 um
9      6.19 mm2   6.25 mm2    five macros in one row leave four channels of
                              17.5 um (about 50 usable tracks each), which
                              fails the track check
8      5.51 mm2   5.56 mm2    fits, channels of 184.61 um
=====  =========  ==========  ==================================================

LANES = 10 is planned. It holds while the synthesized cell area lies between
0.863 mm2, below which the north channels fail the track check, and
0.971 mm2, at which the die reaches 7 mm2. With 0.050 mm2 of shared units
this is 0.081 to 0.092 mm2 per lane.

16.2 Port budgets
-----------------

The port budgets are external delays against the mean clock arrival at the
port registers (section 11). The time left inside the block is the period
less 0.3 ns of uncertainty and the budget, and it covers the input or output
buffer, the wire and the register's setup or clock-to-output. The budgets and
the estimated use are as follows.

==========================  ========  ==========  ==========  ==========  =============
Interface                   Base      Revision B  Left, base  Left, B     Estimated use
==========================  ========  ==========  ==========  ==========  =============
Coded bits, side band, RPC  4.4 ns    4.4 ns      4.988 ns    4.988 ns    1.2 ns
Chip output                 3.9 ns    5.33 ns     5.488 ns    4.058 ns    1.3 ns
Pass-through in             3.9 ns    4.85 ns     5.488 ns    4.538 ns    2.1 ns
Pass-through out            3.9 ns    4.85 ns     5.488 ns    4.538 ns    2.3 ns base,
                                                                          1.6 ns B
APB3, pclk of 20 ns         8 ns      8 ns        11.7 ns     11.7 ns     1.5 ns
Scan, func                  2.906 ns  2.906 ns    6.482 ns    6.482 ns    1.5 ns
Scan, shift of 40 ns        12 ns     12 ns       27.7 ns     27.7 ns     1.5 ns
==========================  ========  ==========  ==========  ==========  =============

The scan budgets are 30% of the period of their mode. Port registers stand
within 150 um of their pins, except the pass-through stages of section 13.6
and the cb_sync register of the time base, which has about 0.6 mm to cover
in its 4.988 ns. The chip output registers lie in the south strip below their lanes, so
the base layout already meets revision B's 5.33 ns.

16.3 RPC path
-------------

A stage of the core clock leaves

    (9.688 - 0.3 - 0.50) / 1.05 - 0.75 = 7.71 ns

of logic and wire after 0.3 ns of uncertainty, a setup time of about 0.50 ns,
5% on-chip variation on the launch path and a clock-to-output of about
0.75 ns. The setup and clock-to-output figures are those of the scan
flip-flop at ss_100C_1v60 with slow input slews. A full adder level costs
about 1.2 ns there. The stages of section 12.6 are budgeted as follows.

=====  =========================================================  ========  ======
Stage  Logic and wire ahead of the register                       Estimate  Spare
=====  =========================================================  ========  ======
1      lane compare and up to 2.8 mm of wire from the north       3.4 ns    4.3 ns
       strip to the lane
2      sign from the RPC bit and the Walsh chip (0.8 ns), five    6.8 ns    0.9 ns
       levels of 3:2 compression (6.0 ns)
3      five levels of 3:2 compression, to two rows each for I     6.0 ns    1.7 ns
       and Q
4      4:2 fold with the PN chips (2.4 ns), carry-propagate add   6.7 ns    1.0 ns
       (2.7 ns), saturation and chip selection (1.6 ns)
5      up to 1.5 mm of wire from the lane to the south strip      1.7 ns    6.0 ns
=====  =========================================================  ========  ======

Stages 2 to 4 have no room for further logic. The stage 1 and stage 5 wires
stay short because the RPC bus enters next to the middle of the north edge
and crosses in the two middle channels, and because each lane's chip pins
lie below its column.

16.4 SRAM read path
-------------------

The SRAM registers its inputs on the rising edge of clk, and its read data
leaves after the falling edge. The read register stands at the dout0 pins and
captures on the next rising edge, which leaves half a period, 4.844 ns.
The macro has a typical view only, so its delays are derated by 10%. Of the
half period at least 2 ns must stay free at ss_100C_1v60, for the typical
model's error and for the clock's duty-cycle distortion. The estimate, which
rests on the typical-only model, is as follows.

=========================  ========  ===========================================
Item                       Estimate  Basis
=========================  ========  ===========================================
Read data delay            0.58 ns   0.38 to 0.53 ns after the falling edge,
                                     typical, derated by 10%
Wire to the read register  0.10 ns   register at the dout0 pins
Setup                      0.50 ns   scan flip-flop, slow input slew
Uncertainty                0.30 ns
Used                       1.48 ns
Free                       3.36 ns   of the 4.844 ns half period, at least 2 ns
                                     required
=========================  ========  ===========================================

The address, data and control inputs of the macro have a full period. The
macro's 0.04 ns slew limit on its address and mask pins is met by no cell and
is listed as a macro pin exception with that reason.

17 Revision B
=============

Revision B moves the demodulators below the block. It is applied by a script
to the signed-off routed database of the base layout, and the RTL, outline,
macros and all other pins stay as they are. The script does the following:

* moves samp_out[159:0] from the east edge into the window of section 13.5,
  at 3.12 um pitch on met2
* removes the routes and repeaters from the second pass-through stage to the
  old pins, and buffers and routes those nets to the new pins
* applies revision B's constraints, with 4.85 ns on both pass-through
  interfaces and 5.33 ns on the chip output
* repairs timing without adding, removing, moving or resizing any clock
  buffer or clock gate
* reports the share of instances added, removed, moved or resized

The clock tree is frozen, and the second pass-through stage stays where it
is, since it already stands above the west end of the window. The new path
from that stage to its pins is at most about 0.62 mm, against 1.24 mm to the
old pins. Instances are counted over the standard cells and macros of the
signed-off netlist, and physical-only cells (taps, fill, decap) are counted
in neither the changes nor the total. At most 3% may change, about 2,400 of
the roughly 80,000 instances expected at LANES = 10. The ECO is estimated at
about 480 changed instances (0.6%), from 320 repeaters removed and 160 output
buffers added.

The ECO netlist is proved equivalent to the RTL, and revision B is signed off
again under its own configuration, with the same limits and a frozen table
that holds the clock tree.
