.. ============================================================================
.. v01_views.rst
.. Hand-off views of R05's layout and their checks
.. ============================================================================

=======================
V01 Hand-Off Views
=======================

The views recipe served the base revision only, took its constraints from
fixed file names and wrote an abstract whose obstructions followed every
shape of the layout. It now serves both revisions (``make views`` and
``make views-revb``) and checks what it writes. This run built the views of
R05's layout (commit ``9f92117``) with the recipe of commit ``573edd3``, in
a build folder of its own, on two threads. The revision B target was run on
a copy of the same layout with the revision B constraints of commit
``71ebd0d``, since the ECO database did not exist yet.

1 Changes
=========

The Liberty models are written from a copy of every SDC beside the mode's
own with the set_driving_cell lines taken out, because revision B's
functional SDC sources a file that sources the base one. Each model's
library comment marks it as an estimate, since the SRAM's typical view serves
both corners.

The abstract was first changed to block every used layer over the whole die.
The new pin check then failed on both supply pins, because that also closed
the 5.52 um of met5 between the die edge and the straps, through which the
chip joins them. The abstract now keeps its obstructions in detail within
10 um of the die edge and closes them inside. The three forms compare as
follows on R05's layout.

=====================  ==========  ===========  ================  ===========
Abstract               Size        Obstruction  met5 margin at    Pin check
                                   shapes       the strap ends
=====================  ==========  ===========  ================  ===========
every shape            19.6 MB     415,023      free              pass
whole die blocked      0.38 MB     8            blocked           fail, vccd1
                                                                  and vssd1
detail within 10 um    0.65 MB     6,269        free              pass
=====================  ==========  ===========  ================  ===========

The merged GDS of the flow held 218 unused library cells as top cells beside
flm, which a chip merge would take in. The hand-off GDS keeps only flm and
the 413 cells below it. Its met2 and met3 pins carry 502 and 338 labels, one
for each signal pin on those layers.

2 LEF against the DEF
=====================

scripts/check_lef compares the LEF with the final DEF. The outline must be
equal, every pin must have the same shapes on the same layers to 1 nm, lie
on a layer no higher than the limits' top signal or supply layer, and be
reachable from a die edge past the obstructions on its layer. Every layer
that the DEF's signal or supply wiring uses must be blocked over that
wiring's extent. The report read as follows.

.. code-block:: text

    outline        3492.780 x 1751.680 um in the DEF, 3492.780 x 1751.680 um in the LEF
    pins           842 in the DEF, 842 in the LEF, 842 alike, on allowed layers and reachable
    layer   signal wiring   supply wiring   LEF obstruction   LEF pins
    li1     yes             no              1 shape           none
    met1    yes             yes             97 shapes         none
    met2    yes             yes             707 shapes        signal
    met3    yes             yes             443 shapes        signal
    met4    yes             yes             413 shapes        none
    met5    no              yes             3 shapes          supply
    LEF PASS

The signal wiring keeps to li1 to met4 and the supply wiring to met1 to met5,
as the limits allow. The signal pins lie on met2 and met3 and the supply pins
on met5.

3 Liberty against the layout
============================

scripts/port_timing.tcl times eight ports and both clocks twice at each
corner, once on the DEF with that corner's SPEF and once on the Liberty model
in a wrapper, with the same clocks, an input delay or output delay of 0, a
20 fF load and input slews of 0 and 0.3 ns. Inputs give their setup and hold
time at the pin, outputs their late and early clock-to-output, and clocks
their earliest and latest latency. Each pair must agree within 20 ps.

The first comparison timed the layout without on-chip variation and the
model as written. Outputs and latencies agreed, but every input's setup and
hold time differed, by 0.29 ns for rpc_data[0] at ss (-3.146 ns on the
layout, -2.858 ns in the model). With the 5% variation on both sides the
inputs and outputs agreed, and the latencies then differed by up to 0.27 ns.
The model's setup and hold arcs therefore hold the block's variation, and its
clock-to-output arcs and clock tree delays hold none. The check now times
both sides with the variation on delays, as the chip will time the model,
and compares latencies without it. The integration notes state this.

The results at an input slew of 0 were as follows.

=============  =================  =========  =========  =========  =========
Port           Quantity           ss,        ss,        ff,        ff,
                                  layout     model      layout     model
