.. ============================================================================
.. design_review.rst
.. Invermere-FLM design review findings and their coverage
.. ============================================================================

============================
Invermere-FLM Design Review
============================

1 Findings
==========

The plan of Invermere-FLM was reviewed twice against the requirements, by
reviewers who had no part in writing it. They worked concrete cases through
the plan by reading and reported only faults that they could show. The first
review gave DR-1 to DR-15 and the second DR-16 and DR-17. DR-18 records the
change of the sizing rule that followed the first synthesis, and DR-19 a case
found while the testbench was extended. Every finding but DR-10 was fixed in
the Invermere-FLM Specification or the Invermere-FLM Interface, and each fix
cites its document by title and section. The findings, their fixes and the
run or check that covers each are as follows.

=====  ==============================================  ========  ===========================================  ====================================
ID     Failing case                                    Severity  Fix, or reason for none                      Covered by
=====  ==============================================  ========  ===========================================  ====================================
DR-1   Sum stage B held five 3:2 levels and the 4:2    high      The fold moves to stage 4, ahead of the      run ``mac`` (a word at the deadline
       PN fold, seven full-adder levels in series,               carry-propagate add, and every stage is      reaches the output register five
       which take 0.3 + 1.05 x (0.78 + 7 x 1.2) +                budgeted at about 7.7 ns of logic and wire   cycles later), placed setup report
       0.54 + 0.1 = 10.6 ns against 9.688 ns. Stage A            (Invermere-FLM Specification, section 7.3).  of the RPC stages
       left out 0.8 ns of sign logic.
DR-2   Two 24-page packets on two interlaces, written  high      The header carries the page count, the       message and pipeline models (page
       beat by beat side by side, hold 16 pages each             scheduler sends it only with credits for     ownership, deadlock), run ``store``
       and fill the store. Neither gets its last                 every page, and the store reserves the       (two interleaved 16-page packets, a
       beat, so neither starts and no page is ever               pages when it takes the header               24-page and an 8-page packet with a
       freed.                                                    (Invermere-FLM Interface, section 5.2).      third header held back)
DR-3   With one word of read look-ahead and writes     medium    Reads take priority over writes, and the     run ``store`` (16-QAM on a lane
       first, a 24-page write burst of 384 cycles                store prepares each Walsh period's           while its 24-page packet is written
       delays the second word of a 16-QAM Walsh                  descriptor a whole period ahead              at full rate, every chip checked),
       period by up to 4.6 chips, and stale chips go             (Invermere-FLM Specification, section 3.6).  pipeline model (descriptor ready at
       out.                                                                                                   every take)
DR-4   A slot's first chips are built about            medium    A cutoff and a decision point before each    run ``cutoff`` (last beats and
       100 cycles ahead. A last beat 20 cycles before            slot, a packet tag in header and terminate,  terminates in each cycle around the
       the slot cannot take effect in it, and a                  and stale terminates dropped and counted     cutoff), message model (order)
       terminate that names only lane and interlace              (Invermere-FLM Interface, sections 4, 5.3
       can end the next packet after one slot.                   and 5.4).
DR-5   A beat for a lane at or above LANES, or a       medium    Such beats are taken, dropped and counted,   run ``errors`` (bad lanes, an extra
       third header on a full interlace, can only be             their pages return as credits, and           header, stale and repeated
       refused by holding cb_tready low, which stalls            cb_tready is low only while a write buffer   terminates, an overlong packet,
       every lane for good or for up to 61 slots.                drains (Invermere-FLM Interface,             malformed headers, other lanes
                                                                 section 5.4).                                checked meanwhile)
DR-6   A gain write at chip 20 splits a MAC burst      medium    Gain writes are held and committed between   run ``mac`` (a gain write at every
       between two gain sets, while the 64-ary covers            the lane's bursts, and the RPC window        chip position of a burst, RPC words
       are orthogonal only over a whole burst. An RPC            closes exactly at the deadline               at deadline - 1, deadline and
       word one cycle after the deadline loaded the              (Invermere-FLM Interface, sections 6 and     deadline + 1)
       lane register on the edge at which chip 0                 7).
       sampled it.
