====
Runs
====

Timing is at the slow corner (1.08 V, 125 C) in mode ``func``, with 5%
derates and 0.22 ns of setup uncertainty; hold is at the fast corner from
run 07 on. Runs 08 and 09 used the flow of ``561015a`` before its
stitcher change, with detailed routing stopped after two iterations in
run 09. From run 11 on, WNS, TNS and hold are read on the global routes
after the repair step, and from run 15 on extracted at sign-off again.
Runs 16 to 18 are in the landscape outline of the floorplan document;
run 18 continues run 17's routed database with targeted ECO rounds, and
run 19 is the final-drop revision ``txfb_monitor``, whose figures are at the
clock tree (estimate) and global route. Run 21 is ``make signoff`` from a
clean checkout of both revisions; run 22 routes ``txfb_monitor``.
Run 24 repeats run 21 for ``txfb`` and routes ``txfb_monitor`` from a seeded
placement (stopped in detailed route at 1,652 markers).
Before the clock tree the clocks
are ideal, and parasitics are estimated from placement.
Run 25 is ``make signoff`` from a clean checkout of both revisions,
the final drop continued at ``690ff96`` from its fourth ECO round; its
row gives ``txfb_monitor``'s figures, and its ``txfb`` repeats run 24.
Run 26 is ``make signoff`` from a clean checkout of both revisions, release
1.0; its row gives ``txfb_monitor``'s figures, and its record both
revisions'. Run 27 reads run 26's databases and builds nothing. Run 29 is ``make
signoff`` from a clean checkout, stopped in the ECO rounds and continued
with the flow's fixes; its row gives ``txfb``'s sign-off figures. Run 28
builds the tree stage and the global routes again on run 26's placed
databases; its row gives ``txfb``'s figures at global route and its cell
area at the tree stage, and run 30 does the same after the fork's review.
Run 31 builds versions of the notch monitor to the tree stage; its row
gives the monitor's synthesized area as built. Run 32 is ``make signoff`` from a clean
checkout of both revisions; its row gives ``txfb_monitor``'s sign-off
figures (``txfb`` passes, setup +0.124 ns and hold +0.075 ns). Run 33 is
``make signoff`` from a clean checkout of both revisions, release 1.1;
its row gives ``txfb_monitor``'s figures (``txfb``: setup +0.130 ns, hold
+0.070 ns). Runs 34 to 36 are ``make signoff`` from clean checkouts,
stopped while the tree stage's leaves were changed; run 35's row gives
``txfb``'s figures at global route. Run 37 is ``make signoff`` from a clean
checkout of both revisions; its row gives ``txfb_monitor``'s figures
(``txfb``: setup +0.148 ns, hold +0.062 ns, clock-pin slew over its
limit). Run 38 was stopped at its start. Run 39 is ``make signoff`` from a
clean checkout of both revisions, release 1.2; its row gives
``txfb_monitor``'s figures (``txfb``: setup +0.205 ns, hold +0.056 ns).
Run 40 rebuilds release 1.2 from a clean checkout, byte for byte as run
39; its row gives ``txfb_monitor``'s figures. Runs 41, 42 and 44 are the
late change's level ``txfb_monitor_eco1``, whose rows they give: run 41
the ECO on run 39's database, runs 42 and 44 ``make signoff`` of the late
change in run 40's ``build/``. Run 43 is ``make signoff`` of the late
change from a clean checkout, which built the final drop and the new level
byte for byte as runs 40 and 42 and was stopped before its sign-off ended.
Run 45 runs the benches, mutants and planted faults of the three levels on
the RTL and builds no layout. Run 46 places the spare clusters and builds
both revisions through the whole flow on release 1.3's tree; its row gives
``txfb``'s sign-off figures. Run 47 builds
the tree stage and the global routes again on release 1.3's placed
databases with the tree's buffers sized to their loads; its row gives
``txfb``'s figures at global route and its cell area at the tree stage.
Run 48 builds run 46's placements to global route with the sized tree,
and with the flow findings' fixes on top; its row gives ``txfb``'s figures
with both, the removal on the last route left out. Run 49 replays each
finding's fix on release 1.3's databases at the stage where it acts; its
row gives ``txfb_monitor``'s second ECO round. Run 50 is release 1.4:
both revisions by ``make signoff``'s commands from a clean checkout, and
the late change's level by ``make eco1`` and ``make signoff-eco1`` on its
build; its row gives ``txfb_monitor``'s figures (``txfb``: setup +0.164
ns, hold +0.088 ns; ``txfb_monitor_eco1`` in its record).

