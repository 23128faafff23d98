.. ============================================================================
.. integration.rst
.. Invermere-FLM integration notes for the chip team
.. ============================================================================

================================
Invermere-FLM Integration Notes
================================

1 Design
========

Invermere-FLM is the forward-link slot builder of the EV-DO modem, one flat
block named ``flm`` on sky130_fd_sc_hd with one
sky130_sram_2kbyte_1rw1r_32x512_8 macro per lane. It has eight lanes, so the
modem carries three blocks for its 24 sector-carriers. Each lane emits one
complex chip every 84 cycles of the 103.2192 MHz core clock. The die is
3,492.78 x 1,751.68 um and is fixed since RTL freeze.

The binding descriptions are the Invermere-FLM Specification and the
Invermere-FLM Interface, which these notes cite by title and section. Every
figure below names the run that measured it. The runs are listed in the run
table of the repository, and these notes use the following ones.

=====  ===============================================================
Run    Contents
=====  ===============================================================
R05    routed layout of commit ``9f92117``, the base revision before the
       designed clock trunk
S02    whole sign-off of R05's layout, which failed on one clock item
V01    hand-off views of R05's layout, their checks, and an IR-drop
       estimate with the supplies fed at the strap ends
R30    routed layout of commit ``ea033c7``, on the frozen outline
E06    revision B, made by the ECO script on R30's database
S08    whole sign-off of R30, and S09 that of E06 (run record R17)
R35    routed layout of commit ``5c20822``, with the pipelined core
       reset and the clock-slew stage
E09    revision B, made by the ECO script on R35's database
S12    whole sign-off of R35, and S13 that of E09 (run record R32)
R49    routed layout of commit ``dc36626``, with the lane time decoded a
       cycle ahead and the strips held to their own units
E10    revision B, made by the ECO script on R49's database
S14    whole sign-off of R49, and S15 that of E10 (run record R36)
R50    routed layout of commit ``22beed1``, the current base revision,
       with presetn returning the APB crossing to idle
E11    revision B, made by the ECO script on R50's database
S16    whole sign-off of R50, and S17 that of E11 (run record R50)
=====  ===============================================================

The two revisions of the current layout, R50 and E11, form release 1.2. It
supersedes release 1.1 (R49 and E10, signed off by S14 and S15) and release
1.0 (S12 and S13 on R35 and E09). S16 signs off R50 and S17 signs off E11,
both with SIGNOFF PASS. Section 12 lists what remains open.

2 Revisions
===========

The block is delivered in two revisions. Revision B is an ECO on the routed
base database that moves the pass-through output to the south edge for a
chip floorplan with the demodulators below the block (Invermere-FLM
Specification, section 8). RTL, outline, macros, the clock tree and all other
pins stay as they are. The revisions differ as follows.

=======================  ==========================  ===================================
Item                     Base                        Revision B
=======================  ==========================  ===================================
samp_out[159:0]          east edge, met3             south edge window, met2, 3.12 um
                                                     pitch
Chip output budget       3.9 ns                      5.33 ns
Pass-through budget      3.9 ns                      4.85 ns
Functional SDC           constraints/flm_func.sdc    constraints/flm_revb_func.sdc
Shift SDC                constraints/flm_shift.sdc   constraints/flm_revb_shift.sdc
Layout                   R50                         E11
Changed instances        none                        1,236 (1.10%), at most 3%
Sign-off                 S16, SIGNOFF PASS           S17, SIGNOFF PASS
=======================  ==========================  ===================================

3 Views
=======

``make views`` builds the base revision's views from the routed layout in
build/flow into build/views. ``make views-revb`` builds revision B's from
build/revb into build/views-revb, and first runs the ECO when its database
is out of date. Both targets use one recipe and write the files below.

=========  ================  ==================  ====================================
View       File              Corner or mode      Contents
=========  ================  ==================  ====================================
GDS        flm.gds           none                layout merged with the cell and SRAM
                                                 layouts, top cell flm, pin shapes also
                                                 on the drawing datatype
LEF        flm.lef           none                outline, pins, obstructions of
                                                 every used layer
Liberty    flm_ss.lib        ss_100C_1v60        timing model, an estimate
Liberty    flm_ff.lib        ff_n40C_1v95        timing model, an estimate
Netlist    flm.v             none                gate-level netlist with scan chains,
                                                 without fill, decap and tap cells
