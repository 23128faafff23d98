.. ============================================================================
.. r01_trial_synthesis.rst
.. Trial synthesis at 12 lanes and the lane count
.. ============================================================================

=======================================
R01 Trial Synthesis and the Lane Count
=======================================

The first synthesis of the complete RTL ran at LANES = 12 with the slow
library (ss_100C_1v60), registers kept, from the sources of commit ``a8ade4f`` (the shared units then had uncommitted edits). It
counts cells and area before scan, the tree and repair.

1 Result
========

The totals are as follows.

==========================  ==============
Figure                      LANES = 12
==========================  ==============
Cells, macros included      128,656
Cell area                   1.581 mm2
Macro area (12 SRAMs)       3.414 mm2
Registers                   37,104
==========================  ==============

Each unit comes to the figures below (one copy each).

==============  ========  ===========  ===========
Unit            Copies    Cells        Area, um2
==============  ========  ===========  ===========
flm_mac         12        5,436        68,747
flm_pkt_store   12        2,433        34,219
flm_chipmux     12        1,308        10,865
flm_mapper      12        553          6,439
flm_lane glue   12        487          4,615
flm_sram        12        102          (macro)
flm_ingress     1         1,076        12,820
flm_apb         1         699          7,879
flm_timebase    1         332          7,621
flm_outstage    1         296          7,287
flm_samp_stage  2         160          3,203
flm_rpc_port    1         136          2,725
==============  ========  ===========  ===========

A lane is 0.125 mm2 of cells against the plan's 0.085 to 0.09 mm2. The MAC
combiner is 0.069 mm2 (1,024 gain bits, 128 RPC bits and two 64-term sums of
about 1,000 full adders), and the packet store is 0.034 mm2, of which 888
registers are descriptors, the page table and the write buffer.

2 Lane count
============

The sizing rule (Invermere-FLM Specification, section 7.1) takes the largest
lane count of 12 or more whose 2:1 outline at 55% starting utilization stays
under 7 mm2, or 8 if none does, since below 12 lanes the site's 24
sector-carriers take three blocks of eight. Shared units are about 0.05 mm2.

======  ==============  ==============  ==============  =========
LANES   Cells, mm2      Macros, mm2     Core at 55%     Fits
======  ==============  ==============  ==============  =========
12      1.56            3.41            9.04 mm2        no
10      1.30            2.85            7.55 mm2        no
9       1.18            2.56            6.79 mm2        yes, unused
8       1.05            2.28            6.05 mm2        yes
======  ==============  ==============  ==============  =========

Nine lanes fit, with five macros in the south row and 60 um channels, but
the ninth lane of each of the three blocks would stay unused. LANES is
therefore 8, with rows of four SRAMs. The planned size becomes about
85,000 cells at 8 lanes in place of 81,000 at 12. Neither function was cut nor
logic added to reach this.
