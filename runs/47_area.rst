================================================
Run 47: area won back at the tree stage
================================================

The next release adds spare-cell clusters of about 18,000 um2 to each
revision, and neither revision may then read more utilization than release
1.3 (``txfb`` 50.1%, ``txfb_monitor`` 58.8%, ``make utilization``). Run 47
takes that area out of the clock tree, whose buffers the tree builder had
made sg13g2_buf_16 whatever they drove. It replays the tree stage and the
global route on release 1.3's placed databases (``3_2_place.odb`` of both
revisions) with the stage scripts run directly at two threads each::

  DESIGN_DIR=flow/txfb BUILD=<build>/<revision> THREADS=2 [DEFINES=TXFB_NOTCH_MONITOR] \
    openroad -exit -no_init -threads 2 flow/scripts/cts.tcl

and the same for ``global_route.tcl`` and ``global_route_repair.tcl``
(with ``GRT_ALLOW_CONGESTION=1`` for ``txfb_monitor``). At that count the
unchanged flow wrote ``4_cts.odb`` and ``5_1_grt.odb`` of both revisions
byte for byte as release 1.3, so its figures below are release 1.3's.
Class tables come from ``flow/scripts/cell_classes.tcl``, utilization from
``flow/scripts/utilization.tcl`` and the clock figures from
``flow/scripts/clock_report.tcl``, each with ``CHECK_ODB`` set and two
threads.

The tree in release 1.3
=======================

Release 1.3's final databases by class (count, um2):

==========================  ==================  ==================
class                       ``txfb``            ``txfb_monitor``
==========================  ==================  ==================
flops sg13g2_sdfrbpq_1      4,751, 301,708      5,776, 366,799
flops sg13g2_sdfrbpq_2      101, 6,597          77, 5,030
logic                       21,283, 230,770     24,792, 265,086
logic, resized              118, 1,593          250, 3,493
design repair buffers       4,058, 37,859       4,698, 42,718
clock tree upper levels     802, 34,136         945, 41,494
hold delay cells            1,011, 16,428       945, 15,431
clock tree leaves           507, 11,980         530, 12,523
tie cells                   824, 5,980          948, 6,880
clock tree delay buffers    97, 4,400           110, 4,990
setup repair buffers        244, 2,702          283, 2,985
port buffers                80, 1,161           80, 1,161
clock padding               33, 778             53, 1,250
clock splits                8, 363              17, 771
clock trunk                 8, 363              10, 454
clock gate buffers          6, 272              8, 363
clock gate clones           9, 278              6, 185
ECO split buffers           3, 71               13, 328
hold buffers                1, 7                4, 34
scan lockup latches         1, 29               1, 29
total                       657,475             772,004
==========================  ==================  ==================

