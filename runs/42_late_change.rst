===================================================================
Runs 42 to 44: make signoff with late change 1, release 1.3
===================================================================

Run 42 is ``make signoff`` of ``413f590`` in run 40's ``build/``, started at
02:48 and ended at 03:22: run 40 had rebuilt the frozen levels from a clean
checkout of release 1.2's flow. Run 44 is ``make signoff`` of ``553c570``
in the same ``build/``, started at 03:24 and ended at 03:55; it differs
from run 42 only in the new level's goal on rerouted nets, which run 42
failed (below). Run 44 is release 1.3.

**All three levels pass ``signoff`` in run 44** (SIGNOFF PASS, 30 checks
each), and every figure of the new level equals run 42's. Of the own
checks, scan shift, four-state, the clock report and idle power pass at
every level, and utilization misses at both monitor levels, so ``make
signoff`` ends with an error.

::

   === txfb
   SIGNOFF PASS txfb: 30 passed; not applicable: frozen, rebuilt, levels, record
   === txfb_monitor
   SIGNOFF PASS txfb_monitor: 30 passed; not applicable: frozen, rebuilt, levels, record
   make utilization failed
   === txfb_monitor_eco1
   SIGNOFF PASS txfb_monitor_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   make utilization failed

The change leaves the frozen levels alone
=========================================