SPEF       flm_ss.spef       ss_100C_1v60        parasitics from the maximum rules
SPEF       flm_ff.spef       ff_n40C_1v95        parasitics from the minimum rules
SDC        flm_func.sdc      func                constraints with the budgets resolved
SDC        flm_shift.sdc     shift               constraints with the budgets resolved
=========  ================  ==================  ====================================

Each Liberty corner, the LEF and each SDC are written in a session of their
own with one corner loaded. The Liberty models are written from the
functional SDC without its port drivers, which would otherwise be counted
into every arc. Both are marked as estimates in their library comment,
because the SRAM has a typical view only and serves both corners.

The recipe checks the views before it ends. The LEF's outline, pins and
blocked layers are compared with the DEF, and every pin must be reachable
from a die edge past the obstructions (scripts/check_lef). The Liberty's
port timing is compared with the timer on the routed layout at each corner,
for eight ports and both clocks at input slews of 0 and 0.3 ns, and must
agree within 20 ps (scripts/port_timing.tcl). In V01 every item passed, and
the largest difference was 8 ps.

3.1 Using the Liberty model
---------------------------

The model's setup and hold arcs already hold the block's 5% on-chip
variation. Its clock-to-output arcs and its clock tree delays hold none. The
chip should therefore derate the model's delay arcs like those of any cell
and must not derate its checks. Timed so, the model agreed with the layout in
V01. The model leaves out the block's internal exceptions that name a clock
with -to, which concern the crossings between clk and pclk and no port.

3.2 Using the LEF
-----------------

The LEF is a block of 3,492.78 x 1,751.68 um. On every layer that the
layout uses, li1 to met5 and the wells, its obstructions are closed over the
die and keep their shapes only within 10 um of the die edge, so no chip wire
may cross the block. Signal pins lie on the die edges as listed in section 4.
The supply pins are the met5 straps of section 9, which stop 5.52 um inside
the west and east die edges. That margin is free of obstructions, and the
chip's met5 must reach through it to abut the straps.

4 Pins
======

The pins lie on the edges below. Positions are in die coordinates from the
south-west corner, along the edge (R50).

=====  =====  =====  ==================================================
Edge   Layer  Pins   Contents
=====  =====  =====  ==================================================
North  met2   309    RPC port (rpc_*) at x = 1,283.63 to 1,726.15 um,
                     clk at 1,746.39 um, rst_n at 1,750.99 um, coded
                     bits and side band (cb_*) at 1,766.63 to
                     1,856.79 um, APB3 with pclk and presetn at
                     2,086.79 to 2,545.87 um
South  met2   193    chip_data of lane k in one band of 24 pins, lanes
                     0 and 1 at 41.63 to 142.83 um, 2 and 3 at
                     975.43 to 1,113.43 um, 4 and 5 at 1,886.23 to
                     1,987.43 um, 6 and 7 at 2,897.31 to 2,949.75 um,
                     then chip_strobe at 3,008.63 um
West   met3   170    samp_in[159:0] at y = 11.22 to 239.70 um, scan_in,
                     scan_en and scan_mode at 673.54 to 1,167.22 um
East   met3   168    samp_out[159:0] at y = 11.22 to 239.70 um (base),
                     scan_out at 857.14 to 869.38 um
=====  =====  =====  ==================================================

The south edge keeps a window from x = 2,338.52 to 2,838.52 um free of pins
in the base revision (R50, revision B window check). Revision B places
samp_out there, so the chip's demodulator routes should approach the block
from the south in that revision. Its edges differ from the base as follows.

=====  =====  =====  ==================================================
Edge   Layer  Pins   Contents in revision B
=====  =====  =====  ==================================================
South  met2   353    as in the base, and samp_out[159:0] in the window
                     at x = 2,340.71 to 2,836.59 um in bit order (E11)
East   met3   8      scan_out only
=====  =====  =====  ==================================================

5 Clocks
========

The two clocks are asynchronous to each other (Invermere-FLM Specification,
section 2.1). They are as follows (sinks of R50, clock check).

=====  ==================  =========  ============================================
Pin    func                shift      Sinks
=====  ==================  =========  ============================================
clk    9.688 ns            40 ns      24,497 flip-flops and the eight SRAMs,
       (103.2192 MHz)                 through a balanced tree from the north
                                      edge with one level of clock gating
pclk   20 ns (50 MHz)      40 ns      86 flip-flops of the APB3 slave, local
                                      tree in the north strip
=====  ==================  =========  ============================================

5.1 Insertion delay
-------------------

