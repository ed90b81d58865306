=========
Floorplan
=========

The block is a landscape rectangle, 1.6 wide to 1 high, with its eight
SRAM strips stacked as four facing pairs in the middle of the width and
open columns of rows west and east of them. The floorplan is built by
``flow/txfb/floorplan.tcl`` from the variables in ``flow/txfb/setup.tcl``,
and ``flow/scripts/check_floorplan.tcl`` holds the placed design to it.

Outline
=======

The outline was fixed at RTL freeze at 1,899,541 um2 and 1.6 to 1, from
the cell area after the first pass's clock tree (642,561 um2) and the
portrait's 20 um core margins. It is built on the site and row grid just
inside that area, with core margins of about 10 um, since no core ring is
needed. In that core, 51% holds 669,245 um2 of cells, about what the
second pass ended at (661,169 um2) and what the first landscape pass
reached after the repair on its global routes (664,183 um2).

=======================  =============================================
item                     value
=======================  =============================================
die                      1,742.40 x 1,088.64 um (1,896,835 um2)
core margin              10.08 um west and east, 11.34 um south and north
core                     1,722.24 x 1,065.96 um (1,835,839 um2)
macros                   523,594 um2
core less macros         1,312,245 um2
cell area at 51%         669,245 um2
=======================  =============================================

The macros are six RM_IHPSG13_1P_64x64 strips of 784.48 by 64.36 um, two
RM_IHPSG13_2P_256x32 strips of 702.83 by 136.97 um and the
RM_IHPSG13_1P_256x16 tone map of 236.8 by 118.78 um. The strips block
Metal1 to Metal4 and carry every signal pin on one long edge.

The first two passes used the portrait outline of the same ratio. There
the 784 um strips covered 75% of the core's width, every net between
channels shared a 145 to 205 um spine and a 120 um corridor, and the
outline at 51% did not route globally (run 10). The landscape outline
turns the strips' long axis along the data flow (streams west, DAC east),
so that Metal5, which runs east and west, crosses them, and it leaves
about 469 um of open rows on each side of every strip.

Strip pairs
===========

The upper strip of each pair stands in R0 and the lower one in MX, so
that both pin edges face the channel between them. The pairs keep their
order from north to south, pair A against the north edge and pair D on
the south edge, and neighbouring pairs stand back to back 4 um apart
(3.68 um once the strips are on the track grid). That gap holds no rows.
The strips are centred in the width.

====  ===========================  =======================  ========  ==============================
pair  strips                       x (um)                   channel   channel contents
====  ===========================  =======================  ========  ==============================
A     ``u_bank0``, ``u_bank1``     478.56 to 1,263.04       102 um    bank 0 and 1 registers
B     ``u_bank2``, ``u_bank3``     478.56 to 1,263.04       102 um    bank 2 and 3 registers
C     ``u_coef0``, ``u_coef1``     478.56 to 1,263.04       94 um     coefficient registers
D     ``u_tail0``, ``u_tail1``     519.36 to 1,222.19       90 um     tail registers
====  ===========================  =======================  ========  ==============================

Channel heights are set in ``setup.tcl`` (104, 104 and 96 um for A to C,
and channel D takes the rest, 89.9 um); each strip then moves by less
than a row, so that a Metal3 track runs through the middle of its pins,
which gives the heights in the table. The
heights follow the SRAM nets counted below: pairs A and B carry 137
signals a strip, read and written by the transform engine, pair C 137 a
strip of which 70 are shared between the two coefficient memories, and
pair D 79 and 82.

The tone map stands in the south-west corner, mirrored, with its pins
facing north towards the stream unit. The place of the notch-depth
monitor, 266 by 363 um, lies in the east column on the south edge, 60 um
east of the tail strips' halo, so that the drain keeps a lane beside
them. It rises no higher than pair D, so the lane keeps its width beside
pair C as well. In ``txfb`` it is a placement blockage; in ``txfb_monitor`` it is a
region that holds the monitor's cells. Its area holds about 53,000 um2 of
cells at 55%, the monitor's 8% of the logic.

