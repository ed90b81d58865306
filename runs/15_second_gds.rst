===================================================================
Run 15: second pass to GDS, routed without the ECO, full sign-off
===================================================================

Run 14's database after the repair on the global routes (``5_1_grt.odb``)
was routed again at 14 threads with the router stopped after 17
iterations (commit ``970159e``), the antenna rounds left to the ECO stage.
The router repeated run 14's counts exactly, down to 8 markers in
iterations 16 and 17, and took 4 h 2 min (15 h 31 min of CPU time). The
routed database then went to fill, extraction and GDS without the ECO
(``make gds FINAL_FROM=5_2_route``), and ``signoff run signoff/txfb.toml
--record -j 8`` ran on it whole.

.. image:: 15_route.png
   :width: 300

Verdict
=======

::

  SIGNOFF FAIL txfb (not signed off): 18 passed; failed: crossings, power,
  ir, clocks; open: routing, antenna, drc, lvs, slack, electrical, sdc, goals

Crossings, power and IR drop failed only because their rows in
``signoff/pending`` no longer matched a miss: the reset crossing passes
now that chain 0's lockup latch takes ``u_dac_reset_sync.stage2_reg``, and
the power and IR runs work on the bus-port netlist. Those rows were
removed. The clocks check fails on one port register's skew (0.507 ns
against 0.5 ns), which got a row of its own.

Figures
=======

===================================  ==================  ==================
figure                               run 09              run 15
===================================  ==================  ==================
router markers (sign-off's checker)  10,499              7
shorts in the trace                  3,394               4
DRC markers (kit's deck)             2,882               3 (2 M1.b, 1 M1.e)
LVS shorts                           1,266               5
antenna nets                         24                  104 (ratio to 323)
setup, slow corner, func             -7.916 ns (903)     -3.652 ns (445)
hold, fast corner, func              -0.295 ns (199)     -0.060 ns (17)
slew / capacitance pins, slow        789 / 163           411 / 90
clock insertion / skew, extracted    3.245 / 1.012 ns    2.893 / 0.713 ns
port register skew                   not reached         0.507 ns (1 of 141)
power, func workload                 not run             55.52 mW
IR drop                              not run             0.24% (2.87 mV)
idle over workload, cells            10.1%               9.8%
wire length (um)                     3.437e6             3.189e6     
cell area (sign-off's figure)        645,569 um2         661,169 um2
utilization (``make utilization``)   44.0%               45.1%
===================================  ==================  ==================

The own checks ran on the final netlist and layout: ``make scan-shift``
passed (eight chains, 607 flops and 603 in the last), ``make fourstate``
passed, ``make idle-power`` passed (4.774 over 48.769 mW of standard cells
at the slow corner), ``make clock-report`` failed on the insertion and
skew above, and ``make utilization`` reported OPEN at 45.1%.

Routing
=======

The 8 markers that the router left are in three places, and sign-off's
checker finds the same ones:

- bank 2's pin corner (221 to 227 um, 1,275 to 1,278 um), two shorts on
  Metal1 and one on Metal5,
- ``clknet_1_1_0_transform_clk_regs`` against a VSS pin of bank 2 on
  Metal4 and Via4 at (851.04, 1,339) um, at the SRAM's north edge,
- ``_00106_`` against the inside of ``u_dac_fifo._311_`` on Metal1 at
  (356.1, 280.6) um, which also gives the two M1.b markers of the deck.

Timing
======

Extraction put setup 2.2 ns below the global-route estimate (-0.396 ns in
run 14). The worst paths run into bank 3's data inputs from
``u_transform.word_select``, through long nets whose slew the extracted
wires put over the limit (an a221oi_1 drove 165 fF at 3.2 ns of slew on
the global routes already)::

  fail setup/func/slow_1p08V_125C: -3.652 ns (at least 0),
    u_transform.word_select[3]_reg/Q to u_transform.u_bank3.u_sram/A_DIN[18];
    445 of 10341 endpoints miss, by 333.3 ns in all

ECO
===

The ECO stage (``make eco``) reads the same extraction. Its first run
inserted 51 buffers and resized 9 cells for slew and capacitance, took setup from
-2.576 to -0.175 ns (two endpoints left) with 133 cells resized, and hold
from -0.092 to +0.033 ns with 20 buffers, on its own timing of the
extracted database. Its detailed routing then stopped with DRT-1010 on 38
nets that it had not touched, all ending on SRAM pins::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(414.365, 1636.74)
    end=(414.24, 1638), layer Metal2 on net tie_split_net_774

Extraction moved to a session of its own (``flow/scripts/extract.tcl``),
and the ECO now also routes every net on an SRAM pin again (1,178 nets, of
1,603 in all). That run passed the point of the error. Its detailed routing
went from 7,025 markers to 6 and ended its 17 iterations on 17, after a
last iteration that added markers. The counts that the router logged, in
order::

  7,025  1,994  1,811  213  50  26  26  7  7  6  6  6  6  6  17

Its first antenna round found 106 nets (113 pins), inserted 191 diodes and
routed again (10,094 markers after the first iteration, 1,694 after the
third). It was still routing when this record was written, so it had
written no database, and nothing of it has been judged by ``signoff run``.
Whether extraction in the same session or the read-back of those wires
caused the DRT-1010 error was not isolated.

Two things bear on the next ECO run. The router's last iteration can end
with more markers than the best one before it (17 against 6 here). Each
antenna round starts the router's first passes again, with thousands of
markers, because the diodes land among routed wires.
