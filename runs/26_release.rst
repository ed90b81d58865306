===================================================
Run 26: release 1.0, make signoff of both revisions
===================================================

Run 26 is ``make signoff`` on a clean clone of commit ``1ab4fca`` with
``build/`` empty (started 21:53), six threads and seven for routing, both
revisions side by side as the README's command gives them. Every figure
below is read from this run's logs, ``signoff``'s reports and the own
checks' output, unless it names a trial; the trials ran on copies of run
25's databases, which run 26 repeats up to the seventh ECO round (the
flow up to there is the same at ``690ff96`` and ``1ab4fca``; the first
stages' logs of both runs match line for line).

.. image:: 26_route.png
   :width: 300

.. image:: 26_monitor_route.png
   :width: 300

The pictures are run 26's routed ``txfb`` and ``txfb_monitor``.

txfb: SIGNOFF PASS, the clock report missed
===========================================

::

  SIGNOFF PASS txfb: 30 passed; not applicable: frozen, rebuilt, levels,
  record

From ``signoff``'s report: setup +0.10729 ns, hold +0.056139 ns,
clock-pin slew 142.1 ps, 55.31 mW on the workload run (typical corner),
IR drop 0.157% (1.89 mV), cell area 677,947 um2, die area 1,896,846 um2,
26,256 synthesized cells, wire length 2,660,263 um; DRC, LVS, routing and
antennas clean. Mutants: 28 of 30 and 16 of 20 caught, the survivors 2,
30, 92, 96, 103 and 110 (:doc:`33_release`, "Surviving mutants"). The
rounds up to the seventh read as in run 25 at every start (setup -0.643, -0.389, -0.322,
-0.322 ns in rounds 5_3 to 5_6); the eighth round fed the buffers of the
two coefficient SRAMs and of bank 0 one level up and repaired hold
again (-0.083 ns setup in the flow's two-corner session, at the scan
input of ``u_dac_fifo.u_flush_ack_sync``, which sign-off reads at
+0.210 ns, and +0.075 ns hold). The gap is the ECO's own. It read the
SDC before the extracted wires, so the port budgets counted from
``u_transform.analysed[0]_reg``, 0.28 ns after the mean clock arrival.
With the wires read first, the round's session gives this run's
``5_10_eco`` database +0.208 ns there, and setup +0.107 ns and hold
+0.056 ns overall, as sign-off does.

=================================  ============================  ======
own check                          figure                        result
=================================  ============================  ======
``make scan-shift``                8 chains, 603 to 607          pass
``make fourstate``                 no unknown control out        pass
``make clock-report``              insertion 2.729 ns (2.7)      fail
                                   skew 0.548 ns (0.6)
                                   bank 2's SRAM clock pin
                                   0.272 ns from a capture
                                   register (0.25); the rest at
                                   most 0.249 ns
``make idle-power``                11.1% (15%)                   pass
``make utilization``               51.6% (51%, +1)               pass
=================================  ============================  ======

txfb_monitor: SIGNOFF PASS, the clock report and utilization missed
===================================================================

::

  SIGNOFF PASS txfb_monitor: 30 passed; not applicable: frozen, rebuilt,
  levels, record

The run built the final drop in one piece from ``1ab4fca``. Its detailed
route cleared every marker in five iterations (29,830, 9,519, 8,763, 138,
0) and again after the antenna round (1,905, 199, 159, 0). Setup and hold
read on each ECO round's extracted parasitics at its start, both corners
in one session:

=====  ==============================  ========  ========
round  edits                           setup ns  hold ns
=====  ==============================  ========  ========
5_3    SRAM nets, repair               -1.865    -0.090
5_4    split, repair                   -1.810    -0.099
5_5    repair                          -1.734    -0.394
5_6    targeted edits                  -1.789    -0.020
5_7    split, repair (margin 0.1)      -0.089    -0.081
5_8    hold margin 0.1                 -0.089    +0.020
5_9    retap                           -0.067    +0.058
5_10   SRAM clock pins, repair         +0.046    +0.064
after  (5_10's own extraction)         +0.045    +0.089
=====  ==============================  ========  ========

Rounds 5_3 to 5_9 read as in run 25. The eighth round fed the buffers
of the coefficient, tail 0 and bank 0 SRAMs one level up and took six
delay and pad buffers out of the SRAM branches (ten edits).

From ``signoff``'s report: setup +0.11631 ns, hold +0.088842 ns,
clock-pin slew 136.6 ps, 64.38 mW on the workload run (typical corner),
IR drop 0.186% (2.24 mV), cell area 803,926 um2, die area 1,896,846 um2,
30,898 synthesized cells, wire length 2,997,113 um, register skew 0.597
ns; DRC, LVS, routing and antennas clean. Mutants: 29 of 30 and 18 of
20 caught, the survivors 2, 93 and 98.

=================================  ============================  ======
own check                          figure                        result
=================================  ============================  ======
``make scan-shift``                8 chains, 729 to 732          pass
``make fourstate``                 no unknown control out        pass
``make clock-report``              insertion 2.733 ns (2.7)      fail
                                   skew 0.597 ns (0.6)
                                   tail 1's SRAM clock pin
                                   0.300 ns from a capture
                                   register (0.25); the rest at
                                   most 0.242 ns
``make idle-power``                12.3% (15%)                   pass
``make utilization``               61.1% (55%, +1)               fail
=================================  ============================  ======

Utilization counts 802,282 um2 of standard cells, 80,548 um2 over the
721,734 um2 that the outline holds at 55%.

``make signoff`` ended with an error (01:53), as it does while an own
check fails.



The eighth ECO round: SRAM clock pins (``1ab4fca``)
===================================================

Run 25's record gave the base's SRAM clock pins as passing; they did not.
Its clock report, and those of runs 21 and 24, read banks 0, 2 and 3 of
``txfb`` 0.301, 0.365 and 0.342 ns from a capture register, against the
report's 0.25 ns. The final drop had seven such pins (0.313 to 0.530 ns),
and its latest sink, the tail 0 SRAM's port A at 2.748 ns, also set its
skew (0.611 ns).

The tree builder had balanced the SRAMs' clock pins against the whole
tree with chains of delay buffers, up to six in a row, and the targeted
round had given several pins a buffer of their own behind their leaf
(``eco_clock_sink_*``). The capture registers of each SRAM's read data
arrive 0.17 to 0.52 ns apart among themselves (from the report's search
through buffers and the first gates), so each pin has a window of its
own. The new round, on the seventh round's extracted parasitics, walks up
from each SRAM clock pin while every sink below a buffer is an SRAM pin,
and counts two kinds of edit there: taking out a delay or pad buffer, and
feeding a buffer one level up beside its driver, where that net has room
under the fanout limit of 8. The edit with the largest fall in the worst
distance of the SRAM ports below it is made first, while that worst is
over 0.20 ns and no SRAM pin would come before the window's floor of
2.15 ns; then timing is repaired with 0.1 ns of setup and hold margin and
the touched nets are routed again, as in the rounds before.

Trials on run 25's databases, read by ``make clock-report`` on each
trial's own extraction:

================================  ============  ===================  =========  =====
trial                             revision      SRAM pins over 0.25  insertion  skew
================================  ============  ===================  =========  =====
run 25 (no such round)            txfb          3 (0.301-0.365)      2.728      0.547
in the seventh round, full delay  txfb          2 (0.257, 0.281)     2.728      0.547
own round, 0.6 of each delay      txfb          0 (at most 0.242)    2.729      0.548
own round, both ends (taken)      txfb          1 (0.272)            2.729      0.548
run 25 (no such round)            txfb_monitor  7 (0.313-0.530)      2.748      0.611
in the seventh round              txfb_monitor  6 (0.292-0.476)      2.749      0.611
own round, 0.6 of each delay      txfb_monitor  4 (0.250-0.333)      2.731      0.620
own round, both ends (taken)      txfb_monitor  1 (0.300)            2.733      0.597
================================  ============  ===================  =========  =====

In the seventh round the edits followed the retap, whose moved nets had
no parasitics, so the arrivals that it counted were up to 0.3 ns early;
the round of its own reads extracted ones. Counting each edit at 0.6 of
its delay matched the base (a delay buffer of 0.115 ns moved three pins by
0.061 to 0.085 ns) but not the final drop, whose bank 0 lost four stages
of a chain of closely spaced delay buffers at nearly their full delay and
came out 0.12 ns under its capture registers, its earliest sink at
2.111 ns. The round taken carries both estimates, the share and the full
delay, and makes an edit only if the worst of either falls. The share-only
version of ``txfb`` was taken through ``final`` and ``signoff`` as a
check: every timing, electrical, layout and power check passed; ``size``,
``equiv`` and ``gatesim`` could not run, since the trial's folder held no
synthesized netlist.

The tail 1 SRAM of the final drop cannot meet the 0.25 ns by its own
clock pin: its capture registers arrive from 2.212 to 2.730 ns, 0.518 ns
apart, so that the best pin lies 0.259 ns from one end. Its latest
capture registers, ``u_polyphase.tail1_q[*]``, are also the revision's
latest sinks.

Clock insertion: two more attempts, not taken
=============================================

Both trials ran as a ninth ECO round on the trials' databases of the
eighth round (the databases that run 26 builds, at four threads) and were
read by ``make clock-report``:

- Late leaves to the middle of their sinks. The latest sinks of both
  revisions hang on leaf buffers that stand away from them (``txfb``:
  ``clkbuf_3_4_0__06312_`` 250 um north of its seven ``w_data``
  registers; ``txfb_monitor``: ``clkbuf_3_6_0__09152_`` 130 um east of
  ``tail1_q[16]_reg``). Every leaf with a sink over 2.69 ns was moved to
  the middle of its sinks' box when that lay over 40 um away (seven leaves
  of ``txfb``, up to 415 um; two of ``txfb_monitor``). Insertion rose to
  2.794 ns (``txfb``, skew 0.617 ns) and 2.776 ns (``txfb_monitor``, skew
  0.618 ns): the longer wires from the leaves' common driver slowed every
  leaf on it, and the monitor's latest leaf stood in its box's middle
  already.
