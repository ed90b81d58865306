=====================================================
Run 23: txfb_monitor placed from the base's placement
=====================================================

Run 23 holds the trials that led to the seeded global placement of
``txfb_monitor`` (``flow/scripts/seed_place.tcl``, commits ``6123aea`` and
``fd70d8d``). Each starts from the synthesized netlist, floorplan and grid
of run 21's ``txfb_monitor`` and runs the flow of ``6123aea`` to global
route, on three threads, with the seed taken from run 21's global
placement of ``txfb``.

Diagnosis
=========

The detailed route of run 22 stopped at about a thousand markers from its
fourth iteration on. Its markers of iteration 5 (1,141) lie in three
places: 485 at the east mouth of channel B (x 1,200 to 1,300 um, y 700 to
800 um), 294 at the east mouth of channel A (y 900 to 1,000 um) and 273 at
the west mouth of channel B (x 400 to 500 um); 844 of them are shorts. Its
global route's overflow (26 GCells) lay in one column of GCells at channel
B's west mouth (x 475 to 482 um, y 662 to 770 um), all of it horizontal.

The placed cell area in the west column beside channel B (x 0 to 480 um,
y 560 to 800 um) shows why, by unit (um2, from ``3_2_place.odb``):

=============  ==================  =========================
unit           ``txfb``, run 21    ``txfb_monitor``, run 21
=============  ==================  =========================
u_transform    17,955              32,177
u_stream       7,281               13,742
u_polyphase    18,276              3,070
u_peak         9,649               12,909
all cells      56,863              64,948
=============  ==================  =========================

With the monitor's 82,400 um2 in the south-east, the global placer found
another arrangement of the base's units: the transform unit moved into the
west column at the mouth of the channel whose SRAMs it reads, and the
cells there rose from 34 to 50% to 52 to 70% of the rows in 50 um bins.
The monitor's own nets are not the cause: 814 nets join it to other cells,
with 113,600 um of half-perimeter in all, and its settings registers stand
at both ends of the die as the placer chose.

Trials
======

Trial a seeds the base's flops and lets the placer place the rest
(``global_placement -incremental``). Trial b places every cell before the
placer starts: the flops at the base's positions, every other cell at the
mean of its placed neighbours (nets of at most 32 pins, six passes), and
the monitor's own cells, which have no seeded neighbour, at their region's
centre; the placer then skips its initial placement
(``-skip_initial_place``). 4,853 of the 5,934 flops have a seed position.

=================================  ===========  ===========  ===========
figure                             run 21       trial a      trial b
=================================  ===========  ===========  ===========
half-perimeter after placement     1,678,468    1,854,229    1,764,390
u_transform in the window (um2)    32,177       15,666       11,587
latest sink after the tree's trim  3.118 ns     2.900 ns     2.948 ns
global route overflow, own         26 (run 22)  0            0
reserve (Metal1-3 0.2, Metal4-5
0.1)
global route overflow, base's      1,137        37           558
reserve (0.3 / 0.2), probe of
15 iterations
demand with the own reserve        399,807      408,880      402,396
setup at the tree (estimate)       -1.221 ns    -3.427 ns    -2.100 ns
repair at global route             finishes     stops        finishes
setup after that repair            +0.001 ns    n/a          -1.056 ns
=================================  ===========  ===========  ===========

Trial a's repair stopped in its first move of ``repair_timing`` with
``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
(176, 106) usage=65535 limit=5100``, an edge at x 1,267 um and y 763 um
(the south-east corner of bank 2). A second run of the step on three
threads and the release run 24 on six threads stopped at the same move
with the same message. Trial b's repair finished; the flow now seeds as
trial b does (``SEED_MODE = skip``). The setup figure at global route is
the estimate on the global routes after the repair, which read -1.280 ns
at the same point in the base's run 21; the ECO rounds work on extracted
parasitics.

The own checks on trial b's netlist
===================================

To try the own checks' harness on the final drop before any routed netlist
existed, ``make idle-power`` and ``make scan-shift`` ran with
``REVISION=txfb_monitor`` on the netlist written from trial b's
``5_1_grt.odb``, with no parasitics for the power figures (commit
``9f9df33``, whose power bench takes the revision's defines). Scan shift
passed on all eight chains (seven of 732 flops, one of 729). Idle power
read 5.334 mW of standard-cell power against 46.065 mW in the workload,
11.6% (limit 15%). These are not the revision's figures: its routed
netlist does not exist.

What was not run
================

No trial was routed in detail: trial b's flow is the one that the
final drop's release run starts from, and its detailed route is recorded
with that run.
