.. ============================================================================
.. interface.rst
.. Invermere-FLM ports, registers and their behaviour
.. ============================================================================

=========================
Invermere-FLM Interface
=========================

Invermere-FLM builds the forward-link slots of ``LANES`` cdma2000 EV-DO
sector-carriers, one in each lane. The scheduler writes turbo-coded packets
into each lane's packet store over an AXI4-Stream port and gets page credits
back. An RPC and DRCLock port delivers one word per lane ahead of each MAC
burst. Every 84 cycles of the 103.2192 MHz core clock the block presents one
complex chip of each lane on chip_data, marked by chip_strobe. Lane control,
PN offsets and MAC gains are set over APB3, and a 160-bit sample bus passes
through the block on two register stages.

1 Ports
=======

The ports are grouped by interface. Budgets are external delays against the
mean clock arrival at the port registers, for the base layout and for
revision B (Invermere-FLM Specification, section 8).

======================  =================================================  =====  ==================
Interface               Ports                                              Edge   Budget, base / B
======================  =================================================  =====  ==================
Coded bits              cb_tvalid, cb_tready, cb_tdata[63:0], cb_tlast,    north  4.4 ns
                        cb_tdest[3:0], cb_tid[1:0], cb_tuser[1:0]
Scheduler side band     cb_credit_valid, cb_credit_lane[3:0],              north  4.4 ns
                        cb_credit_pages[5:0], cb_sync
RPC and DRCLock         rpc_valid, rpc_lane[3:0], rpc_data[127:0]          north  4.4 ns
APB3                    pclk, presetn, psel, penable, pwrite,              north  8 ns of pclk
                        paddr[15:0], pwdata[31:0], prdata[31:0],
                        pready, pslverr
Chip output             chip_data[24 x LANES - 1:0], chip_strobe           south  3.9 / 5.33 ns
Pass-through in         samp_in[159:0]                                     west   3.9 / 4.85 ns
Pass-through out        samp_out[159:0]                                    east   3.9 / 4.85 ns
Core                    clk, rst_n                                         north  none
Scan                    scan_en, scan_mode, scan_in[7:0], scan_out[7:0]    west,  30% of the period
                                                                           east
======================  =================================================  =====  ==================

The clocks, resets and modes, and what each reset alone does at the ports,
are specified in the Invermere-FLM Specification, section 2.

2 Time Base
===========

The time base counts phase (0 to 83) within a chip, chip (0 to 2,047) within
a slot and slot (0 to 15) within the 32,768-chip PN period. Its reading in a
cycle is written (slot, chip, phase). The PN chip index is
m = 2,048 x slot + chip, and the interlace of a slot is slot modulo 4.

After rst_n the time base is unaligned. cb_sync is registered at the port, and
it is first taken on the fourth clk edge after rst_n rises. Each cycle in
which cb_sync is high is a pulse. If cb_sync is high at the port in cycle t,
the time base reads (0, 0, 0) in cycle t + 2 and is aligned from then on.
Later pulses are compared with the expected boundary. A pulse in a cycle in
which the time base reads (15, 2047, 82) is on the boundary and changes
nothing. Any other pulse is counted in SYNC_MISS and ignored. Only rst_n
clears the alignment.

In this document a global cycle number G counts cycles of an aligned time base,
G = 84 x m + phase, and wraps every 2,752,512 cycles.

Lane k runs exactly k cycles behind lane 0. Its local time in cycle G is the
time base reading of cycle G - k.

3 Chip Output
=============

Lane k's output register loads chip m at the end of cycle G = 84 x (m + 1) + k
and holds it until it loads chip m + 1. chip_strobe is high in every cycle
G = 84 x (m + 1) + LANES with m >= 0, so in that cycle chip_data holds chip m
of every lane. The first strobe after alignment therefore comes in cycle
84 + LANES. chip_strobe is high in exactly one cycle of every 84.

