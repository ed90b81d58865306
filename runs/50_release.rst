==================================================
Run 50: the re-spin of both revisions, release 1.4
==================================================

Run 50 builds both revisions from a clean checkout with ``build/`` empty,
by the commands of ``make signoff`` (the base's global placement, then
each revision's ``layout`` and ``signoff-revision`` side by side at 6
threads, 7 for routing). It is the first build of ``main`` since the spare
clusters, the sized tree and the flow findings' fixes were merged, and it
carries the register-address mend (``91cbbbe``). The final drop stopped
four times before its global route ended, and each stop was mended on
``main`` before the build went on from the stage that changed. That build
was cut off by a machine shutdown in the first ECO round; the run was then
made again from a clean checkout of ``75a79ad``, whose flow is that of
``b84495d``, with ``build/`` empty, and every stage's figures up to that
round came back exactly. That second build, started at 00:14 and ended at
04:17, gives the revisions' figures below.

The late change's level was then built by ``make eco1`` and ``make
signoff-eco1`` on a copy of that ``build/`` (the revisions' folders linked,
so that nothing was rebuilt), at ``e5b7df6``, ``837e728`` and ``3527069``, which
change only the ECO's scripts and documents (see "The late change's
level").

**Both revisions pass ``signoff`` (SIGNOFF PASS, 30 checks each), and the
late change's level passes with 31, its 265 rerouted nets within the goal
of 270.** Of the own checks, the clock report misses in both: in ``txfb`` two spare flops
stand 0.176 and 0.154 ns from their neighbours' median (0.15 ns), and in
``txfb_monitor`` five SRAM clock pins stand up to 0.488 ns from a capture
register (0.25 ns). The final drop's utilization misses (60.2% against
55%). Scan shift, four-state, idle power and the spare report pass in both,
and ``txfb``'s utilization passes (50.6%).

Stops and mends
===============

The tree stage stopped on the capture-window check. In the mending pass
``u_polyphase.u_coef1``'s pin stood 0.181 ns ahead of its latest capture
register, with no capture leaf to pad, against 0.18 ns:

::

   sram window: u_polyphase.u_coef1.u_sram/A_CLK at 1.980 ns, capture registers
     2.062 to 2.161 ns, spread 0.099 ns, worst 0.181 ns, miss
   Error: cts.tcl, 92 sram window: 1 SRAM ports miss their capture window and no capture leaf can be padded

The mending pass now stops only on ports beyond the clock report's
0.25 ns, as the second reading does (``c2fafaf``).

The first global route then ended with 2,306 overflow. Of the congestion
report's 1,823 entries, 1,675 were on gcells with no capacity, across
channel C and the coefficient SRAMs round it. The seeded placement
had filled channel C to 66% after the tree, against 47% in the base. The
stage's estimate read -26 ns, and the global-route stage stopped in its
incremental route:

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (60, 68) usage=65534 limit=5100

Two trials from the same synthesis at four threads held channel C at 45%
and at 55% during global placement with a partial blockage, as the mouths
of channels A and B already were. Both first routes ended with no overflow
after 14 and 15 extra iterations, and 55%, the channels' planned fill, was
taken (``cb8159d``).

Both trials still stopped with GRT-0229 at the end of the incremental
route. The stage removed runs of rebuffers inside that route, and the
estimate on the merged nets read -10.6 ns (14 buffers) and -13.0 ns (131
buffers). With the removal off, the route stopped again once the setup
repair had removed 76 buffers itself; without buffer removal it ended, but
at -4.795 ns, behind a run of 30 sg13g2_buf_1 within 64 um that the tree
stage's repair had strung ahead of ``u_transform.u_butterfly1.diff_sum[7]``.

The mends (``95dbfa6``, ``4ab85a6``, ``b84495d``):

- The tree stage removes runs of twelve or more rebuffers within 100 um on
  paths within 0.3 ns of failing, then repairs design, setup without
  buffering, and hold. It removed 31 in the final drop and none in the
  base.
- The global-route stage's setup repair removes no buffer inside the
  incremental route.
