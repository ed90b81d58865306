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
