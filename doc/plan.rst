.. ============================================================================
.. plan.rst
.. Invermere-FLM specification and implementation plan
.. ============================================================================

==============================
Invermere-FLM Specification
==============================

1 Design
========

Invermere-FLM is the forward-link slot builder of a cdma2000 EV-DO base-station
modem. It holds ``LANES`` lanes. Each lane builds the 2,048-chip slots of one
sector-carrier and emits one complex chip every 84 cycles of the core clock
(84 x 1.2288 Mcps = 103.2192 MHz). Every half-slot of 1,024 chips is laid out as
follows.

=============  ============  ======
Chips in half  Field         Length
=============  ============  ======
0 to 399       data          400
400 to 463     MAC           64
464 to 559     pilot         96
560 to 623     MAC           64
624 to 1023    data          400
=============  ============  ======

A packet store writes turbo-coded bits from an AXI4-Stream port into the lane's
512 x 32 SRAM, in 512-bit pages shared by the four interlaces, and returns page
credits to the scheduler. A symbol mapper (QPSK, 8-PSK, 16-QAM) feeds the
16-ary Walsh cover and sum, with 64-chip biorthogonal preamble covers. A MAC
combiner applies per-index RPC and DRCLock gains from a 64-entry table and sums
the 64-ary Walsh-covered symbols. A chip multiplexer selects pilot, MAC and
data chips ahead of the quadrature PN spreader. Configuration is over APB3.
The behaviour at the ports and registers is specified in the Invermere-FLM
Interface.

The block is one flat level named ``flm`` on sky130_fd_sc_hd with one
sky130_sram_2kbyte_1rw1r_32x512_8 macro per lane. ``LANES`` is a parameter of
the top module, from 8 to 14, set by the sizing rule of section 7.1.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The two clocks are asynchronous to each other.

=====  ===========================  ========  =========================================
Clock  Period, func                 Shift     Contents
=====  ===========================  ========  =========================================
clk    9.688 ns (103.2192 MHz)      40 ns     lanes, ingress, RPC port, time base,
                                              output stage, pass-through, core side of
                                              the APB crossing
pclk   20 ns (50 MHz)               40 ns     APB3 slave and its side of the crossing
=====  ===========================  ========  =========================================

The exact core period is 9.68812 ns, and the constraints use 9.688 ns. Setup
uncertainty is 0.3 ns and hold uncertainty 0.05 ns. Setup is timed at
ss_100C_1v60, hold at ss_100C_1v60 and ff_n40C_1v95, with 5% on-chip variation.

2.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage reset synchronizer of its own domain.

The core reset is distributed as a pipeline. The synchronizer's output feeds
one reset stage beside each unit on the core reset: the time base, the
ingress, the RPC port, the core side of the APB slave, the output stage and
each lane. A stage is one register, cleared at once by the synchronized reset
and set one clk edge after it is released; it drives the reset of its unit
alone. Every unit thus leaves reset in the same cycle, on the third clk edge
after rst_n rises, and takes its first input on the fourth. No reset net has
to cross the die within one cycle: the synchronizer drives only the stages,
and each stage only its own unit. In shift mode the stages are bypassed, as
the synchronizers are.

=======  ======  ==========================================================
Reset    Domain  Effect of this reset alone
=======  ======  ==========================================================
rst_n    clk     Lanes, packet stores, time base, ingress, RPC port and
                 core registers return to reset. cb_tready is low, RPC
                 words and cb_sync are ignored, chip_strobe is low and
                 chip_data is zero. APB accesses to core registers complete
                 in the access phase with PSLVERR. The APB slave keeps
                 running. Gain table contents are not reset.
presetn  pclk    The APB slave and its side of the crossing return to idle.
                 A request in progress is withdrawn, the core side returns
                 to idle and the lanes drop it (Invermere-FLM Interface,
                 section 8). The core keeps transmitting with its
                 configuration.
=======  ======  ==========================================================

Each reset must be held low for at least 200 ns. This covers the reset
synchronizer of its own domain, the two-stage synchronizer that carries the
core reset state into pclk, and one full request and acknowledge cycle of the
crossing. For presetn it also covers the withdrawal of a request in progress.
The request falls at once, and the core side sees it low after two clk edges.
The core side returns to idle on the next edge (two edges from a finished
access) and lowers cfg_valid, and the lanes drop the request one edge later.
The pclk side sees the idle state after two pclk edges, so the withdrawal
takes at most 4 x 9.688 + 2 x 20 = 79 ns. The core reset stages add one clk
cycle to the release of rst_n and nothing to its assertion, which reaches
every stage asynchronously, so the minimum length stays 200 ns. The held
address, write data and read data of the crossing are in neither reset, so a
reset of one side in mid-transfer cannot corrupt a register of the other side.
After rst_n rises, the core side ignores a request that was already raised
before it has seen the request low once.

