.. ============================================================================
.. r03_clock_skew_bound.rst
.. Clock tree skew bound on the placement of R02
.. ============================================================================

===========================
R03 Clock Tree Skew Bound
===========================

R02's tree put the registers behind clock gates about 1 ns after the others.
The tree builder was run again on R02's placement with four skew bounds, and
the clk arrival at every register clock pin was compared with placement
parasitics, without derates.

=========  ==========  ==========  ==========  ============
Bound      Latest      Earliest    Spread      Setup WNS
=========  ==========  ==========  ==========  ============
none       2.982 ns    1.947 ns    1.035 ns    +0.23 ns
0.45 ns    2.925 ns    2.158 ns    0.767 ns    +0.40 ns
0.30 ns    3.140 ns    2.198 ns    0.942 ns    +0.12 ns
0.20 ns    3.140 ns    2.198 ns    0.942 ns    +0.12 ns
=========  ==========  ==========  ==========  ============

The latest sinks stay the lane RPC register and the mapper's period register,
both behind clock gates, and the earliest are ungated sum stage registers. A
bound of 0.45 ns was taken into the flow (commit following ``99fdcd8``),
because it cut the spread by a quarter and raised setup slack. Tighter bounds
made the builder insert more levels. The absolute figures here are lower than
with extracted wires, so the routed layout decides the result (R04).