- A repeater on the clock trunk. Every sink shares the net from the clock
  port's buffer (1,273, 1,074 um) to the root between the coefficient
  strips, about 1,000 um round the strips' east ends, whose slew reached
  the root at 0.237 ns (``txfb``) and 0.170 ns (``txfb_monitor``). A
  ``sg13g2_buf_16`` at (1,285, 560 um), about halfway, driving the root
  alone, took ``txfb_monitor``'s insertion to 2.857 ns (every sink about
  0.12 ns later) and ``txfb``'s to 2.817 ns (the root's own delay fell
  from 0.206 to 0.142 ns, and the repeater took 0.177 ns); the stage added
  more than the shorter wire and sharper slew saved.

With the base's four earlier attempts (the trim on the extracted tree,
run 17; the clock window, run 18; the retap round, run 21; double width on
the trunk, run 24), which run in the final drop's flow as well, the
insertion limit has had six attempts on ``txfb`` besides the SRAM round,
and on the final drop the window, the retap, the SRAM round and the two
trials of this run.

Utilization of the final drop
=============================

``make utilization`` counts standard cells without fill, decap and
antenna cells against the core less the macros (1,312,244 um2). Run 25's
base reads 676,769 um2 (51.6%), and the cells of ``u_notch_monitor`` in
run 25's final drop cover 81,826 um2 (820 flops, 52,088 um2; 2,809 logic
cells, 29,117 um2; 114 buffers, 621 um2). Their sum, 758,595 um2, is
57.8% of the core before the final drop's tree, hold and repair cells,
against the upper end of 56% that the check allows; the final drop reads
61.1% (802,282 um2, run 26). Reaching 56% in the locked outline would
take about 67,000 um2 out of it, more than half of all the clock buffers
(77,094 um2), delay cells (29,116 um2) and repair buffers (18,683 um2)
that run 25's final drop held together, or a smaller monitor than the
specification describes. No attempt was made; the item stays in ``signoff/pending``
with this cause.

Hand-off views
==============

``make handoff`` built every view of both revisions from run 26's final
databases in the run's clone (``build/handoff/<revision>/``: GDS,
abstract LEF, Liberty at the slow and fast corners each written in a
session of its own, netlist, SPEF at both corners, SDC of both modes).

What was not done
=================

- The share-only version of the eighth round, which met the 0.25 ns
  budget at every SRAM of ``txfb``, was not made a setting of the base
  alone; both revisions run the same round.
- The tail 1 SRAM's capture registers were not brought closer together,
  which its budget would need.
- No attempt at the final drop's utilization was made (see above).
- The own checks ran after ``signoff`` as ``make signoff`` runs them; the
  hand-off views were built after the run, by ``make handoff``.