2.3 Modes
---------

In the functional mode (func) scan_en and scan_mode are 0. In scan shift
mode (shift) both are 1, both clocks run at 25 MHz, the reset synchronizers
are bypassed so that rst_n and presetn act from their pins, and every clock
gate is enabled by its test input. Scan chains never mix clock domains, and no
chain ends on the first stage of a synchronizer.


3 Units and Internal Interfaces
===============================

3.1 Units
---------

The design is built from the units below. Each is one module in one file of
rtl/.

===============  ==========  ================================================  ===========
Unit             Instances   Function                                          Region
===============  ==========  ================================================  ===========
flm              1           top level, parameter LANES
flm_ingress      1           AXI4-Stream port register and skid buffer, beat   north strip
                             steering, epoch tag, credit return merge,
                             BAD_LANE
flm_rpc_port     1           RPC port register (stage 0), BAD_RPC              north strip
flm_apb          1           APB3 slave, request and acknowledge crossing,     north strip
                             configuration bus, global registers
flm_timebase     1           time base, cb_sync alignment, SYNC_MISS, lane     spine
                             stagger
flm_lane         LANES       one sector-carrier, lane registers                spine
flm_pkt_store    per lane    write assembly, pages, descriptors, read          spine, at
                             sequencer, early termination, credits             SRAM pins
flm_sram         per lane    wrapper of the SRAM, port 0 only, read register   macro row
flm_mapper       per lane    symbol maps, 16-ary Walsh sum, preamble cover     spine
flm_mac          per lane    gain table and pending write, lane RPC register,  spine
                             RPC window, two 64-term signed sums
flm_chipmux      per lane    lane control and PN seek, PN generator, chip      spine
                             selection, spreading, saturation, chip register
flm_outstage     1           output registers (stage 5) and chip_strobe        south strip
flm_samp_stage   2           one 160-bit pass-through register stage           south strip
flm_clkgate      many        wrapper of sky130_fd_sc_hd__sdlclkp               local
flm_sync         several     two-stage synchronizer                            local
flm_reset_sync   2           reset synchronizer with scan bypass               local
flm_reset_stage  LANES + 5   one stage of the core reset, with scan bypass     beside its
                                                                               unit
===============  ==========  ================================================  ===========

3.2 Time bus
------------

flm_timebase drives the global time registers tb_aligned, tb_slot[3:0],
tb_chip[10:0], tb_phase[6:0] and tb_epoch. tb_epoch toggles at the end of
every cutoff cycle, in which the time base reads (slot, 2000, 0). Lane k gets
the same five signals delayed by exactly k cycles (lt_aligned, lt_slot,
lt_chip, lt_phase, lt_epoch), from a register chain in flm_timebase. Lane 0's
copy is the global time itself.

3.3 Beat bus and credits
------------------------

flm_ingress broadcasts taken beats to all lanes on registered signals
beat_valid, beat_lane[3:0], beat_interlace[1:0], beat_kind[1:0], beat_last,
beat_data[63:0] and beat_epoch, where beat_epoch is tb_epoch of the cycle in
which the beat was taken at the port. beat_valid is high for one cycle per
beat and only for a lane whose wr_ready was high in the cycle before. Lane k
drives wr_ready high when its write buffer has room for two more beats.
Beats for a lane of LANES or more are dropped in flm_ingress.

Each lane drives credit_valid and credit_pages[6:0] for one cycle for every
group of pages it frees or returns. flm_ingress adds them into a counter per
lane and sends at most 32 pages per return, taking the lanes in turn.

3.4 RPC bus
-----------

flm_rpc_port registers rpc_valid, rpc_lane and rpc_data (stage 0) and
broadcasts rpc_q_valid, rpc_q_lane[3:0] and rpc_q_data[127:0] to every lane.

3.5 Configuration bus
---------------------

The core side of flm_apb drives cfg_valid, cfg_write, cfg_addr[15:0] and
cfg_wdata[31:0]. cfg_valid rises with a request, stays high until the cycle
after a responder's cfg_ack, and is then low for at least one cycle. Lane k
responds to addresses 0x1000 + 0x200 x k to 0x11FF + 0x200 x k with a
registered one-cycle cfg_ack, cfg_err and cfg_rdata[31:0], all zero when it
does not respond, and answers each request at most once. cfg_valid falls
before the answer only when presetn withdraws the request. The lane then drops
the request in the cycle after cfg_valid falls, answered or not, so a write is
carried out whole or not at all. A gain write waits for the lane's pending
register. The global registers are answered inside flm_apb, which also decodes
unmapped addresses. flm_apb drives pilot_level[10:0] to every lane and
collects the pulses sync_miss_pulse, bad_lane_pulse and bad_rpc_pulse.

