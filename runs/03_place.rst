=====================================
Run 03: placed timing met, 3 lanes
=====================================

The RTL with every unit boundary registered, the split clip, fold, lane,
counter and butterfly stages, and ``MAC_LANES`` at 3, from the RTL of commit ``cc0288f``, placed by
the flow of commit ``7d3382c`` (shared tie cells, chains stitched after
global placement, setup repair after legalization). The database was
written before that commit's SDC line for the chain's entry into the
``dac_clk`` flops, and timing was reported with it.

.. image:: 03_place.png
   :width: 300

=============================================  ============  ============
figure                                         run 01        run 03
=============================================  ============  ============
synthesized cells (9 macros included)          27,998        26,265
placed instances (9 macros included)           39,573        30,526
standard-cell area                             593,773 um2   571,953 um2
utilization, cells over core less macros       49.9%         48.1%
spine region utilization                       not held      58.1%
setup WNS, slow corner, ideal clocks           -2.721 ns     +0.028 ns
setup TNS                                      -132.8 ns     0
hold WNS, ideal clocks, before repair          -0.459 ns     -0.438 ns
scan chains                                    not stitched  8 of 603 to 607 flops
``symbol_cycles`` (bench)                      905           1,065
=============================================  ============  ============

Synthesized cells by unit: ``u_transform`` 14,706, ``u_polyphase`` 6,298,
``u_stream`` 2,665, ``u_peak`` 1,961, ``u_dac_fifo`` 631.

The repair found 141 failing endpoints after the first legalization, most
of them on the synchronous reset and enable nets that fan out across the
die from the reset synchronizer, and closed them with buffers and sizing:

::

  [INFO RSZ-0094] Found 141 endpoints with setup violations.
  [INFO RSZ-0099] Repairing 141 out of 141 (100.00%) violating endpoints...
  worst slack max 0.028
  tns max 0.000

One path was timed wrongly before the fix of this commit: ``scan_in[0]``
enters the chain at a ``dac_clk`` flop, a crossing from ``clk`` that only
scan shift uses. It is now bounded like the other crossings.

The placed count of 30,517 standard cells equals the plan's 30,500, but
it is taken before the clock tree and hold repair, which the plan counts
in. The transform engine alone is 14,706 cells against the plan's 9,000,
and three lanes are the fewest allowed, so the final count will stand
above the plan by about the tree and hold cells.

Not run: clock tree, hold repair, routing. Hold is shown with ideal clocks
and before any repair. ``signoff --early`` on this database is in the CI.