- The global-route stage removes runs within 200 um ahead of each full
  route, on the placement estimate, where no route is held. The final drop
  lost 64 rebuffers there, and its stage ended at -1.207 ns (TNS
  -14.3 ns) instead of -3.087 ns.

Trials and the release build gave the same logs at three, four and six
threads through the global-route stage.

Results
=======

=======================================  ===============  ===============  ===============  ===============
item                                     ``txfb`` run 39  ``txfb`` run 50  monitor run 39   monitor run 50
=======================================  ===============  ===============  ===============  ===============
``signoff``                              PASS, 30         PASS, 30         PASS, 30         PASS, 30
setup (ns)                               +0.205           +0.164           +0.114           +0.093
hold (ns)                                +0.056           +0.088           +0.100           +0.101
clock-pin slew, typical (ps)             122.2            122.9            73.0             86.0
DRC, LVS, routing, antennas              pass             pass             pass             pass
power, func workload (mW)                49.23            47.25            57.10            56.37
IR drop                                  0.159%           0.125%           0.148%           0.141%
port register skew (ns)                  0.258            0.111            0.213            0.437
clock insertion (ns, extracted)          2.277            2.187            2.190            2.440
clock skew (ns)                          0.535            0.548            0.492            0.545
SRAM pin to capture, worst (ns)          0.172            0.217            0.198            0.488 (miss)
spare flops from median, worst (ns)      no spares        0.176 (miss)     no spares        0.090
clock report (``make clock-report``)     PASS             FAIL             PASS             FAIL
cell area (um2, ``signoff``)             658,700          664,753          772,962          791,265
utilization (``make utilization``)       50.1%            50.6%            58.8% (miss)     60.2% (miss)
idle over workload                       9.8%             10.2%            12.9%            13.0%
spare reach, worst (um)                  no spares        142.8            no spares        143.0
scan shift, four-state                   pass             pass             pass             pass
mutants, all and control                 28/30, 16/20     29/30, 16/20     29/30, 18/20     29/30, 18/20
hand-off views (``make handoff``)        built            built            built            built
=======================================  ===============  ===============  ===============  ===============

The ECO rounds
==============

Worst setup and hold (ns) after each stage, on the global routes up to
5_1 and on each round's own extraction after (two-corner session, flow
SDC):

=====  ======================  =================  =================
stage  what it does            ``txfb``           ``txfb_monitor``
=====  ======================  =================  =================
4      tree (estimate)         +0.006 / +0.050    -2.129 / +0.050
5_1    global route, repair    -0.260 / +0.037    -1.207 / -0.030
5_2    routed, before          -0.219 / -0.118    -1.186 / -0.036
5_3    repair, SRAM nets       -0.012 / -0.071    -0.734 / +0.016
5_4    split, repair           +0.025 / -0.068    -0.738 / +0.026
5_5    repair                  +0.016 / -0.060    -0.732 / +0.032
5_6    targeted edits          +0.016 / -0.060    +0.068 / -0.005
5_7    split, late repair      +0.196 / -0.060    +0.032 / +0.032
5_8    split, hold margin      +0.163 / +0.046    -0.163 / +0.090
5_9    split, retap            +0.164 / +0.047    +0.092 / +0.044
5_10   split, SRAM clocks      +0.164 / +0.088    +0.093 / +0.101
=====  ======================  =================  =================

- The final drop's targeted round took it from -0.732 to +0.068 ns: it
  split nine weak drivers on failing paths (the worst,
  ``u_transform.u_butterfly1.diff_sum[14..17]``, ran about 560 um from
  channel A to the east column on an o21ai_1 and an xor2_1), and its
  clock-window pass padded 327 early leaves up to the floor of 1.901 ns
  (latest sink 2.441 ns). The base's pass padded one.
- In the final drop the SRAM clock pins arrive at 1.91 to 2.04 ns and the
  latest capture registers of five of them up to 0.488 ns later, with
  the tree's insertion at 2.440 ns against 2.190 ns in run 39. The clock
  report counts that against its own budget of 0.25 ns; sign-off's
  timing passes. Which leaves arrive late, and why, was not traced in
  this run.
- The base's two spare flops over their budget are ``spare_a0_flop1``
  (0.176 ns) and ``spare_c2_flop0`` (0.154 ns); the other 152 are within
  0.15 ns.
