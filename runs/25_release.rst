==========================================================
Run 25: make signoff from a clean checkout, both revisions
==========================================================

Run 25 is ``make signoff`` on a clean clone of commit ``ea6b091`` with
``build/`` empty (started 16:09), six threads and seven for routing. Its
``txfb_monitor`` stopped in the fifth ECO round (below); the fix,
``690ff96``, changes only that revision's last three rounds, so the clone
was brought to ``690ff96``, the revision's databases up to the fourth
round kept (their inputs' content is the same at both commits), and
``make REVISION=txfb_monitor layout signoff-revision`` went on from there
(started 18:33). A first clean clone of ``42eb99e`` (15:10 to 16:09) had
stopped in the final drop's repair at global route; it was ended and its
figures are given below where they explain a change. Every figure below is
read from these runs' logs and ``signoff``'s report.

.. image:: 25_monitor_route.png
   :width: 300

The picture is run 25's routed ``txfb_monitor``; its ``txfb`` is run 21's
layout (``21_route.png``).

txfb: SIGNOFF PASS, the clock report missed
===========================================

::

  SIGNOFF PASS txfb: 30 passed; not applicable: frozen, rebuilt, levels,
  record

Run 25 repeats runs 21 and 24 exactly: every figure of ``signoff``'s
report (setup +0.10682 ns, hold +0.056948 ns, 55.305 mW, cell area
677,896 um2, die area 1,896,846 um2) and every line of the own checks'
summaries. The commits since run 24 change only the final drop's flow.

=================================  ========================  ======
own check                          figure                    result
=================================  ========================  ======
``make scan-shift``                8 chains, 603 to 607      pass
``make fourstate``                 no unknown control out    pass
``make clock-report``              insertion 2.728 ns (2.7)  fail
                                   skew 0.547 ns (0.6)
``make idle-power``                11.1% (15%)               pass
``make utilization``               51.6% (51%, +1)           pass
=================================  ========================  ======

txfb_monitor
============

West channel mouths (``42eb99e``)
---------------------------------

Run 24's detailed route of the final drop kept its last markers in two
boxes of about 40 x 30 um at the west corners of the SRAMs' pin edges in
channels A and B (bank 1's north-west corner, 1,015 of 1,910 markers in
iteration 10; bank 2's south-west corner, 581). There the seeded placement
stood 43 to 50% full against the base's 28 to 30%, and global route sent
378 and 214 nets through the two corners, against the base's 249 and 184.
The revision's global placement now holds partial blockages of at most 30%
over the west mouths of channels A and B (x 438.6 to 538.6 um, across each
channel's height), removed before legalizing. Placed so, the mouths stand
15 to 23% full, and global route sends 248 and 164 nets through the two
corners, with no overflow (demand 402,057). A trial with soft blockages
emptied the channels' mouths but packed the column beside bank 1 and bank
2 to 53 and 61%, and was not taken.

Repair at global route (``ea6b091``)
------------------------------------

In the clone of ``42eb99e`` the repair at global route stopped with
``[ERROR GRT-0232] Routing congestion too high``: its incremental route had
ended with overflow (GRT-0115) and the antenna round's incremental route
then refused to go on. The revision now routes every net again after the
repair (no overflow), repairs timing once more on that route, routes again,
and then runs the antenna round. A trial that repaired the second time
under an incremental route stopped with ``GRT-0229`` (an edge's usage at
65535, as GRT-0228 in run 24), so the second repair runs without one.
Figures at the global-route estimate: -0.915 ns after the first repair,
-2.040 ns on the full route, -1.484 ns after the second repair, -1.646 ns
setup and +0.027 ns hold once the antenna round's route was in.

Detailed route
--------------

The detailed route (seven threads) ran 42 minutes and cleared every marker
in its fifth iteration (21,142, 9,519, 8,759, 138, 0), and again after the
antenna round (1,499, 199, 159, 0). Run 24's had 1,652 left after twelve
iterations and 4 h 10 min.

ECO rounds
----------

Setup and hold read on each round's extracted parasitics at its start,
both corners in one session:

=====  ==============================  ========  ========
round  edits                           setup ns  hold ns
=====  ==============================  ========  ========
5_3    SRAM nets, repair               -1.865    -0.090
5_4    split, repair                   -1.810    -0.099
5_5    repair                          -1.734    -0.394
5_6    targeted edits                  -1.789    -0.020
5_7    split, repair (margin 0.1)      -0.089    -0.081
5_8    hold margin 0.1                 -0.089    +0.020
5_9    retap                           -0.067    +0.058
after  (5_9's own extraction)          +0.046    +0.064
=====  ==============================  ========  ========

The failing paths after routing ran from ``u_transform.bf1_a[0]_reg``,
which the placement had put in channel B (727, 733 um) with its loads in
channel A, through butterfly 1's adder to ``diff_sum`` registers in the
east column, about 360 um from their last gate: two stages drove 0.47 pF
and 0.10 to 0.13 pF with a slew of about 1.5 ns. The resizer placed no
buffer on them (RSZ-0075 on every driver it tried); the targeted round's
split of setup stages (19 drivers, ``sg13g2_buf_8`` beside each) took the
revision from -1.789 to -0.089 ns.

In run 25's clone of ``ea6b091`` the fifth round stopped in its setup
repair with ``[ERROR RSZ-0074] Failed to build tree from global routes for
pin 'u_transform._22422_/Y' and net '_17798_' ... found route to 1 pins,
expected 2``. Since the setup repair had placed no buffer on extracted
wires in any round of either revision, the revision's last three rounds
leave buffering out (``690ff96``).

Sign-off
--------

::

  SIGNOFF PASS txfb_monitor: 30 passed; not applicable: frozen, rebuilt,
  levels, record

From ``signoff``'s report: setup +0.10529 ns, hold +0.063742 ns,
clock-pin slew 135.6 ps, 64.47 mW on the workload run (typical corner),
IR drop 0.181% (2.17 mV), cell area 804,113 um2, die area 1,896,846 um2,
30,898 synthesized cells, wire length 2,996,400 um; DRC, LVS, routing
and antennas clean. Its mutants: 29 of 30 and 18 of 20 caught, the
survivors 2, 93 and 98; the base's survivors are 2, 30, 92, 96, 103 and
110 (:doc:`33_release`, "Surviving mutants").

=================================  ============================  ======
own check                          figure                        result
=================================  ============================  ======
``make scan-shift``                8 chains, 729 to 732          pass
``make fourstate``                 no unknown control out        pass
``make clock-report``              insertion 2.748 ns (2.7)      fail
                                   skew 0.611 ns (0.6)
                                   7 SRAM clock pins 0.313 to
                                   0.530 ns from a capture
                                   register (0.25)
``make idle-power``                12.3% (15%)                   pass
``make utilization``               61.2% (55%, +1)               fail
=================================  ============================  ======

Utilization counts 802,486 um2 of standard cells (40,861 cells) against
the 721,734 um2 that the outline holds at 55%. The monitor alone
synthesized to 82,400 um2 (run 19) against the plan's 8% of the logic,
and the tree, the ECO rounds' hold buffers and the splits add the rest.
The outline is locked, so no attempt at this miss was made.

The clock report's misses on this revision had no attempt of their own:
the base's four attempts concerned the insertion that every sink shares,
while the final drop's SRAM clock pins, 0.31 to 0.53 ns from their
capture registers, and its skew are new misses.

Hand-off views
--------------

``make handoff`` built every view of both revisions from run 25's final
databases (``build/handoff/<revision>/``: GDS, abstract LEF, Liberty at
the slow and fast corners each written alone, netlist, SPEF at both
corners, SDC of both modes). Before the base's views were built, the
clone's ECO databases of ``txfb`` were touched in stage order, since the
pull to ``690ff96`` had made ``flow/scripts/eco.tcl`` newer than them; a
first ``make handoff`` had begun the base's round 5_3 again before it was
stopped, which overwrote that round's log; its figures (setup -0.643 ns at
the start, -0.389 ns at the end) had been read before.

What was not done
-----------------

- No run of ``make signoff`` started from ``690ff96`` itself: the final
  drop's rounds 5_3 to 5_6 were kept from ``ea6b091``, whose flow gives
  them the same inputs.
- Placement trials with the mouths' limit at 55% (the mouths came out 33
  to 63% full, and ``bf1_a[0]_reg`` stayed in channel B) were stopped at
  global route and not taken.
