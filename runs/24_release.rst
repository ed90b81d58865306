=========================================================
Run 24: make signoff from clean checkouts, both revisions
=========================================================

Run 24 is ``make signoff`` on a clean clone of commit ``9f9df33`` with
``build/`` empty (started 09:46), six threads and seven for routing, and,
since that run's ``txfb_monitor`` stopped in its repair at global route
(below), ``make signoff REVISIONS=txfb_monitor`` on a clean clone of
``fd70d8d`` (started 09:54), which differs from ``9f9df33`` only in the
final drop's seeding mode. Every figure below is read from these runs'
logs and ``signoff``'s report.

.. image:: 21_route.png
   :width: 300

The picture is run 21's: run 24's ``txfb`` database is the same.

txfb: SIGNOFF PASS, the clock report missed
===========================================

::

  SIGNOFF PASS txfb: 30 passed; not applicable: frozen, rebuilt, levels,
  record

Run 24 repeats run 21 exactly: every figure in ``signoff``'s report
(setup +0.106819 ns at the slow corner, hold +0.056948 ns at the fast
corner, clock-pin slew 142.147 ps, 55.3046 mW, IR drop 0.1574%, cell area
677,896.128 um2, die area 1,896,846.336 um2) and every line of the own
checks' summaries equals run 21's. The flow's seeding change writes the
flops' positions after the base's global placement and leaves its
placement as it was.

=================================  ========================  ======
own check                          figure                    result
=================================  ========================  ======
``make scan-shift``                8 chains, 603 to 607      pass
``make fourstate``                 no unknown control out    pass
``make clock-report``              insertion 2.728 ns (2.7)  fail
                                   skew 0.547 ns (0.6)
``make idle-power``                11.1% (15%)               pass
``make utilization``               51.6% (51%, +1)           pass
=================================  ========================  ======

txfb_monitor: routed in detail, stopped
=======================================

In ``9f9df33`` the final drop's placement seeded only the flops and let
the placer's incremental mode place the rest. Its global route had no
overflow (demand 408,880), but the repair at global route stopped with
``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
(176, 106) usage=65535 limit=5100``, as trial a of run 23 had on three
threads, and ``make signoff`` exited with an error for this revision.

From ``fd70d8d`` (every cell seeded, trial b of run 23) the run repeated
trial b exactly: the tree's latest sink at 2.948 ns after the trim
(estimate), a global route of 402,396 demand with no overflow, the repair
finished at -1.056 ns setup and +0.001 ns hold on the global-route
estimate. The detailed route (seven threads) then reached these marker
counts over its iterations 0 to 11, in 4 h 10 min:

  42,276, 17,552, 16,821, 4,657, 3,535, 3,267, 2,964, 2,856, 2,745,
  2,439, 1,910, 1,652

Its iteration 10 report places the markers (1,910: 1,549 shorts, 358
spacing): 1,024 at the west mouth of channel A (x 400 to 500 um, y 900 to
1,000 um), 611 at the west mouth of channel B (y 700 to 800 um), 96 and 76
at the east mouths of B and A. Run 22's unseeded placement had had most of
its markers at the east mouths (485 and 294 of 1,141 in iteration 5), so the
seed cleared the east mouths and left the west ones. The run was stopped
at 14:30 so that the session could land; there is no routed database of
``txfb_monitor``, no GDS and no sign-off of it.

Fourth attempt at the clock report's insertion (trial)
======================================================

Run 21's latest sink, ``u_polyphase.w_data[5]_reg``, is 2.728 ns late. The
clock pin stands on the north edge above pair A's upper strip, so its
buffer stands on the nearest free row east of the strip
(``clock port: clk drives clkbuf_port_clk at (1273.4, 1073.5), 417 um from
the pin``), and the net from that buffer to the tree's root in channel C
(904, 453 um) runs round the strips: 1,273 ohm and 0.193 pF in the
extraction, about 0.13 ns of wire delay that every sink shares. A trial
ECO round on run 21's database ``5_9_eco`` gave the port's net and that
net a rule of double width and double spacing and routed them again
(``eco trunk: clk gets double width and spacing``, ``eco trunk:
clknet_port_clk gets double width and spacing``; the detailed route ended
at zero markers). The extraction read the same resistance (1,279 ohm,
0.200 pF), and ``make clock-report`` on the result read 2.742 ns
insertion and 0.548 ns skew, 14 ps worse. Whether the router kept the
rule's width or the extraction ignores it was not found out. The round
was not committed.
