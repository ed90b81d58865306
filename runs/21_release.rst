=========================================================
Run 21: make signoff from a clean checkout, both revisions
=========================================================

Run 21 is ``make signoff`` on a clean clone of commit ``8b9e717``, with
``build/`` empty, both revisions side by side at six threads (seven for
routing) and ``signoff run --record -j 6``. It took 2 h 28 min.

.. image:: 21_route.png
   :width: 300

txfb: SIGNOFF PASS
==================

::

  SIGNOFF PASS txfb: 30 passed; not applicable: frozen, rebuilt, levels,
  record

Up to the global route the run repeats run 17 exactly (66 delay buffers
trimmed, 200 pads, a global-route demand of 362,691 with no overflow). The
detailed route, with the Metal1 rings round the SRAMs, reached zero
markers; the seven ECO rounds read, on their own extracted parasitics
(the flow's mode, both corners):

=====  =========================================  ==========  ==========
round  what it did                                setup (ns)  hold (ns)
=====  =========================================  ==========  ==========
5_3    every SRAM net again, repair               -0.389      -0.304
5_4    splits, repair                             -0.322      -0.042
5_5    repair                                     -0.322      +0.030
5_6    6 pad buffers out, 15 in; 4 clock sinks    -0.061      -0.025
       buffered; 1 weak driver buffered; 102
       chain buffers out; 68 port hold cells
5_7    data splits, timing repair                 -0.061      +0.012
5_8    timing repair, hold margin 0.1 ns          -0.083      +0.039
5_9    bank 0's clock buffer stepped up, repair   -0.083      +0.075
=====  =========================================  ==========  ==========

The flow's worst setup endpoint from round 5_7 on is a scan input of a
DAC-side synchronizer that only the flow's mode times against ``clk``.

=====================================  ============================
figure (sign-off)                      run 21
=====================================  ============================
setup, worst of all corners            +0.107 ns
hold, worst of all corners             +0.057 ns
clock-pin slew, typical                142.1 ps
DRC, LVS, routing, antennas            clean
power, func workload                   55.30 mW
IR drop                                0.157%
cell area                              677,896 um2
wire length                            2.660e6 um
die area                               1,896,846 um2
synthesized cells                      26,256
=====================================  ============================

The own checks:

=====================  ==========================================  ======
check                  result                                      status
=====================  ==========================================  ======
``make scan-shift``    eight chains shift intact                   pass
``make fourstate``     no unknown control output after reset       pass
``make clock-report``  insertion 2.728 ns, skew 0.547 ns           fail
``make idle-power``    11.1% idle over workload (5.525 mW)         pass
``make utilization``   51.6%                                       pass
=====================  ==========================================  ======

The clock report's latest sinks are the polyphase unit's inner gated
branch (``u_polyphase.w_data[5]_reg`` and its leaf), 2.728 ns against
2.7: that branch carries no pad buffer for the clock window to remove,
and read 2.691 ns in run 17. ``make handoff`` wrote the views of this
database (see ``doc/integration.rst``).

txfb_monitor: no layout
=======================

Its global route kept 1,137 overflow after 50 iterations with the base's
routing reserve and stopped the revision's build there, as in run 19's
trials; run 22 routes it with a reserve of its own.