Lane k occupies chip_data[24k+11:24k] (I) and chip_data[24k+23:24k+12] (Q),
both in two's complement.

A lane that does not transmit a slot emits (0, 0) for all its chips.

3.1 Chip values
---------------

Every chip is formed from an unspread value (I, Q), spread by the lane's PN
chips pI and pQ (+1 for a PN bit of 0, -1 for a PN bit of 1) and saturated.

    I_out = sat(I x pI - Q x pQ)

    Q_out = sat(I x pQ + Q x pI)

where sat() clamps to the range -2,048 to 2,047. The fields of a slot lie as
given in the Invermere-FLM Specification, section 1, and their unspread values
are as follows.

===========  ================================================================
Field        Unspread value (I, Q)
===========  ================================================================
pilot        (PILOT_LEVEL, 0)
MAC          section 3.3
preamble     (768 x v, 0), section 3.4
data         (16 x DI, 16 x DQ), section 3.2
idle data    (0, 0)
===========  ================================================================

A write to PILOT_LEVEL applies from the chip after it reaches the core, and it
reaches the core before pready rises. One pilot field can therefore carry both
levels.

3.2 Data chips
--------------

The 1,600 data chips of a slot are numbered j = 0 to 1,599 in slot order
(slot chips 0 to 399, 624 to 1,423 less the MAC and pilot fields, and so on).
They form 100 Walsh periods of 16 chips. Each period takes 16 symbols s(0) to
s(15) from the packet's coded bits, M bits each (M = 2 for QPSK, 3 for 8-PSK,
4 for 16-QAM). Symbol w takes the stream bits b0 to b(M-1) at stream positions
p + M x w to p + M x w + M - 1, where p is the position of the period's first
bit. Chip c (0 to 15) of the period is

    DI(c) = sum over w of sI(w) x W16(w, c)

    DQ(c) = sum over w of sQ(w) x W16(w, c)

with the Walsh function W16(w, c) = (-1) to the power popcount(w AND c).

The symbol maps are as follows. QPSK maps (b0, b1) to
(3 - 6 x b0, 3 - 6 x b1). 16-QAM maps (b0, b1) to I and (b2, b3) to Q, each
pair by the level table 00 to 3, 01 to 1, 11 to -1, 10 to -3, where the first
digit is b0 for I and b2 for Q. 8-PSK maps v = b0 + 2 x b1 + 4 x b2 to the
point number n below, and n to (I, Q).

====  ==  ==  ==  ==  ==  ==  ==  ==
v     0   1   3   2   6   7   5   4
n     0   1   2   3   4   5   6   7
I     4   3   0   -3  -4  -3  0   3
Q     0   3   4   3   0   -3  -4  -3
====  ==  ==  ==  ==  ==  ==  ==  ==

3.3 MAC chips
-------------

Each slot has four MAC bursts of 64 chips, at slot chips 400, 560, 1,424 and
1,584. Chip c (0 to 63) of a burst, with RPC word r and gains gR and gD of
the lane's gain table, is

    I = sum over i of (1 - 2 x r[i]) x gR(i) x W64(i, c)

    Q = sum over i of (1 - 2 x r[64 + i]) x gD(i) x W64(i, c)

for MAC index i = 0 to 63, with W64(i, c) = (-1) to the power
popcount(i AND c). Gains are unsigned 8-bit values. r[63:0] are the RPC bits
and r[127:64] the DRCLock bits.

3.4 Preamble chips
------------------

A packet whose header asks for a preamble of N chips (N = 0, 64, 128 or 256)
replaces the first N data chips of its first slot with preamble chips. These
periods take no coded bits. Preamble chip j uses the biorthogonal cover of the
packet's MAC index u:

    v(j) = (-1) to the power (u[0] XOR W(j)),

where W(j) is 0 if W64(u[5:1], j mod 64) is +1 and 1 otherwise.

3.5 PN sequences
----------------

