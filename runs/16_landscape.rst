================================================================
Run 16: first landscape pass, from synthesis to sign-off
================================================================

The base revision was built again from synthesis in the landscape outline
of the floorplan document (1,742.40 x 1,088.64 um), with the flow's
parasitic estimate taken from the sign-off extraction rules
(``flow/txfb/parasitics.tcl``), the unit clock gates split per half, the
clock tree's padding trimmed and its early leaves padded. Several trials
at the global route came first; they decided the floorplan and the
clock's trunk and are listed below. The pass then routed with zero markers
in five iterations and went through the ECO, fill, extraction, GDS and
``signoff run``.

Trials at the global route
==========================

======  ===========================================  ==================================
trial   change                                       global route
======  ===========================================  ==================================
16-0    first landscape placement, platform RC       0 overflow after 16 iterations
16a     parasitics, gate copies, Metal1 to Metal4    70 overflow after 50 iterations
        obstructed in the gaps between pairs         (NDR cleared), 0 after 16 with the
                                                     obstructions removed from the same
                                                     database
16b     tail strips lined up with the others on the  961 overflow, at the 81 um pocket
        west                                         east of pair D
16c     tails centred, trunk rule on 129 clock nets  0 after 34 iterations; the repair
                                                     stopped with GRT-0232
16d     density 55%, trunk rule on the 11 nets from  0 after 21 iterations
        the port to the unit gates, incremental
        routes allowed congestion during repair
======  ===========================================  ==================================

The obstructions had been meant to keep wires out of the 3.7 um gaps
between back-to-back strips; at the global route they took capacity from
the GCells along the strips' back edges, and the router could not remove
the overflow at the strips' ends. With the tail strips lined up on the
west, the pocket that they leave east of pair D under ``u_coef1`` is a dead
end for north-south traffic::

  Metal4     290135   37600   12.96%   1 /  5 / 383
  Total     1250117  372500   29.80%  15 / 10 / 961

The global router's own handling of overflow switches off one net's
non-default rule at a time and starts 50 iterations again
(``GRT-0273``); with a rule on every long clock net that did not end.

Clock tree
==========

The first tree (trial 16-0) read 2.859 ns of insertion and 0.810 ns of skew
on the placement estimate. The polyphase gate stood at its sinks' centre,
in channel C, and its subtree took seven levels across the whole width.
With a second gate for the east half of each unit whose sinks span more
than 900 um, and the delay buffers on the latest branches trimmed in
rounds, the same placement read 2.393 and 0.442 ns. Run 16's own tree
read 2.468 and 0.561 ns (``make clock-report`` on ``4_cts.odb``).

Global route and repair
=======================

With the calibrated estimate, the global routes read -6.635 ns before
repair, where the platform's estimate had read -3.331 ns on trial 16-0:
weak gates on long nets, mostly into SRAM data pins, whose slew the
platform's low wire capacitance had hidden. The repair inserted 198
buffers for slew and capacitance and 281 for setup and ended at -0.613 ns
setup (5 endpoints) and +0.043 ns hold at the fast corner, with 657,373
um2 of cells (50.1%).

=========  ====  =====  =====
cut        nets  usage
=========  ====  =====  =====
A to B     1,213 31.0%
B to C     788   20.2%
C to D     816   20.9%
=========  ====  =====  =====

Detailed routing
================

At 12 threads, without an iteration cap::

  iteration   0       1      2      3    4
  violations  27,801  8,499  7,094  284  0
  minutes     5.7     5.3    6.0    2.6  0.2

The antenna round then found 59 nets, inserted 162 diodes and routed to
zero markers again in seven iterations (4 min), leaving 7 nets over the
ratio for the ECO. The first detailed route of the portrait outline had
taken 4 h 2 min at 14 threads and ended on 8 markers (run 15).

Estimate against extraction
===========================

``make rc-compare`` compared the global routes after repair with the
routed database, extracted by the flow's rules at the slow corner's
maximum RC, on the 669 nets of the 100 worst paths (estimate over
extraction)::

  quantity              median     p10     p90     min     max
  length                 1.395   1.035   2.700   0.828   7.945
  total capacitance      1.137   0.907   1.453   0.726   2.304
  driver slew            1.088   0.922   1.265   0.752   1.783
  worst sink slew        1.087   0.912   1.266   0.740   1.783

The global routes are longer than the detailed ones (the guides run
GCell to GCell), so the estimate now errs on the safe side: the worst
path read -0.612 ns on the global routes and -0.234 ns extracted, where
run 15 read -0.396 and -3.652 ns.

ECO and sign-off
================

The first ECO round (every SRAM net routed again) took the extracted setup
from -0.234 to -0.102 ns and hold to +0.030 ns on its own timing before
its routing, inserted 107 buffers for slew and capacitance and 112 hold
buffers, and routed 1,648 nets again to zero markers, with two antenna
rounds. Its re-extraction then read hold -0.522 ns: the SRAM nets came out
of that routing shorter than before, and their hold delay was gone. The
second round, which leaves the SRAM nets alone, changed 32 cells and
routed 77 nets again, and ended at -0.140 ns setup and +0.023 ns hold.

``signoff run signoff/txfb.toml -j 6`` judged the database after the first
round (run 16a below); the run was stopped in its DRC step, because the
final database was overwritten under it, so DRC is not judged. ``signoff
run --only lock,timing`` judged the database after the second round (run
16b).

====================================  ===================  ===================
check                                 run 16a (one round)  run 16b (two rounds)
====================================  ===================  ===================
setup, slow corner                    -0.322 ns (7)        -0.140 ns (4)
hold, slow / typical / fast corner    -0.542 / -0.178 /    +0.023 ns, all pass
                                      -0.198 ns
slew / capacitance pins over, slow    7 / 9                7 / 6
ports without a buffer                48                   48
clock-pin slew, typical               221 ps at 8 pins     221 ps at 8 pins
sdc                                   the DAC port in      pass
                                      scan_shift
routing, antenna, LVS                 pass                 not run
power, IR drop, macros, gatesim       pass                 not run
DRC                                   not judged           not run
====================================  ===================  ===================

Every check that ``signoff run`` completed in run 16a passed but slack,
electrical, clocks and sdc; the rows of ``signoff/pending`` for routing,
antennas, LVS shorts and port skew no longer matched a miss.

What remained had three causes:

- The ports meet logic directly. ``signoff``'s electrical check wants a
  buffer or pad on every digital port, so the placement step now runs
  ``buffer_ports``.
- The eight clock pins over 150 ps hang on two leaf buffers of the peak
  unit's east gate that the legalizer put in channel C, while their
  registers stand in channel D; the leaf nets run round the strips (0.24 pF).
- The resizer in the ECO times the nets that it changes by wire-load
  models, so it did not see the extracted load of a few long nets: a
  ``sg13g2_mux4_1`` whose 630 um net the router had taken round a channel
  mouth drove 0.37 pF. The last ECO round now splits every driver that is
  over its limit on the extracted parasitics, and every clock leaf whose
  register pins are over 0.2 ns at the slow corner
  (``flow/scripts/eco_split.tcl``).

A first attempt at the clock leaves, moving every leaf buffer to its sinks'
centre before legalizing, raised the estimated insertion from 2.645 to
2.749 ns and skew from 0.514 to 0.616 ns on run 17's placement, and was
dropped. Hanging the unit gates on buffers of their own from the clock
port also brought nothing: the ungated registers' tree then came out as
late as the gated ones, and the padding of early leaves took 1,549
buffers.