DR-7   A pulse per slot does not say which slot of     medium    cb_sync marks the PN period and aligns the   run ``sync`` (no pulse, the aligning
       the 16-slot PN period it marks, so PN offsets             time base once after rst_n, and pulses off   pulse, pulses off the boundary, PN
       can be wrong by multiples of 2,048 chips and              the boundary are counted and ignored         phase and interlace checked)
       interlaces misnumbered.                                   (Invermere-FLM Interface, section 2).
DR-8   With 40 um channels the north macro row had     medium    The APB slave stays in the north strip, the  channel usage report of the global
       about 352 usable vertical tracks against 360              scan pins move to the spine's ends, lane     route
       to 430 crossings.                                         logic is kept in the spine, and the
                                                                 channels are sized so that about 400
                                                                 crossings stay under 70% of the usable
                                                                 tracks of every channel (Invermere-FLM
                                                                 Specification, sections 4.2 and 4.4).
DR-9   Counted from Liberty, a lane came to 0.090 to   medium    8-bit gains, gain tables of clock-gated      run record R01 Trial Synthesis and
       0.093 mm2 against a ceiling of 0.091 mm2 for a            flip-flops without reset, and a sizing rule  the Lane Count, floorplan check in
       10-lane die under 7 mm2.                                  that falls back to 8 lanes, which the first  CI (die under 7 mm2, 55%
                                                                 synthesis chose at 0.125 mm2 a lane          utilization)
                                                                 (Invermere-FLM Specification, section 7.1).
DR-10  Four 1,024-bit packets at code rate 1/5 need    medium    None. The 512 x 32 SRAM is required. The     run ``workload`` (four 8-page
       40 pages, and the store has 32, so it cannot              capacity is stated (Invermere-FLM            packets on one lane with no idle
       hold one standard packet per interlace.                   Interface, section 5.2), credits enforce     slot, a fifth header held back until
                                                                 it, and the sustained workload stays inside  credits return)
                                                                 it.
DR-11  The regions summed to 150 + 416.54 + 600 +      low       The spine takes the height that remains,     floorplan check in CI (regions,
       416.54 + 250 = 1,833 um against a core of                 and the south strip is 240 um                keep-outs, pin sides)
       1,823 um.                                                 (Invermere-FLM Specification, section 4.2).
DR-12  Revision B's 50% and 55% of 9.688 ns are        low       4.85 ns and 5.33 ns, the stricter reading    run record E01 Revision B ECO
       4.844 ns and 5.328 ns, not 4.8 ns and 5.3 ns.             (Invermere-FLM Interface, section 1, and     (sign-off judged 4.85 and 5.33 ns
                                                                 Invermere-FLM Specification, section 8).     and met them at ss and ff)
DR-13  The RPC fan-out reaches about 2.7 mm and a      low       Both wires are budgeted at their length,     placed setup report of the RPC
       chip output up to 3.4 mm, more than their                 chip pins lie below their lanes, and the     stages (stage 0 to 1 and 4 to 5)
       stages allowed for.                                       RPC bus keeps to the middle channel
                                                                 (Invermere-FLM Specification, sections 4.5
                                                                 and 7.3).
DR-14  A tree from the north edge over this die was    low       A trunk from the middle of the north edge    insertion and skew script on the
       estimated at 4.2 to 4.4 ns of insertion delay             to the core centre, one level of clock       routed layout at both corners
       against the limit of 4.5 ns.                              gating and a budget of 4.0 ns
                                                                 (Invermere-FLM Specification, section 5.1).
DR-15  With presetn asserted while the core samples a  medium    The held address, write data and read data   run ``resets`` (each reset alone at
       held write, a reset of the held address or                of the crossing are in neither reset         200 ns in each cycle of a gain
       data writes a wrong gain.                                 (Invermere-FLM Specification, section 2.2).  write, both together, an access in
                                                                                                              the first cycle after each)
