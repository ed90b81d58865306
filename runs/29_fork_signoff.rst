====================================================
Run 29: make signoff of the forked tree, continued
====================================================

Run 29 is ``make signoff`` of ``e46a2b5`` from a clean checkout with
``build/`` empty, at pinned threads (6, and 7 for routing), started at
06:26. It is the first build of the forked clock tree (run 28) beyond
global route. Both revisions routed clean (no violation after detailed
route), and then the ECO rounds stopped in both revisions:

- ``txfb``'s fifth late round (``5_8_eco``) stopped at 08:01 with
  ``RSZ-0074 Failed to build tree from global routes for pin
  'u_transform._18892_/X'``, the fault that had made the final drop's late
  rounds repair without buffering since run 25.
- ``txfb_monitor``'s ``5_8_eco`` and then ``txfb``'s ``5_9_eco`` stopped
  with ``DRT-0352 Input route guides are congested``, after
  ``GRT-0115 Global routing finished with congestion`` in the round's
  incremental global route. Earlier rounds had routed again up to 1,784
  nets without it.

The build was continued in the same folder, with only the flow's fixes on
top of ``e46a2b5`` and ``make -o`` on the last good round. ``a4492fb`` lets
the base's late rounds repair without buffering, as the final drop's do.
``00f6a43`` took the congested marks off the guides, but no guide carried
one and ``txfb``'s ``5_9_eco`` stopped again. An empty incremental global
route ahead of the detailed route (``fae3428``) then let ``txfb``'s
``5_9_eco`` and ``5_10_eco`` finish, so the detailed router seems to ask the
global router's last result. ``txfb_monitor``'s ``5_8_eco`` under
``00f6a43`` stopped once more with DRT-0352, in the detailed route after its
antenna repair, which routes globally again, and its final database was
taken from ``5_7_eco`` (``FINAL_FROM=5_7_eco``), without the rounds of hold
margin, retap and SRAM alignment. ``signoff run --record`` and the own
checks ran on those final databases by hand. This is therefore no release
run, and release 1.1 is not named.

Results
=======

=======================================  ===============  ===============  ===============  ===============
item                                     ``txfb`` run 26  ``txfb`` run 29  monitor run 26   monitor run 29
=======================================  ===============  ===============  ===============  ===============
final database from                      ``5_10_eco``     ``5_10_eco``     ``5_10_eco``     ``5_7_eco``
``signoff``                              PASS, 30         FAIL             PASS, 30         FAIL
checks passed                            30               28               30               28
setup (ns)                               +0.107           -0.135           +0.116           +0.014
hold (ns)                                +0.056           +0.035           +0.089           -0.024
slew, capacitance                        pass             2 pins over      pass             1 pin over
DRC, LVS, routing, antennas              pass             pass             pass             pass
power, func workload (mW)                55.31            51.10            64.38            58.68
clock insertion (ns, extracted)          2.729            2.438            2.733            2.471
clock skew (ns)                          0.548            0.690            0.597            0.686
SRAM pin to capture, worst (ns)          0.272            0.244            0.300            0.578
cell area (um2, ``make utilization``)    676,820          668,929          802,282          780,090
utilization                              51.6%            51.0%            61.1%            59.4%
clock cells (um2)                        66,543           57,669           76,919           67,716
=======================================  ===============  ===============  ===============  ===============

Sign-off's misses, from its log::

  txfb          fail setup/func/slow_1p08V_125C: -0.13532 ns, u_transform.bf0_a[0]_reg/Q to
                u_transform.u_butterfly0.diff_sum[15]_reg/D; 1 of 10335 endpoints miss
                fail slew/func/slow_1p08V_125C: 2 pins over; worst eco_split_0_1/A 3.156 ns (at most 2.507)
  txfb_monitor  fail hold/func/fast_1p32V_m40C: -0.024101 ns, u_transform.analysed[22]_reg/Q to
                u_transform.u_bank0.u_sram/A_DIN[54]; 5 of 12341 endpoints miss
                fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_transform._17392_/X 302.8 fF

The fork does what the plan asked of it: the extracted insertion falls to
2.438 and 2.471 ns, under 2.7 ns for the first time, and the clock cells
by 8,874 and 9,203 um2, and the block's power by 4.2 and 5.7 mW. Skew
now misses instead. In ``txfb`` the earliest
sinks are the transform unit's butterfly registers (1.748 ns) and the
latest the polyphase unit's ``w_data`` (2.438 ns), behind the fine gate
``u_polyphase._1691_`` that still crossed the strips (design review, C1).
The targeted round padded 229 leaves up to its floor of 1.852 ns on the
extracted tree, and the later rounds' repairs moved both ends again. In
``txfb_monitor`` the rounds that bring the SRAM pins to their registers
never ran, and its latest sinks are SRAM pins (``u_bank3`` at 2.471 ns).

``txfb``'s setup miss is butterfly 0's ``bf0_a[0]`` net, the same shape
as the final drop's butterfly 1 of runs 25 and 26, which the late rounds
could no longer buffer. Its slew miss is a split buffer of the targeted
round (``eco_split_0_1``).

The utilization of the final drop falls from 61.1% to 59.4%, the third
attempt at it (the tree, part of which is the fork's clock cells and part
the three rounds that did not run); it stays above 56%.

What followed
=============

The review's changes (``1bc098d``, ``ab84b6d``: fine gates split at the
middle, the delay buffers behind the unit gates, hold once more at the
tree stage, less padding) came after ``e46a2b5`` and are not in this run;
run 30 judged them at the tree stage and global route. The ECO's antenna
repair routes globally after the empty pass, which was ``txfb_monitor``'s
last stop; ``ee278d5`` runs the empty pass there too, which no run has
built yet.

Not checked
===========

Scan shift, four-state and idle power were not run on run 29's
databases, and the hand-off views were not built. ``txfb_monitor``'s
figures come from its seventh round, not its last.
