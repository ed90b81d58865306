=====================================================
Run 37: make signoff of ``21bb042``
=====================================================

Run 37 is ``make signoff`` of ``21bb042`` from a clean checkout with
``build/`` empty, at pinned threads (6, and 7 for routing), started at
19:14 and ended at 21:33. Against release 1.1 (run 33) it changes the tree
stage's leaves (floorplan document, "Clock tree"; runs 34 to 36), the
global-route stage's removal of rebuffer runs, the congestion reports'
names, and the SRAM round's removal of a pad left without a load. Every
stage and round ran in the one ``make``, and ``make signoff`` built the
hand-off views of both revisions from their final databases.

**The project's clock report passes in both revisions**, on the final
extraction, for the first time since the fork. Neither revision passes
``signoff``: ``txfb`` fails its clock-pin slew at two registers (163.8 ps
against 150 at the typical corner), and ``txfb_monitor`` fails setup at
one endpoint by 0.0017 ns. The run is not a release.

Results
=======

=======================================  ===============  ===============  ===============  ===============
item                                     ``txfb`` run 33  ``txfb`` run 37  monitor run 33   monitor run 37
=======================================  ===============  ===============  ===============  ===============
``signoff``                              PASS, 30         FAIL, 29         PASS, 30         FAIL, 29
setup (ns)                               +0.130           +0.148           +0.046           -0.0017
hold (ns)                                +0.070           +0.062           +0.100           +0.088
clock-pin slew, typical (ps)             122.9            163.8 (miss)     139.2            73.0
DRC, LVS, routing, antennas              pass             pass             pass             pass
power, func workload (mW)                49.39            49.23            57.01            57.10
IR drop                                  0.247%           0.159%           0.148%           0.148%
port register skew (ns)                  0.267            0.273            0.230            0.215
clock insertion (ns, extracted)          2.385            2.281            2.179            2.189
clock skew (ns)                          0.698 (miss)     0.570            0.485            0.492
SRAM pin to capture, worst (ns)          0.363 (miss)     0.142            0.258 (miss)     0.200
clock report (``make clock-report``)     FAIL             PASS             FAIL             PASS
cell area (um2, ``signoff``)             662,407          659,064          782,202          772,640
utilization (``make utilization``)       50.5%            50.1%            59.6% (miss)     58.8% (miss)
idle over workload                       10.0%            9.8%             13.0%            12.9%
scan shift, four-state                   pass             pass             pass             pass
=======================================  ===============  ===============  ===============  ===============

The two misses:

- ``txfb``: ``u_peak.b_q[29]`` and ``b_q[28]`` read 163.8 ps of clock
  slew at the typical corner. Their leaf is an sg13g2_buf_16 of the tree
  builder (``clkbuf_4_0__f_peak_clk_east_regs``) whose route detours: it
  read under 0.12 ns at the slow corner on the placement estimate, 0.193 ns
  on the global routes and 0.188 ns routed. The second ECO round splits
  only leaves over 0.20 ns, and the targeted round gave two of the leaf's
  sinks (``b_q[25]``, ``b_q[26]``, over 0.18 ns) buffers of their own and
  left the rest.
- ``txfb_monitor``: ``u_transform.bf1_a[0]`` to
  ``u_butterfly1.diff_sum[14]`` at -0.0017 ns. The last stage is an
  xor2_1 on 133 fF of wire at 1.70 ns of slew (1.36 ns of delay). The late
  rounds repair setup without new buffers, and the kit has no larger
  xor2, so the rounds ended at -0.002 ns. Replayed on the run's ninth-round
  database, a late round that gives such drivers a buffer beside them read
  +0.100 ns of setup and +0.100 ns of hold.

The clock at each stage
=======================

``make clock-report`` without derates, on the placement estimate after
the tree stage, on the global routes' estimate, on the routed extraction
before the ECO rounds and on the final extraction:

