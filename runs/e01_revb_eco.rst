.. ============================================================================
.. e01_revb_eco.rst
.. Revision B ECO on the routed base layout
.. ============================================================================

==================
E01 Revision B ECO
==================

Revision B moves samp_out[159:0] from the east edge into the 500 um window on
the south edge and raises the pass-through budgets to 4.85 ns and the chip
output budget to 5.33 ns (Invermere-FLM Specification, section 8). The ECO
script ``eco/revb.tcl`` (commit ``2acca89``) ran by ``make revb`` on a copy
of R05's routed database, the layout of commit ``9f92117``, with revision B's
constraints of commit ``71ebd0d`` and 4 cores. It took 2 min 18 s with the
GDS merge. A second run gave the same DEF and netlist.

1 Base Layout at the New Budgets
================================

The base layout, timed with revision B's functional constraints and its own
extracted parasitics, missed at five ports. The first pass-through stage
stands near x = 2,650 um beside the second, not at a third of the core width
as section 4.6 of the specification plans, so each samp_in bit crosses about
2.6 mm of the south strip through eight repeaters. That met 3.9 ns and missed
4.85 ns on four bits by up to 0.473 ns. chip_data[43] of lane 1 runs through
seven repeaters and missed 5.33 ns by 21 ps.

.. code-block:: text

    Startpoint: samp_in[154] (input port clocked by clk)
    Endpoint: u_samp_stage_0.q[154]$_DFF_P_
       4.850    9.963 ^ input external delay
              -0.473   slack (VIOLATED)

The ECO resized 17 cells on these paths and on no others. Its other work
was the exit itself.

2 Changes
=========

The script holds every clock net, every cell that drives one and every clock
gate, 3,852 cells in all, and then makes the changes below.

* samp_out[0] to samp_out[159] are placed in bit order from 2,340.71 to
  2,836.59 um on met2. The met2 tracks lie at 0.46 um, so the nearest free
  track to each 3.12 um step gives 124 gaps of 3.22 um and 35 of 2.76 um,
  3.119 um on average.
* The repeater tree from each second-stage flip-flop to its old port buffer
  is taken out with that buffer. The 19 repeaters of that tree that also feed
  a scan input stay.
* Each flip-flop drives a new chain of buf_4 repeaters south to the bottom
  row and along it to its pin, at least every 400 um, the last one being the
  port buffer. 108 bits need one repeater, 22 two, 19 three and 11 four. The
  four-repeater bits start from flip-flops in channel 2, about 1.2 mm from
  their pins, where the specification expected at most 0.63 mm.
* Timing repair then resizes cells on the missing samp_in and chip paths.
* Only the cells that were added or resized are legalized, and only the 454
  nets whose pins changed or moved are routed again. The detailed router
  added 4 antenna diodes and ended with no violation.

The project's share check counts the instances of the two DEF files, with
taps, fill and decap cells left out.

.. code-block:: text

    instances        114178  start, physical-only cells left out
    added               257
    removed             695
    resized              17
    moved                 0
    changed             969  0.85% of the start (0.24% without the removed)
    clock cells        3852  start, 3852 eco
    ECO SHARE PASS

The share is 0.85% against the limit of 3%, and no clock tree cell changed.
The specification estimated 480 changes (0.5%). The exit had more repeaters
to remove, 695 against 320, and the new exit needed 253 repeaters against
160. Seven of the resized cells also moved, by up to 15.5 um, which the
share check counts once as resized. The sign-off command's frozen check
counts them twice and leaves the diodes out (cells_added 253, cells_removed
695, cells_resized 17, cells_moved 7).

3 Timing
========

The flow's timer gave the figures below on the extracted wires of each
layout, with revision B's functional constraints and 5% OCV. Setup is at
ss_100C_1v60 and hold at ff_n40C_1v95.

========================  ==================  ==========  ==========  ==========
Paths                     Setup, base         Setup, E01  Hold, base  Hold, E01
========================  ==================  ==========  ==========  ==========
samp_in to first stage    -0.473 ns, 4 ends   +0.108 ns   +0.325 ns   +0.325 ns
second stage to samp_out  +0.189 ns           +0.639 ns   +0.299 ns   +0.112 ns
chip output               -0.021 ns, 1 end    +0.194 ns   +0.219 ns   +0.219 ns
whole design              -0.473 ns           +0.108 ns   +0.096 ns   +0.096 ns
========================  ==================  ==========  ==========  ==========

