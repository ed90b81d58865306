=============================================================
Run 18: targeted ECO rounds on run 17's routed database
=============================================================

Run 18 takes run 17's database after its third ECO round (``5_5_eco``)
and adds ECO rounds that go at each remaining miss where its cause lies
(``flow/scripts/eco_targets.tcl``, ``flow/scripts/macro_edges.tcl``). It
is a trial of those rounds on one database, not a build from a clean
checkout: rounds ``5_3`` to ``5_5`` are run 17's, made by the flow of
``649c182``. The rounds ran at eight threads; ``signoff run --record -j 9``
and the own checks ran on the result with the tree of ``806ce2e``.

.. image:: 18_route.png
   :width: 300

What each miss of run 17 came from
==================================

Setup, -0.248 ns in butterfly 0's adder
  The path ends in an ``xnor2_1`` that drove 112 fF at 1.44 ns of slew
  across the die to the east clock gate's registers (1.18 ns of its delay),
  and its sister paths passed through a chain of 22 single-input buffers
  that the resizer had strung in series (2.3 ns). The targeted round puts
  an ``sg13g2_buf_8`` beside the weak driver and takes out runs of four or
  more such buffers on failing paths.

Hold, -0.027 ns at ``s_axis_tvalid``
  The SDC counts the stream ports' budgets from the register nearest the
  mean clock arrival. With both corners loaded the flow chose a register
  0.211 ns later at the fast corner than the one sign-off, one corner at a
  time, chooses (1.195 against 0.994 ns), so the ECO read 0.173 ns of hold
  where sign-off reads -0.027 ns. The round adds that offset to the port
  paths' hold margin and puts a delay cell before each register that a
  port path reaches within it (65 cells).

Clock-pin slew, 201 ps at the lockup latch
  The latch sits by the scan ports on the south-west, 935 um from its
  ``dac_clk`` leaf among the DAC FIFO's registers. Clock sinks over the
  slew get a buffer of their own.

Three M1.e markers at the tone map
  The router kept 0.21 um between its Metal1 wires and the SRAM's Metal1
  obstruction along the pin edge; the deck wants 0.22 um beside a wide
  line over more than 1 um. Three nets (``_07745_``, ``tie_split_net_424``,
  ``tie_split_net_752``) had such wires. A 0.1 um Metal1 obstruction round
  each SRAM (now also before the first detailed route) and a new route of
  those nets keep the wires out.

Extracted clock tree, 2.782 / 0.778 ns
  On the extracted tree, without derates, 35 sinks lay above 2.7 ns, all
  behind two pad buffers on the stream unit's branch, and 72 below 2.15 ns,
  the tone map's clock pin and the peak unit's east leaves. The round
  removes the pad buffer next to each late leaf (five, 0.10 ns each) and
  pads each early leaf (17 buffers).

The rounds
==========

Figures are the ECO's own, on its extracted parasitics at both corners
(the flow's mode), from the logs ``5_6_eco.log`` to ``5_9_eco.log``.

=====  ==========================================  ==========  ==========
round  what it did                                 setup (ns)  hold (ns)
=====  ==========================================  ==========  ==========
5_5    run 17's last round                         -0.248      +0.030
5_6    5 pad buffers out, 17 in; 2 clock sinks     -0.048      -0.010
       buffered; 1 weak driver buffered; 102
       chain buffers out; 65 port hold cells
5_7    repair with the resizer's design repair     -1.252      +0.031
       (not kept)
5_8    split and repair on that (not kept)         -1.853      -0.026
5_7    again: split, timing repair only            -0.047      -0.089
5_8    the same once more                          -0.048      -0.102
5_9    timing repair, hold margin 0.1 ns           -0.049      +0.055
=====  ==========================================  ==========  ==========

The first ``5_7`` ran the resizer's design repair, which buffered the
routed reset tree with an ``sg13g2_buf_1`` on 0.33 pF, sized by wire-load
models: the clock gates' enables and the stream ports fell 1.25 ns short.
The split of the next round put a buffer halfway and the design repair did
the same again (-1.85 ns). Both were thrown away; the later rounds repair
timing alone. In each of them the split also cut the clock leaf that fed
the bank SRAMs once more, and each cut moved their clock pins later, so the
hold repair at bank 0's data pins chased them (its own hold buffers are
timed by wire-load models in the round and came out 0.12 ns short). The
last round repaired hold with 0.1 ns of margin (662 cells).

Sign-off
========

``signoff run signoff/txfb.toml --record -j 9`` on the final database:


::

  SIGNOFF FAIL txfb (not signed off): 27 passed; failed: drc; open: slack,
  clocks

The kit's deck found no marker: ``drc`` failed only on the pending row of
run 17's three M1.e markers, which no longer matched a miss and is removed.
The run took 15 minutes at nine cores.

=====================================  ==============  ==================
figure                                 run 17          run 18
=====================================  ==============  ==================
setup, slow corner                     -0.248 ns (5)   -0.031 ns (4),
                                                       ``u_transform.analysed[62]_reg``
                                                       to bank 1's
                                                       ``A_DIN[60]``
hold, all corners                      -0.027 ns (1)   pass
clock-pin slew, typical                201.2 ps (2)    154.0 ps (1),
                                                       ``u_peak.w_q[52]_reg``
DRC, kit's deck                        3 M1.e          0 markers
routing, antennas, LVS                 clean           clean
electrical, port skew                  pass            pass
power, IR drop                         55.10 mW, pass  55.35 mW, pass
=====================================  ==============  ==================

The own checks:

=====================  ==========================================  ======
check                  result                                      status
=====================  ==========================================  ======
``make utilization``   51.7%                                       pass
``make clock-report``  insertion 2.905 ns, skew 0.756 ns           fail
``make idle-power``    11.1% idle over workload (limit 15%)        pass
``make scan-shift``    eight chains shift intact                   pass
``make fourstate``     no unknown control output after reset       pass
=====================  ==========================================  ======

Cell area (sign-off's figure) 679,126 um2, wire length 2.659e6 um.

The clock report reads 2.905 ns of insertion and 0.756 ns of skew: every
register sink now lies between 2.149 and 2.694 ns, and the window holds,
but bank 0's SRAM clock pin reads 2.905 ns and banks 2 and 3 read 2.630
ns. The buffer that the round gave bank 0's pin stood at the pin, 556 um
from its driver, so the long wire moved to the buffer's input; the next
two rounds each split the leaf again. The flow now puts that buffer
halfway to the driver and leaves clock leaves out of the later splits.

What changed in the flow after this run
=======================================

- ``eco_isolate_clock_sinks`` places the buffer halfway between driver and
  pin, and its slew bar is 0.18 ns at the slow corner (0.192 ns there was
  154 ps at the typical corner).
- The rounds after the targeted one split data nets only
  (``ECO_SPLIT_CLOCK=0``), keep 0.05 ns of setup margin (the two-corner
  session read bank 1's data pins better than sign-off), and leave out the
  resizer's design repair; the last one repairs hold with 0.1 ns of margin.
