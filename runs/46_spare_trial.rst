===============================================
Run 46: spare clusters through the whole flow
===============================================

Run 46 places the spare-cell clusters of release 1.4 in both revisions and
takes them through the whole flow, on ``3f0e4c5`` (the spares, their
checks and the tree-stage alignment) with release 1.3's synthesis and
floorplan (the databases up to ``2_4_pdn.odb`` of run 40). Nothing else of
the re-spin was in it: the tree's buffers and the flow's open findings
were as released. It was built at 3 to 6 threads in a clean clone, stage
by stage with ``make place``, ``make cts``, ``make grt`` and ``make
layout``, and is compared with run 39 (release 1.2, whose databases run 40 rebuilt byte for byte).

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

Routing, ECO rounds and sign-off
================================

The same databases were then taken on by ``make layout`` (three threads,
four for routing) and ``make signoff-revision``, still on release 1.3's
tree and flow apart from the spares. The spare check passed after the
route, all eight ECO rounds and the final stage in both revisions, so no
repair, round or legalization moved, sized, removed or used a spare.
``txfb`` was signed off as a whole:

::

   SIGNOFF PASS txfb: 30 passed; not applicable: frozen, rebuilt, levels, record

===================================  ================  ================
item (``txfb``)                      run 46            run 39
===================================  ================  ================
``signoff``                          PASS, 30          PASS, 30
setup / hold (ns)                    +0.145 / +0.057   +0.205 / +0.056
power, workload (mW)                 49.87             49.23
static IR drop                       0.145%            0.159%
clock-pin slew, typical (ps)         114.6             122.2
port register skew (ns)              0.202             0.258
clock insertion / skew (ns)          2.148 / 0.448     2.277 / 0.535
worst SRAM to capture (ns)           0.273 (miss)      0.172
spare flops from median (ns)         0.126             n/a
spare reach (um)                     142.6             n/a
idle over workload                   10.7%             9.8%
utilization                          51.8%             50.1%
===================================  ================  ================

The equivalence, LVS, DRC, antenna and gate-level checks pass with the 154
unchained spare flops and the open spare outputs, without an entry in the
configuration. Of the project's own checks, scan shift, four-state, idle
power, utilization (inside 50% to 52%) and the spare report pass. The
clock report fails on one SRAM: ``u_transform.u_bank2`` reads 0.273 ns
from a capture register against 0.25 ns, where run 39 read 0.172 ns, so
the tree that the spares changed left the ECO's SRAM round short there.
The hand-off views, the spare map among them, were written from the final
database. The picture shows the routed ``txfb`` with its clusters in red.

.. image:: 46_spares_txfb.png
   :width: 600

``txfb_monitor`` was signed off as a whole too, and of its own checks
only utilization fails, as in release 1.3:

::

   SIGNOFF PASS txfb_monitor: 30 passed; not applicable: frozen, rebuilt, levels, record

===================================  ================  ================
item (``txfb_monitor``)              run 46            run 39
===================================  ================  ================
``signoff``                          PASS, 30          PASS, 30
setup / hold (ns)                    +0.116 / +0.100   +0.114 / +0.100
power, workload (mW)                 61.77             57.10
static IR drop                       0.187%            0.148%
clock-pin slew, typical (ps)         79.2              73.0
port register skew (ns)              0.211             0.213
clock insertion / skew (ns)          2.277 / 0.559     2.190 / 0.492
worst SRAM to capture (ns)           0.214             0.198
spare flops from median (ns)         0.107             n/a
spare reach (um)                     142.7             n/a
idle over workload                   13.5%             12.9%
utilization                          61.8% (miss)      58.8% (miss)
===================================  ================  ================

The late change's ECO (``eco/repeat_flags.tcl``) then ran on this final
drop. It first stopped on the response unit's byte select, which the
repairs had sized to ``sg13g2_a21o_2`` where the script looked for
``sg13g2_a21o_1``, and takes any a21o since ``0ea2654``. It then added 56
cells and routed 131 nets again, as in release 1.3, and its spare check
failed only on the grid, which it read as the base's since the ECO runs
with the base's settings:

::

   violation: 85 clusters against 77 points of the grid

The check now takes the monitor's place from the database's own region,
and read on the same database it passes with none of the 1,785 spares
used. The level's final stage and ``make signoff-eco1`` followed. Its
``frozen`` check (ports, pins, pin order, outline, placement, the spares
included), ``slack`` and ``lvs`` passed, and ``antenna`` failed on one
net that the ECO's route had taken long and its two antenna rounds had
left:

::

   FAIL  antenna      0 of 1 items passed, 68 s
        fail nets: 1 nets break an antenna rule: b_data[54] on Metal3 at
        u_polyphase.b_data[57]_reg/SCD (ratio 240.68, at most 200.00)

The ECO now repairs antennas in up to four rounds and stops if one is
left (``5a8d388``). Built again on it (at eight threads, not the release's
seven), the ECO cleared its last antenna net in its third round, and the
level was signed off:

::

   SIGNOFF PASS txfb_monitor_eco1: 31 passed; not applicable: rebuilt, levels, record

with setup +0.116 ns, hold +0.096 ns, 56 cells added, none removed,
resized or moved, and 328 nets rerouted against the goal of 550. Its own
checks were not read for this record.

The final drop's 4.7 mW more come with its larger tree (the pads on the
spares' early leaves) and the 170 spare flops' clock pins, all on unit
gates that the workload opens. Without the tree's sizing its utilization
rose by 3.0 points.

What failed or went unchecked
=============================

- ``txfb_monitor_eco1`` failed ``signoff`` on one antenna net, and passed
  once rebuilt with four antenna rounds; its own checks were not read.
- The area was not won back in this run, so its utilization is above
  release 1.3's in both revisions (51.8% and 61.8% against 50.1% and
  58.8%).
- The clock report of ``txfb`` fails on bank 2 (0.273 ns against
  0.25 ns).
- The channels' congestion maps were not drawn; the global route reports no
  overflow in either revision.