The in-phase and quadrature PN sequences follow the recursions

    i(n) = i(n-15) XOR i(n-10) XOR i(n-8) XOR i(n-7) XOR i(n-6) XOR i(n-2)

    q(n) = q(n-15) XOR q(n-12) XOR q(n-11) XOR q(n-10) XOR q(n-9) XOR q(n-5)
           XOR q(n-4) XOR q(n-3)

of the characteristic polynomials x^15 + x^13 + x^9 + x^8 + x^7 + x^5 + 1 and
x^15 + x^12 + x^11 + x^10 + x^6 + x^5 + x^4 + x^3 + 1. Each has a single run
of 14 zeros per 32,767 chips, and one zero is inserted after that run, giving
a period of 32,768. The reference index 0 is the first chip (a one) after the
run of 15 zeros, so the reference indices 32,753 to 32,767 are zeros.

A lane with PN offset o (0 to 511, in units of 64 chips) uses the reference
chips at index (m - 64 x o) modulo 32,768 for its chip m.

4 Lane Control
==============

A lane is switched on by LANE_CTRL.ENABLE. The PN generator of an enabled lane
first locks, which takes at most 33,000 cycles after alignment or after the
enable reaches the core, whichever is later. The PN offset is taken when
locking starts, so a new offset takes effect only when the lane has been
switched off and on again and locks anew. A lane switched off before it is
locked stops locking. Switched on again, it locks anew with the offset then
in LANE_CTRL.

Each slot n has a decision point in the cycle in which the lane's local time
reads (n - 1, 2001, 0), with slot -1 meaning slot 15 of the previous period. A
lane transmits slot n if, at that point, it is enabled and locked. A lane that
is switched off stops at its next decision point and then unlocks. A lane
enabled before cb_sync first transmits slot 1 after alignment.

A lane that is switched off and on again before its next decision point
neither stops nor unlocks. It keeps transmitting with its old PN offset and
does not relock.

A slot that a lane has begun to transmit is always completed. A lane that is
switched off before the decision point of slot n transmits every chip of slot
n - 1, the 47 chips from the decision point to the slot end included, with the
PN offset of that slot, and emits (0, 0) through slot n. It unlocks at the
decision point, and its PN generators keep stepping to the slot end. If ENABLE
is set again in those 47 chips, locking starts at the slot end with the offset
then in LANE_CTRL, and the last chips of slot n - 1 keep the old offset. Slot
n stays idle, because the lane was off at its decision point, and slot n + 1
is transmitted with the new offset, since the lock ends long before the
decision point of slot n + 1.

5 Packet Store
==============

5.1 Beats
---------

The coded-bit port is AXI4-Stream. A beat is taken when cb_tvalid and
cb_tready are both high. cb_tdest names the lane, cb_tid the interlace and
cb_tuser the beat kind.

========  ==========  ========================================================
cb_tuser  Kind        Use
========  ==========  ========================================================
0         data        64 coded bits of the packet being written on
                      (lane, interlace)
1         header      starts a packet, fields below
2         terminate   ends a packet early, cb_tdata[0] is the packet tag
3         reserved    dropped and counted
========  ==========  ========================================================

The header fields are in cb_tdata.

=======  ============  ========================================================
Bits     Field         Values
=======  ============  ========================================================
5:0      PAGES         pages reserved for the packet, 1 to 32
6        TAG           packet tag, named again by a terminate beat
8:7      MOD           0 QPSK, 1 8-PSK, 2 16-QAM, 3 reserved
12:9     SLOTS         slots to transmit, minus one (1 to 16 slots)
14:13    PREAMBLE      preamble length, 0, 64, 128 or 256 chips
20:15    MAC_INDEX     MAC index u of the preamble cover
63:21    reserved      ignored
=======  ============  ========================================================

Data beats follow the header, and cb_tlast marks the last data beat of the
packet. Data beat d holds coded bits 64 x d to 64 x d + 63, bit 0 first. The
packet length L is 64 times the number of data beats, at most 512 x PAGES.
Beats of packets on different lanes and interlaces may be interleaved in any
order.