The port budgets of section 6 count from the mean clock arrival at the
block's registers. The chip's tree must therefore deliver clk to the block's
pin earlier than to the chip's own sinks by that mean, and likewise pclk.
The mean latency, midway between the early and late arrival with 5% on-chip
variation, is the figure that sign-off prints at its end. Earlier figures
(S02 on R05, S08 on R30, S12 and S13 on release 1.0, S14 and S15 on
release 1.1) no longer hold, since the tree was rebuilt.
Revision B keeps the base's clock tree.

=====  ==========  ============  ============  ============  =====
Clock  Revision    ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95  Run
=====  ==========  ============  ============  ============  =====
clk    base        3.748 ns      2.084 ns      1.391 ns      S16
pclk   base        0.764 ns      0.436 ns      0.299 ns      S16
clk    revision B  3.749 ns      2.084 ns      1.391 ns      S17
pclk   revision B  0.764 ns      0.436 ns      0.299 ns      S17
=====  ==========  ============  ============  ============  =====

The Liberty models of both revisions carry the spread of the latency as
clock tree paths, without on-chip variation, as follows (views of R50 and
E11, which agree to 3 ps, since the ECO keeps the clock tree). The values
at 0.3 ns are interpolated in the tables, as a timer does.

=====  =========  ============  ============  ============  ============
Clock  Slew       ss, earliest  ss, latest    ff, earliest  ff, latest
=====  =========  ============  ============  ============  ============
clk    0 ns       3.586 ns      3.960 ns      1.292 ns      1.446 ns
clk    0.3 ns     3.719 ns      4.092 ns      1.349 ns      1.504 ns
pclk   0 ns       0.625 ns      0.636 ns      0.245 ns      0.249 ns
=====  =========  ============  ============  ============  ============

The tree stands against its limits as follows, at ss_100C_1v60. It is the
designed trunk of the specification's section 5.1, and revision B keeps it
unchanged.

=========================================  ========  ========  =====
Quantity                                   Limit     Measured  Run
=========================================  ========  ========  =====
clk insertion delay, latest register with  4.5 ns    4.268 ns  R50
5% late derate
clk spread of the register arrivals        0.6 ns    0.392 ns  R50
Port register arrival against the mean     0.5 ns    0.254 ns  S16
=========================================  ========  ========  =====

The first two figures come from the project's clock check, the third from
sign-off, whose bound it is.

6 Port Timing
=============

Budgets are external delays against the mean clock arrival at the block's
registers (section 5.1). Every input is driven by sky130_fd_sc_hd__buf_2 and
every output drives 20 fF. The budgets by mode are as follows
(Invermere-FLM Interface, section 1).

======================  ================  =========  ===========  =========
Interface               Ports             func,      func,        shift
                                          base       revision B
======================  ================  =========  ===========  =========
Coded bits, side band   cb_*              4.4 ns     4.4 ns       12 ns
RPC and DRCLock         rpc_*             4.4 ns     4.4 ns       12 ns
APB3, against pclk      psel to pslverr   8 ns       8 ns         12 ns
Chip output             chip_data,        3.9 ns     5.33 ns      12 ns
                        chip_strobe
Pass-through            samp_in,          3.9 ns     4.85 ns      12 ns
                        samp_out
Scan chains 0 to 6      scan_*            2.906 ns   2.906 ns     12 ns
Scan chain 7            scan_in[7],       6 ns       6 ns         12 ns
                        scan_out[7]
======================  ================  =========  ===========  =========

The scan budgets are 30% of the period of the port's clock in each mode.
clk, rst_n, pclk and presetn have no budget. With these budgets the worst
slack over both modes is as follows.

==========  ===================  ===================  =====
Revision    Setup, ss_100C_1v60  Hold, ff_n40C_1v95   Run
==========  ===================  ===================  =====
base        +0.246 ns            +0.100 ns            S16
revision B  +0.104 ns            +0.100 ns            S17
==========  ===================  ===================  =====

6.1 Values at the pins
----------------------

The Liberty models give the timing at the block's pins against the edge at
its clk or pclk pin. The values below, of the base revision at an input slew
of 0 and with the 5% variation, guide the chip's budgets (V01). Revision B's
are pending. A negative setup time means that
data may arrive after the edge at the pin, because the registers are
clocked later.

=============  =======  ============  ============  ============  ============
Port           Clock    ss, setup or  ss, hold or   ff, setup or  ff, hold or
                        late output   early output  late output   early output