- The final drop's cell area is 18,303 um2 over run 39's. The spare
  clusters, the targeted round's pads and the late rounds' cells all add
  to it; they were not measured apart in this run.

The late change's level
=======================

``make eco1`` ran on the frozen final database of this run's
``txfb_monitor``. The ECO stopped three times on what the re-spun netlist
changed, each mended in ``e5b7df6``:

- A spare cluster's feed buffer drives a dont_touch net, which the search
  for a copy of the core reset took as one (ODB-0373 on
  ``spare_m0_3_reset_feed``). Feed nets are no longer copies.
- Synthesis now merges the select of the flag packet's bands byte into the
  gates of bits 3:0 of ``m_axis_tdata`` (an o21ai behind a wire buffer
  instead of an a21o), so the ECO builds that select anew from
  ``flag_packet`` and ``bytes_left`` with three sg13g2_nor2b_1.
- ``u_stream.packet_address[4]`` has 8 loads and no buffered copy, so a
  new buffer takes the place of the load nearest the new cell.

The scratch session (``eco/route_changed.tcl``), tried first on this
run's routed database before its timing rounds, left 125 markers after
ten iterations and released 47 held nets; their frozen wires crossed the
new cells on Metal1 or their pins on Metal2, and the next two sessions
did not converge (265 and 271 markers). The ECO now routes those nets
from the start (65 on the frozen final database) and releases the held
nets round a marker that names none; the scratch route then ended clean
in two sessions with 202 nets. Spliced into the database, it still broke
Metal2 spacing at held vias and wire ends and made 5 shorts (``signoff``
routing and LVS failed on that layout), since the scratch router reads
the held wires by the rules of special nets. ``837e728`` adds a detailed
route on the spliced database. Run after an incremental global route in
which each routed net was touched for new guides, it ended clean and
changed 40 more nets, but the global route had taken the wires of the
routed nets, and the 60 new nets stayed unrouted: sign-off's parasitics
check found them without parasitics. ``3527069`` runs the repair route on
the routed nets' guides copied from the scratch session, with no global
route, and stops if a routed net has no wires. It ended clean after five
iterations (73 markers at the start) and changed 63 more nets, 265 in
all, and the wire check found exactly those 265 changed. The stage ran
by hand in the same build with the committed scripts (splice, spare check
and wire check, as ``eco/eco.mk`` runs them), and ``make eco1`` then took
it as up to date and ran the final stage and ``make signoff-eco1``. A
whole ``make eco1`` from a fresh checkout of ``ecb036a``, on the same
frozen databases, then wrote the same routed list and the same
``6_final.def`` and ``6_final.v``, byte for byte.


The level's figures, from ``make signoff-eco1`` at ``3527069``:

======================================  =======================  ======================
item                                    ``txfb_monitor_eco1``    release 1.3 (run 44)
======================================  =======================  ======================
``signoff``                             PASS, 31                 PASS, 31
setup, hold (ns)                        +0.109, +0.086           +0.114, +0.090
cells added, removed, resized, moved    60, 0, 0, 0              56, 0, 0, 0
nets rerouted (goal 270)                265                      272
wire check (``eco/check_wires.tcl``)    pass, 265 changed        not run
clock-pin slew, typical (ps)            83.2                     73.1
port register skew (ns)                 0.441                    0.213
power, func workload (mW)               56.38                    57.11
cell area (um2, ``signoff``)            792,635                  774,319
mutants, all and control                28/30, 18/20             28/30, 18/20
scan shift, four-state (patched RTL)    pass, pass               pass, pass
idle over workload                      13.0%                    12.9%
clock report                            FAIL (SRAM capture)      PASS
utilization                             60.3% (miss)             58.9% (miss)
spare reach, free loads                 143.0 um; 8, 6           no spares
======================================  =======================  ======================

``make eco1-wires-fails`` then took one held net's wires out of a copy of
the ECO's database, and the wire check failed on it, naming that net.

``runs/signoff.csv`` holds the figures that ``signoff run --record``
wrote for the three levels in this run. The pictures are
``50_route.png`` and ``50_monitor_route.png``.