=============  =================  =========  =========  =========  =========
rpc_data[0]    setup              -2.8582    -2.8582    -1.1445    -1.1445
rpc_data[0]    hold               3.6417     3.6417     1.3826     1.3826
cb_tvalid      setup              -1.8242    -1.8242    -0.8905    -0.8904
samp_in[0]     setup              -1.1638    -1.1638    -0.5518    -0.5518
psel           setup              3.2622     3.2622     0.9521     0.9521
chip_data[0]   late               7.0696     7.0758     2.4809     2.4812
samp_out[0]    late               7.5300     7.5360     2.6733     2.6737
cb_tready      late               7.8376     7.8439     2.7666     2.7681
prdata[0]      late               2.0586     2.0594     0.7141     0.7147
clk            latency, earliest  4.5306     4.5306     1.6514     1.6513
clk            latency, latest    5.2181     5.2181     1.8809     1.8808
pclk           latency, latest    0.5775     0.5775     0.2219     0.2219
=============  =================  =========  =========  =========  =========

All 40 items passed at each corner. The largest difference was 7.8 ps, on
cb_tready's early clock-to-output at ss with a slew of 0.3 ns. The ff model
gives ff figures throughout, so no slow figure reached the fast view.

4 Failing inputs
================

``make views-failure`` runs both checks on bad inputs kept in tests/cases.
A LEF with scan_in[0] moved by 0.46 um, no met3 obstruction and met5 closed
over the whole die failed with three lines:

.. code-block:: text

    FAIL pin scan_in[0] has other shapes in the LEF than in the DEF (first apart: met3 0.000 1161.630 0.800 1161.930)
    FAIL pin vccd1 cannot be reached from the die edge on met5 past the obstructions
    FAIL the LEF does not block the signal wiring on met3 (0.40 1161.78 1746.39 1700.00 um)

A copy of the ss model whose first setup and hold entries of rpc_data[0] were
set to 9 ns failed on those two items:

.. code-block:: text

    FAIL rpc_data[0] hold 0.0                    3.6417    9.0000    5.3583
    FAIL rpc_data[0] setup 0.0                  -2.8582    9.0000   11.8582
    PORTS FAIL 2 over 0.020 ns

5 Revision B target
===================

``make views-revb`` on the copy of R05's layout built every view into its own
folder, and both checks passed as on the base. The written functional SDC
held the revision B budgets, 5.33 ns on the 193 chip output ports and
4.85 ns on the pass-through ports.

6 IR drop fed at the strap ends
===============================

Sign-off S02 measured the static drop with every met5 pin held at the supply
along its whole length, 0.86 mV on vccd1 and 0.93 mV on vssd1. The chip can
join the straps only at their west and east ends, because met5 is the top
metal. The layout's drop was therefore solved twice in one session at
ss_100C_1v60, with the default activity of 0.1 and each SRAM at 4 mW, once
with every pin held and once with a 1.6 um source at each end of every strap:

.. code-block:: tcl

    set_pdnsim_inst_power -inst $sram -power 0.004
    analyze_power_grid -net vccd1 -corner ss -fed_at_ports -source_type FULL
    analyze_power_grid -net vccd1 -corner ss -vsrc vccd1.ends.csv

=============================  ==========  ==========
Feed, 358 mW at activity 0.1   vccd1       vssd1
=============================  ==========  ==========
every pin along its length     2.48 mV     2.46 mV
both ends of every strap       45.9 mV     45.1 mV
=============================  ==========  ==========

The drop at 224 mA (358 mW at 1.60 V) scales to about 20 mV at S02's
workload current of 97 mA (174.8 mW at 1.80 V). Fed at both ends, the block thus
takes about 42% of a 48 mV limit. The figure is an estimate, since the SRAM
power is assumed and the activity differs from the workload's.

7 Not checked
=============

The following was not run or not checked here.

* Only eight of the 840 signal ports were compared, one of each interface and
  direction, at two slews and one load.
* The model leaves out the exceptions that name a clock with -to, which the
  timer reported when the model was written. They concern the clk and pclk
  crossing inside the block, which has no port path.
* The GDS and netlist are copies of the flow's files, which S02 judged (DRC
  and LVS). The views recipe does not compare them again.
* The shift mode has an SDC but no Liberty model.
* Revision B was tested on a copy of the base layout. Its pins, budgets and
  checks must be run again on the ECO's database.
* The IR figures of section 6 are not a sign-off result, since sign-off's own
  IR check still holds the straps along their length.
