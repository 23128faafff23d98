.. ============================================================================
.. r24_layer_adjustments.rst
.. Global route capacity set from measured track usage
.. ============================================================================

======================================
R24 to R28 Layer Adjustments by Usage
======================================

With lane logic out of the south strip (R21), global routing still
overflowed its reduced capacity by 4,819 tracks, most of it horizontal in
the spine, while detailed routing ended with no violation. The reduced
capacity came from fixed layer adjustments (met1 0.50, met2 0.30, met3 0.20,
met4 0.15) that no measurement backed. This record sets them from the track
usage that detailed routing reached. All runs used 4 threads on the netlist of R20.

1 Measured usage
================

``scripts/track_usage`` measures, in each 6.9 um gcell, the signal wire
that detailed routing laid on each layer in its own direction, as a share of
the layer's tracks across the gcell. Taken over the gcells that global
routing had found over capacity, the two routed layouts gave the figures
below (99th percentile, with the maximum in brackets).

=======  ==============  ==============  ===================
Layer    R05             R21             Adjustment, before
=======  ==============  ==============  ===================
met1     71.0% (85.5%)   55.7% (65.0%)   0.50
met2     77.6% (98.8%)   83.4% (97.7%)   0.30
met3     104.5% (115.8%) 95.1% (108.0%)  0.20
met4     113.8% (149.7%) 118.1% (147.8%) 0.15
=======  ==============  ==============  ===================

Both layouts routed with no violation, so these shares are what detailed
routing can carry in the fullest gcells. met3 and met4 pass 100% because
the router lays the upper layers off the track grid at their least pitch
once the tracks are full (GRT-9013 in every run). The global router held
met3 to 80% of its tracks where detailed routing filled 95% to 105%.

2 Fix
=====

``flow/route.tcl`` sets each adjustment to one less the lower of the two
measured shares, to the nearest twentieth: met1 0.45, met2 0.20, met3
0.05 and met4 0.05 (met4 keeps a little for the straps' vias). The channel
usage report reads the same values.

3 Runs
======

R24 ran the global route alone with the new adjustments on R21's clock tree
database. R25 also lowered the placement density from 0.60 to 0.55, to
spread the spine's logic, and was stopped after its global route. R26 is the
whole flow with the strip blockage, the cell cut obstructions and the new
adjustments.

The runs compare as follows.

=======================  ===========  ===========  ===========  ===========
Figure                   R21          R24          R25          R26
=======================  ===========  ===========  ===========  ===========
Placement density        0.60         0.60         0.55         0.60
Placed setup WNS         -0.007 ns    -0.007 ns    -0.859 ns    -0.007 ns
Global route overflow    4,819        559          802          559
Edges over capacity      4,613        549          619          549
After repair             5,131        n/a          n/a          739
Final setup WNS          +0.134 ns    n/a          n/a          +0.334 ns
Final hold WNS           +0.076 ns    n/a          n/a          +0.073 ns
Router violations        0            n/a          n/a          0
=======================  ===========  ===========  ===========  ===========

R25 placed worse and overflowed more, so its density was not taken. R27
repeated R24's global route on R26's database with up to 100 congestion
rounds in place of the router's early end. It stopped after 26 rounds at
the same 559 tracks, so the setting was not taken. R28 made the first
global placement routability driven. Its placed DEF came out identical to
R26's, and so did its overflow.

4 Result
========

R26's route log ends its global route with these lines.

.. code-block:: text

    [INFO LPN-0155] Adjustments of layers: met1 45%, met2 20%, met3 5%, met4 5%.
    [INFO GRT-9010] 549 gcell edges exceed the adjusted capacity by 559 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1849.2, 621.0) (1876.8, 648.6) um: 110% of what detailed routing can fill; 0.3% of the die is above 100%.

The overflow fell from 32,005 tracks (R05) to 559, but it is not zero, so
the plan's rule of starting detailed routing only without overflow is still
not met. What is left is horizontal and thin: 498 tracks over 452 gcells of
the spine, mostly one track each, in bands where the channels of columns 1
and 2 open into the spine (x near 1,850 um and 2,500 um). Detailed routing
ended with no violation, and in the 468 gcells that were still over
capacity it filled met1 to 60%, met2 to 87%, met3 to 95% and met4 to 131%
of their tracks (99th percentile), within or near what section 1 measured.

Other figures of R26 are below.

==============================  ====================================
Figure                          R26
==============================  ====================================
Clock tree setup WNS            +0.231 ns
Wire                            7.43 m, 1.05 million vias
Widest channel crossing         41.3% (north channel 1)
Slew, capacitance, fanout       no violation (flow report)
Merged mcon cuts                none (``scripts/check_mcon``)
==============================  ====================================

5 Sign-off DRC
==============

The sign-off command ran its DRC alone on R26's GDS (run S20, 92 minutes),
with the cell cut obstructions of record R22 in the flow. It printed these
lines, and its marker database holds no item.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 5540 s
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked

6 Not checked
=============

R26's timing, clocks, LVS and the other sign-off checks were not run. The clock tree
script is the committed one of ``11ff4ab``, not the one under work in the
checkout.