Run 43 is ``make signoff`` from a clean checkout of ``413f590``, started
at 02:50 at a lower priority beside runs 42 and 44, with ``553c570``
(the configuration's goal alone) pulled into its checkout before its first
sign-off. It built ``txfb_monitor`` byte for byte as runs 39 and 40, and
then ``txfb_monitor_eco1`` byte for byte as run 42 (the synthesis, the
ECO's database, the final database, netlist and DEF, compared with
``cmp``), at 05:21. ``txfb`` had come through its seventh ECO round, each
round equal to run 39's. The run was stopped then, with the final drop's
sign-off under way, so that the release could land; run 44's sign-off
stands for the same databases.

Run 42 rebuilt nothing of ``txfb`` and ``txfb_monitor``. Their 172 content
stamps read the same before and after it (``sha256sum`` of every file
under ``build/txfb/stamps`` and ``build/txfb_monitor/stamps``), and none
of their 84 stage files (databases, netlists, parasitics, GDS) changed in
size or date. ``make`` went from the seed placement straight to each
revision's sign-off, and built only ``txfb_monitor_eco1``. Both frozen
levels passed ``signoff`` again with run 39's figures, and ``--record``
left their rows of ``runs/signoff.csv`` as they were.

The ECO
=======

``eco/repeat_flags.tcl`` ran on a copy of ``txfb_monitor``'s final
database, with seven threads, in 6 minutes, and the released final stage
filled, extracted and streamed its result. It wrote the same DEF as the
trial at four threads (run 41).

::

   eco: u_notch_monitor.window_chained on clknet_leaf_8_monitor_clk_regs (6 loads), reset tied by tie_split_130
   eco: u_notch_monitor.repeat_memory[0] on clknet_4_13__leaf__03192_ (5 loads), reset tied by repeat_tie_0
   eco: u_stream.u_response.flag_pending_bands[4] on clknet_1_0__leaf__11262_ (3 loads), reset tied by repeat_tie_1
   eco: u_stream.u_response.flag_packet_bands[4] on clknet_1_1__leaf__11263_ (3 loads), reset tied by repeat_tie_1
   eco: repeat_copy_0 copies _10232_ from _10232_
   eco: 5 flops between u_notch_monitor.threshold_eval\[29\]_reg and u_notch_monitor.window_open_reg, 3.78 um of detour
   eco: 8 flops between u_stream.u_response.flag_pending_bands\[3\]_reg and u_stream.u_response.flag_pending_reg, 7.564 um of detour
   eco: 56 cells added, 0 removed, 132 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

=====================================  ========================================================
item                                   ``txfb_monitor_eco1``
=====================================  ========================================================
cells added (``signoff``)              56: 13 scan flops, 38 gates, 3 tie cells, 2 copy buffers
cells removed, resized, moved          0, 0, 0
nets rerouted (``signoff``)            272: 132 routed again by the script, the rest
                                       neighbours that the detailed router moved
new flops' clock leaves                ``window_chained`` on a leaf of the monitor's gated
                                       clock; ``repeat_memory`` on two leaves of the
                                       evaluation copy's gate (6 loads each after); the
                                       packet bits on the response unit's two flag gates
                                       (4 loads a leaf after)
new flops' scan chain                  chain 1, between two ``clk`` flops: 5 after
                                       ``u_notch_monitor.threshold_eval[29]``, 8 after
                                       ``u_stream.u_response.flag_pending_bands[3]``;
                                       745 flops against 729 to 732 in the others
copy buffers                           the waiting packet's merge select and the data
                                       byte's select each had one free load left
=====================================  ========================================================

Sign-off, before and after
==========================

Both columns are ``signoff`` figures on the same corners and modes:
``txfb_monitor`` from run 42 (equal to run 39's) and the new level from
run 42, which run 44 repeated.

=====================================  ==================  =====================
item                                   ``txfb_monitor``    ``txfb_monitor_eco1``
=====================================  ==================  =====================
setup, slow, func (ns)                 +0.114              +0.114
setup, slow, scan_shift (ns)           +0.497              +0.484
hold, fast, func (ns)                  +0.100              +0.090
hold, fast, scan_shift (ns)            +0.100              +0.090
hold, slow, func (ns)                  +0.216              +0.214
clock-pin slew, typical (ps)           73.0                73.1
port register skew (ns)                0.213               0.213
power, func workload (mW)              57.10               57.11
static IR drop                         0.148%              0.148%
cell area (um2)                        772,962             774,319
wire length (um)                       2,921,332           2,932,724
clock report: insertion, skew (ns)     2.190, 0.492        2.194, 0.496
SRAM pin to capture, worst (ns)        0.198               0.196
idle over workload                     12.9%               12.9%
utilization                            58.8% (miss)        58.9% (miss)
scan shift, four-state                 pass                pass
=====================================  ==================  =====================

The worst hold path of the new level, +0.090 ns at the fast corner, runs
from ``u_polyphase.pair2[3]`` into the tail 0 SRAM, away from the change.
Its cells and wires are the frozen ones; it reads 0.010 ns less because the
whole layout was extracted again beside the rerouted neighbours.

The new cells, in red, in the monitor (left, x 1,320 to 1,460 um) and in
the stream and response units (right, x 320 to 600 um):

.. image:: 42_eco_monitor.png
   :width: 300

.. image:: 42_eco_response.png
   :width: 300

Mutants
=======

The level's mutants are drawn only in the modules that the change touches
(the others are under ``[[mutants.keep]]``). Run 44's draw caught 28 of 30
and 18 of 20, with one more proved equivalent; three further draws
(``--seed 3``, ``4`` and ``5``, on ``553c570``'s bench) caught 29, 28 and
29 of 30 and 17, 18 and 17 of 20. Of the 200 mutants, three fall on the
changed lines and all were caught (a merge select stuck, ``flag_pending``
stuck, ``flag_start`` inverted). One survivor touches a changed block:
seed 4's number 92 inverts ``sample_valid`` in the enable of the evaluation
copy, which then copies in the cycles before the window's last sample
instead of with it. Every value it copies is the same then, since
``window_chained`` and ``flag_bands`` change only with a sample or at an
evaluation that ended symbols earlier, so no test can catch it; the proof
did not finish within its minute. The other survivors lie in the released
logic of the monitor and stream units (for example ``slot == 3'd7`` stuck
in the power window's enable, and ``tonemap_capture`` stuck), and are
listed in the runs' ``mutants.csv``; they were not answered here. While
the cases were written, 13 faults were planted in the changed lines of a
scratch copy, and the cases caught all but the lost reset of
``window_chained`` alone (finding E7).

What failed or went unchecked
=============================

- Run 42's ``signoff`` of the new level failed one item, the goal on
  rerouted nets: 272 against 270. The plan (``doc/eco.rst``) had raised
  the goal to 550 after run 41 showed the router's neighbours, but the
  configuration still held 270. ``553c570`` set it, and run 44 ran again.
- Utilization misses at both monitor levels, as listed in
  ``signoff/pending``, so ``make signoff`` ends with an error.
- The reset of ``window_chained`` cannot be seen at the ports (finding E7
  of the design review), so no test covers it.
- The new level has no planted fault of its own: the final drop's fault
  patch edits the released RTL, which this level does not read.
