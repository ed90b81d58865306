=========================================================
Run 32: make signoff of the reviewed fork, both revisions
=========================================================

Run 32 is ``make signoff`` of ``3548819`` from a clean checkout with
``build/`` empty, at pinned threads (6, and 7 for routing), started at
10:55 and ended at 14:17. It is the first build past global route of the
fork's review changes (run 30) and of the empty global route after the
ECO's antenna repair (``ee278d5``). Every stage and every ECO round ran in
the one ``make``; no router or resizer fault stopped it. ``txfb`` passes
``signoff``; ``txfb_monitor`` does not, so release 1.1 is not named from it.

Results
=======

=======================================  ===============  ===============  ===============  ===============
item                                     ``txfb`` run 29  ``txfb`` run 32  monitor run 29   monitor run 32
=======================================  ===============  ===============  ===============  ===============
``signoff``                              FAIL, 28         PASS, 30         FAIL, 28         FAIL, 28
setup (ns)                               -0.135           +0.124           +0.014           -0.041
hold (ns)                                +0.035           +0.075           -0.024           +0.084
slew, capacitance                        2 pins over      pass             1 pin over       22 and 4 pins over
DRC, LVS, routing, antennas              pass             pass             pass             pass
power, func workload (mW)                51.10            49.43            58.68            57.02
IR drop                                  not read         0.266%           not read         0.148%
clock-pin slew, typical (ps)             not read         134.5            not read         128.7
clock insertion (ns, extracted)          2.438            2.389            2.471            2.190
clock skew (ns)                          0.690            0.701 (miss)     0.686            0.500
SRAM pin to capture, worst (ns)          0.244            0.400 (miss)     0.578            0.221
clock report (``make clock-report``)     FAIL             FAIL             FAIL             PASS
cell area (um2, ``make utilization``)    668,929          662,592          780,090          782,313
utilization                              51.0%            50.5%            59.4%            59.6% (miss)
idle over workload                       not run          10.0%            not run          13.0%
scan shift, four-state                   not run          pass             not run          pass
=======================================  ===============  ===============  ===============  ===============

Sign-off's misses in ``txfb_monitor``, from its log::

  fail setup/func/slow_1p08V_125C: -0.040997 ns (at least 0), u_transform.bf1_a[0]_reg/Q to
       u_transform.u_butterfly1.diff_sum[16]_reg/D; 1 of 12360 endpoints miss
  fail slew/func/slow_1p08V_125C: 22 pins over; worst u_transform._17484_/A0 3.698 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_transform.bank_q[14]_reg/Q 562.3 fF (at most 300)

The base's clock report misses on skew (earliest sink 1.688 ns,
``u_polyphase.g_lane[1]``'s multiplier and ``u_transform.tf_done``; latest
2.389 ns, the polyphase unit's ``coef0_q`` and ``coef1_q``) and on the coef0
SRAM, whose 64 capture registers themselves arrive between 1.726 and
2.391 ns, so that no single clock time of the SRAM lies within 0.25 ns of
all of them. In the final drop the same report passes for the first time:
insertion 2.190 ns, skew 0.500 ns, every SRAM within 0.221 ns of its
capture registers.

The ECO rounds
==============

Worst setup and hold (ns) that each round reads on its input's extraction
and then on its own, from the rounds' logs (two-corner session, flow SDC):

=====  ====================  ====================  ====================
round  what it does          ``txfb`` after        monitor after
=====  ====================  ====================  ====================
routed                       -0.136 / -0.078       -0.194 / -0.065
5_3    repair, SRAM nets     -0.984 / -0.463       -0.864 / -0.042
5_4    split, repair         -0.962 / -0.095       -0.138 / -0.310
5_5    repair                +0.026 / +0.028       -9.966 / -0.045
5_6    targeted edits        -0.052 / -0.047       -1.066 / -0.347
5_7    split, late repair    +0.102 / +0.015       -0.507 / -0.086
5_8    hold margin           +0.099 / +0.059       -0.062 / +0.051
5_9    retap                 +0.124 / +0.047       -0.066 / +0.080
5_10   SRAM clocks           +0.124 / +0.075       -0.041 / +0.084
=====  ====================  ====================  ====================

The final drop's fifth round broke it. Its repair put 182 hold buffers
and 5 repair buffers in, mostly on the bank SRAMs' data nets in the
transform unit, and its extraction then read -9.966 ns with 123 slew and
32 capacitance misses. The nets of those buffers had been routed far round:
``hold6224`` at (468.5, 948.8) um drives ``wire5391`` at (602.4, 994.1)
um, but its routed wire spans x from 452 to 1,291 um and y from 951 to
1,082 um, past the east end of bank 0 at 1,263 um, and extracts at 0.429 pF, with one coupling of 0.10 pF to the equally
long route of another hold buffer's net. The round's incremental
global route had reported congestion in GCells at about (554-569,
929-957) um, in channel A's west mouth, with no horizontal track left
(capacity 0 or 1). The sixth round's setup splits (19 drivers) and the
seventh's nets-over-limit split (the split buffer then halfway to the
loads) brought it to -0.507 ns and 22 slew and 6 capacitance misses; the
rounds after that split nothing and left 22 and 4, all on the detoured
bank nets (``bank_q[14]``, ``bank_q[30]``), which are sign-off's
electrical misses.

The targeted round padded 200 leaves in ``txfb`` (floor 1.849 ns) and
took setup from +0.026 to -0.052 ns; the later rounds repaired it.

Trials on run 32's databases
============================

- **Routing reserve in the ECO.** The final drop's fifth round was run
  again on ``5_4_eco`` in a scratch folder with the global router's layer
  reserves at 0 (Metal1 0.2): -7.299 ns, 65 slew and 28 capacitance misses
  against -9.966, 123 and 32, and the congestion report still held 2
  GCells there. The detours come from the tracks that channel A's west
  mouth has, not from the reserve, and the change was not taken.
- **Padding held by setup.** The targeted round's clock balance, replayed
  on ``5_5_eco`` without routing (``eco_balance_clock`` alone, new nets
  without parasitics): run 29's ``txfb`` -0.148 / -0.132 ns after 328 pads,
  +0.005 / +0.008 with each leaf held to the setup slack of the paths that
  its sinks launch (312 pads, 11 leaves held short); run 32's ``txfb``
  -0.024 / +0.028 after 200 pads, +0.066 / +0.028 held (197 pads, 3 held).
  The earliest register arrival stays at 1.675 and 1.677 ns either way:
  the leaves that also drive other buffers are left alone, and they hold
  the earliest sinks.

What followed
=============

``f7b3c6c`` takes three changes from this run and from run 29: a data
split stands beside its driver (run 29's ``eco_split_0_1`` had been put
inside bank 2's SRAM), a leaf is padded only as far as the setup slack of
the paths that its sinks launch allows, with 0.10 ns of margin, and every
round after the targeted one splits the data nets still over their
extracted limits. Run 33 is ``make signoff`` of it. Nothing in it keeps
hold buffers out of channel A's west mouth; the splits beside the drivers
are what it has against such detours.

Not checked
===========

The hand-off views were not built from run 32's databases. The database
pictures are ``32_route.png`` and ``32_monitor_route.png``.