3.6 Inside a lane
-----------------

The lane's local time (Invermere-FLM Interface, section 2) reads (s, c, p)
in the cycles named below. Lane k's chip register (stage 4) loads chip m at
the end of local cycle (m, 83). flm_outstage loads lane k's output register
when the global time reads phase k.

The MAC pipeline of chip m of a burst is as follows.

=====  =====================================  ======================================
Stage  Register                               Loads at the end of local cycle
=====  =====================================  ======================================
0      RPC port register                      (m0, 79) for the word at the deadline
1      lane RPC register                       (m0, 80), the last load for a burst
2      sum stage A                            (m, 81)
3      sum stage B                            (m, 82)
4      lane chip register                     (m, 83)
5      output register                        (m + 1, 0)
=====  =====================================  ======================================

The decision point of slot n is the local cycle (n - 1, 2001, 0). flm_chipmux
drives lane_go, which is ENABLE and LOCKED, and holds lane_on, the value of
lane_go taken at the last decision point, for the slot that follows it.

flm_chipmux spreads and saturates each pilot or data chip into a prepared
register ahead of the chip register, and registers the MAC selection beside
it. The MAC and pilot fields that these registers read are held in two flags,
which take the field of the chip that the lane will read in the next cycle.
The chip number steps only at the end of a chip, where each field is
compared one chip lower. flm_mapper sums the chip after the current one in
phases 1 to 16 and loads it into its data register at the end of phase 83.
The sum reads its clear at phase 0, its summing phases, its symbol index and
its Walsh sign from registers that take, in the same way, the decode of the
time that the lane will read in the next cycle. All these registers reset
to the decode of the reset time. No range compare on the lane's time thus
lies ahead of the prepared chips or the sum, and every output keeps its
cycle.

flm_pkt_store feeds flm_mapper one descriptor per Walsh period of data chips.
The mapper raises per_take for one cycle at local cycle (m - 16, 0) for each
period whose first chip is slot chip m, that is 100 times a slot, whether the
lane transmits or not. In that cycle the store holds per_kind[1:0] (0 idle,
1 data, 2 preamble), per_mod[1:0], per_bits[63:0] (symbol w bit x at
per_bits[M x w + x]), per_mac_index[5:0] and per_quarter[1:0] (the period's
16-chip quarter of the 64-chip preamble cover). The store then prepares the
next descriptor, and the next take comes at least 1,344 cycles later. The
first take of slot n is at local cycle (n - 1, 2032, 0), after the decision
point.

Packets complete and terminates are matched to cutoffs by their beat_epoch. At
every decision point, for all four interlaces and whether the lane transmits
or not, the store marks as eligible each complete waiting packet and each
pending terminate whose epoch differs from lt_epoch. Only eligible packets
start and only eligible terminates end a packet. Marking at every decision
point matters because a one-bit epoch would alias if it were marked only at
the decision points of the beat's own interlace. Every beat taken at the port
at or before a cutoff must reach its store before the decision point, which
comes 84 + k cycles later. The ingress path takes at most 3 cycles and a write
buffer waits at most 16, so the bound holds with a margin of over 60 cycles.

The SRAM is read and written on port 0 only. Its inputs are registered by the
macro on the rising edge, read data leaves it after the falling edge, and
flm_sram registers it on the next rising edge, so read data is valid two
cycles after the store presents the address. Reads take priority over writes.

3.7 Module ports
----------------

The lane and store interfaces are fixed as follows, so that the units can be
written side by side.

.. code-block:: verilog

    module flm_lane #(parameter LANE_INDEX = 0, parameter LANES = 8) (
      input clk, input rst_n, input scan_en,
      input lt_aligned, input [3:0] lt_slot, input [10:0] lt_chip,
      input [6:0] lt_phase, input lt_epoch,
      input beat_valid, input [3:0] beat_lane, input [1:0] beat_interlace,
      input [1:0] beat_kind, input beat_last, input [63:0] beat_data,
      input beat_epoch,
      output wr_ready,
      output credit_valid, output [6:0] credit_pages,
      input rpc_q_valid, input [3:0] rpc_q_lane, input [127:0] rpc_q_data,
      input cfg_valid, input cfg_write, input [15:0] cfg_addr,
      input [31:0] cfg_wdata,
      output cfg_ack, output cfg_err, output [31:0] cfg_rdata,
      input [10:0] pilot_level,
      output [11:0] chip_i, output [11:0] chip_q);

    module flm_pkt_store (
      input clk, input rst_n, input scan_en,
      input lt_aligned, input [3:0] lt_slot, input [10:0] lt_chip,
      input [6:0] lt_phase, input lt_epoch,
      input lane_go,
      input beat_valid, input [1:0] beat_interlace, input [1:0] beat_kind,
      input beat_last, input [63:0] beat_data, input beat_epoch,
      output wr_ready,
      output credit_valid, output [6:0] credit_pages,
      output drop_pulse, output [5:0] free_pages,
      input per_take,
      output [1:0] per_kind, output [1:0] per_mod, output [63:0] per_bits,
      output [5:0] per_mac_index, output [1:0] per_quarter);