===  =======================  =======  ========  ========  =========  ===========  =====  ===============  ===============================
run  stage reached            commit   WNS (ns)  TNS (ns)  hold (ns)  overflow     DRC    cell area (um2)  record
===  =======================  =======  ========  ========  =========  ===========  =====  ===============  ===============================
01   detailed placement       bdb9ca8  -2.721    -132.8    -0.459     not routed   n/a    593,773          :doc:`01_first_place`
02   global placement, stop   dc6c307  n/a       n/a       n/a        not routed   n/a    n/a              :doc:`02_global_place_stop`
03   detailed placement       7d3382c  +0.028    0         -0.438     not routed   n/a    571,953          :doc:`03_place`
04   clock tree, slow corner  7d3382c  +0.006    0         +0.051     not routed   n/a    not taken        :doc:`04_cts_trial`
05   clock tree, slow corner  7d3382c  +0.001    0         +0.050     not routed   n/a    not taken        :doc:`05_cts_gates`
06   global route, stopped    096a8bd  n/a       n/a       n/a        not removed  n/a    not taken        :doc:`06_global_route_trial`
07   global route, probe      930e36e  not read  not read  not read   5,794        n/a    not taken        :doc:`07_global_route_corridor`
08   global route             561015a  -4.421    -450.5    -0.685     0            n/a    642,561          :doc:`08_global_route_wide`
09   GDS, full sign-off       561015a  -7.916    -1,539    -0.295     0            2,882  643,936          :doc:`09_first_gds`
10   global route, stopped    b611eb1  n/a       n/a       n/a        not removed  n/a    not taken        :doc:`10_outline_51`
11   detailed route, stopped  6649888  -1.804    not read  -0.260     0            n/a    not taken        :doc:`11_spine_packing`
12   global route, probes     6649888  n/a       n/a       n/a        not removed  n/a    not taken        :doc:`12_floorplan_probes`
13   global route, probe      5d37612  n/a       n/a       n/a        not removed  n/a    not taken        :doc:`13_notch_blockage`
14   detailed route, stopped  b4cc80a  -0.396    -4.666    -0.182     0            n/a    not taken        :doc:`14_second_pass`
15   GDS, full sign-off       970159e  -3.652    -333.3    -0.060     0            3      661,169          :doc:`15_second_gds`
16   GDS, timing sign-off     bafa656  -0.140    -0.250    +0.023     0            n/a    not taken        :doc:`16_landscape`
17   GDS, full sign-off       649c182  -0.248    -0.867    -0.027     0            3      672,530          :doc:`17_signoff`
18   ECO rounds, sign-off     806ce2e  -0.031    -0.075    pass       0            0      679,126          :doc:`18_eco_targets`
19   global route, trials     806ce2e  -0.154    -0.240    +0.015     702 or more  n/a    not taken        :doc:`19_monitor_place`
20   ECO rounds, sign-off     a4429c4  +0.023    0         +0.056     0            0      677,842          :doc:`20_final_rounds`
21   make signoff, clean      8b9e717  +0.107    0         +0.057     0            0      677,896          :doc:`21_release`
22   detailed route, stopped  110209f  not read  not read  not read   26           n/a    not taken        :doc:`22_monitor_route`
23   global route, trials     6123aea  -1.056    -20.44    +0.001     0            n/a    not taken        :doc:`23_monitor_seed`
24   make signoff, clean      9f9df33  +0.107    0         +0.057     0            0      677,896          :doc:`24_release`
25   make signoff, clean      ea6b091  +0.105    0         +0.064     0            0      804,113          :doc:`25_release`
26   make signoff, release    1ab4fca  +0.116    0         +0.089     0            0      803,926          :doc:`26_release`
27   none, area by class      1ab4fca  n/a       n/a       n/a        n/a          n/a    802,282          :doc:`27_utilization_classes`
28   global route, trials     812d307  -0.788    -2.11     +0.009     0            n/a    641,418          :doc:`28_clock_fork`
29   make signoff, continued  e46a2b5  -0.135    -0.135    +0.035     0            0      668,929          :doc:`29_fork_signoff`
30   global route, trials     1bc098d  -0.143    -0.40     +0.045     0            n/a    637,081          :doc:`30_fork_review`
31   tree stage, trials       6bdb973  n/a       n/a       n/a        not routed   n/a    69,758           :doc:`31_monitor_registers`
32   make signoff, clean      3548819  -0.041    -0.041    +0.084     0            0      783,984          :doc:`32_release_attempt`
33   make signoff, release    f7b3c6c  +0.046    0         +0.100     0            0      783,748          :doc:`33_release`     
34   detailed route, stopped  1bfe2a3  n/a       n/a       n/a        0            n/a    not taken        :doc:`34_tree_stage`
35   ECO round 1, stopped     25ff04e  -0.124    -0.532    +0.046     0            n/a    not taken        :doc:`34_tree_stage`
36   tree stage, stopped      8fdbe21  n/a       n/a       n/a        not routed   n/a    not taken        :doc:`34_tree_stage`
37   make signoff, clean      21bb042  -0.002    -0.002    +0.088     0            0      772,640          :doc:`37_release_attempt`
38   synthesis, stopped       b2c03f2  n/a       n/a       n/a        not routed   n/a    not taken        :doc:`37_release_attempt`
39   make signoff, release    4897bb3  +0.114    0         +0.100     0            0      772,962          :doc:`39_release`
40   make signoff, clean      9ec300a  +0.114    0         +0.100     0            0      772,962          :doc:`40_rebuild`
41   ECO level, sign-off      3fdb729  +0.114    0         +0.090     0            0      774,319          :doc:`41_eco_trial`
42   make signoff, ECO level  413f590  +0.114    0         +0.090     0            0      774,319          :doc:`42_late_change`
43   ECO level, stopped       413f590  as 42     as 42     as 42      0            n/a    774,319          :doc:`42_late_change`
44   make signoff, release    553c570  +0.114    0         +0.090     0            0      774,319          :doc:`42_late_change`
45   RTL, mutants             bdfec53  n/a       n/a       n/a        not routed   n/a    n/a              :doc:`45_survivors`
46   make signoff-revision    3f0e4c5  +0.145    0         +0.057     0            0      681,171          :doc:`46_spare_trial`
47   global route, trials     2c24ca3  -0.169    -0.479    +0.051     0            n/a    621,080          :doc:`47_area`
48   global route, trials     3a31ae9  -0.175    -0.619    +0.052     0            n/a    653,928          :doc:`48_respin_trial`
49   ECO round 2, replays     f919493  -0.274    not read  +0.023     n/a          n/a    not taken        :doc:`49_findings`
50   make signoff, release    75a79ad  +0.093    0         +0.101     0            0      791,265          :doc:`50_release`
===  =======================  =======  ========  ========  =========  ===========  =====  ===============  ===============================
