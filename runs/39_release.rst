=====================================================
Run 39: make signoff, release 1.2 (``4897bb3``)
=====================================================

Run 39 is ``make signoff`` of ``4897bb3`` from a clean checkout with
``build/`` empty, at pinned threads (6, and 7 for routing), started at
21:21 and ended at 23:29. Against run 37 (``21bb042``) it changes only the
ECO rounds: the second round splits clock leaves whose pins read over
0.17 ns of slew at the slow corner (0.20 before), and the late rounds give
a weak driver on a path within their setup margin a buffer beside it.
Everything up to the second ECO round read as in run 37. Every stage and
round ran in the one ``make``, and ``make signoff`` built the hand-off
views of both revisions from their final databases.

**Both revisions pass ``signoff`` (SIGNOFF PASS, 30 checks each)**, and
**the project's clock report passes in both** on the final extraction.
The run is release 1.2. Of the own checks, only the final drop's
utilization misses (58.8% against 55%), as it stands in
``signoff/pending``, so ``make signoff`` exits with an error.

Results
=======

=======================================  ===============  ===============  ===============  ===============
item                                     ``txfb`` run 33  ``txfb`` run 39  monitor run 33   monitor run 39
=======================================  ===============  ===============  ===============  ===============
``signoff``                              PASS, 30         PASS, 30         PASS, 30         PASS, 30
setup (ns)                               +0.130           +0.205           +0.046           +0.114
hold (ns)                                +0.070           +0.056           +0.100           +0.100
clock-pin slew, typical (ps)             122.9            122.2            139.2            73.0
DRC, LVS, routing, antennas              pass             pass             pass             pass
power, func workload (mW)                49.39            49.23            57.01            57.10
IR drop                                  0.247%           0.159%           0.148%           0.148%
port register skew (ns)                  0.267            0.258            0.230            0.213
clock insertion (ns, extracted)          2.385            2.277            2.179            2.190
clock skew (ns)                          0.698 (miss)     0.535            0.485            0.492
SRAM pin to capture, worst (ns)          0.363 (miss)     0.172            0.258 (miss)     0.198
clock report (``make clock-report``)     FAIL             PASS             FAIL             PASS
cell area (um2, ``signoff``)             662,407          658,700          782,202          772,962
utilization (``make utilization``)       50.5%            50.1%            59.6% (miss)     58.8% (miss)
idle over workload                       10.0%            9.8%             13.0%            12.9%
scan shift, four-state                   pass             pass             pass             pass
hand-off views (``make handoff``)        not from run     built            not from run     built
=======================================  ===============  ===============  ===============  ===============

The tree stage and the global routes read as in run 37 (runs 34 to 36
and 37 give the clock at each stage).

The ECO rounds
==============

Worst setup and hold (ns) after each round, on its own extraction
(two-corner session, flow SDC):

=====  ======================  ==========================  ==================================
round  what it does            ``txfb``                    ``txfb_monitor``
=====  ======================  ==========================  ==================================
5_2    routed, before          -0.079 / -0.071             -0.230 / -0.045
5_3    repair, SRAM nets       -0.193 / -0.009             -0.330 / +0.016
5_4    split, repair           +0.055 / -0.022 (2 split)   -1.049 / +0.007 (3 split)
5_5    repair                  +0.055 / +0.031             -0.293 / +0.026
5_6    targeted edits          +0.055 / +0.031             -0.010 / +0.019
5_7    split, late repair      +0.102 / +0.031 (3 stages)  +0.133 / +0.029 (7 stages)
5_8    split, hold margin      +0.079 / +0.037             +0.050 / +0.056
5_9    split, retap            +0.205 / +0.056             +0.097 / +0.086
5_10   split, SRAM clocks      +0.205 / +0.056             +0.114 / +0.100 (2 stages)
=====  ======================  ==========================  ==================================

- The second round split two clock leaves in ``txfb``: the ``dac_clk``
  leaf of the scan lockup latch ``scan_lockup_1``, as in run 37, and the
  ``clk`` leaf of ``u_peak.b_q`` (``clknet_4_0__leaf_peak_clk_east_regs``,
  five registers), whose detoured sg13g2_buf_16 had left two of them at
  163.8 ps in run 37. That is the one clock edit of ``clk`` in the ECO;
  ``txfb_monitor`` split only its ``dac_clk`` leaf.
- The targeted round padded nothing in either revision, and gave only
  ``scan_lockup_1`` a buffer of its own. No round moved an SRAM clock pin:
  the retap round moved nothing, and the SRAM round removed or fed up no
  buffer.
- The late rounds buffered weak drivers on paths within 0.1 ns: 3 in
  ``txfb`` and 7 in ``txfb_monitor`` in the seventh round, and 2 more in
  ``txfb_monitor``'s tenth. Run 37's -0.0017 ns at
  ``u_butterfly1.diff_sum[14]`` is gone.
- ``txfb_monitor``'s second round still loses 0.72 ns through the design
  repair's wire-load sizing (run 37's record); the third round repairs it.
  Every round changed cells in at least one revision, so none comes out.

``runs/signoff.csv`` holds the figures that ``signoff run --record`` wrote
for both revisions in this run. The pictures are ``39_route.png`` and
``39_monitor_route.png``.

Release 1.2 is built by this run; its hand-off views are those that
``make signoff`` built here.
