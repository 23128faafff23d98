.. ============================================================================
.. r05_scan_port_net.rst
.. Scan port tie net renamed, and the layout signed off in S02
.. ============================================================================

================================
R05 Scan Port Net and S02 Layout
================================

The first whole sign-off on R04c's layout failed structure at once: the
written netlist drove scan_out[1] from two cells. The stitch script had moved
the port from its RTL tie to the chain's last flip-flop, but the tie net
still fed constant-zero register inputs (read data bits 27, 28 and 31 of two
lanes) and kept the port's name, so a netlist written from the database took
it for the port. The stitch script now renames such a net (commit
``9f92117``), and that run was stopped in favour of one on the new layout.

1 Result
========

The flow's own timer gave the figures below, at ss_100C_1v60 with maximum RC
and ff_n40C_1v95 with minimum RC, with 5% OCV.

================  ==========  ==========  ==========
Stage             Setup WNS   Setup TNS   Hold WNS
================  ==========  ==========  ==========
placed            -1.519 ns   -54.25 ns   +0.046 ns
clock tree        +0.248 ns   0           +0.070 ns
routed            +0.192 ns   0           +0.103 ns
final             +0.192 ns   0           +0.096 ns
================  ==========  ==========  ==========

The renamed net changed the placement, and the tree came out deeper than
R04c's. The project's clock check read 5.592 ns of insertion and a 0.722 ns
spread at ss with the late derate (4.810 ns and 0.551 ns for R04c). The
latest sinks are a lane's RPC register, behind one clock gate that drives
128 flip-flops through three more buffer levels. Run record R06 takes this
up. The detailed route ended with no violation.

This layout is the one that the whole sign-off S02 judged.

2 RPC stages
============

``make rpc-stages`` reports the worst setup slack into each stage of the RPC
path on this layout, at ss_100C_1v60 with the extracted wires and 5% OCV.

=====  ==========================  ==========  ===========
Stage  Register                    Registers   Worst slack
=====  ==========================  ==========  ===========
1      lane RPC register           1,024       +3.111 ns
2      sum stage A                 1,712       +0.292 ns
3      sum stage B                 464         +0.852 ns
4      lane chip register          192         +0.192 ns
5      output register             192         +6.391 ns
=====  ==========================  ==========  ===========

Stage 4 holds the block's worst setup path. Stage 1 carries the RPC word up
to 2.7 mm from the north strip and stage 5 the chip to the south strip, and
both keep over 3 ns.
