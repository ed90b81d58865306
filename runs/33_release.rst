=====================================================
Run 33: make signoff, release 1.1 (``f7b3c6c``)
=====================================================

Run 33 is ``make signoff`` of ``f7b3c6c`` from a clean checkout with
``build/`` empty, at pinned threads (6, and 7 for routing), started at
13:34 and ended at 16:37. Against run 32 (``3548819``) it changes only
the ECO rounds: a data split stands beside its driver, the targeted
round pads a clock leaf only as far as the setup slack of the paths that
its sinks launch allows (0.10 ns of margin), and every round after the
targeted one splits the data nets still over their extracted limits.
Everything up to the first ECO round read as in run 32. Every stage and
round ran in the one ``make``. **Both revisions pass ``signoff``
(SIGNOFF PASS, 30 checks each)**, and the run is release 1.1. Of the
project's own checks, the clock report misses in both and utilization in
the final drop; each miss stands in ``signoff/pending``.

Results
=======

=======================================  ===============  ===============  ===============  ===============
item                                     ``txfb`` run 32  ``txfb`` run 33  monitor run 32   monitor run 33
=======================================  ===============  ===============  ===============  ===============
``signoff``                              PASS, 30         PASS, 30         FAIL, 28         PASS, 30
setup (ns)                               +0.124           +0.130           -0.041           +0.046
hold (ns)                                +0.075           +0.070           +0.084           +0.100
slew, capacitance                        pass             pass             22 and 4 over    pass
DRC, LVS, routing, antennas              pass             pass             pass             pass
power, func workload (mW)                49.43            49.39            57.02            57.01
IR drop                                  0.266%           0.247%           0.148%           0.148%
clock-pin slew, typical (ps)             134.5            122.9            128.7            139.2
clock insertion (ns, extracted)          2.389            2.385            2.190            2.179
clock skew (ns)                          0.701 (miss)     0.698 (miss)     0.500            0.485
SRAM pin to capture, worst (ns)          0.400 (miss)     0.363 (miss)     0.221            0.258 (miss)
clock report (``make clock-report``)     FAIL             FAIL             PASS             FAIL
cell area (um2, ``make utilization``)    662,592          662,407          782,313          782,202
utilization                              50.5%            50.5%            59.6% (miss)     59.6% (miss)
idle over workload                       10.0%            10.0%            13.0%            13.0%
scan shift, four-state                   pass             pass             pass             pass
=======================================  ===============  ===============  ===============  ===============

In ``txfb`` the SRAMs over the clock report's own budget are coef0
(0.363 ns), coef1 (0.299), bank 2 (0.274) and bank 3 (0.279); in
``txfb_monitor`` bank 3 (0.258 ns). The base's skew runs from 1.687 ns
(earliest sinks, a polyphase multiplier lane and ``u_transform.tf_done``)
to 2.385 ns (the polyphase ``coef0_q`` registers), as in run 32 (1.688 to
2.389 ns).

The ECO rounds
==============

Worst setup and hold (ns) after each round, on its own extraction
(two-corner session, flow SDC), with the slew and capacitance misses
after it:

=====  ======================  ==========================  ==================================
round  what it does            ``txfb``                    ``txfb_monitor``
=====  ======================  ==========================  ==================================
5_3    repair, SRAM nets       -0.984 / -0.463             -0.864 / -0.042, 3 and 9
5_4    split, repair           -0.942 / -0.085 (2 split)   -0.132 / -0.382 (10 split)
5_5    repair                  +0.025 / +0.009             -8.737 / -0.038, 119 and 34
5_6    targeted edits          -0.062 / -0.028             -1.231 / -0.352, 57 and 23
5_7    split, late repair      +0.020 / +0.012             -0.361 / -0.221, 21 and 5 (23 split)
5_8    split, hold margin      +0.022 / +0.068             -1.569 / -0.132, 7 and 4 (5 split)
5_9    split, retap            +0.022 / +0.078             -0.168 / +0.059 (4 split)
5_10   split, SRAM clocks      +0.130 / +0.070             +0.046 / +0.100
=====  ======================  ==========================  ==================================

In ``txfb`` the targeted round padded 208 leaves and held 3 short of the
floor by setup. Routed and extracted, the round still took setup from
+0.025 to -0.062 ns (run 32: 200 pads, +0.026 to -0.052 ns), where the
replay without routing on run 32's database had read +0.066 ns; the held
leaves were not the whole of the loss. The later rounds repaired it, and
split nothing.

In ``txfb_monitor`` the splits did their part: the rounds after the
targeted one took the slew and capacitance misses from 57 and 23 to none
after the ninth round, and the tenth, which brings the SRAMs' clock pins
to their capture registers, took setup from -0.168 to +0.046 ns. The
fifth round is again the break, and its cause lies one round earlier:

- The second round (``5_4``) splits clock leaves whose register pins are
  over 0.20 ns of slew, with a buffer at their loads' centre. One of the
  two leaves that it split, ``clkbuf_1_1__f_transform_clk``, drives only
  the clock pins of banks 0, 1 and 3 over 0.316 pF of wire; bank 3's pin
  read 0.523 ns of slew. Behind the split buffer, the three pins moved from
  1.963, 1.957 and 2.109 ns to 2.282, 2.282 and 2.310 ns.