chip_i and chip_q are the lane chip register (stage 4). The lane filters the
broadcast beat bus for its own LANE_INDEX and answers only its own register
range. The store takes the first period of the next slot at local chip 2,032,
and 100 periods in every slot.

The wrappers are listed below.

==============  ===============================================  ================================
Wrapper         Ports                                            Contents
==============  ===============================================  ================================
flm_clkgate     clk, enable, test_enable, gated_clk              sky130_fd_sc_hd__sdlclkp_2
                                                                 (u_cell)
flm_sync        clk, rst_n, d[WIDTH-1:0], q[WIDTH-1:0]           two flip-flops per bit
flm_reset_sync  clk, rst_n_in, scan_mode, rst_n_out              two flip-flops, bypassed by
                                                                 scan_mode
flm_sram        clk, csb, web, addr[8:0], wdata[31:0],           sky130_sram_2kbyte_1rw1r_32x512_8
                rdata[31:0]                                      (u_macro) and its read register
==============  ===============================================  ================================

3.8 Coding rules
----------------

The RTL is Verilog-2005, one module per file and one statement per line. It
holds no system task, initial block, latch, tri-state or tool switch. Every
control register has the asynchronous reset of its domain, and no control
output is unknown after reset. Gain table flip-flops and wide datapath
registers that are written before use have no reset. Clock gates,
synchronizers and the SRAM are instantiated only through their wrappers, with
at most one level of clock gating. Every register-to-register path is kept
within about six full-adder levels, which take about 1.2 ns each at
ss_100C_1v60.

4 Floorplan
===========

The block is one flat level on a 2:1 outline. Two rows of SRAM macros run
across its width, and the lane logic lies in a spine between them. The ports
of the scheduler, the RPC source and APB3 enter on the north edge, and the
chip output leaves on the south edge. Signals use met1 to met4, and the
supplies use met4 and met5. The SRAM's obstructions cover met1 to met4 over
nearly its whole area, so every signal between the north strip, the spine
and the south strip passes through a channel between two macros. The figures
below are for LANES = 8, which the first synthesis set (section 7.1).

4.1 Outline
-----------

The core is sized for 55% starting utilization,

    U = (synthesized cell area + macro area) / core area = 0.55,

with a width of twice its height. The cell area is that of the synthesized
netlist before scan insertion and buffering. The first synthesis gave
0.125 mm2 per lane and about 0.050 mm2 for the shared units (run record R01
Trial Synthesis and the Lane Count). Each SRAM is 683.10 x 416.54 um
(0.2845 mm2). The floorplan recomputed the outline from each synthesized
netlist until RTL freeze, when the outline was frozen. The frozen outline is
a core of 640 rows by 7,569 sites (3,481.74 x 1,740.80 um) in a die of
3,492.78 x 1,751.68 um (6.118 mm2). The floorplan now sets it directly and
stops when a netlist's starting utilization in it exceeds 57%.

The core edges are rounded to the placement site of 0.46 x 2.72 um. The core
lies 5.52 um (12 sites) inside the west and east die edges and 5.44 um
(2 rows) inside the north and south die edges, which leaves room for the pins.

At LANES = 8 the core needs (1.050 + 8 x 0.2845) / 0.55 = 6.048 mm2, and its
height is sqrt(6.048 / 2) = 1.739 mm. Rounded to 639 rows and 7,557 sites the
core is 3,476.22 x 1,738.08 um, and the die is 3,487.26 x 1,748.96 um, or
6.099 mm2 against the limit of 7 mm2. The same arithmetic at LANES = 10 gives
a die of 7.607 mm2. The outline at both sizes is given below.

=========================  ===================  ===================
Quantity                   LANES = 8            LANES = 10
=========================  ===================  ===================
Cells, first synthesis     1.050 mm2            1.300 mm2
Macro area                 2.276 mm2            2.845 mm2
Core area needed at 55%    6.048 mm2            7.537 mm2
Core, width x height       3,476.22 x 1,738.08  3,884.24 x 1,942.08
                           um                   um
