==========================================================
Run 46: spare clusters at placement, tree and global route
==========================================================

Run 46 places the spare-cell clusters of release 1.4 in both revisions and
takes them through the tree stage and the global-route stage, on the flow
of ``3f0e4c5`` (the spares, their checks and the tree-stage alignment)
with release 1.3's synthesis and floorplan (the databases up to
``2_4_pdn.odb`` of run 40). Nothing else of the re-spin was in it: the
tree's buffers and the flow's open findings were as released. It was
built at 4 to 6 threads in a clean clone, stage by stage with ``make
place``, ``make cts`` and ``make grt``, and is compared with run 39 (release 1.2, whose databases run 40 rebuilt byte for byte).

Two earlier builds of the same stages (``43fe200`` and ``1521cda``) ran the
scripts for the first time and gave the review's databases. Their findings
and the fixes are in the design review ("Spare cells"). The one failure of
the flow itself came in the build of ``7228d5d``: the global-route stage of
``txfb`` stopped on its spare check,

::

   violation: spare_c0_rstcopy is PLACED, not FIRM
   violation: spare_c3_rstcopy is PLACED, not FIRM

since the resizer, which had to be free to buffer the reset and
scan-enable nets, tried sizes on the two copies that were loads of those
nets and put their status back as PLACED. Each copy now takes its input
through a feed buffer of its own and is dont_touch (``3f0e4c5``).

Clusters
========

=============================  ============  ==============
item                           ``txfb``      ``txfb_monitor``
=============================  ============  ==============
clusters                       77            85
spare cells                    1,617         1,785
spare area (um2)               23,331        25,756
feed buffers                   154           170
worst reach, any kind (um)     142.6         142.7
copies with fewer than 2 free  0             0
spare check, every stage       pass          pass
=============================  ============  ==============

The reach is ``make spare-report`` on the placed databases, the limit
150 um. The spare check passed after ``3_2_place``, ``4_cts``, ``5_0_grt``
and ``5_1_grt`` in both revisions.

Tree stage
==========

The tree stage moved the spare pairs that it had left more than 0.10 ns
from their domain's median, in four rounds:

::

   spare clocks: 12 moves, 4 own leaves
   spare clocks: 5 moves, 1 own leaves
   spare clocks: 4 moves, 1 own leaves
   spare clocks: 2 moves, 0 own leaves

``make clock-report`` on the tree-stage databases (placement estimate, no
derates) against run 39's:

=================================  ==========  ==========  ==========  ==========
item                               ``txfb``    run 39      monitor     run 39
=================================  ==========  ==========  ==========  ==========
tree buffers (clk)                 1,393       1,443       1,823       1,658
insertion (ns)                     2.235       2.239       2.290       2.287
skew (ns)                          0.408       0.397       0.465       0.452
worst SRAM to capture (ns)         0.214       0.173       0.207       0.179
spare flops from median, worst     0.099       n/a         0.096       n/a
=================================  ==========  ==========  ==========  ==========

The final drop's tree grew by 165 buffers, 115 of them pads
(``clkbuf_pad_*``, 53 in run 39 and 168 here). A spare pair hangs on a leaf
straight below its unit gate, which arrives ahead of the registers behind
the stream and monitor units' synthesis gates, and the tree pads every such
early leaf to within 0.45 ns of the latest sink in the drop.

Timing and area
===============

================================  ==========  ==========  ==========  ==========
item                              ``txfb``    run 39      monitor     run 39
================================  ==========  ==========  ==========  ==========
utilization, placed               46.1%       44.3%       54.4%       52.3%
utilization, tree stage           50.4%       48.7%       60.2%       57.6%
utilization, global route         51.0%       49.4%       60.8%       58.1%
setup, tree stage (ns)            +0.002      +0.002      -0.360      -0.026
setup, global route (ns)          -0.135      -0.065      -0.572      -0.427
TNS, global route (ns)            -0.400      -0.323      -3.219      -2.252
hold, global route (ns)           +0.035      +0.051      +0.039      +0.046
overflow, global route            0           0           0           0
================================  ==========  ==========  ==========  ==========

The spares cost 1.6 points of utilization in ``txfb`` and 2.7 in
``txfb_monitor`` at global route, so release 1.3's final figures (50.1% and
58.8%) would come out near 51.7% and 61.5% without the area won back.
Setup at global route is 0.07 ns and 0.15 ns worse than run 39's, which
the ECO rounds of run 39 had more than taken back (+0.205 and +0.114 ns
at sign-off). The final drop's 488 hold buffers at the tree stage, against
406 in run 39, follow its larger tree.

What failed or went unchecked
=============================

- The area was not won back in this run, so its utilization is above
  release 1.3's in both revisions.
- The run ended at global route. Routing, the ECO rounds, the sign-off and
  the late change's ECO on the new drop were not run on these databases.
- The channels' congestion maps were not drawn; the global route reports no
  overflow in either revision.
