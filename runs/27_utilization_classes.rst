=================================================
Run 27: cell area of the final drop by class
=================================================

Run 27 reads run 26's databases (``1ab4fca``, release 1.0) of both
revisions and sums their standard-cell area by class and by unit with
``flow/scripts/cell_classes.tcl``. No stage was built again. Every figure
below comes from that script's tables, one per database, made by::

  CHECK_ODB=<run 26 build>/<revision>/<stage> openroad -exit -no_init -threads 2 flow/scripts/cell_classes.tcl

on ``1_synth.v``, ``3_2_place``, ``4_cts``, ``5_1_grt``, ``5_2_route``,
every ECO round from ``5_3_eco`` to ``5_10_eco`` and ``6_final`` of ``txfb``
and ``txfb_monitor``, and from run 26's flow logs where a repair figure is
quoted.

The script counts what the utilization check counts (every cell but fill,
tap, antenna and end caps, macros apart), so its totals at ``6_final`` are
the check's 676,820 um2 for ``txfb`` and 802,282 um2 for ``txfb_monitor``.
Note that run 26's base reads 676,820 um2, where run 25's read
676,769 um2. A cell whose name carries a unit prefix belongs to that
unit (``u_gate_*`` and the reset synchronizers count as other). A cell that
the flow adds without a prefix goes to the unit that holds most of the
cells it drives, followed through further such cells, and one that drives
only ports counts as top-level. Only the clock tree's dummy loads drive
nothing and stand as unattributed (5,160 and 5,365 um2). A cell that
keeps its synthesized name but not its synthesized master counts as
resized. The script fails on an instance in no class, which it did on the
synthesized netlists' top-level tie cell before that case was added, and on
a database that cannot be read.

Classes by revision and stage
=============================

Each entry is ``txfb / txfb_monitor`` in um2. The routed database holds
the same cells as ``5_1_grt``.

======================  =================  =================  =================  =================  =================  =================
class                   1_synth            3_2_place          4_cts              5_2_route          5_6_eco            6_final
======================  =================  =================  =================  =================  =================  =================
flops sg13g2_dfrbpq_1   237,694 / 286,731  0                  0                  0                  0                  0
flops sg13g2_sdfrbpq_1  0                  306,915 / 370,038  306,661 / 369,657  301,771 / 366,228  301,708 / 366,101  301,580 / 366,101
flops sg13g2_sdfrbpq_2  0                  1,241 / 1,698      1,502 / 2,090      6,532 / 5,617      6,597 / 5,748      6,728 / 5,748
logic                   231,826 / 267,394  231,470 / 266,428  231,363 / 266,241  230,810 / 264,937  230,801 / 264,768  230,795 / 264,725
logic, resized          0                  513 / 1,481        686 / 1,765        1,546 / 3,741      1,559 / 3,977      1,566 / 4,048
tie cells               0                  5,980 / 6,880      5,980 / 6,880      5,980 / 6,880      5,980 / 6,880      5,980 / 6,880
port buffers            0                  1,161 / 1,161      1,192 / 1,170      1,192 / 1,192      1,192 / 1,201      1,192 / 1,201
design repair buffers   0                  33,033 / 37,727    33,033 / 37,752    37,531 / 42,517    37,841 / 43,048    37,854 / 43,126
setup repair buffers    0                  439 / 942          733 / 1,727        4,131 / 3,781      3,384 / 3,514      3,384 / 3,514
ECO split buffers       0                  0                  0                  0                  47 / 731           47 / 731
clock tree              0                  0                  60,795 / 72,106    60,795 / 72,106    60,977 / 72,469    60,977 / 72,242
clock padding           0                  0                  4,717 / 2,028      4,717 / 2,028      4,930 / 3,656      4,930 / 3,632
clock splits            0                  0                  272 / 544          272 / 544          454 / 771          454 / 771
clock gate buffers      0                  0                  91 / 181           91 / 181           91 / 181           91 / 181
clock gate clones       0                  0                  93 / 93            93 / 93            93 / 93            93 / 93
hold delay cells        0                  0                  8,508 / 12,623     12,672 / 18,191    15,341 / 22,910    21,089 / 29,099
hold buffers            0                  0                  0                  9 / 116            25 / 145           33 / 160
scan lockup latches     0                  29 / 29            29 / 29            29 / 29            29 / 29            29 / 29
total                   469,520 / 554,125  580,782 / 686,384  655,655 / 774,889  668,171 / 788,183  671,047 / 796,224  676,820 / 802,282
======================  =================  =================  =================  =================  =================  =================

Area beyond the base and the monitor's own cells
================================================

The monitor's own cells (prefix ``u_notch_monitor``, flops and logic) are
81,826 um2 at ``6_final``, as in run 25. The final drop holds 43,636 um2
beyond the base and those cells. The table splits it by where the cells
stand.

