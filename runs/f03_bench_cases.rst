.. ============================================================================
.. f03_bench_cases.rst
.. Bench cases for open behaviours and mutant survivors
.. ============================================================================

=============================
F03 Bench Cases and Mutants
=============================

The bench gained cases for the gain tables after power-up and reset, for
beats that meet a decision point, for a lane switched off and on around one,
and for the four mutants that survived run F02. The sign-off command then ran
lock, design, bench, coverage and mutants on the bench of commit ``1c9f16b``
and the RTL of commit ``16f7274`` (run F03, 2 jobs, about 2.5 hours). Its
report lists the RTL hashes at the end of the run, when flm_chipmux.v already
held commit ``7c8753e``; every check had read the RTL before that commit.

1 Cases
=======

The cases added are listed below by the run that holds them.

=========  ===============================================  ===============================================
Run        Case                                             Checked against the model
=========  ===============================================  ===============================================
resets     every gain entry read after power-up, one entry  MAC chips of slot 1 with the kept entries,
           of each lane left as it started, the rest        every entry read back after rst_n alone and
           written                                          after both resets
resets     a PILOT_LEVEL write started in each of eight     a refused write has no effect, and two reads
           pclk cycles after rst_n ends                     after it return the register's value
cutoff     one-page headers for the decided interlace from  DROP_COUNT, free pages and credit returns of
           D - 5 to D + 5 around the decision points of     every lane, each header taken in its planned
           slots 3, 4, 6 and 7                              cycle
cutoff     terminates for three-slot interlace 3 packets    chips of slot 7, credits at slot 7's decision
           from 2 cycles before the slot 7 cutoff to 5      point
           after
switch     every lane off in slot 1, and on again with a    every chip of slots 1 to 3, LANE_STATUS
           new offset at its own chip of the 47 after its
           slot 2 decision point (one lane stays off)
=========  ===============================================  ===============================================

The reference model now handles a beat taken from D - 2 to D after the
decision at D, and spreads each slot with the offset it was decided with
(commit ``529ff41``). The cutoff run showed both outcomes at each boundary:
headers taken at D - 3 or earlier were dropped as full, those from D - 2 on
were taken.

2 Findings
==========

The run switch failed on the RTL of ``16f7274``. At the decision point the PN
generators of a lane switched off stopped, so chips 2,001 to 2,047 of its
last slot were spread with a frozen PN chip. 31 to 39 of the 47 chips of
each lane differed from the model, as in this line of the log.

.. code-block:: text

    lane 1 chip 4049: expected (32, 384), observed (-384, 32)

Commit ``7c8753e`` keeps the generators stepping to the slot end and starts
a new lock only there. Since commit ``741601a`` the run also gives lane 0 a
second offset between its new enable and the slot end, which slot 3 must
use, and it passes on that RTL in both simulators. It is not yet among the
sign-off runs.

The new read-back of every gain entry found a fault of the bench. A gain
write in the first pclk cycle after presetn that took effect had not been
passed to the model. It is now.

F02 took the APB slave's access term stuck at 1 for one that no compliant
master can observe. It is observable: a write refused while the core is in
reset is launched again when the core returns between the write's setup and
access phases, so the refused write takes effect. The resets run now shows it.

.. code-block:: text

    PILOT_LEVEL write 3 pclk cycles after rst_n, PSLVERR 1, read back 651 (PSLVERR 0)

3 Mutants
=========

The mutant figures of F02 and F03 are as follows.

=============================  ============  ============
Draw                           F02           F03
=============================  ============  ============
All modules, caught            29 of 30      29 of 30
Control logic, caught          17 of 20      19 of 20
Set aside by rule              1             1
Survivors                      4             2
=============================  ============  ============

Of F02's survivors, the terminate epoch mark on interlace 3 of lane 4 was
caught by the cutoff run and the APB access term by the resets run. The hold
of beats during a pending decision on lane 3, which survived in S02, was
caught by the cutoff run on its own and by the workload run in F03. The F03 survivors are the PN index bit of
F02 and a gain entry's gate with its clock inverted, drawn in the clock gates
that ``16f7274`` split. F02's word_taken reset was not drawn in F03. README
section 3 gives for each of these three why it changes no output.

4 Bench time
============

The sign-off command ran the eight runs in Verilator as follows.

=========  ==========  ==========  =======  =======
Run        Cycles S02  Cycles F03  S02, s   F03, s
=========  ==========  ==========  =======  =======
workload   872,055     872,055     77.8     138.2
resets     342,179     396,979     30.5     55.4
mac        566,566     566,566     51.2     79.7
store      390,674     390,674     33.2     62.1
cutoff     913,558     1,224,022   79.5     194.3
errors     355,628     355,628     29.9     63.8
sync       375,061     375,061     30.5     54.6
registers  116,892     116,892     11.0     19.9
Total                              343.6    666.3
=========  ==========  ==========  =======  =======

Runs with unchanged cycle counts took 1.6 to 2.1 times as long in F03, the
effect of the split clock gates in the RTL and of a loaded machine. On the
RTL of S02, measured alone, the extended cutoff run took 106.5 s against
79.5 s. The simulator
ran the eight runs in 101 s on the RTL of ``7c8753e``, each with its compile.

The specification allows no shorter path to lock. cb_sync puts the time base
at (0, 0, 0), slot 0's decision point lies before alignment, and slot 1's
comes 168,084 cycles after it, so every transmitting run waits that long. A
run with the model and the monitors switched off took 11.6 s against 12.6 s
for the same 210,628 cycles, so the bench's own work is about 8% of the time.

5 Not run
=========

Gate-level simulation was not run on the new runs, and the removal of a
waiting packet that the interface now states has no run. The two-state random
start of the gain tables ran only in the simulator, on the resets run, where
512 of 512 entries read nonzero and the run passed. A copy of the RTL with
the gain entries reset by rst_n failed that run, as it should, and is not
kept as a case.
