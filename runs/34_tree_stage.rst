=================================================
Runs 34 to 36: the tree stage's leaves, trials
=================================================

Release 1.1 (run 33) missed the clock report's skew in ``txfb`` (0.698 ns)
because its earliest sinks hung from leaves that also drove buffers, and
its SRAM budget in both revisions because the tree builder put SRAM clock
pins on shared branches with long wires. These runs change the tree stage
(``flow/scripts/clock_leaves.tcl``) and judge it at the tree stage and at
global route on run 33's placed databases, which the flow up to the tree
stage rebuilds unchanged. Runs 34 to 36 are ``make signoff`` from clean
checkouts, each stopped once a trial or a replay showed a fault in what
it carried. Run 37 builds the result, in a record of its own.

Calibration
===========

The tree is judged on ``make clock-report`` without derates. On run 33's
databases the placement estimate, the global routes' estimate and the
routed extraction (before the ECO rounds) read:

======================  ==========  ==========  ==========  ==========  ==========  ==========
item                    ``txfb``    ``txfb``    ``txfb``    monitor     monitor     monitor
                        placement   global      routed      placement   global      routed
======================  ==========  ==========  ==========  ==========  ==========  ==========
insertion (ns)          2.243       2.401       2.312       2.287       2.303       2.146
skew (ns)               0.506       0.672       0.639       0.453       0.464       0.461
worst SRAM (ns)         0.251       0.465       0.436       0.181       0.257       0.233
======================  ==========  ==========  ==========  ==========  ==========  ==========

The placement estimate misses what the strips do to a clock net that
crosses them; the global routes' estimate reads within 0.03 ns of the
routed skew and 0.03 ns pessimistic on the SRAMs, so the trials are
judged there.

Trials
======

Each trial builds the tree stage and the global routes of both revisions
from run 33's placed databases.

- The first version gave each SRAM clock pin a buffer of its own, moved
  the registers of 26 (``txfb``) and 23 (``txfb_monitor``) mixed leaves
  behind buffers of their own, padded the capture registers' leaves into a
  0.20 ns window and put each SRAM pin in the window's middle. Pads ahead
  of an own buffer read from 0.09 to 0.21 ns, so the pin is now brought
  there one step at a time. With the pin in the middle, the banks' data
  inputs had 229 hold misses at global route, so the pin now stands
  0.12 ns ahead of the latest capture register.
- The pad skew of 0.45 ns left ``txfb`` at 0.506 ns on the placement
  estimate; 0.35 and 0.30 ns read 0.412 and 0.397 ns with 20 and 33 pads.
  ``txfb_monitor`` took 257 and 502 pads at those values, and its routed
  skew had grown only 0.01 ns over its estimate, so it keeps 0.45 ns.
- A trial at 0.30 ns ended ``txfb``'s global route at -1.558 ns behind 42
  ``rebuffer`` cells in a row ahead of ``u_transform.analysed[4]``, which
  the setup repair had strung. Removing them through the resizer and
  repairing without buffering read -0.185 ns; an odb removal had crashed
  the next repair in its unbuffering move.

Run 34 (``1bfe2a3``) carried these, and a bar on sg13g2_buf_1 and buf_2 in
the ECO's design repair. A replay of run 33's first ECO round with that
bar read -1.365 ns against -0.984 ns, since the repair then took
sg13g2_dlygate4sd3_1 as a fanout buffer (1.409 ns), so run 34 was stopped
in detailed routing and the bar taken out (``25ff04e``, run 35).

A review of the change (design review, "Tree-stage leaves", T1) then read
run 35's tree on the global routes: one net fed the own buffers of coef0,
coef1 and tail0 across the strips between channels C and D, 101 fF on the
placement estimate and 271 fF on the global routes, and ``txfb`` read
0.731 ns of skew there with tail0 0.418 ns from its capture registers.
Run 35's routed database confirmed it (extracted, before the ECO rounds):

==========================  =============  =============
item                        run 33 routed  run 35 routed
==========================  =============  =============
insertion (ns)              2.312          2.473
skew (ns)                   0.639          0.731
tail0 SRAM (ns)             0.428          0.397
coef0, coef1 SRAM (ns)      0.436, 0.347   0.259, 0.260
==========================  =============  =============

Run 35 was stopped in its first ECO round, and each own buffer now takes
its clock from a net in its own channel and gate domain (``f38dc8a``). On
the global routes of that trial:

======================  ==========  ==========  ==========  ==========
item                    ``txfb``    ``txfb``    monitor     monitor
                        run 35      trial       run 35      trial
======================  ==========  ==========  ==========  ==========
insertion (ns)          2.544       2.394       2.302       2.301
skew (ns)               0.731       0.580       0.484       0.474
worst SRAM (ns)         0.418       0.209       0.348       0.171
======================  ==========  ==========  ==========  ==========

In that trial a run of 47 rebuffers ahead of ``u_transform.analysed[7]``
passed the setup repair within its slack and took ``txfb``'s global route
to -1.296 ns after the hold repair, so the runs now go from every path
within 0.3 ns of failing (``bccd39a``, run 36). A trial of run 36's rule
took 144 rebuffers out of ``txfb_monitor``, whose stage then read
-16.632 ns, and neither a setup repair with buffering nor a design repair
took that back; run 36 was stopped at its tree stage. Only rebuffers whose
run stands within 60 um go now (``21bb042``); the trial of that rule still
removed the same 144 in ``txfb_monitor``, and its second route and repair
ended the stage at -0.427 ns (run 33: -0.409 ns), while ``txfb`` ended at
-0.065 ns with 47 removed (run 33: -0.122 ns). The cause of the
-16.632 ns was not found.

The same runs named the -0.984 ns of run 33's first ECO round: it does
not come from routing, since run 33's routed database reads -0.136 ns
(``txfb``) and -0.194 ns (``txfb_monitor``) against -0.122 and -0.409 ns
on its global routes. The round's design repair buffers nets that the
router's antenna diodes took over the fanout limit of 8 (10 nets in
``txfb``, 9 in ``txfb_monitor``, each over only by its diodes), and it
sizes those buffers by wire-load models: sg13g2_buf_1 on 164 and 206 fF
of routed wire. Where the routed paths do lose against the global routes,
the loss is in the estimate's capacitance per micron (16% low in
``txfb``'s median and 27% in ``txfb_monitor``'s on the worst paths,
mostly on parallel Metal5 buses), not in detours or layers. Neither is
fixed: the bar on small buffers made the round worse, and the estimate's
values were left alone.

The trials' databases were not kept. Runs 34 to 36 left no results beyond
those above.