DR-16  Interlace 0 is idle. The last beat of one-slot  high      The cutoff is defined by acceptance at the   run ``cutoff`` (a last beat three
       packet A is taken a few cycles before slot n's            port in a published cycle, and the decision  cycles before the cutoff while reads
       decision point, but its SRAM write waits                  point comes after the longest write drain    run, then a new packet on the same
       behind a read and lands later, so A starts in             (Invermere-FLM Interface, section 5.3, and   interlace), message and pipeline
       slot n + 4 and no port shows it. The                      Invermere-FLM Specification, section 3.6).   models (a packet starts exactly when
       scheduler, counting A as sent in slot n, sends                                                         its last beat was taken by the
       packet B for interlace 0 in that slot. B's                                                             cutoff)
       header finds A still waiting and is dropped,
       and its pages come back as credits that look
       like A's.
DR-17  Software writes RPC gain 0x60 to entry 5        medium    A read of an entry with a pending write      run ``mac`` (a write held pending in
       during a MAC burst, where it is held pending.             returns the pending value (Invermere-FLM     a burst, read back, then a second
       To change the entry's DRCLock gain it reads               Interface, section 7).                       write that waits for the commit)
       the entry back and writes the whole word,
       since APB3 has no byte strobes. The read
       returns the old pair 0x40 and 0x20, the write
       of 0x40 and 0x30 commits after the first
       write, and the new RPC gain is lost.
DR-18  The first synthesis gave 0.125 mm2 of cells     medium    The sizing rule was changed to take the      run record R01 Trial Synthesis and
       per lane, not the planned 0.085 to 0.09 mm2,              largest lane count of 12 or more that fits,  the Lane Count, floorplan check in
       so 10 lanes need a core of 7.55 mm2 and do not            or else 8 (Invermere-FLM Specification,      CI (die under 7 mm2, 55%
       fit under 7 mm2. Nine lanes fit at 6.79 mm2,              section 7.1).                                utilization)
       but only with five macros in one row and 60 um
       channels, and the ninth lane of each of the
       three blocks that a site needs below 12 lanes
       would stay unused.
DR-19  After power-up, software writes the gains of    medium    None in the RTL, since the table has no      run ``resets`` (every entry read
       the MAC indices that its users need, leaves               reset to save area (DR-9). The               after power-up from a random start,
       the others, and enables the lane. The entries             specification states that neither reset      one entry of each lane left as it
       have no reset, so the others keep the values              changes an entry and that software writes    started and used in the MAC chips,
       their flip-flops started with and add them to             every entry it uses before it enables the    every entry read back after rst_n
       the MAC sum of every burst. A later rst_n does            lane (Invermere-FLM Interface, section 7).   alone and after both resets)
       not clear them either.
=====  ==============================================  ========  ===========================================  ====================================

2 Coverage
==========

Runs of the top-level testbench are named as selected by +test=NAME. The
message and pipeline models are the Murphi models of the page and credit
protocol. The findings are covered as follows.

* Covered by testbench runs and the models: DR-2 to DR-7, DR-10, DR-15 to
  DR-17 and DR-19, and DR-1 in function.
* Covered by the flow and its records: DR-1 and DR-13 by the RPC stage
  report of the routed layout (run record R05), DR-8 by the channel usage
  report of the global route, DR-9 and DR-18 by run record R01 and the
  floorplan check in CI, DR-11 by the floorplan check in CI, DR-12 by the
  revision B ECO runs E01 to E03 and sign-off S05, and DR-14 by the clock
  check on the routed layout, which passes since the designed trunk of run
  record R07 (4.315 ns and 0.458 ns on R16, over the 4.0 ns budget but under
  the 4.5 ns limit).

Every testbench run passed in sign-off run S04, both models pass
(``make model``), and the RPC stages keep positive setup slack in R05.
