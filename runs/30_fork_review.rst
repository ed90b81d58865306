=====================================================
Run 30: the tree stage after the fork's review
=====================================================

Run 30 builds the tree stage and the global routes again on run 26's
placed databases (``1ab4fca``), at three threads, with the changes of
``1bc098d`` that answer the review of the fork (design review, C1, C2,
C4 and C7). It was built beside run 29, which builds release 1.1 from
``e46a2b5`` without them, so none of this is in release 1.1.

Cause and fix
=============

The unit gates were copied before the fine gates of synthesis moved, and
a fine gate was never split, so 98 sinks east of the middle in ``txfb``
and 40 in ``txfb_monitor`` still hung below a west gate, and in ``txfb``
the branch of ``u_polyphase._1691_`` crossed ``u_tail0`` and ``u_coef1``
twice. The fine gates now move to their sinks and split at the middle
first, and the unit gates are copied after them. Six fine gates of
``txfb`` and three of ``txfb_monitor`` are split.

The tree builder balanced shallow unit gates with delay buffers ahead of
them, on the ungated clock (four to six, run 28), which toggle in idle.
The chains now move behind their gates. The setup repair at the end of
the tree stage took SRAM inputs back under their hold (``u_bank1`` at
-0.076 ns), so it keeps its buffers and hold is repaired once more after
it. Gates moved into a macro are legalized before the tree.

Results
=======

Tree stage, ``make clock-report`` (estimate, slow corner, no derates),
``flow/scripts/cell_classes.tcl``, and a walk from every register to the
gate or fork above it:

=============================  ================  ================  ================  ================
item                           ``txfb`` run 28   ``txfb`` run 30   monitor run 28    monitor run 30
=============================  ================  ================  ================  ================
insertion (ns)                 2.290             2.243             2.298             2.287
skew (ns)                      0.455             0.420             0.371             0.378
tree buffers                   1,351             1,312             1,871             1,761
clock cells (um2)              49,796            49,520            67,284            64,608
every counted cell (um2)       641,418           637,081           763,282           758,884
registers east of the middle   98                0                 40                0
below a west gate
worst hold at the tree (ns)    -0.076            +0.051            -0.303            +0.050
worst setup at the tree (ns)   +0.001            +0.001            -0.067            -0.298
=============================  ================  ================  ================  ================

Every unit gate now stands behind the fork alone, except
``txfb_monitor``'s ``u_gate_transform.u_gate_east``, behind the fork and
one delay buffer. The SRAM pins read at most 0.253 ns (``u_coef0``) in
``txfb`` and 0.273 ns (``u_bank2``) in ``txfb_monitor`` from their capture
registers at the tree stage, which the ECO's SRAM round takes up on the
extracted tree. The final drop's worst setup at the tree stage is
butterfly 1's ``diff_sum[8]`` (run 25).

A last trial pads early leaves at the tree stage only to within 0.45 ns of
the latest sink instead of 0.35 ns, since the extraction added up to
0.09 ns of skew in run 26 and the ECO's clock window pads the extracted
tree where it grows further. ``txfb`` then takes no pad buffer (23 before)
and reads 0.506 ns of skew, ``txfb_monitor`` 66 (231 before) and 0.453 ns,
with 1,288 and 1,594 tree buffers and the same insertion. It is taken
(``flow/txfb/clock.tcl``); its global routes were not built.

Global routes after the repair step, before that last trial:

=============================  ================  ================  ================  ================
item                           ``txfb`` run 28   ``txfb`` run 30   monitor run 28    monitor run 30
=============================  ================  ================  ================  ================
overflow                       0                 0                 0                 0
setup (ns)                     -0.788            -0.143            -1.917            -0.669
TNS (ns)                       -2.11             -0.40             -18.96            -5.13
hold (ns)                      +0.009            +0.045            +0.042            +0.008
=============================  ================  ================  ================  ================

The tree stage's check of its shape (``a645079``) passes on both
revisions. On run 28's ``txfb`` tree, ``flow/scripts/spoil_clock_trunks.tcl``
stops it in each of its three cases::

  clock trunk: the port's net drives clkbuf_fork_east clkbuf_fork_west u_stream.xl_valid_reg
  clock trunk: clknet_trunk_west drives u_stream.xl_valid_reg
  clock trunk: clknet_tap_west_3 drives 11 loads

Not checked
===========

Nothing of run 30 was routed in detail, extracted or signed off, and
idle power, which the delay buffers behind the gates should lower, was not
measured. The changes wait for the next ``make signoff``.