Rows, sites                639, 7,557           714, 8,444
Utilization as rounded     55.05%               54.95%
Die, width x height        3,487.26 x 1,748.96  3,895.28 x 1,952.96
                           um                   um
Die area                   6.099 mm2            7.607 mm2, over the
                                                limit
=========================  ===================  ===================

4.2 Regions
-----------

The core is divided into five regions, stacked from north to south. The
spine takes the height that remains, 1,738.08 - 150 - 2 x 416.54 - 240 =
515.00 um. Heights and vertical extents in core coordinates are as follows.

===============  =========  ====================  ==========================================
Region           Height     Extent                Contents
===============  =========  ====================  ==========================================
North strip      150.00 um  1,588.08 to 1,738.08  north pins, flm_ingress, flm_rpc_port,
                                                  flm_apb, reset synchronizers, clock entry
North macro row  416.54 um  1,171.54 to 1,588.08  SRAMs of the even lanes
Spine            515.00 um  656.54 to 1,171.54    lane logic, flm_timebase, scan pins at the
                                                  west and east ends
South macro row  416.54 um  240.00 to 656.54      SRAMs of the odd lanes
South strip      240.00 um  0 to 240.00           flm_outstage, both flm_samp_stage, samp
                                                  pins, chip pins
===============  =========  ====================  ==========================================

The macro rows are snapped to a 6.9 um grid that the router reaches cleanly,
which moves a region edge by less than 7 um. The lane logic of the first
synthesis fills about 56% of the spine, or 43% of the spine and the open
parts of the channels together. The strips hold only the units listed for
them. Lane logic is kept out of the strips by placement regions, because
every lane cell placed in a strip adds its nets to the crossings of section
4.4. During global placement each strip's units form the group of an
inclusive region over the strip, which keeps every other cell out of it.
Synthesis names only about half of a unit's cells in its hierarchy, so a
cell joins the unit that most of its neighbours on nets of up to 40 pins
belong to. The regions are removed before timing repair, whose buffers join
no group. Without them the placer put up to 53% of a lane's cells into the
north strip, and global routing fell short there (run record R36, sections
7 and 8).

4.3 Macros
----------

The macros stand in columns, numbered 0 to LANES/2 - 1 from west to east.
Column c holds the SRAM of lane 2c in the north row and that of lane 2c + 1
in the south row. A lane's store, mapper, MAC combiner and chip multiplexer
are placed in the spine at its SRAM's pins, in the north half of the spine
for the north row and in the south half for the south row. Column c starts at
x = g + c x (683.10 + w) from the core's west edge, where g = 16.10 um is the
end gap and w = 237.21 um the channel width of section 4.4.

In orientation R0 the SRAM's port 0 pins lie on its south long edge and on
its west short edge (addr0[8:2], csb0, web0, clk0). The port 1 pins lie on
the north and east edges, except addr1[8:7] on the south edge, and only
csb1, clk1 and addr1 are tied. The north row uses R0 and MY, so its long-edge
pins face the spine. The south row uses MX and R180, which face them north.
Macros are paired so that every port 0 short edge opens on a channel and
never on the core edge. The orientations are as follows.

======  =====  =========  =========  ==============================
Column  Lanes  North row  South row  Port 0 short-edge pins open on
======  =====  =========  =========  ==============================
0       0, 1   MY         R180       channel 1
1       2, 3   R0         MX         channel 1
2       4, 5   MY         R180       channel 3
3       6, 7   R0         MX         channel 3
======  =====  =========  =========  ==============================

The end gaps at the west and east ends of each row face the port 1 short
edges of the end macros. They must be at least 15 um wide, for tap cells, and
are set to 16.10 um (35 sites). Soft placement blockages keep other cells out
of them, so that their tracks serve the routes at the die ends, among them
the ties of port 1; a clock gate group placed in one cost 0.5 ns of setup
through the gap's crowded tracks (run record R36, section 8). Every macro has
a placement halo of 1.38 um (three sites).

4.4 Channels
------------

Channel j lies between columns j - 1 and j. Its width is

    w = (core width - columns x 683.10 - 2 x g) / (columns - 1),

which gives (3,476.22 - 2,732.40 - 32.20) / 3 = 237.21 um.

Signals cross a macro row on met2 (0.46 um pitch) and met4 (0.92 um pitch).
One track of each layer is lost at each macro edge. The met4 supply straps of
section 6 fall in a channel up to ten times and cover three met4 tracks
each. The vertical capacity of one channel is as follows.

