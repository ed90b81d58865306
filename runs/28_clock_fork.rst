===========================================
Run 28: the clock tree forked at its pin
===========================================

Run 28 builds the tree stage again on run 26's placed databases
(``3_2_place.odb`` of ``1ab4fca``, both revisions) with the fork at the
clock pin, in eight trials at four threads, and takes the last one into
``812d307``. Each trial was judged on ``make clock-report`` of its tree
stage (parasitics estimated from placement, slow corner, no derates),
against run 26's tree stage read the same way: 2.645 ns of insertion and
0.514 ns of skew in ``txfb``, 2.725 and 0.509 ns in ``txfb_monitor``. Run
26's extracted final tree read 2.729 and 2.733 ns, 0.08 and 0.01 ns above
these estimates, after eight ECO rounds that each edit the tree.

Cause
=====

Every sink shared about 1,000 um of wire from the port's buffer on the
east column's top row round the strips' east ends to the root in channel
C (904, 454 um), and the west column's branches crossed back from there.
The five earlier attempts worked below that detour.

Trials
======

==  ==========================================================  ==================  ==================
#   tree                                                        ``txfb``            ``txfb_monitor``
==  ==========================================================  ==================  ==================
1   fork buffers at the column tops, unit gates moved onto the  stopped             stopped
    trunk line, tree builder over all
2   fork buffers, gates at their sinks' centre, trim 10 rounds  not read            not read
3   as 2, trim 40 rounds, no dummy loads                        2.869, 0.614        2.721, 0.470
4   own trunks and band taps, tree builder on the listed nets   2.92 (derated),     not read
    only (``-clk_nets``)                                        3,655 pad buffers
5   trunks and taps, unit gates on the trunk, tree builder      2.595, 0.564        2.666, 0.608
    over all, its buffers taken off the port's net and trunks
6   as 5, padding fixed, buffers taken off through the delay    2.471, 0.437        2.394, 0.363
    buffers too
7   as 6, delay buffers trimmed to 2.30 ns instead of 2.52      2.263, 0.464        2.235, 0.346
8   as 7, leaves sg13g2_buf_8, SRAM round at the tree (taken)   2.290, 0.455        2.298, 0.371
==  ==========================================================  ==================  ==================

Each entry is insertion and skew in ns. Trial 1 was stopped after its trim:
the tree builder counted each unit gate's 1x output across its whole
column as the gated branch's latency and padded the ungated registers to
match, so the stream unit's registers stood at 4.29 ns (derated) and ten
trim rounds left them at 3.348 ns. In trials 2 and 3 the tree builder no
longer moved the fine gates of synthesis to their sinks, as it had while
the port drove its root: ``u_polyphase._1691_`` stayed at (408, 132 um),
about 450 um from its sinks in channel C, and its branch came out latest.
Its own tree on each fork net also set its root between the sinks and
reached the unit gates through leaves across the column (the polyphase
gate at (468, 340 um) from a leaf at (773, 223 um)). Every clock gate now
moves to its sinks' centre ahead of the tree.

Trial 4 gave the tree builder only the tap and gate nets, which leaves
gated and ungated branches unbalanced; padding every early leaf up to the
latest took 3,655 buffers in ``txfb`` and 3,764 in ``txfb_monitor``, and it
was not taken. From trial 5 on the tree builder balances the whole tree
and its buffers on the port's net and the trunks are taken out
afterwards. In trial 5 the padding padded a leaf together with the buffer
above it, so that sinks such as ``u_polyphase.g_lane[0].u_mac.operand_q[10]``
took eight pad buffers and became the latest (2.595 ns). A leaf below one
padded in the same round now waits for the next round.

Trial 7 left three polyphase SRAM clock pins of ``txfb`` 0.38 ns after
the registers that capture their read data, behind chains of delay
buffers that balanced them against the MAC array's registers. The ECO's
SRAM round, run at the tree stage in trial 8 with a floor of 1.85 ns,
took three of those delay buffers out, and ``u_coef1`` reads 0.250 ns
against the report's 0.25. The other SRAM pins of ``txfb`` read 0.245 ns
or less, those of ``txfb_monitor`` 0.202 ns or less.

Area
====

The tree's cells at the tree stage, from ``flow/scripts/cell_classes.tcl``:

=========================  ================  ================  ================  ================
um2                        ``txfb`` run 26   ``txfb`` fork     monitor run 26    monitor fork
=========================  ================  ================  ================  ================
clock cells                65,967            49,796            74,952            67,284
every counted cell         655,655           641,418           774,889           763,282
=========================  ================  ================  ================  ================

The leaves at sg13g2_buf_8 (10,865 and 13,690 um2 less) and the dummy
loads left out (5,093 and 5,291 um2) make most of the difference. The
final drop pads 329 leaves where the base pads 89, 7,760 um2.

Global route
============

Trial 8 was routed globally with the repair step (``5_0_grt`` and
``5_1_grt``), against run 26's global routes:

=================================  ===============  ===============  ===============  ===============
global route                       ``txfb`` run 26  ``txfb`` fork    monitor run 26   monitor fork
=================================  ===============  ===============  ===============  ===============
overflow                           0                0                0                0
setup after repair (ns)            -1.280           -0.788           -1.646           -1.917
TNS after repair (ns)              -12.43           -2.11            -21.08           -18.96
hold after repair (ns)             +0.046           +0.009           +0.027           +0.042
=================================  ===============  ===============  ===============  ===============

The final drop's worst path is still butterfly 1's (run 25), which the
ECO rounds close. Nothing of trial 8 was routed in detail; run 29 builds
both revisions from a clean checkout.

Not checked
===========

The fork nets' routing on Metal5 over the strip, the trunks' extraction
and the SRAM pins on the extracted tree are read only in run 29. Trials 2
and 4 (``txfb_monitor``) were not read with the clock report, and trial
1 was stopped.
