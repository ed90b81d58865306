=====================================================
Run 17: landscape pass to GDS with the ECO, sign-off
=====================================================

Run 17 is the second landscape pass, from synthesis, with the changes
that run 16 asked for: a buffer on every port (``buffer_ports`` in the
placement step), a buffer for the clock port on the nearest row that no
strip shadows, repair margins of 25% on slew and 20% on capacitance, the
DAC port held against the mean clock arrival in ``scan_shift``, and
corner SPEFs at sign-off's 1.12 and 0.88 on capacitance. The global route
removed its overflow in 13 iterations. Detailed routing reached zero
markers in its ninth iteration and again after its antenna round, and the
ECO ran three rounds (every SRAM net again; the split of nets over their
limits, 2 nets and 4 clock leaves; a clean-up). The flow is that of
commit ``649c182``; ``signoff run signoff/txfb.toml --record -j 10`` and
the own checks ran on the tree of ``e7128d7``, whose base RTL and
synthesized netlist are those of the build.

.. image:: 17_route.png
   :width: 300

Verdict
=======

::

  SIGNOFF FAIL txfb (not signed off): 22 passed; failed: routing, antenna,
  lvs, clocks, electrical, goals; open: drc, slack

Routing, antennas, LVS, electrical and the die-area goal failed only on
rows of ``signoff/pending`` that no longer matched a miss; those rows are
removed. What misses:

- setup -0.248 ns at the slow corner, 5 endpoints, all in the first
  butterfly's adder (``u_transform.bf0_a[1]_reg`` to
  ``u_transform.u_butterfly0.diff_sum[15]_reg``),
- hold -0.027 ns at the fast corner, one endpoint, ``s_axis_tvalid`` to
  ``u_stream.skid_write_reg``,
- clock-pin slew 201.2 ps at the typical corner at 2 pins
  (``scan_lockup_1/GATE_N`` the worst),
- 3 M1.e markers of the kit's deck, along the tone map's pin edge at
  y = 130.44 um.

Figures
=======

=====================================  ==============  ====================
figure                                 run 15          run 17
=====================================  ==============  ====================
outline                                1,149.6 x       1,742.40 x 1,088.64
                                       1,837.08 um     um (locked area)
router markers, last iteration         8 (capped)      0
DRC markers, kit's deck                3               3 (M1.e)
LVS                                    5 shorts        clean
antenna nets                           104             0
setup, slow corner                     -3.652 ns (445) -0.248 ns (5)
hold, fast corner                      -0.060 ns (17)  -0.027 ns (1)
slew / capacitance pins over           411 / 90        0 / 0
ports without a buffer                 not checked     0
clock-pin slew, typical                188.8 ps (6)    201.2 ps (2)
port register skew                     0.507 ns        pass
power, func workload                   55.52 mW        55.10 mW
cell area (sign-off's figure)          661,169 um2     672,530 um2
wire length                            3.189e6 um      2.651e6 um
detailed routing, 12 to 14 threads     4 h 2 min       about 25 min
=====================================  ==============  ====================

The own checks on the final netlist and layout:

=====================  ==========================================  ======
check                  result                                      status
=====================  ==========================================  ======
``make utilization``   51.2% (cells over core less macros)          pass
``make clock-report``  insertion 2.782 ns, skew 0.778 ns,           fail
                       extracted, slow corner
``make idle-power``    11.2% idle over workload (limit 15%)         pass
``make scan-shift``    eight chains shift intact                    pass
``make fourstate``     no unknown control output after reset        pass
=====================  ==========================================  ======

Clock tree
==========

On the placement estimate the tree read 2.645 ns and 0.514 ns. Extracted,
the latest sinks are the stream unit's registers (2.782 ns), whose branch
the tree builder had padded with delay buffers and the flow with leaf
pads, and the earliest clock pin is the tone map's (2.004 ns). A fourth
ECO round that trims delay and pad buffers on the extracted tree
(``trim_extracted_clock``) found only 3 of them on the late branches, and
its timing repair then stopped with RSZ-0074 on a net whose global route
no longer reached its pins. The round was not kept. What is left is the
tree's structure: its root H-tree is built over the whole die, and the
unit gates sit at its leaves.

Estimate against extraction
===========================

The first ECO round read setup -0.637 ns extracted on this pass, where the
repaired global routes had read -1.280 ns after the antenna routes. Run
16's comparison of the same estimate on the nets of the worst paths
(``make rc-compare``) had a median capacitance ratio of 1.137.