=================================  ======
Tracks per channel                 Tracks
=================================  ======
met2, width / 0.46 um              515
met4, width / 0.92 um              257
Usable met2                        513
Usable met4, less supply straps    225
Usable in all                      738
70% of usable                      516
=================================  ======

The north row carries every signal between the north strip and the spine.
Counted from the internal interfaces of section 3, the crossings are as
follows.

=============  ===============================================  ========  =========
Group          Signals                                          Toward    Crossings
=============  ===============================================  ========  =========
RPC bus        rpc_q_valid, rpc_q_lane, rpc_q_data              spine     133
Beat bus       beat_valid to beat_epoch                         spine     75
Configuration  cfg_valid, cfg_write, cfg_addr, cfg_wdata,       spine     61
               pilot_level
Read-back      cfg_ack, cfg_err, cfg_rdata, merged in the       strip     34
               spine by their OR tree
Returns        wr_ready, credit_valid, credit_pages, 9 per      strip     72
               lane
Time base      tb_aligned, tb_epoch, cb_sync, sync_miss_pulse   both      4
Other          clock, reset, scan_en, scan_mode, scan chain     both      about 20
               links
Total                                                                     about 400
=============  ===============================================  ========  =========

The pin order of section 4.5 and the placement of the north strip units
spread these over the three channels as planned below. The RPC bus keeps to
the middle channel, which bounds its stage 1 wire (section 7.3). Each line
includes about five scan crossings.

=======  ================================================  =========  =========
Channel  Planned use                                       Crossings  Of usable
=======  ================================================  =========  =========
1        returns of columns 0 and 1                        41         6%
2        RPC bus, beat bus, clock trunk, reset, time base  219        30%
3        configuration bus, pilot_level, read-back,        136        18%
         returns of columns 2 and 3
=======  ================================================  =========  =========

Even all 400 crossings in one channel would take 54% of its usable tracks.
The south row carries the 192 lane chip outputs, tb_phase, tb_aligned,
clock, reset and scan links, about 220 in all, which leave each column
through the channels beside it. The check is a global route of the floorplan
with the synthesized netlist, which reports the use of each channel against
the 70% limit.

The mouths of every channel have soft placement blockages, which reach 25 um
into the channel and 10 um out into the strip or the spine. Global placement
keeps cells out of them, where the crossing nets turn, while buffers from
timing repair may still be placed there. The rest of a channel takes
placement, chiefly the store logic at the short-edge pins of its SRAMs. A
north-row channel between two macros that both face away from it holds no
port 0 pins and needs no store logic, so a soft blockage covers it whole and
leaves it to the crossings of the RPC bus (run record R36, section 4).

4.5 Pins
--------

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
South  chip_data of lane 0 to lane LANES - 1 in lane order, each      193
       lane below its column, then chip_strobe east of the last
       lane
West   samp_in[159:0] within the south strip, scan_en, scan_mode      170
       and scan_in[7:0] within the spine
East   samp_out[159:0] within the south strip, scan_out[7:0] within   168
       the spine
=====  =============================================================  =====

The samp pins lie at 1.36 um (two met3 tracks) and take 218 um of the south
strip's 240 um. The 24 chip pins of a lane take a band of 70 um, and the two
lanes of a column stand side by side in lane order from 20 um inside the
column's west edge.

A window of 500 um on the south edge is kept free of pins for the 160
samp_out pins of revision B (section 8). It starts 10 um east of two thirds
of the die width, at x = 2,334.84 um, and lies in the east third of the edge.
A lane band that would fall in the window moves to 10 um east of it, which
puts the bands of lanes 6 and 7 at 2,844.84 um. The 30 um of the south strip
inside the window hold a soft placement blockage, so that revision B's output
buffers find room without moving other cells.

4.6 Pass-Through
----------------

The two samp register stages lie in the south strip. The flow does not fix
their places, and the placer spreads each stage from about 1,000 to 2,650 um
from the core's west edge, with both medians near 2,200 um (R16). The segment
from the west pins to the first stage is therefore up to about 2.65 mm and is
carried by repeaters, and the two stages lie side by side rather than at one
third and two thirds of the core width. The pass-through budgets of both
revisions are met with this placement (S04 and S05).

5 Clock Tree
============

5.1 Core clock
--------------

clk enters at the middle of the north edge. A trunk of clkbuf_16 cells,
placed by the clock tree script, carries it down channel 2 to the centre of
the spine and along the spine as an H-tree to the middle of each pair of
columns. There a column buffer of each column drives the taps of that column.
Each column has a register tap in the north and one in the south half of the
spine, one in each strip where the strip holds registers, and a gate tap
beside each register tap. Every tap is reached through the same five cells.
The tree builder grows a tree below each tap from the clock pins nearest to
it, and the SRAM clock pins join the nearest leaf net after the build. The
trunk wires are routed on met3 and met4 at twice the width and spacing.