============  ============  ========================  ==========================  ================  ========
stage         own cells     ``u_stream`` change       flow cells on the monitor   other units       beyond
============  ============  ========================  ==========================  ================  ========
1_synth       69,766        14,644                    0                           195               14,839
3_2_place     81,681        19,748                    4,357                       -184              23,921
4_cts         81,699        20,359                    13,752                      3,424             37,535
5_2_route     81,826        21,519                    14,510                      2,157             38,186
5_6_eco       81,826        20,527                    14,603                      8,221             43,351
6_final       81,826        20,965                    14,766                      7,905             43,636
============  ============  ========================  ==========================  ================  ========

The largest part is made by synthesis. ``TXFB_NOTCH_MONITOR`` adds 180
flops and 686 logic cells to ``u_stream`` (14,644 um2 in the netlist): the
monitor's control and status registers in ``u_stream.u_config_regs``
(``monitor_thresholds`` 64 bits, ``monitor_fails`` 64, ``monitor_subbands``
28, ``monitor_window`` 8, ``monitor_band_enable`` 4) and the flag packet
state of ``u_stream.u_response``. These cells carry no ``u_notch_monitor``
prefix, so the run 25 count of the monitor's own cells left them out. Once
their flops are scan flops and the flow has buffered and clocked them,
``u_stream`` stands 20,965 um2 above the base.

The second part is the cells that the flow adds for the monitor's own 820
flops and its logic, which carry no prefix either (14,766 um2 at
``6_final``): clock tree 8,346, design repair buffers 3,667, hold delay
cells 833, setup repair buffers 824 and tie cells 740 um2. The clock tree
grows with the flop count (12.6 um2 per synthesized flop in the base, 12.3
um2 in the final drop).

From the netlist to ``6_final`` the base grows by a factor of 1.44, the
monitor's own cells together with the flow's cells on them by 1.38, and the
``u_stream`` change by 1.43. The monitor's region and placement therefore
cost no more than the flow costs every unit, and the growth is mostly scan
flops, clock tree, repair buffers and hold cells in every case.

The remaining 7,905 um2 stand in the base's units, and most of it comes
from the hold repair and the ECO rounds rather than from setup buffering:
``u_polyphase`` has 4,654 um2 more hold delay cells, and ``u_transform``
has 2,312 um2 more clock padding (1,581 um2 of it from the targeted round's
clock balancing on the ``transform_clk_east`` leaves), 1,357 um2 more hold
delay cells and 1,076 um2 more resized logic, against 1,829 um2 less in
``u_peak``.

By stage, the 43,636 um2 comes from synthesis (14,839), placement with scan
and design repair (9,082), clock tree synthesis with its hold repair
(13,614), the global-route repair (651) and the ECO rounds (5,450).

Repair and butterfly 1
======================

The final drop's ECO rounds start at -1.865 ns setup against the base's
-0.643 ns, and its setup repair fails to buffer from
``u_transform.bf1_a[0]_reg`` and the logic that it drives (RSZ-0075 in
rounds 5_3 to 5_5, -1.865, -1.810, -1.734 ns at their starts). That
repair made almost no area. Setup repair buffers stand at 3,514 um2 in
the final drop against 3,384 um2 in the base at ``6_final``. The ECO split
buffers (731 against 47 um2, 448 um2 of them the targeted round's setup
splits) brought the next round's start to -0.089 ns. The ``u_transform``
flops show the same total in both revisions (sg13g2_sdfrbpq_2 2,482 um2
fewer, sg13g2_sdfrbpq_1 2,413 um2 more in the final drop). Butterfly 1
therefore does not account for the extra area.

Hold repair is larger in the final drop at every stage. Clock tree
synthesis found 871 hold endpoints and inserted 773 hold buffers, against
656 and 521 in the base (``4_cts.log``), and hold delay cells end 8,010
um2 above the base. The first round with 0.1 ns of hold margin
(``5_8_eco``) adds the most hold delay cells in both revisions, 5,013 um2
in the final drop and 4,801 um2 in the base. The final drop's ``5_5_eco``
round adds 2,906 um2, where the base's adds 245 um2.

The utilization limit of the final drop (56% of 1,312,244 um2) holds
734,857 um2 of cells, 67,425 um2 less than run 26 placed. Counted with its
``u_stream`` registers and the flow's cells on both, the monitor accounts
for 117,557 um2, and the final drop would read 60.5% (794,377 um2) with
nothing else above the base. Without any of the 43,636 um2 it would still
read 57.8%.

Not checked
===========

The following was not done in this run:

* no stage was built again and no change to the flow was tried, so no
  saving is measured;
* the paths behind the extra hold delay cells in ``u_polyphase`` were not
  traced, nor why the base's flops of ``u_transform`` are upsized in the
  global-route repair where the final drop's are not;
* the worst setup endpoints were taken from the RSZ-0075 lines, not from
  timing reports;
* the attribution of unprefixed cells by their loads was not compared with
  their placement (a buffer in one unit's column can drive another's cells);
* this record is not yet listed in the run index.