=============  =======  ============  ============  ============  ============
rpc_data[0]    clk      -2.858 ns     3.642 ns      -1.145 ns     1.383 ns
cb_tvalid      clk      -1.824 ns     3.043 ns      -0.891 ns     1.217 ns
samp_in[0]     clk      -1.164 ns     2.110 ns      -0.552 ns     0.854 ns
psel           pclk     3.262 ns      -0.486 ns     0.952 ns      -0.116 ns
chip_data[0]   clk      7.070 ns      6.379 ns      2.481 ns      2.220 ns
samp_out[0]    clk      7.530 ns      6.537 ns      2.673 ns      2.333 ns
cb_tready      clk      7.838 ns      7.030 ns      2.767 ns      2.502 ns
prdata[0]      pclk     2.059 ns      1.788 ns      0.714 ns      0.600 ns
=============  =======  ============  ============  ============  ============

6.2 Exceptions
--------------

The written SDC holds the block's exceptions below. Their reasons stand in
constraints/flm.sdc.

=========================================  ==========================================
Exception                                  Reason
=========================================  ==========================================
max delay 9.688 ns between clk and pclk,   request, acknowledge and held words of the
both ways, without clock latency           APB crossing, bounded by one core period
no hold check between clk and pclk         asynchronous clocks
max delay 9.688 ns from rst_n and presetn  asynchronous assertion, spread bounded by
                                           one core period
no hold check from rst_n and presetn       no clock at the pin
scan_en and scan_mode held by case         0 in func and 1 in shift
analysis
=========================================  ==========================================

7 Resets
========

Each clock has its own active-low reset, asserted asynchronously and released
through a reset synchronizer of its own clock (Invermere-FLM Specification,
section 2.2). The resets are as follows.

=======  ======  ==========  ===========================================================
Reset    Clock   Minimum     Effect of this reset alone
                 length
=======  ======  ==========  ===========================================================
rst_n    clk     200 ns      lanes, stores, time base and core registers reset,
                             cb_tready low, APB accesses to core registers end with
                             PSLVERR, gain table kept
presetn  pclk    200 ns      APB3 slave and its side of the crossing reset, a request
                             in progress withdrawn, the core keeps transmitting
=======  ======  ==========  ===========================================================

Both clocks must run while either reset is low, because the minimum length
covers the synchronizer of the reset's own clock, the synchronizer that
carries the core's reset state into pclk, one request and acknowledge of the
crossing and, for presetn, the withdrawal of a request in progress. The core
leaves reset on the third clk edge after rst_n rises: two in the synchronizer
and one in the reset stage beside each unit. The resets may be asserted and
released in any order, alone or together. What becomes of a write that a
reset cuts is given in the Invermere-FLM Interface, section 8. At power-up the
chip should proceed as follows:

1. Hold rst_n and presetn low for at least 200 ns with both clocks running.
2. Release both, in either order. An access to a core register whose setup
   phase begins on one of the first three pclk edges after rst_n rises can
   still end with PSLVERR, so the first such access should begin on the
   fourth edge or later (Invermere-FLM Interface, section 8).
3. Pulse cb_sync at the start of a PN period, which aligns the time base.
   cb_tready stays low until then, and the same holds after every rst_n.
4. Write all 64 gain entries of a lane before setting its ENABLE bit.

In shift mode the synchronizers are bypassed and both resets act from their
pins, so the tester holds them high while it shifts.

8 Scan
======

The scan pins select the mode as follows.

=====  =======  =========  ===============================================
Mode   scan_en  scan_mode  Behaviour
=====  =======  =========  ===============================================
func   0        0          normal operation
shift  1        1          both clocks at 25 MHz, resets act from their
                           pins, every clock gate open, scan data shifts
=====  =======  =========  ===============================================

There are eight chains, each from scan_in[k] to scan_out[k]. No chain mixes
clk and pclk flip-flops, so none needs a lockup latch. The chains are as
follows (R50, stitch report).

=============  =====  ======
Chains         Clock  Length
=============  =====  ======
0, 1, 3, 5     clk    3,500
2, 4, 6        clk    3,499
7              pclk   86
=============  =====  ======

9 Power and IR Drop
===================

The supplies are vccd1 and vssd1. Their pins are the block's horizontal met5
straps, 1.60 um wide and 3,481.74 um long, 35 of each supply at a pitch of
50 um. The chip grid can join them only at their west and east ends, since
met5 is the top metal. The block's power is as follows (S16, sustained
workload, tt_025C_1v80).

===============  ========
Part             Power
===============  ========
Total            186.4 mW
Clock            53.6 mW
Eight SRAMs      54.9 mW
Leakage          0.14 mW
===============  ========

