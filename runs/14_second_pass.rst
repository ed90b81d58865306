===================================================================
Run 14: second pass, run 11's placement with the new clock tree
===================================================================

Run 11's placement (commit ``6649888``'s floorplan and placement scripts,
taken over unchanged) got the clock tree of commit ``5d37612`` (unit clock
gates at their sinks' centre, long gate outputs buffered, nets over the
fanout limit split), the global route, the repair on the global routes of
``5d37612`` and detailed routing at 14 threads, with no iteration limit.
Detailed routing was stopped by the end of the session in its 46th
iteration, after two hours on the same two Metal5 shorts, and wrote no
database. The ECO, fill, extraction, GDS and the sign-off run were not
reached. Run 15 routes the same database again with the router stopped
after 17 iterations.

.. image:: 14_place.png
   :width: 300

Figures
=======

==========================================  ================================
figure                                      value
==========================================  ================================
clock tree, placement estimate, no derate   insertion 2.589 ns, skew 0.473
                                            ns, every SRAM within 0.25 ns
                                            of its capture registers;
                                            ``make clock-report`` passes on
                                            ``4_cts.odb``
hold buffers at the tree                    529 (559 endpoints)
global route                                0 overflow after 16 extra
                                            iterations, 2 min 9 s at 8
                                            threads
setup / hold / setup TNS, global routes     -3.975 / -0.453 / -289.4 ns
repair on the global routes                 157 buffers for slew and
                                            capacitance, setup to +0.001 ns
                                            (63 buffers, 143 cells resized),
                                            hold from -0.453 to -0.182 ns
                                            (16 buffers, RSZ-0064 on the
                                            rest), 269 antenna diodes
after the repair's incremental routes       setup -0.396 ns (TNS -4.666 ns),
                                            hold -0.182 ns; the last
                                            incremental route ended with
                                            GRT-0115 (congestion left)
==========================================  ================================

Detailed routing, violations after each iteration, and its time at 14
threads::

  iteration   0       1       2       3      4    5    6    7     8     9     10    11
  violations  38,013  17,581  16,769  2,700  766  658  520  485   362   224   151   123
  minutes     23.0    15.3    15.7    17.9   7.8  7.3  5.0  13.0  10.9  24.2  11.8  36.2

  iteration   12  13  16  18  23  24  25  30 to 46
  violations  78  58  8   7   5   9   3   2 (two Metal5 shorts)
  minutes     26  7   10  0.2

From iteration 17 on most iterations took seconds, but each stubborn-tile
iteration (every third to fifth) took 7 to 17 minutes on the same shorts.

The first three iterations ran as in run 11; the fourth, with the router's
higher marker costs, took the count from 16,769 to 2,700. The markers left
after iteration 11 are shorts on Metal1 to Metal5 (27, 15, 14, 17 and 21)
and spacing (4, 16, 1, 7 and 1). From iteration 9 on the router's CPU time
equals its elapsed time: the few regions with markers left are worked one
at a time, so the 14 threads no longer shorten it.

The hot spots of run 11 stand unchanged here (the spine bins at up to 101),
so the long first iterations are expected; the placements that removed the
packing did not route globally (runs 12 and 13).

The two shorts that stayed lie over bank 2's SRAM (``u_transform.u_bank2``,
x 224.64 to 1,009.12 um, y 1,277.64 to 1,342.0 um), one at its top edge and
one at its pin edge::

  violation type: Short
    srcs: net:VSS net:clknet_1_1_0_transform_clk_regs
    bbox = (778.8400, 1339.6400) - (779.0400, 1341.6400) on Layer Metal5
  violation type: Short
    srcs: net:u_transform.u_bank2.dout\[31\] net:net225
    bbox = (229.3600, 1277.9600) - (229.5600, 1278.1600) on Layer Metal5