The monitor as built is 82,408 um2 of cells with its scan flops, 1.5 times
that share, and would fill the place to 85%. In ``txfb_monitor`` its region
keeps the place's lane, foot and height and reaches east to the core's
edge, 440.1 by 363.0 um, where it is 53.7% full at placement; the base's
blockage, pins and SRAMs are unchanged. The other cells then need 58% of
the rows outside the region, above the channels' 55%, and that revision's
global route has not removed its overflow (run 19). The place as planned
does not hold the monitor as built.

The other units are not fenced. The stream unit finds the west column
from its ports and the tone map, the DAC FIFO the east edge from its
ports, and the engine and the MAC array the columns beside their pairs
from the SRAM pins. A fence per column was tried first and stopped global
placement with GPL-0307, because the placer counted the monitor's
blockage against every region's capacity.

Signal counts
=============

The counts come from the synthesized netlist of the base revision
(``flow/scripts/unit_nets.tcl``), with clock, reset, scan-enable and tie
nets left out (125 nets). A net is counted once for each pair of places
that it joins.

=============================  ===========================  =======
place                          place                        signals
=============================  ===========================  =======
``u_transform``                ``u_butterfly0``              782
``u_transform``                ``u_butterfly1``              782
``u_peak``                     ``u_polyphase``               222
``u_peak``                     ``u_stream``                  195
``u_peak``                     ``u_transform``               164
``u_transform``                each of ``u_bank0`` to 3      134 to 137
``u_polyphase``                each of ``u_coef0``, 1        137
``u_polyphase``                ``u_tail0``, ``u_tail1``      79, 82
``u_coef0``                    ``u_coef1``                   70
``u_stream``                   ``u_tonemap``                 43
``u_polyphase``                ``u_stream``                  44
``u_polyphase``                ``u_transform``               39
``u_stream``                   ``u_transform``               25
``u_dac_fifo``                 ``u_peak``                    14
=============================  ===========================  =======

Of each bank's 137 nets, 64 to 67 end on registers alone (the read data);
the other 70 to 73 (write data, address and enables) are driven through logic. The
butterflies exchange 782 nets each with the engine's sequencing and bank
registers, so they sit west and east of pairs A and B, where both pairs'
channels open. The mask bits (128) and the loop hand-offs make up most of
``u_peak``'s traffic.

Cuts
====

North-south traffic between channels runs on Metal2 and Metal4 in the
columns, 937.76 um wide together, which gives 3,907 vertical tracks a cut
(about 1,100 in the portrait outline). East-west traffic runs along the
channels on Metal1, Metal3 and Metal5, and over the strips on Metal5
between the SRAM straps (2.0 um every 12 um). ``make channel-mouths``
counts the global-route guides through each channel mouth and across each
cut.

=========  ======  =====  =====
cut        tracks  nets   usage
=========  ======  =====  =====
A to B     3,907   1,213  31.0%
B to C     3,907   788    20.2%
C to D     3,907   816    20.9%
=========  ======  =====  =====

The figures are guides on the global routes of run 16 after their repair.
The tracks are the raw vertical tracks of both columns; the router's layer
adjustments leave about 70% of them. The channel mouths, against their
Metal1, Metal3 and Metal5 tracks:

=======  ====  ====  =====
channel  side  nets  usage
=======  ====  ====  =====
A        west  442   60.7%
A        east  379   52.0%
B        west  480   63.6%
B        east  438   58.0%
C        west  322   47.8%
C        east  265   39.3%
D        west  311   48.5%
D        east  222   34.6%
=======  ====  ====  =====

Placement density
=================

The placer's target density is 55%, the channels' planned fill. After the
clock tree of run 16 the floorplan check reads:

=================  ===========
area               utilization
=================  ===========
channel A          58.5%
channel B          57.5%
channel C          63.6%
channel D          69.9%
west column        61.4%
east column        41.4% (51.0% without the monitor's place)
=================  ===========

The west column holds the stream unit, the tone map and the west halves of
the engine and the MAC array, and the clock tree and hold buffers of the
channels spill into it; the east column keeps the monitor's place free.

In the final drop, whose placement is seeded from the base's, the
monitor's place pushes the polyphase unit's cells into channel C. Its
global placement therefore holds channel C at 55% with a partial
blockage over the whole channel, and the west mouths of channels A and B
at 30%. The blockages are removed before legalization
(``place_channels`` and ``place_mouths`` in ``flow/txfb/setup.tcl``).
Without the cap, the re-spin's channel C read 66% after the tree and its
first global route crossed the coefficient SRAMs with 2,306 overflow
(run 50).

Clock tree
==========

The clock pin stands in the middle of the north edge, over pair A, whose
strip reaches the edge, so no row lies under the pin and no layer below
Metal5 crosses the strips. The tree therefore forks at the pin. The port's
net runs over the strip on Metal5 to a buffer at the top of each column's
inner edge (``clkbuf_fork_west`` 427 um from the pin, ``clkbuf_fork_east``
417 um), and each fork buffer drives its column's trunk
(``clknet_trunk_west``, ``clknet_trunk_east``) down the inner edge, so
the ungated clock and the unit gates never cross from one column round
the strips to the other. Before the fork, one buffer on the east column's top row fed the root in channel C
round the strips' east ends, and every sink shared that detour of about
1,000 um (run 26).

Each unit gate whose sinks lie on both sides of the middle gets a copy per
side with the same clock and enables (``u_gate_transform.u_gate_east``,
``u_gate_polyphase.u_gate_east``, ``u_gate_peak.u_gate_east``), and the
unit gates hang from their column's trunk. The other sinks of the ungated
clock (the stream unit's decoder, the fine gates of synthesis, the FIFO's
write side and the tone map) go to a tap buffer on the trunk, one for each
240 um band of rows (``clkbuf_tap_<side>_<band>``), and the channels'
ungated sinks go to the nearer column. Every clock gate moves to the
centre of its sinks ahead of the tree, the fine gates first, so that the
strong tree above each gate carries the distance. A fine gate whose
sinks lie on both sides of the middle is split like a unit gate, before
the unit gates are copied, so no register hangs below a gate on the far
side (design review, C1; run 30). The moved gates are legalized before the
tree.

The tree builder then builds the trees below the taps and gates with
sg13g2_buf_16, clusters of at most 8 sinks within 60 um and a second
clustering level, and no dummy loads. Its own buffers on the port's net and
on the trunks are taken out, since they stood between the fork's two inputs
over the strip and across the column. Its delay buffers ahead of a unit
gate move behind the gate, where they stop with it in idle, so every unit
gate stands within two buffers of the pin. Nets that the second level leaves over the
fanout limit of 8 are split by position, leaves take sg13g2_buf_8, and a
gate whose output still spans more than 100 um gets a buffer beside it
(``flow/scripts/clock_fanout.tcl``). A leaf is any tree buffer that
drives sink pins only. Besides the builder's cluster leaves
(``clkbuf_leaf_*``), the level buffers of a small subtree
(``clkbuf_<level>_*``) and a tap with a single sink are leaves, and they
take sg13g2_buf_8 when their net spans at most 120 um. Wider ones keep
sg13g2_buf_16, since the placement estimate misses their detours.
``u_peak.b_q``'s leaf spans 383 um and read 0.089 ns of slew on the
estimate with sg13g2_buf_8 and 0.258 ns on the global routes (run 47).
The nets from the port to the unit gates have double spacing (the rule
``clock_trunk``).

The leaves are then put in order (``flow/scripts/clock_leaves.tcl``):

- Each SRAM clock pin gets an sg13g2_buf_8 of its own beside the pin, on
  the macro's pin edge (``clkbuf_sram_<n>``), so no SRAM shares a leaf
  or a long wire with another sink. The tree builder had put banks 0, 1
  and 3 of ``txfb_monitor`` on one leaf over 0.316 pF of wire (run 33).
- A leaf that drives registers beside buffers or gates hands its
  registers to a buffer of their own (``clkbuf_leaf_split_<n>``), so that
  every leaf drives sink pins only and can be padded without delaying a
  subtree. There were 26 such leaves in ``txfb`` and 23 in
  ``txfb_monitor``, most with one register.
- A leaf whose pins read more than 0.15 ns of slew on the placement
  estimate takes sg13g2_buf_16 (none in run 37).

The delay buffers are trimmed towards 2.30 ns with the 5% derate until
none is left on the latest branch (``flow/scripts/clock_trim.tcl``), and
leaves whose sinks come more than 0.30 ns before the latest sink in
``txfb``, 0.45 ns in ``txfb_monitor``, get sg13g2_buf_8 pads ahead of
them. The two figures differ because routing added 0.13 ns to the base's
skew over the tree stage's estimate and 0.01 ns to the final drop's (run
33), and at 0.30 ns the final drop took 502 pads against 53.

Between the trim and the pads, every tree buffer is sized to its load
(``size_tree_buffers``). From the leaves up, each buffer steps down from
sg13g2_buf_16 through sg13g2_buf_8 to sg13g2_buf_4 while all of the
following hold on the placement estimate:

- the slew at its loads is at most 0.15 ns, or 0.10 ns at a leaf's
  register pins;
- no sink below reads more slew than 0.15 ns or than it did before;
- no sink below comes later than it did before or than the latest sink of
  its clock less a margin (0.05 ns in ``txfb``, 0.10 ns in
  ``txfb_monitor``, derates included).

The latest branch therefore keeps its sizes, and the early branches take
in their buffers some of the delay that pads would have added. A buffer
above part of an SRAM's clock pins and capture registers keeps its size,
so that their window and the SRAM's feed are set on the tree as built, and
so does a leaf that drives an SRAM or spans more than 120 um. The final
drop keeps the larger margin because it wins back more area than it needs
at 0.10 ns, and at 0.05 ns its bank SRAMs read 0.234 ns from their capture
registers on the global routes (run 47).

Last, the leaves of the registers that capture one SRAM's read data
(through up to six levels of logic) are padded into a window of 0.20 ns
below the latest of them. Each SRAM's own buffer then takes its clock
from a net in its own channel (between its pin edge and the facing strip,
and up to 100 um beyond the strips' ends) and its own gate domain, which
drives only buffers and has room under the fanout limit, with the
arrival that puts the pin nearest 0.12 ns ahead of that latest register.
A write-only port's own buffer stands beside its read port's. A feed
whose driver the sizing had made smaller gets its size back, since the
own buffer's wire runs to the pin edge. A chain of delay buffers at
sg13g2_buf_8 that fed the tone map's buffer had taken
``u_stream.xl_valid_reg`` 0.1 ns past the latest sink (run 47). Pads ahead
of the own buffer, or a feed one level up within the channel, then bring
the pin to within 0.06 ns of that point, one step at a time with the
estimate taken again after each step. The tree builder had fed coef0,
coef1 and tail0 from one net across the strips between channels C and D,
whose wire grew from 101 fF on the placement estimate to 271 fF on the
global routes (run 35's tree). The SRAM pin stands early in the window
because the SRAMs' read paths bind, and because a late SRAM clock costs
hold buffers at its data inputs: with the pin in the window's middle, the
bank inputs had 229 hold misses at global route in a trial on run 33's
placement.

Hold is repaired at both corners, then setup, then hold once more. The
tree's estimate at the tree stage, from ``make clock-report`` (slow
corner, without derates), on run 26's placed databases with run 26's tree,
the fork (run 28) and run 30's flow, and on run 37's:

====================  ========  ========  ========  ========  ========  ========  ========  ========
item                  ``txfb``  ``txfb``  ``txfb``  ``txfb``  monitor   monitor   monitor   monitor
                      run 26    run 28    run 30    run 37    run 26    run 28    run 30    run 37
====================  ========  ========  ========  ========  ========  ========  ========  ========
insertion (ns)        2.645     2.290     2.243     2.239     2.725     2.298     2.287     2.287
skew (ns)             0.514     0.455     0.506     0.397     0.509     0.371     0.453     0.452
tree buffers          1,733     1,351     1,288     1,443     1,917     1,871     1,594     1,658
SRAM to capture (ns)  -         -         0.250     0.173     -         -         -         0.179
====================  ========  ========  ========  ========  ========  ========  ========  ========

The SRAM row is the worst SRAM pin's distance from a register that
captures its read data; a dash marks a figure that was not read.

On the extracted final databases the fork reads 2.438 and 2.471 ns of
insertion against 2.729 and 2.733 ns in run 26, and 0.690 and 0.686 ns of
skew, above the 0.6 ns limit (run 29, built before the changes of run 30,
the final drop's from its seventh ECO round).
With the changes of run 30, release 1.1 (run 33) reads 2.385 and
2.179 ns of insertion and 0.698 and 0.485 ns of skew; the base's skew
missed between a polyphase multiplier lane and ``u_transform.tf_done`` at
1.687 ns, on leaves that also drove buffers, and the polyphase
``coef0_q`` registers at 2.385 ns.

The tree's buffers by level (``flow/scripts/cell_classes.tcl``, count and
um2), at the tree stage of run 26 and run 28 (the fork as run 29 built
it):

=======================  ===================  ===================  ===================  ===================
level                    ``txfb`` run 26      ``txfb`` fork        monitor run 26       monitor fork
=======================  ===================  ===================  ===================  ===================
fork and taps            1, 45                8, 363               1, 45                10, 454
upper levels             668, 30,300          687, 31,162          813, 36,878          885, 40,144
leaves                   486, 22,045          474, 11,180          567, 25,719          510, 12,029
delay buffers            73, 3,311            95, 4,309            92, 4,173            125, 5,670
padding                  200, 4,717           89, 2,099            86, 2,028            329, 7,760
splits                   6, 272               6, 272               12, 544              16, 726
gate buffers             2, 91                7, 318               4, 181               9, 408
dummy loads              314, 5,093           none                 357, 5,291           none
total                    1,750, 65,874        1,366, 49,703        1,932, 74,859        1,884, 67,191
=======================  ===================  ===================  ===================  ===================

and in the final databases, where the ECO rounds' padding and splits have
been added:

=======================  ===================  ===================  ===================  ===================
level                    ``txfb`` run 26      ``txfb`` run 29      monitor run 26       monitor run 29
=======================  ===================  ===================  ===================  ===================
fork and taps            1, 45                8, 363               1, 45                10, 454
upper levels             668, 30,300          687, 31,162          813, 36,878          885, 40,144
leaves                   490, 22,226          477, 11,316          576, 26,127          515, 12,256
delay buffers            73, 3,311            92, 4,173            86, 3,901            125, 5,670
padding                  209, 4,930           417, 9,836           154, 3,632           330, 7,784
splits                   10, 454              9, 408               17, 771              20, 907
gate buffers             2, 91                7, 318               4, 181               9, 408
gate copies              3, 93                3, 93                3, 93                3, 93
dummy loads              314, 5,093           none                 357, 5,291           none
total                    1,770, 66,543        1,700, 57,669        2,011, 76,919        1,897, 67,716
=======================  ===================  ===================  ===================  ===================

Until run 47 the upper levels were the largest share, sg13g2_buf_16 but
for the SRAMs' own buffers and the capture pads, and 570 of the final
drop's 882 sg13g2_buf_16 there drove registers directly. With the leaves
of every kind and the sizing above, the tree stage on release 1.3's
placed databases holds (run 47):

=======================  ===================  ===================  ===================  ===================
level                    ``txfb`` 1.3         ``txfb`` run 47      monitor 1.3          monitor run 47
=======================  ===================  ===================  ===================  ===================
fork and taps            8, 363               8, 363               10, 454              10, 410
upper levels             802, 34,136          775, 20,020          945, 41,494          965, 21,426
leaves                   506, 11,935          506, 9,585           529, 12,478          529, 7,751
delay buffers            97, 4,400            97, 3,905            110, 4,990           101, 3,676
padding                  33, 778              7, 165               53, 1,250            26, 613
splits                   6, 272               6, 105               16, 726              16, 348
gate buffers             6, 272               6, 176               8, 363               8, 258
total                    1,458, 52,156        1,405, 34,319        1,671, 61,755        1,655, 34,482
=======================  ===================  ===================  ===================  ===================

The upper levels here include the capture pads (65 and 70 in run 47).

Pins
====

=============================================  =====  ==========================
ports                                          edge   place
=============================================  =====  ==========================
``clk``                                        north  middle, 20 um span
``rst_n``, ``s_axis_*``, ``m_axis_*``          west   mid-height, 300 um span
``dac_clk``, ``dac_rst_n``, ``dac_sample*``    east   beside channel D
``scan_*``, ``test_mode``                      south  between the tone map and pair D
=============================================  =====  ==========================

Power grid
==========

Metal1 rails follow the rows. Vertical TopMetal1 straps, 2.2 um wide at a
75.6 um pitch, carry the block's supply pins. Horizontal Metal5 straps,
2.0 um wide at a 12 um pitch, cross each SRAM's Metal4 supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) and join the TopMetal1 straps.
TopMetal2 is left to the chip.

Spare cells
===========

Spare-cell clusters are placed from release 1.4 on, so that a change after
the base layers are frozen can be made in the metal layers alone. Every
cluster holds the same cells:

=========================  =====  =============================================
cell                       count  use and connection
=========================  =====  =============================================
``sg13g2_sdfrbpq_1``       2      a register; D and SCD tied low, SCE on the
                                  cluster's scan-enable copy, CLK on a leaf
                                  straight below the unit gate of the
                                  registers round it, RESET_B as those
                                  registers have it (tied high)
``sg13g2_nand2_1``         2      enables and qualifiers
``sg13g2_nor2_1``          2      enables and qualifiers
``sg13g2_inv_1``           2      polarity
``sg13g2_a21oi_1``         1      a term added to an existing condition
``sg13g2_o21ai_1``         1      a term added to an existing condition
``sg13g2_mux2_1``          1      a hold loop or a select
``sg13g2_xor2_1``          1      a compare or parity
``sg13g2_buf_4``           1      a repeater or a fanout split
``sg13g2_dlygate4sd3_1``   1      hold delay on a new path or scan hop
``sg13g2_buf_2``           1      scan-enable copy, driving the two flops' SCE
``sg13g2_buf_2``           1      reset copy, input from ``core_rst_n``,
                                  output open with eight free loads
``sg13g2_tielo``           4      the cluster's own ties, eight loads each
``sg13g2_tiehi``           1      the flops' RESET_B
=========================  =====  =============================================

A cluster is 26.9 um wide over three rows (303 um2), and its two feed
buffers (15 um2) stand beside it. Every spare input is
tied or on its planned net. The ties and the scan-enable copy drive the
cluster's own spares, and every other output is open.

The spare flops are in no scan chain. A change that uses one stitches it
into the nearest chain between two ``clk`` flops, with the cluster's delay
cell where the hop needs hold. Because the core's registers take their
reset synchronously through their D logic, a used flop needs a load on a
reset copy and one on a scan-enable copy. The SCE pins are connected from
the start, so shift loads nothing new, and the cluster's own reset copy has
room for both flops and their logic. No net outside the cluster has to gain
a load, which a metal-only change could not buffer.

Each spare flop is a register of ``clk``. It hangs on the unit domain
(the unit gate ``u_gate_<unit>.u_gate``, or the free-running clock) that
holds most of the registers within 50 um of its cluster at global
placement, on the gate's own net and never behind one of the synthesis
gates of a single enable, which would let it tick only with that enable.
The ``dac_clk`` registers take no spare, since the cluster's reset copy and
the chains serve ``clk``. The tree builder treats a spare as one more sink
of that net. At the tree stage, a cluster whose spares arrive more than 0.10 ns from
the median of their domain's registers within 50 um of the cluster moves
them to the leaf of that domain, straight below the unit gate, that arrives
within 0.10 ns of that median and has room for both, or else gives them a
leaf buffer of their own on the upper net of the domain that lands nearest
the median, in up to four rounds (``flow/scripts/spare_clocks.tcl``). A spare on an
early leaf next to SRAM capture registers would otherwise arrive up to
0.45 ns early, which a capture path with 1.38 ns of wire budget cannot lose.
The clock report holds every spare flop to 0.15 ns of that median on the
extracted tree, since a leaf moves arrivals in steps of about one pad
(0.09 ns) and the tree stage works on the placement estimate.

Grid
----

The clusters stand on a grid of about 150 um. Each region below has its own
origin and spreads its points evenly, with a point in the middle of each
cell of the region's grid, because the regions' edges are not a whole
number of pitches apart and one grid for the whole core leaves cells 165 um
from a cluster:

===========================  ==============================  ==============
region                       extent                          pitch (x, y)
===========================  ==============================  ==============
west column                  core edge to the tail strips    167 um, 105 um
east column                  above the monitor's place       167 um, 105 um
drain lane                   beside pair D, west of the      one column,
                             monitor's place                 95 um
east strip                   east of the monitor's place     one column,
                                                             95 um
monitor's place              ``txfb_monitor`` only           167 um, 105 um
channels A to D              one row along the middle        200 um
===========================  ==============================  ==============

The columns reach in to the tail strips' ends, so the cells beside pair D
are in reach. A point on an SRAM or its halo (the tone map's corner) is left
out. Each cluster is placed at the free place nearest its point, over three
whole rows and clear of the monitor's place unless it belongs to it. The
regions and places depend only on the outline, the SRAMs and the monitor's
place, so every cluster outside the monitor's place has the same position
in both revisions. ``txfb`` has 77 clusters and ``txfb_monitor`` 85.

The clusters add about 2.5 points to each channel's fill (channel D
reads 57.9% on the trial placement against 55.4% without them).

The limit on reach is a routed distance (x plus y) of 150 um from the
centre of every standard cell to the centre of the nearest spare of each
kind. A kind can lie 17 um (x plus y) from its cluster's centre, so the grid
is set for about 130 um to the cluster centres. The gates of one instance
stand in the middle row, and the two instances of the other kinds at
opposite ends of the outer rows. ``make spare-report`` gives the
reach of each kind and, for each cluster, the free loads of the nearest
reset copy and scan-enable copy (at least two).

Placement status
----------------

The clusters are created by ``flow/scripts/spares.tcl`` at the end of the
global placement, after the scan chains are stitched, and are FIRM from
then on. Legalization, the tree stage's placements and every ECO round
therefore place other cells round them. The gates, ties and copies and the
cluster's own nets are dont_touch. The flops cannot be, since a dont_touch
flop stops the tree builder. Each copy takes its input through a feed
buffer of its own (``feed_<cluster>_se``, ``feed_<cluster>_reset``,
``sg13g2_buf_1``), which is no spare and which the repairs may size. A copy
on the reset or scan-enable net itself would be a load that the resizer
cannot leave alone: it refuses to buffer a net with a dont_touch load, and
without dont_touch its sizing trials left two copies PLACED in the global
route stage of the first trial. After every stage, ``make`` compares the
spares with the place stage's database (``flow/scripts/check_spares.tcl``)
and fails the stage on a cluster missing from the grid or far from its
point, on a spare that is missing, moved, resized, no longer FIRM or no
longer dont_touch, on an input that is open or off its planned net (a flop's
clock outside its unit domain, or a copy's input off the reset or
scan-enable tree, through buffers and clones), and on an output that drives
anything it did not drive at placement. Antenna diodes on a spare's net are
not counted as loads. ``make
spare-check-fails`` and ``make spare-report-fails`` show both scripts
failing on a placed database with a cluster removed, a flop moved, an input
opened, a scan-enable copy loaded past its room and a gate no longer
dont_touch.

Area
----

The clusters take 23,331 um2 in ``txfb`` and 25,756 um2 in
``txfb_monitor``, 1.8 and 2.0 points of utilization, and count in it
like every other cell. That is more than the plan's 18,000 um2, because the
150 um reach is counted to each spare's own centre and the regions' edges
need more points. The area is to be won back from cells that serve no
budget, first the clock tree's upper levels, whose buffers were
``sg13g2_buf_16`` whatever their load.

Scan
====

Scan flops are placed by the tools and then stitched by location into eight
chains of 607 flops (603 in the last), in 40 um bands walked east and west
in turn. The ``dac_clk`` flops lead the first chain, and a lockup latch
(``sg13g2_dllrq_1``) hands it over to ``clk``. Neither a chain's end nor
the lockup latch hangs on a synchronizer's first stage.