5.2 Capacity and credits
------------------------

Each lane's store holds 32 pages of 512 bits (16 words of 32 bits), shared by
its four interlaces. The scheduler holds one credit for each free page of each
lane, starts with 32 per lane after rst_n, and sends a header only with
credits for all its pages. The store reserves all the packet's pages when it
takes the header, so packets written side by side can never fill the store
between them. Four interlaces at once allow eight pages a packet, and a
16-QAM single-slot packet (6,400 bits, 13 pages) leaves room for one more
packet behind it.

Pages are returned on cb_credit_valid, cb_credit_lane and cb_credit_pages. A
return is valid for one cycle and names a lane and a count from 1 to 32.
When several lanes free pages in the same cycle, their returns are merged
and sent in any order. Returns for one lane may be split or added together.
While the scheduler keeps the credit rule above, every freed page is returned
within 4 x LANES + 16 cycles, counted from the decision point that frees it,
or for a dropped header as section 5.4 gives. A lane can owe at most 255
pages, and pages owed beyond that are lost. A scheduler that keeps the rule
never has more than 32 pages owed to a lane.

5.3 Interlaces and decision points
----------------------------------

Each interlace of a lane holds at most one packet in transmission and one
waiting. The cutoff of slot n is the cycle in which the time base reads
(n - 1, 2000, 0). At slot n's decision point (section 4), for the interlace
i = n modulo 4 of a transmitting lane, the store acts in this order.

1. A packet in transmission on i ends if it has transmitted all its slots, or
   if a terminate for it was taken at the port at or before the cutoff. Its
   pages are freed.
2. If no packet is then in transmission on i, and the waiting packet's last
   beat was taken at the port at or before the cutoff, the waiting packet
   starts in slot n.
3. The packet in transmission on i, if any, transmits slot n.

A packet transmits its slots on its interlace only, every fourth slot. It
continues through its coded bits from slot to slot and wraps to its first bit
after bit L - 1. The preamble is sent in its first slot only. A slot of a
transmitting lane with no packet in transmission on its interlace is idle:
its data chips are zero, and its pilot and MAC fields are sent as usual.

