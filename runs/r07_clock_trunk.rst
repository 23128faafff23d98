.. ============================================================================
.. r07_clock_trunk.rst
.. Designed clock trunk, gate split and tap trim
.. ============================================================================

================================================
R07 to R16 Designed Clock Trunk and Tap Trim
================================================

R05 (commit ``9f92117``) missed the clock targets with the stock tree built
from the north pin: 5.592 ns of insertion delay and 0.722 ns of spread at
ss_100C_1v60 with the 5% late derate, and S02's port register skew of
0.569 ns. Its paths had 12 to 15 buffer levels, of about 0.4 ns each, and
every gate of 24 to 128 flip-flops had two or three buffer levels behind it.
The tree builder reported ``Latency 4636.9 - 4904.8 ps``, 3,285 clock buffers
and 588 mm of clock wire, and ``clk reaches a clock gate or divider 1714.8 ps
before its last register``.

The runs below replace that tree with the structure of the specification's
clocking section. R07 and R08 ran on working trees between commits
``16f7274`` and ``94f8d30``, R09 on ``94f8d30`` and R10 on ``94f8d30`` with
the trim of ``5403806``. R11 to R14 are whole flows from synthesis at commits
``5403806``, ``7cede24``, ``d251b98`` and ``ec62594``, with the global route
settings of commit ``3912b90``. Each ran at 8 threads. The clock figures come from the project's
clock check on the routed layout, at ss_100C_1v60 with the 5% late derate
and at ff_n40C_1v95.

1 Changes
=========

The RTL gates were split first (commit ``16f7274``), so that each
sky130_fd_sc_hd__sdlclkp_4 drives one group of six to nine flip-flops. The
clock tree step then builds a trunk of clkbuf_16 cells by query: a root at
the pin, an H-tree along the spine to the middle of each pair of columns,
and a column buffer for each column's spine taps and each strip tap. The
tree builder grows the trees below the taps only.

* R07: every gate and register of a region on one tap. Each gate's group is
  drawn in round the gate, so that it drives the group without a buffer.
  The tree builder balanced the gated branches by delaying the rest, and the
  taps' trees came out 1.0 to 2.1 ns deep.
* R08: gates on taps of their own beside the register taps, whose trees come
  out one level shallower. The gated flip-flops still came about 0.35 ns
  after the rest where a gate tap's tree had three levels.
* R09: the APB request and result gates split as well (commit ``16f7274``),
  and a trim step that adds one clkbuf_4 ahead of each tap whose latest
  register is early by more than 0.25 ns. A tolerance of 0.15 ns made the
  trim overshoot and raise its own target in every round, from 4.01 to
  4.47 ns, and was dropped.
* R10: the trim aligns the middle of each tap's earliest and latest register
  with a fixed target, one buffer for each whole step of 0.16 ns and weaker
  sizes of the last buffer for the fine steps (commit ``5403806``).
* R11: R10's tree with the new global route settings. Sign-off's clocks check
  on R09 had failed the clock-pin slew at tt_025C_1v80 on 16 of 24,498 pins
  (160.8 ps against 150 ps), gain entries whose gate legalisation had left
  about 100 um from its group. R11 had 8 such pins at 0.30 ns at ss.
* R12: the groups close up round the gates' legal places (commit
  ``7cede24``). Legalisation then moved some groups away instead, and 24 pins
  kept 0.28 to 0.31 ns at ss.
* R13: the gates move once more to their legal groups, and a gate still over
  40 um from a register is buffered (commit ``d251b98``). 107 gates were, and
  their later branches raised the trim target from 3.97 to 4.27 ns, so the
  run was stopped after the clock tree step.
* R14: the limit is 80 um, where a gate drives about 40 fF (commit
  ``ec62594``). One gate is buffered. Sign-off S03 then read 158 ps of
  clock-pin slew at tt_025C_1v80 on one gain entry (0.273 ns at ss), and
  1.025 ns of slew on the scan_mode net, which the flow had held constant.
* R15: scan_mode left free in the flow (commit ``7190445``). No gate needed
  a buffer, and the tree builder's call with an empty net list grew a tree on
  clk itself, whose root buffer ahead of the trunk raised the trim target to
  4.59 ns and the insertion delay to 5.001 ns.