The final drop's upper levels hold 882 sg13g2_buf_16 (40,008 um2) and 63
sg13g2_buf_8 (the SRAMs' own buffers and the capture pads), where
Floorplan (section Clock tree) gives 885 sg13g2_buf_16 (40,144 um2) for
run 29. Of the 882, 570 drive register clock pins only. They are the level
buffers (``clkbuf_<level>_<n>_*``) that the builder puts on small gated
nets without clustering, which the leaf rule did not reach because it
matched ``clkbuf_leaf_*`` alone. Another 300 drive buffers or gates, and
12 are the builder's ``clkbuf_regs_*`` between a domain's register and
macro nets. The base has 406, 284 and 9 of them. Every buffer comes out at
sg13g2_buf_16 because the builder builds with the largest of
``cts_buffers`` (``sg13g2_buf_8 sg13g2_buf_16``), and the root buffer, the
fork and tap buffers, the gate buffers, the fanout splits, the delay
buffers and the ECO's clock splits are all sg13g2_buf_16 as well. Only the
cluster leaves, the SRAMs' own buffers and the pads were sg13g2_buf_8. On
the placement estimate the upper levels drove their loads at 0.06 ns of
slew on average, against 0.15 ns that the leaves may read.

Changes
=======

Two commits change the tree stage.

- In ``856bdf9`` every tree buffer that drives sink pins only is a leaf
  and takes sg13g2_buf_8 if its net spans at most 120 um. Wider ones keep
  sg13g2_buf_16, since the placement estimate misses their detours. A
  first trial without the span took ``u_peak.b_q``'s leaf (383 um) from
  0.193 ns to 0.258 ns of slew on the global routes and the ``dac_clk``
  leaves to 0.155 ns, while the estimate read 0.089 ns for the first.
- In ``2c24ca3``, after the trim, each tree buffer steps down from
  sg13g2_buf_16 through sg13g2_buf_8 to sg13g2_buf_4, leaves first, while
  the slew at its loads stays within 0.15 ns (0.10 ns at a leaf's
  registers), no sink below reads more slew than 0.15 ns or than it did,
  and no sink below comes later than it did or than the latest sink of
  its clock less 0.05 ns (0.10 ns in ``txfb_monitor``). The existing
  padding then runs on the sized tree. A buffer above part of an SRAM's
  pins and capture registers keeps its size, and a net that later takes
  an SRAM's own buffer gets its driver's size back.

The leaf rule, the fanout limit of 8, the hold margin and the clock
report's limits are unchanged. Neither procedure touches a cell that is
not named ``clkbuf_*`` or ``delaybuf_*``, so ``spare_*`` cells keep their
masters and places.

Tree stage
==========

Class table at ``4_cts`` (count, um2), release 1.3, with the leaves of
``856bdf9`` alone, and with both commits:

========================  ===============  ===============  ===============  ===============  ===============  ===============
class                     ``txfb`` 1.3     ``txfb`` leaves  ``txfb`` run 47  monitor 1.3      monitor leaves   monitor run 47
========================  ===============  ===============  ===============  ===============  ===============  ===============
clock tree upper levels   802, 34,136      802, 26,581      775, 20,020      945, 41,494      944, 30,126      965, 21,426
clock tree leaves         506, 11,935      506, 11,935      506, 9,585       529, 12,478      529, 12,478      529, 7,751
clock tree delay buffers  97, 4,400        100, 4,536       97, 3,905        110, 4,990       111, 5,035       101, 3,676
clock padding             33, 778          32, 755          7, 165           53, 1,250        53, 1,250        26, 613
clock splits              6, 272           6, 272           6, 105           16, 726          16, 726          16, 348
clock trunk               8, 363           8, 363           8, 363           10, 454          10, 454          10, 410
clock gate buffers        6, 272           6, 272           6, 176           8, 363           8, 363           8, 258
clock gate clones         9, 278           9, 278           9, 278           6, 185           6, 185           6, 185
hold delay cells          345, 5,634       364, 5,944       334, 5,454       406, 6,630       414, 6,760       459, 7,495
setup repair buffers      48, 644          46, 613          44, 582          172, 1,647       203, 1,872       153, 1,548
design repair buffers     3,825, 33,084    3,825, 33,084    3,825, 33,091    4,453, 37,785    4,453, 37,765    4,453, 37,794
flops, logic and ties     as 1.3           as 1.3           +8               as 1.3           -8               -1
total                     639,144          631,981          621,080          755,814          744,818          729,316
utilization               48.7%            48.2%            47.3%            57.6%            56.8%            55.6%
========================  ===============  ===============  ===============  ===============  ===============  ===============

The sizing stepped 713 of 1,268 tree buffers in ``txfb`` (651 to
sg13g2_buf_4, 62 to sg13g2_buf_8) and 1,224 of 1,514 in ``txfb_monitor``
(1,102 and 122). The rest kept their size for the latest sink (445 and
256), for an SRAM's window (135 and 117) or for slew (37 and 39). The
padding that follows added 7 and 26 pads against 33 and 53. The capture
pads count with the upper levels, which is why the final drop's count
there rises. The stage takes 3.3 and 3.7 minutes at two threads, against
2.0 and 2.3.

The clock report at the tree stage (placement estimate, no derates) and
the timing that ``cts.tcl`` reports at its end:

==========================  ========  ========  ========  ========  ========  ========
item                        ``txfb``  ``txfb``  ``txfb``  monitor   monitor   monitor
                            1.3       leaves    run 47    1.3       leaves    run 47
==========================  ========  ========  ========  ========  ========  ========
insertion (ns)              2.239     2.241     2.236     2.287     2.289     2.288
skew (ns)                   0.397     0.422     0.362     0.452     0.453     0.452
tree buffers                1,443     1,445     1,390     1,658     1,658     1,642
worst SRAM to capture (ns)  0.173     0.173     0.173     0.179     0.177     0.166
clock report                PASS      PASS      PASS      PASS      PASS      PASS
setup (ns)                  +0.002    0.000     0.000     -0.026    -0.029    +0.002
hold (ns)                   +0.051    +0.051    +0.050    +0.050    +0.050    +0.050
==========================  ========  ========  ========  ========  ========  ========

Global route
============

Run 47's tree was taken through ``5_0_grt`` and ``5_1_grt``. Release 1.3's
figures are run 39's logs, which the replay matched. The clock report
reads the global routes' estimate, written as SPEF by
``estimate_parasitics -global_routing -spef_file`` in a session of its own
and given to ``clock_report.tcl`` as ``SPEF``. The clock-pin slews are
the slow corner's on the same estimate, read by a one-off script that is
not in the repository.

==============================  ========  ========  ========  ========
item                            ``txfb``  ``txfb``  monitor   monitor
                                run 39    run 47    run 39    run 47
==============================  ========  ========  ========  ========
setup at ``5_0_grt`` (ns)       -2.988    -3.879    -5.225    -5.328
hold at ``5_0_grt`` (ns)        -0.036    -0.053    -0.054    -0.040
setup at ``5_1_grt`` (ns)       -0.065    -0.169    -0.427    -0.414
TNS at ``5_1_grt`` (ns)         -0.323    -0.479    -2.252    -1.268
hold at ``5_1_grt`` (ns)        +0.051    +0.051    +0.046    +0.014
overflow                        0         0         0         0
insertion (ns)                  2.376     2.374     2.289     2.323
skew (ns)                       0.576     0.534     0.470     0.478
worst SRAM to capture (ns)      0.209     0.216     0.163     0.191
clock pins over 0.12 ns         13        13        5         5
worst clock-pin slew (ns)       0.210     0.210     0.247     0.250
==============================  ========  ========  ========  ========

The worst setup paths at ``5_1_grt`` are the butterflies' ``diff_sum``
registers in both runs, which the ECO rounds repair. The clock pins over
0.12 ns are the same ``dac_clk`` and ``u_peak.b_q`` pins as in release
1.3, led by ``scan_lockup_1``, so the ECO's second round finds no more
leaves to split. ``u_peak.b_q``'s leaf, which that round splits, reads
0.201 ns against 0.193 ns, since a buffer above it was sized down.

Utilization at the final database
=================================

No stage after ``5_1_grt`` was built. From ``4_cts`` to ``6_final``
release 1.3 added 18,331 um2 in ``txfb`` and 16,190 um2 in
``txfb_monitor``, mostly hold delay cells, design repair buffers and setup
repair buffers of the routed rounds. Added to run 47's tree stage, that
gives 639,411 um2 (48.7%) and 745,506 um2 (56.8%), and with 18,000 um2
of spare cells 50.1% and 58.2%. The base would then read release 1.3's
50.1% with about 700 um2 in hand and 1,300 um2 above its 50% floor, and
the final drop 0.6 points under release 1.3.

Other classes
=============

The classes that serve no budget were read on release 1.3's final
databases:

- Hold delay cells (16,428 and 15,431 um2) are sg13g2_dlygate4sd3_1, which
  delays 0.24 to 0.30 ns at the fast corner whatever the violation. On the
  final extraction in mode ``flow``, 856 of the base's 1,012 hold cells and
  837 of the final drop's 949 stand on paths with 0.2 ns or more of hold
  slack. Those whose slack, less the cell's delay and plus 0.08 ns for an
  sg13g2_buf_1, stays at 0.10 ns or more and that are not in series with
  another hold cell number 531 and 508, or 4,816 and 4,608 um2 as
  sg13g2_buf_1. The fix belongs where the cells are made, in a pass
  after each hold repair that steps a hold cell down while the hold slack
  through it keeps the repair's margin, as the tree's buffers do here.
  It was not made, since the tree stage's repair lines and the ECO rounds
  lie outside this change. A trial of such a pass on the final database,
  on its extraction, stepped 658 cells down (4,650 um2), but its timer
  then read -2.548 ns of setup that no path report showed. The figure
  therefore stands as an estimate.
- Tie cells (824 and 948) are at the fanout limit of 8. In the base 676
  sg13g2_tiehi drive the 4,823 ``RESET_B`` pins of registers without a
  reset (every scan flop of the kit has that pin), and sg13g2_tielo the
  SRAMs' test pins. They serve the limit and stay.
- Design repair buffers (37,859 and 42,718 um2) include the
  ``scan_enable`` tree from ``input39``, with 884 buffers (nearly all
  sg13g2_buf_1) for 4,932 pins in the base and 1,053 for 5,944 in the
  final drop, where a tree at the fanout limit needs about 704 and 848.
  The difference (about 1,300 and 1,500 um2) comes from the placement's
  design repair with 25% of slew margin and was not pursued.
- The remaining sg13g2_buf_16 delay buffers (78 and 64) stand on branches
  within the margin of the latest sink, where a smaller buffer is slower.
  Delay cells in their place were not tried.

Trials and what failed
======================

- The first sizing swapped masters without estimating the nets again.
  A swap drops the estimated parasitics of the net at the cell's input,
  so the timer read the trunks without their wire. It took both fork
  buffers to sg13g2_buf_4, and the tree stage ended at 3.188 ns and
  0.872 ns of skew. Both nets of each swapped cell are now estimated
  again.
- Sizing buffers above part of an SRAM's capture registers spread bank
  0's registers from 1.936 to 2.294 ns in ``txfb``, because the capture
  padding overshot and an own buffer was fed from a net that had been
  sized down, and the clock report failed at 0.252 ns. Such buffers now
  keep their size. Leaves below them may still be sized.
- With a margin of 0.05 ns in ``txfb_monitor``, the tone map's own buffer
  was fed from a chain of delay buffers at sg13g2_buf_8 and took
  ``u_stream.xl_valid_reg`` to 2.390 ns, 0.1 ns past the latest sink, and
  that trial's repair on the global routes stopped with GRT-0228 (an
  edge's usage at 65535). A trial with the feed's size given back passed
  the global route, but its bank SRAMs read 0.234 ns there against 0.191
  ns at 0.10 ns, so the final drop keeps 0.10 ns.
- ``txfb_monitor``'s hold at the end of ``5_1_grt`` is +0.014 ns, where
  release 1.3 read +0.046 ns. Its second full route moves some wires
  after the last hold repair, and ``txfb``'s setup there is 0.10 ns worse
  than release 1.3's. Across the trials, ``5_1_grt``'s setup in
  ``txfb_monitor`` ranged from -0.300 to -0.739 ns with small changes to
  the tree, as it did in runs 34 to 36.

Not checked
===========

- No detailed route, ECO round, final database or sign-off was built, so
  the utilization at ``6_final``, the extracted clock report, clock-pin
  slew at the typical corner, setup and hold are not known. The estimates
  above assume release 1.3's growth after the tree stage.
- The ECO rounds' clock edits (the second round's leaf splits, the
  targeted round's window, the SRAM round) were not run on the sized
  tree, whose buffers are weaker against routed wire.
- The hold-cell figure is an estimate, and no spare cells were placed.
- ``make`` was not used, since the stamps of release 1.3's build folders
  were not copied. ``flow.mk`` stamps ``cts.tcl``, ``clock_fanout.tcl``,
  ``clock_leaves.tcl`` and ``clock.tcl``, so ``make`` builds the tree
  stage again after these commits.