- Their data pins then missed hold: under 0.03 ns of hold slack, 4, 8 and
  6 pins of banks 0, 1 and 3 before the round, 48, 62 and 26 after it.
- The third round (``5_5``) put 308 hold buffers on them, at the SRAMs'
  pins in channel A's west mouth, and their routes went round the strips
  (-8.737 ns, 119 slew and 34 capacitance misses, as in run 32's -9.966 ns
  with 182 buffers).

The tree stage left the three SRAMs on one leaf, at (718, 920) um, with
0.316 pF of wire; the split only turned that slew into delay. Keeping SRAM pins off the split
leaves their slew over the limit (0.523 ns at bank 3 at the slow corner,
where sign-off allows 150 ps of clock-pin slew at the typical corner), so that change was written
and not taken. The fix belongs at the tree stage, where each SRAM's clock
pin should get its own buffer beside it; it is not made yet.

Release 1.1 is built by this run. ``runs/signoff.csv`` holds the figures
that ``signoff run --record`` wrote for both revisions in it. The
pictures are ``33_route.png`` and ``33_monitor_route.png``.

Against release 1.0
===================

Release 1.0 is run 26 (``1ab4fca``). Since then the clock tree forks at
its pin, with a trunk down each column's inner edge (floorplan document,
"Clock tree", runs 28 and 30), and runs 29 and 32 built the fork before
this run. The fork took the extracted insertion under 2.7 ns and cut the
func workload's power, and the base's skew misses instead:

=================================  ==========  ==========  ==========  ==========
item                               ``txfb``    ``txfb``    monitor     monitor
                                   run 26      run 33      run 26      run 33
=================================  ==========  ==========  ==========  ==========
clock insertion (ns, extracted)    2.729       2.385       2.733       2.179
clock skew (ns)                    0.548       0.698       0.597       0.485
power, func workload (mW)          55.31       49.39       64.38       57.01
=================================  ==========  ==========  ==========  ==========

Surviving mutants
=================

The mutants that survive the bench are those of run 26, and
``signoff run signoff/txfb.toml --only lock,design,bench,mutants -j 2``
leaves the same. Both bars are met (``txfb`` 28 of 30 and 16 of 20
caught, ``txfb_monitor`` 29 of 30 and 18 of 20). The project's own bench
checks (``make bench-checks``) catch 2, 103 and 96 of ``txfb``, but they
run outside ``signoff`` and do not raise its score. The signoff bench can
neither bind a module into the design nor name anything inside ``dut``
(its design check ``bench/inside`` fails on both), and its mutant runs
simulate a flattened netlist in which the unit state has no names.

======  ===========================================================  ===============
mutant  change and why no port differs                               caught by
======  ===========================================================  ===============
2       holds the transform gate's test enable (pin SCE) high, so    gate checker
        only power changes
103     holds that gate's registered enable, so only power changes,  gate checker
        and a burst whose first beat carries TLAST may be mapped a
        cycle earlier, a latency that the specification leaves open
30      clears bit 2 of ``cf_addr`` while the stream unit is idle,   none
        and the address is loaded again with every coefficient
        request
92      loads ``tonemap_entry`` in every cycle, and the tone map's   none
        output changes only on a read, which is captured anyway
96      drops the carry into the upper half of ``SYMBOL_COUNT``,     count checker
        which shows only after 65,536 symbols (about 70 million
        cycles)
110     inverts bit 2 of each increment of the cycle counter, which  none
        only reorders the low three bits within each group of
        eight, and every symbol takes exactly 1,065 cycles
======  ===========================================================  ===============

The gate checker (``tb/checks/txfb_gate_checker.sv``) holds the enable of
every unit gate to the specification's table of gate conditions, one
cycle after them, and every test enable to ``scan_enable``. The count
checker (``tb/checks/txfb_count_checker.sv``) sets the counter to
0x0000FFFD after the second symbol of the run ``+test=workload
+count_wrap``, expects 0x00010001 four symbols later and then restores
the count. ``make bench-checks-fails`` applies each mutant's change to a
copy of the RTL (``tests/cases/mutants/``) and requires the checker's
error.

In ``txfb_monitor`` mutant 2 is 2 of ``txfb``, the transform gate's SCE
pin on the net that the report names after
``u_gate_monitor.test_enable``, and 93 and 98 are 92 and 96 of ``txfb``
on the same lines. The gate checker catches 2 and the count checker 98.

Mutant 32, which inverts bit 3 of the stored ``SYMBOL_CYCLES``, is caught
by the exact value that the workload reads. Mutant 106, which keeps the
drain's gap counter running while the drain waits, is caught by the drain
spacing after a DAC reset in the ``fifo`` run. That run drives
``dac_clk`` at 500 MHz for six symbols, faster than the specification
allows, so that the drain's spacing shows at the port. The other bench
runs stay within the specified clock range.

Noticed
=======

A file named ``-droute_end_iter`` appeared in the checkout's top folder
during the ECO rounds of runs 32 and 33. It holds a global-route
congestion report in the format of ``congestion_eco.rpt``, so one of the
incremental global routes without ``-congestion_report_file`` writes its
report under that name. It changes no database and is not committed; it
was left alone.

Not checked
===========

The hand-off views were not built from run 33's databases.
