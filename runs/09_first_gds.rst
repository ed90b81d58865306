=====================================================
Run 09: first pass to GDS and the full sign-off run
=====================================================

The database of run 08 (the 1,149.6 by 1,837.08 um outline) was taken
through detailed routing, fill and streaming, and ``signoff run
signoff/txfb.toml --record`` was run on it whole. Two shortcuts were taken
to reach a verdict within the session, and both show in the figures:

* The timing repair on the global routes (``global_route_repair.tcl``) was
  not applied. The database went from the global routes of run 08 straight
  to detailed routing. On a copy of the same database the repair brought
  setup from -4.874 to -0.335 ns and hold from -0.608 to -0.269 ns on the
  routed estimate, where it stopped with GRT-0116 on its last incremental
  route (since allowed, and not rerun).
* Detailed routing was stopped after two iterations (``DRT_END_ITER=1``,
  12 threads, 28 minutes), with 11,564 violations left and no antenna
  round. A first run at 8 threads had taken 18, 12 and 19 minutes for its
  first three iterations (27,324, 11,564 and 10,814 violations) and was
  stopped. Of the violations after the third iteration, 9,327 are shorts
  and spacing on Metal2.

::

  Viol/Layer      Metal1 Metal2 Metal3 Metal4 Metal5
  Metal Spacing       36   3627    102     92     12
  Short               40   5700    571    426    206

Sign-off verdict
================

The verdict was ``SIGNOFF FAIL``, with 17 checks passed. Each failing
check has since got its row in ``signoff/pending``. The run took 36 minutes
at ``-j 10``, half of it in the DRC deck.

==============  =======================================================
check           result
==============  =======================================================
lock, design    pass
bench           pass, 15 of 15
coverage        pass
mutants         pass
size            pass, 26,242 logic cells
placement       pass
grid, macros    pass
structure       pass, one listed latch kind (the lockup latch)
equiv, rtl      pass, with ``scan_enable`` held at 0
parasitics      pass
corners         pass
constrained     pass
exceptions      pass
crossings       fail: the DAC reset synchronizer's first stage feeds the
                lockup latch of chain 0
gatesim         error: the netlists have bit-level ports
power, ir       error: the same
antenna         fail: 24 nets, ratio up to 234 against 200
electrical      fail: 789 slew and 163 capacitance pins over at the slow
                corner, four clock buffers with a fanout of 32
slack           fail: setup -7.916 ns at the slow corner (903 endpoints),
                hold -0.295 ns at the fast corner (199 endpoints)
clocks          fail: clock-pin slew 299 ps at five tail registers
                (typical corner), port arrivals pass
sdc             open: the port entries that the locked limits lack
drc             fail: 2,882 markers, 2,666 of them M2.b, in 30 minutes
                with the extra rules
goals           fail: ``die_area_um2`` 2,111,907 against 1,899,600 um2
faults          pass
levels, record  not applicable; the figures went to ``runs/signoff.csv``
==============  =======================================================

Causes
======

The bit-level ports come from ``splitnets -ports`` at the end of
synthesis: the netlists name ``s_axis_tdata[0]`` and the others as single
escaped ports, so the command cannot bind the bench to them. The bench
itself passes on the final netlist through the wrapper of ``make
idle-power``, which joins the bits again, but that is no gate-level run of
the command's own. The synthesis script must keep bus ports, and the
scripts that find ports by their escaped names must follow.

The slack and electrical misses are those of run 08's routed estimate that
the repair step removes: single-strength gates driving nets that detour
round a strip. The worst setup path is the one quoted in run 08. The four
clock buffers with 32 loads are the roots of gated subtrees
(``clkbuf_0__07720_`` and ``clkbuf_0__01557_`` among them): the second
clustering level of the tree settings leaves up to 32 clusters under one
root buffer, past the kit's fanout limit of 8.

The crossings miss is the stitching order: the last ``dac_clk`` flop of
chain 0 was a synchronizer's first stage. ``scan_stitch.tcl`` now hands
over from another flop.

Own checks on the final netlist and layout
==========================================

========================================  ===================  ==========
check                                     figure               result
========================================  ===================  ==========
scan shift, eight chains                  607 (603 in the      pass
                                          last) flops
clock insertion, extracted, no derate     3.245 ns (2.7)       fail
clock skew                                1.012 ns (0.6)       fail
tone map against its capture registers    0.579 ns (0.25)      fail
idle over workload, standard cells        4.902 / 48.422 mW,   pass
                                          10.1% (15%)
utilization                               44.0% (51%)          open
========================================  ===================  ==========

The extracted tree is 0.6 ns later than the placement estimate of run 08
(2.635 ns, skew 0.382 ns). The tree's long trunks were routed after the
global router had taken the double-spacing rule off 18 clock nets, and the
latest sinks sit behind them.

Size against the plan (R7)
==========================

=====================================  ===========  ==========
figure                                 plan         run 09
=====================================  ===========  ==========
synthesized cells                      26,200       26,265
transform engine                       9,000        14,706
polyphase array                        7,600 (4     6,298 (3
                                       lanes)       lanes)
stream unit                            2,500        2,665
peak-reduction unit                    3,500        1,961
DAC FIFO                               600          631
placed cells before the tree           30,500       30,581
final cells, no fill                   30,500       32,768
standard-cell area                     about        643,936 um2
                                       600,000 um2
utilization                            51%          44.0%
=====================================  ===========  ==========