====================  =========  =========  =========  =========  =========  =========  =========  =========
item                  ``txfb``   ``txfb``   ``txfb``   ``txfb``   monitor    monitor    monitor    monitor
                      tree       global     routed     final      tree       global     routed     final
====================  =========  =========  =========  =========  =========  =========  =========  =========
insertion (ns)        2.239      2.394      2.321      2.281      2.287      2.311      2.179      2.189
skew (ns)             0.397      0.580      0.553      0.570      0.452      0.477      0.492      0.492
worst SRAM (ns)       0.173      0.209      0.142      0.142      0.179      0.164      0.267      0.200
====================  =========  =========  =========  =========  =========  =========  =========  =========

The routed database before the ECO rounds had no slew or capacitance miss
in ``txfb``, on a clock net or any other. In ``txfb_monitor`` three SRAM
pins were over the own budget there (coef0 0.258, coef1 0.255 and bank 1
0.267 ns), which the global routes had read at 0.155, 0.153 and 0.164 ns;
the rounds' data repairs brought them to 0.200 ns and under, and the SRAM
round moved no SRAM clock pin.

The ECO rounds
==============

Worst setup and hold (ns) after each round, on its own extraction
(two-corner session, flow SDC), with the slew and capacitance misses
after it where there were any:

=====  ======================  ==========================  ==================================
round  what it does            ``txfb``                    ``txfb_monitor``
=====  ======================  ==========================  ==================================
5_2    routed, before          -0.079 / -0.071             -0.230 / -0.045
5_3    repair, SRAM nets       -0.193 / -0.009             -0.330 / +0.016, 0 and 2
5_4    split, repair           +0.055 / -0.004 (1 split)   -1.049 / +0.007 (3 split)
5_5    repair                  +0.055 / +0.031             -0.293 / +0.026
5_6    targeted edits          +0.055 / -0.020             -0.010 / +0.019
5_7    split, late repair      +0.122 / +0.031             -0.010 / +0.028
5_8    split, hold margin      +0.074 / +0.037             -0.001 / +0.057
5_9    split, retap            +0.151 / +0.028             -0.004 / +0.088
5_10   split, SRAM clocks      +0.148 / +0.062             -0.002 / +0.088
=====  ======================  ==========================  ==================================

- The first round no longer drops: -0.193 and -0.330 ns against -0.984
  and -0.864 ns in run 33, with the same design repair. The routed
  databases started better (-0.079 and -0.230 ns against -0.136 and
  -0.194 ns).
- The clock pads of the targeted round had nothing left to do in either
  revision (0 pads, 0 buffers removed), against 208 pads in ``txfb`` in
  run 33. That round gave three sinks of ``txfb`` and one of
  ``txfb_monitor`` a buffer of their own (the two ``b_q`` registers above
  and the scan lockup latch ``scan_lockup_1`` of ``dac_clk``).
- The only clock leaf that an ECO round split is the ``dac_clk`` leaf of
  ``scan_lockup_1`` in the second round, in both revisions (its ``GATE_N``
  read 0.235 ns). No leaf of ``clk`` was split, and no round moved an
  SRAM clock pin: the retap round moved nothing and the SRAM round removed
  or fed up no buffer in either revision.
- ``txfb_monitor``'s second round took setup from -0.330 to -1.049 ns,
  more than the 0.3 ns that a round should lose. Its worst path runs from
  bank 1's ``A_DOUT[59]`` through ``wire5845``, an sg13g2_buf_1 that the
  round's design repair put on 0.103 pF (0.653 ns), to ``bank_q[123]``:
  the same wire-load sizing as in run 33's first round (runs 34 to 36).
  The third round repaired it.
- Every round changed cells in at least one revision, so none comes out.
  The rounds that changed least are the seventh in ``txfb`` (3 cells) and
  the tenth in ``txfb_monitor`` (1 cell).

The pictures are ``37_route.png`` and ``37_monitor_route.png``. The fixes
for both misses went into run 39, with one more run stopped on the way
(run 38, ``b2c03f2``, which carried only the late rounds' split and was
stopped at its start once the base's slew miss was read).