The specification allows a static drop of 3% per rail, 48 mV at 1.60 V.
The drops of the chip grid and of the block add, so the chip's limit, taken
here as the same 3%, is shared between the two levels. The block's own drop
depends on where its straps are fed, as follows.

===========================================  =========  =========  =====
Feed                                         vccd1      vssd1      Run
===========================================  =========  =========  =====
every strap held along its length,           0.86 mV    0.93 mV    S16
workload power
both ends of every strap, 358 mW at          45.9 mV    45.1 mV    V01
activity 0.1 (ss_100C_1v60)
===========================================  =========  =========  =====

Fed at both ends, as the chip will feed it, and scaled to the workload's
current, the block takes the share of the chip's 48 mV below. The chip grid
must hold its drop up to the strap ends within the rest.

=============================  ========  ========  =====
Level                          Drop      Share     Run
=============================  ========  ========  =====
Block, straps fed at the ends  20 mV     42%       V01
Chip grid, to the strap ends   28 mV     58%
=============================  ========  ========  =====

At the default activity of 0.1, the V01 row above, the block alone would
take nearly all of the 48 mV. The SRAM
power rests on their typical view and on the specification's 4 mW each, so
every figure here is an estimate. A strap fed from one end only would drop
about four times as much, over the limit, so both ends must be joined.

10 Pass-Through
===============

samp_in[159:0] reaches samp_out[159:0] through exactly two register stages
of clk, so samp_out in cycle t + 2 equals samp_in in cycle t. The stages have
no reset, and samp_out is unknown for two cycles after clk starts
(Invermere-FLM Interface, section 9). The specification plans the two
stages at one third and two thirds of the core width. In R50 both stand in
the south strip between x = 37 and 3,231 um, so each samp_in bit runs
0.04 to 3.2 mm from its pin to the first stage. The port budgets of
section 6 are met all the same (S16, S17).

11 Scheduler and Software
=========================

The scheduler and software must keep the rules below. Each rule is stated in
full in the cited section of the Invermere-FLM Interface.

* Credits. The scheduler starts with 32 credits per lane after rst_n, one
  per free page of 512 bits. It sends a header only while it holds credits
  for all the packet's pages. As long as it keeps this rule, returned pages
  arrive on cb_credit_* within 4 x LANES + 16 cycles of being freed, or of
  the port taking a header that is dropped, and none are lost (sections 5.2
  and 5.4).
* Interlaces. Each interlace of a lane holds one packet in transmission and
  one waiting. The scheduler sends a header for an interlace only when no
  packet waits there, that is from the decision point at which the previous
  packet started or after it was dropped, and alternates the tag with each
  header. A header that finds a waiting packet is dropped, and its pages
  return as credits (sections 5.3 and 5.4).
* Cutoff. A packet starts in slot n only if its last beat was taken at the
  port at or before the cycle in which the time base reads (n - 1, 2000, 0),
  and a terminate takes effect in slot n on the same condition. The
  scheduler must count a packet from the cycle in which its last beat was
  taken, that is with cb_tvalid and cb_tready both high, and never from the
  cycle in which it was offered (section 5.3).
* Alignment. cb_sync marks the start of the 16-slot PN period. A pulse in
  cycle t aligns the time base to (0, 0, 0) in cycle t + 2. Later pulses must
  fall in the cycle that reads (15, 2047, 82), and others are counted and
  ignored (section 2).
* RPC. The word of lane k for a burst whose first chip is PN chip m0 must be
  at the port no later than cycle 84 x m0 + 79 + k. The window opens at the
  end of the lane's previous burst, and words outside it are dropped and
  counted (section 6).
* Gains. Software writes all 64 gain entries of a lane before it enables the
  lane. A write is committed at the opening of the lane's next RPC window,
  and a read of an entry with a write pending returns the pending value
  (section 7).

12 Open Items
=============

The items below are open. Each will change a figure of these notes.

==================================  =================================================
Item                                State
==================================  =================================================
Clock insertion delay               within its limit, 0.27 ns over the 4.0 ns
                                    budget (section 5.1)
SRAM timing and power               typical view only, so the Liberty models and the
                                    power figures are estimates
IR drop as the chip feeds it        sign-off holds the straps along their length, and
                                    the end-fed figure is an estimate (V01)
Supply pin reach                    the met5 pins stop 5.52 um inside the die edges,
                                    so the chip's straps must reach into the block
==================================  =================================================