The scheduler sends a header for an interlace only when no packet waits
there, that is from the decision point at which the previous packet started
(its last beat was taken by that slot's cutoff) or was dropped. A second
header while a packet waits is dropped as full. The scheduler alternates the
tag with each header of an interlace.

A terminate names the lane, interlace and tag of the packet in transmission,
and ends it at the interlace's next decision point. A terminate for a packet
that already has one pending is taken and has no effect.

Beats and a decision point are ordered in the lane's store by cycle. Let D be
the cycle of lane k's decision point of slot n, counted at the port, so
D = 84 x (2,048 x (n - 1) + 2,001) + k. The store acts on the decision in cycle
D + 1. It handles a beat that the port took in cycle G in cycle G + 3 at the
earliest and never in cycle D + 1. Within 80 cycles before D it handles the
beat later only when an earlier beat still waits in the port's skid register
or in the lane's write buffer. A beat for lane k is therefore handled as
follows.

=================  ======================================================
Beat taken at      Handled
=================  ======================================================
G <= D - 3         before the decision, unless an earlier beat delays it
                   past cycle D
G >= D - 2         after the decision
=================  ======================================================

A header for the decided interlace that is handled after the decision is
taken if the waiting packet started at D, and dropped as full if it did not.
Every header that the scheduler sends from D on is handled after the
decision. A header taken at D - 3 or earlier on a clear path is handled
before the decision and is dropped as full while a packet waits. A terminate
for the decided interlace taken at D - 2 or later is matched after the
decision, against the packet that continues or starts there.

A waiting packet cannot be cancelled. A terminate matches only the packet in
transmission, so a terminate that names a waiting packet is dropped, because
the interlace has no packet in transmission or the one there has the other
tag. A waiting packet whose last beat never comes holds its interlace and its
pages until rst_n. To remove a waiting packet, the scheduler completes it
with a data beat with cb_tlast high, lets it start, and sends a terminate for
it taken from D - 2 of the decision point at which it starts up to the next
cutoff of its interlace. The packet then transmits exactly one slot and ends
at the following decision point of the interlace, where its pages are freed.
A lane that is switched off keeps its waiting packets, and they start only
once it transmits again.

5.4 Dropped beats
-----------------

A beat that cannot be stored is taken, dropped and counted in the lane's
DROP_COUNT (or in BAD_LANE when cb_tdest is LANES or more):

* a header with PAGES of 0 or over 32, MOD of 3, or cb_tlast high
* a header that finds a waiting packet on its interlace (full), or fewer
  free pages than PAGES
* a data beat with no packet being written on its interlace, or beyond
  512 x PAGES bits (a dropped beat with cb_tlast high still completes its
  packet, so an overlong packet never blocks its interlace)
* a terminate whose tag does not match the packet in transmission on its
  interlace, or with no packet in transmission
* a beat of kind 3

The pages of a dropped header are returned as credits (PAGES of them, none
for PAGES of 0, and PAGES modulo 64 as sent for a count over 32). While the
scheduler keeps the credit rule, all of them return within the bound of
section 5.2, counted from the cycle in which the port took the header.

cb_tready is low during rst_n, while the time base is unaligned, and while a
taken beat waits in the ingress skid buffer for the write buffer of its lane.
A write buffer drains within 16 cycles, so one lane never stalls the stream
for long.

6 RPC and DRCLock Port
======================

rpc_valid marks one lane-tagged word per cycle. rpc_lane names the lane and
rpc_data carries the RPC bits (63:0) and DRCLock bits (127:64) of MAC indices
0 to 63.

The deadline of lane k for a burst whose first chip is PN chip m0 is cycle
G = 84 x m0 + 79 + k at the port. The window for that burst opens in the cycle
G = 84 x (m1 + 64) + k, where m1 is the first chip of the lane's previous
burst. The window for the first burst opens at the lane's alignment, in
cycle G = k. A word for lane k at the port
within the window is taken. When several words for one lane are taken in a
window, the last one taken at or before the deadline is used for every chip
of the burst. A word for lane k outside any window is dropped and counted in
RPC_LATE. A transmitted burst whose window took no word repeats the last word
taken and counts one in RPC_MISS. Windows, RPC_LATE and the lane's last word
follow the time base whether or not the lane transmits. A word with rpc_lane
of LANES or more is dropped and counted in BAD_RPC. A word at the deadline
reaches the output register five cycles later, as its first MAC chip. Before
alignment words are ignored. After rst_n the lane's word is zero.

7 Gain Table
============

Each lane has 64 entries, each with an 8-bit RPC gain and an 8-bit DRCLock
gain. A write to an entry is held in the lane's pending register and
committed at the opening of the lane's next RPC window, or within 4 cycles
while the time base is unaligned. Every chip of a burst therefore uses one
set of gains. A write to a lane that already has one pending waits, with
pready low, until the first is committed. A read of an entry that has a
pending write returns the pending value.

After rst_n, and after every commit, the lane reads its whole table once to
total each gain column for the MAC sums. This pass takes 66 cycles of clk. A
read of the lane's table that arrives during the pass waits, with pready low,
until the pass ends. The lane answers it in the next cycle, the answer reaches
the crossing two clk cycles after the end of the pass, and pready rises on the
third pclk edge after that. Every lane starts its pass in the cycle in which
the core leaves reset, so a read issued at once after rst_n completes after
the same time for every lane.

The table is not reset. Neither rst_n nor presetn changes an entry, and a
write still pending when rst_n is asserted is lost. After power-up an entry
holds an arbitrary value, which reads back and enters the MAC sums as it is
until the entry is written. Software must therefore write every entry that
the lane uses before it enables the lane.

8 Registers
===========

The APB3 slave decodes paddr[15:0]. Accesses are 32 bits wide. An access to ID
has no wait states. Every other access crosses to the core clock and back, and
has 4 wait states outside the lanes' registers and 5 or 6 within them. It has
up to 2 more when its setup phase begins less than two pclk cycles after the
previous such access completed. An access whose setup phase begins on the
first pclk edge after presetn rises has one more, because the slave leaves
reset on the second edge. An access therefore has at most 8 wait states,
unless it is a GAIN access held as section 7 describes. An access to an
unmapped address completes with PSLVERR, reads zero and writes nothing.

While the core is in reset, accesses to core registers complete at once with
PSLVERR, read zero and write nothing, also when the core comes out of reset
between the setup and access phases. The pclk side learns through a
synchronizer that the core has left reset, so an access whose setup phase
begins on one of the first three pclk edges after rst_n rises can still end
this way. An access that begins on a later edge is served.

An access that a reset cuts ends as follows. A write is carried out whole or
not at all, and software that must know reads the register back.

=======  ====================================================================
Reset    Outcome of a cut access
=======  ====================================================================
rst_n    An access still waiting for the core ends with PSLVERR. A GAIN
         write committed before rst_n stays in the table, and one still
         pending is lost (section 7). Every other register returns to its
         reset value.
presetn  The access is abandoned and the core withdraws it. A write is
         carried out if it reached its register (for GAIN, the pending
         register) before the lanes drop it, four or five clk edges after
         presetn falls, and is dropped otherwise. A GAIN write held behind
         a pending one is therefore dropped unless the pending one is
         committed within those edges, and a write in the pending register
         is committed as usual. The next access does not wait for the cut
         one.
=======  ====================================================================

The global registers are listed below.

=======  ===========  ======  ====================================================
Address  Name         Access  Contents
=======  ===========  ======  ====================================================
0x0000   ID           R       0x464C_0000 + LANES, answered in the pclk domain
0x0004   STATUS       R       bit 0 ALIGNED
0x0008   SYNC_MISS    R/W1C   off-boundary cb_sync pulses
0x000C   BAD_LANE     R/W1C   beats with cb_tdest of LANES or more
0x0010   BAD_RPC      R/W1C   RPC words with rpc_lane of LANES or more
0x0014   PILOT_LEVEL  R/W     bits 10:0, unsigned pilot amplitude, reset 512
=======  ===========  ======  ====================================================

The registers of lane k start at 0x1000 + 0x200 x k.

======  ===========  ======  =====================================================
Offset  Name         Access  Contents
======  ===========  ======  =====================================================
0x000   LANE_CTRL    R/W     bit 0 ENABLE, bits 24:16 PN offset, reset 0
0x004   LANE_STATUS  R       bit 0 LOCKED, bit 1 ON (transmitting, changes at
                             the lane's slot boundary), bits 13:8 free pages
0x008   DROP_COUNT   R/W1C   dropped beats of this lane
0x00C   RPC_LATE     R/W1C   RPC words outside the window
0x010   RPC_MISS     R/W1C   bursts without a new RPC word
0x100   GAIN[0..63]  R/W     at 0x100 + 4 x i, bits 7:0 RPC gain, bits 15:8
                             DRCLock gain, not reset
======  ===========  ======  =====================================================

Bits that the tables do not name read zero, and writes to them are ignored. A
write to ID, STATUS or LANE_STATUS completes without PSLVERR and changes
nothing.

Counters are 16 bits wide and stop at 0xFFFF. A write of any value clears a
counter (W1C here means write to clear). When a clear and an increment come in
the same cycle, the clear wins and the increment is lost.

9 Pass-Through
==============

samp_in[159:0] is carried to samp_out[159:0] through exactly two register
stages of clk, without reset, so samp_out in cycle t + 2 equals samp_in in
cycle t.