* R16: that call is left out when the list is empty (commit ``bdc2e6a``).

The trim of R10 at the clock tree stage, from the flow's log:

::

    tap trim: round 1, target 3.941 ns, middles 3.251 to 3.941 ns, 41 changes
    tap trim: round 4, target 3.941 ns, middles 3.780 to 3.985 ns, 20 changes
    tap trim: round 6, target 3.941 ns, middles 3.792 to 3.996 ns, 0 changes

2 Results
=========

The figures before and after are listed below. Setup and hold are the flow's
own at the end of routing. Overflow is the global router's.

======  ==========  ==========  ==========  ==========  ==========  ==========  ========
Run     Insertion   Skew        Insertion   Skew        Setup WNS   Hold WNS    Overflow
        ss          ss          ff          ff
======  ==========  ==========  ==========  ==========  ==========  ==========  ========
R05     5.592 ns    0.722 ns    n/a         n/a         +0.192 ns   +0.096 ns   not read
R07     4.701 ns    1.352 ns    1.675 ns    0.462 ns    +0.070 ns   +0.081 ns   19,802
R08     4.483 ns    1.348 ns    1.618 ns    0.480 ns    +0.226 ns   +0.082 ns   6,972
R09     4.260 ns    0.603 ns    1.553 ns    0.238 ns    -0.056 ns   +0.083 ns   8,211
R10     4.371 ns    0.545 ns    1.558 ns    0.180 ns    +0.042 ns   +0.081 ns   8,002
R11     4.325 ns    0.460 ns    1.550 ns    0.158 ns    +0.244 ns   +0.081 ns   996
R12     n/a         n/a         n/a         n/a         +0.182 ns   +0.083 ns   1,209
R14     4.298 ns    0.344 ns    1.567 ns    0.146 ns    +0.331 ns   +0.081 ns   1,338
R15     5.001 ns    0.392 ns    1.828 ns    0.184 ns    +0.251 ns   +0.085 ns   1,580
R16     4.315 ns    0.458 ns    1.581 ns    0.194 ns    +0.119 ns   +0.084 ns   1,192
======  ==========  ==========  ==========  ==========  ==========  ==========  ========

R10, R11, R14 and R16 meet the limits of 4.5 ns and 0.6 ns at both corners.
R16, the layout signed off in S04, is over the 4.0 ns budget of the
specification by 0.32 ns. Its check lines:

::

    ss     func   clk    registers 24412     4.315     3.490     0.458     0.825
    ff     func   clk    registers 24412     1.581     1.255     0.194     0.326

The clock-pin slew of R16 at ss_100C_1v60 is 0.241 ns at most on a register
and 0.252 ns on an SRAM clock pin. R14 had 0.273 ns on the eight registers
of one gain entry, which S03 read as 158 ps at the typical corner. R12 was
not taken to the clock check, since its slews already ruled it out.

The trunk's stage delays on R09's layout, from the flow's timing report at
ss_100C_1v60: root 0.449 ns, spine centre 0.610 ns, spine quarter 0.566 ns,
column 0.565 ns, tap 0.2 to 0.4 ns, and three levels of about 0.35 ns below
the tap.

The SRAM read path, which has half a cycle from the falling edge, kept
2.82 ns of setup slack on R08's layout. The recovery path from the core
reset synchronizer to the lane registers kept 0.817 ns on R08 and 0.854 ns
on R09, above the 0.3 ns at which the reset distribution was to be
redesigned, so it stays as it is.

3 Open
======

* R09's setup miss of 0.056 ns (0.073 ns in sign-off's slack check) was on
  the APB result register, whose decode of cfg_addr now starts behind a
  gate. R10 meets it by 0.042 ns in the flow.
* The clock trees run with the global route settings of their commits. The
  layer adjustments of commit ``3912b90`` came after R10 and are judged on
  the next layout.
* Insertion delay is over the 4.0 ns budget, and the trunk's five stages take
  about 2.8 ns of it. Fewer, longer stages would slow the edges at the column
  buffers (0.8 to 0.96 ns of input slew in a trial that drove the pair nodes
  from the centre) and gained nothing.
