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
planned at 3,487.26 x 1,748.96 um and is frozen at RTL freeze
(Invermere-FLM Specification, section 4.1).

The block is delivered in two revisions. Revision B differs from the base
only in the position of samp_out and in its port budgets. The binding
descriptions are the Invermere-FLM Specification and the Invermere-FLM
Interface, and these notes cite them by title and section.

2 Views
=======

The Makefile builds the views below for each revision from the signed-off
database.

=======  ==========================================================  ===============
View     Contents                                                    One per
=======  ==========================================================  ===============
GDS      layout merged with the SRAM and standard cell layouts       revision
LEF      outline, pins, obstructions of met1 to met4, vccd1 and      revision
         vssd1 straps on met5 as pins
Liberty  timing model with clock insertion delay, port timing and    corner
         pin capacitance, at ss_100C_1v60 and ff_n40C_1v95
Netlist  Verilog gate-level netlist with scan chains                 revision
SPEF     extracted parasitics                                        corner
SDC      constraints of the block                                    mode (func,
                                                                     shift)
=======  ==========================================================  ===============

Revision B has its own func constraints. Its shift constraints are the base
ones.

3 Clocks and Resets
===================

The two clocks are asynchronous to each other. The clocks and resets are as
follows (Invermere-FLM Specification, section 2).

=======  ====================  =========  ================================================
Pin      func                  shift      Notes
=======  ====================  =========  ================================================
clk      9.688 ns              40 ns      enters at the middle of the north edge,
         (103.2192 MHz)                   insertion delay budget 4.0 ns, limit 4.5 ns
pclk     20 ns (50 MHz)        40 ns      APB3 clock, local tree in the north strip
rst_n    low for at least      from pin   resets the core, APB accesses to core
         200 ns                           registers end with PSLVERR
presetn  low for at least      from pin   resets the APB slave, the core keeps
         200 ns                           transmitting
=======  ====================  =========  ================================================

Each reset is asserted asynchronously and released through a reset
synchronizer of its own clock. Either may be applied alone. No port accepts a
transfer while the logic behind it is in reset. The time base must be aligned
by cb_sync after every rst_n.

4 Modes and Scan
================

The block has two modes. The scan pins set them as follows.

=====  =======  =========  ===============================================
Mode   scan_en  scan_mode  Behaviour
=====  =======  =========  ===============================================
func   0        0          normal operation
shift  1        1          both clocks at 25 MHz, resets act from their
                           pins, every clock gate open, scan data shifts
=====  =======  =========  ===============================================

There are eight scan chains, from scan_in[7:0] to scan_out[7:0]. No chain
mixes clk and pclk flip-flops, so none needs a lockup latch. The chain
lengths are given in the scan report of the release.

5 Port Budgets
==============

Budgets are external delays against the mean clock arrival at the block's
port registers. The Liberty model carries the block's clock insertion delay,
so the chip's clock tree can balance the block against its own sinks. Every
input is driven by sky130_fd_sc_hd__buf_2 and every output drives 20 fF. The
budgets are as follows (Invermere-FLM Interface, section 1, and
Invermere-FLM Specification, section 7.2).

=============================  ====================================  ============  ============
Interface                      Ports                                 Base          Revision B
=============================  ====================================  ============  ============
Coded bits                     cb_t*                                 4.4 ns        4.4 ns
Scheduler side band            cb_credit_*, cb_sync                  4.4 ns        4.4 ns
RPC and DRCLock                rpc_*                                 4.4 ns        4.4 ns
APB3                           psel to pslverr, against pclk         8 ns          8 ns
Chip output                    chip_data, chip_strobe                3.9 ns        5.33 ns
Pass-through                   samp_in, samp_out                     3.9 ns        4.85 ns
Scan, func                     scan_*                                30% of 9.688  30% of 9.688
                                                                     ns            ns
Every port, shift              all                                   30% of 40 ns  30% of 40 ns
=============================  ====================================  ============  ============

6 Pins
======

The pins lie on the edges below (Invermere-FLM Specification, section 4.5).

=====  ====================================================================
Edge   Pins
=====  ====================================================================
North  RPC west of the middle, clk and rst_n at the middle, coded bits
       and side band east of it, APB3 farther east
South  chip_data in lane order below the lanes, chip_strobe east of the
       last lane, and in revision B samp_out[159:0]
West   samp_in[159:0] near the south end, scan_en, scan_mode and
       scan_in[7:0] near the middle
East   samp_out[159:0] near the south end (base only), scan_out[7:0]
       near the middle
=====  ====================================================================

A window of 500 um on the south edge, starting at two thirds of the core
width, stays free of pins in the base revision. Revision B places samp_out
there at 3.12 um pitch, so the chip's demodulator routes should approach the
block from the south in that revision.

7 Power
=======

The supplies are vccd1 and vssd1. Their pins are the horizontal met5 straps
of the block, 3.2 um wide, one of each supply every 50 um, running across the
full width. The chip grid joins them at the west and east die edges. The
block's power is estimated at 100 mW, of which the eight SRAMs take 32 mW at
4 mW each (Invermere-FLM Specification, section 6).

The block's limit is a static drop of 3% of 1.60 V on each rail, measured
from the ends of its met5 straps, and the estimate is about 7 mV fed from
both ends or 28 mV fed from one. The drops of the chip grid and of the block
add, so the chip's IR-drop limit is shared between the two levels. The chip
grid must hold the drop up to the block's strap ends within the chip's
limit less the block's 3%.

8 Pass-Through
==============

samp_in[159:0] reaches samp_out[159:0] through exactly two register stages
of clk, so samp_out in cycle t + 2 equals samp_in in cycle t. The stages have
no reset, and samp_out is unknown for two cycles after clk starts
(Invermere-FLM Interface, section 9). The two stages stand at one third
and two thirds of the width, and no wire segment between pins and stages is
longer than 1.3 mm.

9 Scheduler and Software
========================

The scheduler and software must keep the rules below. Each rule is stated in
full in the cited section of the Invermere-FLM Interface.

* Credits. The scheduler starts with 32 credits per lane after rst_n, one
  per free page of 512 bits. It sends a header only while it holds credits
  for all the packet's pages. Returned pages arrive on cb_credit_* within
  4 x LANES + 16 cycles of being freed (section 5.2).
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