The level count follows from the stage delay of clkbuf_16 at ss_100C_1v60.
The cell takes about 0.17 ns unloaded and about 1.1 ns more per pF, and a
trunk wire at double width carries about 0.25 fF per um. A stage that drives
870 um takes about 0.6 ns with its wire, and one that drives 435 um about
0.5 ns. Wire resistance adds under 20 ps at these lengths, so a longer
segment costs far less than an extra stage. The trunk therefore has one stage
for each halving of the distance, as follows.

========================  ===========  =========  =========
Stage                     Drives       Measured   Cells
========================  ===========  =========  =========
Root, at the pin          869 um       0.45 ns    1
Spine centre              870 um       0.61 ns    2
Spine quarter             435 um       0.57 ns    4
Column                    up to 1 mm   0.57 ns    up to 24
Tap                       tree root    0.2 to     up to 50
                                       0.4 ns
========================  ===========  =========  =========

The figures are from the layout of run R09 at ss_100C_1v60 with the 5% late
derate. The trees below the taps add three levels, about 1.1 ns.

Every RTL clock gate drives one group of at most nine flip-flops without a
buffer. Before the trunk is built each gate is moved to the middle of its
group, and the group is drawn in round it to a tenth of its spread, so that
the gate's load stays near that of a leaf buffer. The gate taps' trees come
out one level shallower than the register taps' trees, which makes up for
the gate itself.

Register clock pins are held to 150 ps at the typical corner. Where
legalisation spreads a group along one row, or the router takes its net
round a crowded spot, the gate's pins can come out over that, and only the
routed wires show it. A stage after routing therefore reads every register
clock pin at ss_100C_1v60 on the extracted wires and gives each clock net
with a pin over its limit a clkbuf_8 at the middle of its registers
(flow/clock_slew.tcl). The typical corner reads 0.58 of the slow slew on gate
nets and 0.62 on the clkbuf_16 leaf nets, so the limit is 245 ps on a net
that a gate drives and 230 ps on any other, each about 143 ps at the typical
corner. Each such buffer adds about 0.3 ns to its registers' insertion
delay. On R49 the stage buffered five nets.

The taps' trees still differ in depth with their pin counts and spans, and
the strip taps lie at the end of longer column wires. A trim step after the
build therefore times the latest register below each tap. A tap that is
earlier than the latest by more than 0.15 ns gets one clkbuf_4 ahead of it,
about 0.2 ns, and the step repeats until no tap is early. The insertion delay
is thus set by the latest tap, and the spread by the trim tolerance, the
trees' own skew and the difference between the estimate and the extracted
wires.

Insertion delay is budgeted at 4.0 ns at ss_100C_1v60, under the limit of
4.5 ns. Skew between any two clk register pins is held to 0.6 ns at both
corners. The SRAM clock pins are timed on the same tree. Their read data
arrives after the falling edge and is registered on the next rising edge,
so that path has half a cycle, and its slack is read on the routed layout.

5.2 APB clock and shift mode
----------------------------

pclk enters with the APB3 pins and drives only the pclk side of flm_apb in
the north strip, a few hundred sinks. Its tree is local, is not balanced with
clk and keeps the same 0.6 ns skew limit. In shift mode both trees run at
40 ns and every clock gate is held open by its test input.

6 Power Grid
============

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

The current is estimated as follows.

===========================  ======  ============================================
Load                         Power   Basis
===========================  ======  ============================================
8 SRAMs                      32 mW   4 mW each, the sign-off rule
Clock tree and clock pins    40 mW   about 17,000 ungated flip-flops at
                                     103.2192 MHz, estimate
Logic and leakage            28 mW   estimate
Total                        100 mW  62.5 mA per rail at 1.60 V
===========================  ======  ============================================

The limit is 3% of 1.60 V, 48 mV, on each rail. The met5 straps are fed at
their west and east ends. The 34 straps of each supply share 62.5 mA, or
1.84 mA each. A strap measures 0.0285 ohm/sq x 3,476.22 um / 3.20 um =
31.0 ohm, and with its current drawn evenly and fed from both ends the drop
at its middle is I x R / 8 = 7.1 mV. The 50 um met4 segments between met5
straps and the followpins between met4 straps add less than 0.2 mV each.
The static drop is therefore about 7 mV (0.5%) per rail. Fed from one end
only, a strap drops I x R / 2 = 28 mV (1.8%), still under the limit. Sign-off
measures the drop with the activity of the sustained workload and every SRAM
at 4 mW.