The sign-off command timed the layout in both modes at the slow, typical and
fast corners with its own extraction. Setup slack is +0.196 ns (func,
ss_100C_1v60, chip_strobe) and +0.210 ns to a register (samp_in[87]), and
hold slack is +0.092 ns (ff_n40C_1v95), so both new budgets are met at ss
and ff in both modes.

The port budgets that sign-off judges come from the first entry of the
included limits files that names a port, and signoff/flm_revb.limits.toml is
read ahead of the locked signoff/flm.limits.toml. The sign-off command's own
lookup of the port limits gave the bars below for one port of each group.
The SDC's maximum delay must be at least the second figure.

=============  ==========  ==============  ==============
Port           Bound       flm.toml        flm_revb.toml
=============  ==========  ==============  ==============
samp_in[0]     input_ns    [0.0, 3.9]      [0.0, 4.85]
samp_out[0]    output_ns   [0.0, 3.9]      [0.0, 4.85]
chip_data[0]   output_ns   [0.0, 3.9]      [0.0, 5.33]
chip_strobe    output_ns   [0.0, 3.9]      [0.0, 5.33]
rpc_data[0]    input_ns    [0.0, 4.4]      [0.0, 4.4]
=============  ==========  ==============  ==============

In shift mode both configurations give 12 ns, 30% of the 40 ns period. The
constraints that sign-off read set 4.85 ns on samp_in and samp_out and
5.33 ns on chip_data and chip_strobe, and its sdc check passed them.

4 Checks
========

The checks below ran on this layout. The sign-off command ran with
``--only`` on a clean copy of commit ``12aa3b5``, on 4 cores.

===================  ========  ===================================================
Check                Result    Figure or failing item
===================  ========  ===================================================
check-eco-share      pass      0.85% changed, no clock tree cell changed
check-equiv-revb     pass      equivalent to the RTL, scan_en held at 0
check-scan-revb      pass      8 chains shifted
frozen               pass      ports, logic, clock tree, outline and pins kept,
                               samp_out excepted
slack                pass      45 of 45, setup +0.196 ns, hold +0.092 ns
sdc                  pass      23 of 23
electrical           pass      19 of 19
constrained          pass      19 of 19
exceptions           pass      3 of 3
clocks               fail      port_skew/func/ss_100C_1v60/clk 0.569 ns against
                               0.5 ns, as in S02
equiv                pass      6 of 6, against the synthesized netlist
rtl                  pass      6 of 6
structure            pass      7 of 7
crossings            pass      8 of 8
placement            pass      4 of 4
routing              pass      6 of 6
antenna              pass      1 of 1
grid                 pass      7 of 7
macros               pass      7 of 7
lvs                  pass      10 of 10, the SRAMs as black boxes
drc                  not done  stopped after an hour, about 60% through the deck
===================  ========  ===================================================

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 384 s
    PASS  electrical   19 of 19 items passed, 672 s
    PASS  slack        45 of 45 items passed, 673 s
    PASS  exceptions   3 of 3 items passed, 1644 s
    FAIL  clocks       15 of 16 items passed, 1645 s
            fail port_skew/func/ss_100C_1v60/clk: 0.56929 ns (at most 0.5), g_lane[2].u_lane.u_mac.rpc_bits[94]$_DFF_PN0_/CLK at 5.485, mean 4.915; 1 of 747 port registers over
    PASS  constrained  19 of 19 items passed, 1645 s
    PASS  sdc          23 of 23 items passed, 1646 s
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  rtl          6 of 6 items passed, 1408 s
    PASS  routing      6 of 6 items passed, 1674 s
    PASS  lvs          10 of 10 items passed, 2470 s

5 Open Items
============

The clocks check fails on the port register skew of R05's clock tree, which
the ECO must not change. The same item failed in S02 on that tree.
signoff/pending named it for flm only at the time, so revision B's run
failed on it rather than leaving it open. A later base layout with another
tree needs the ECO and this check run again.

The drc check was stopped before its end, so the GDS of revision B is not
yet known to be clean. Not run on this layout: the function group (lock,
design, bench, coverage, mutants, gatesim), which does not depend on it
since the RTL is unchanged, and power, ir, rebuilt, levels, goals and
record. The timing checks extracted the layout themselves, but the corners
and parasitics checks were not judged. The project's clock insertion check
was not run either, because its make target reads only the base folder. The
tree is frozen, so it would repeat R05's figures.