7 Sizing and Budgets
====================

7.1 Lane count
--------------

The first synthesis ran at LANES = 12 and gave 0.125 mm2 of cells per lane
and about 0.050 mm2 for the shared units, against the 0.085 to 0.09 mm2 per
lane that was planned (run record R01 Trial Synthesis and the Lane Count).
From 12 lanes the site's 24 sector-carriers take two blocks, and below 12
they take three, for which eight lanes each suffice. LANES is therefore the
largest count of 12 or more whose 55% 2:1 outline stays under 7 mm2 and whose
north row passes the track check of section 4.4, or 8 if none does. With the
cell area of the first synthesis the counts compare as follows.

=====  =========  =========  ==================================================
LANES  Core       Die        Result
=====  =========  =========  ==================================================
12     9.03 mm2   9.10 mm2   over 7 mm2
11     8.28 mm2   8.35 mm2   over 7 mm2
10     7.54 mm2   7.61 mm2   over 7 mm2
9      6.79 mm2   6.86 mm2   fits with the row of five macros in the south,
                             whose channels are 60.2 um wide, but a ninth lane
                             would stay unused in each of the three blocks
8      6.05 mm2   6.10 mm2   fits, channels of 237.21 um
=====  =========  =========  ==================================================

No count of 12 or more fits, so LANES = 8. The die reaches 7 mm2 at 1.54 mm2
of cells, 47% above the first synthesis, so the outline holds while the RTL
settles.

7.2 Port budgets
----------------

The port budgets are external delays against the mean clock arrival at the
port registers (Invermere-FLM Interface, section 1). The time left inside the
block is the period less 0.3 ns of uncertainty and the budget, and it covers
the input or output buffer, the wire and the register's setup or
clock-to-output. The budgets and the estimated use are as follows.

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
within 150 um of their pins, except the pass-through stages of section 4.6
and the cb_sync register of the time base, which has about 0.6 mm to cover
in its 4.988 ns. The chip output registers lie in the south strip below their
lanes, so the base layout already meets revision B's 5.33 ns.

7.3 RPC path
------------

A stage of the core clock leaves

    (9.688 - 0.3 - 0.50) / 1.05 - 0.75 = 7.71 ns

of logic and wire after 0.3 ns of uncertainty, a setup time of about 0.50 ns,
5% on-chip variation on the launch path and a clock-to-output of about
0.75 ns. The setup and clock-to-output figures are those of the scan
flip-flop at ss_100C_1v60 with slow input slews. A full adder level costs
about 1.2 ns there. The stages of section 3.6 are budgeted as follows.

=====  =========================================================  ========  ======
Stage  Logic and wire ahead of the register                       Estimate  Spare
=====  =========================================================  ========  ======
1      lane compare and up to 2.4 mm of wire from the north       3.0 ns    4.7 ns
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
and crosses in the middle channel, and because each lane's chip pins lie
below its column.

7.4 SRAM read path
------------------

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

Every path from a dout0 pin to its register on the final layout of each
revision is held to the 2 ns reserve by the project's SRAM read check.

The address, data and control inputs of the macro have a full period. The
macro's 0.04 ns slew limit on its address and mask pins is met by no cell and
is listed as a macro pin exception with that reason.

8 Revision B
============

Revision B moves the demodulators below the block. It is applied by a script
to the signed-off routed database of the base layout, and the RTL, outline,
macros and all other pins stay as they are. The script does the following:

* moves samp_out[159:0] from the east edge into the window of section 4.5,
  at 3.12 um pitch on met2
* removes the routes and repeaters from the second pass-through stage to the
  old pins, and buffers and routes those nets to the new pins
* applies revision B's constraints, with 4.85 ns on both pass-through
  interfaces and 5.33 ns on the chip output
* repairs timing without adding, removing, moving or resizing any clock
  buffer or clock gate
* reports the share of instances added, removed, moved or resized

The clock tree is frozen, and the second pass-through stage stays where it
is. Since the placer spreads that stage over the south strip (section 4.6),
the new path from a flip-flop to its pin is up to about 1.2 mm, carried by
repeaters at most 400 um apart. Instances are counted over the standard cells
and macros of the signed-off netlist, and physical-only cells (taps, fill,
decap) are counted in neither the changes nor the total. At most 3% may
change. On R16 the ECO (run E03) removed 751 repeaters, added 296 and
resized or moved a few cells on the paths whose budgets rose, 1,060 changes
or 0.96% of the instances.

The ECO netlist is proved equivalent to the RTL, and revision B is signed off
again under its own configuration, with the same limits and a frozen table
that holds the clock tree.
