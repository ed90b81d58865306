==========================================================
Run 40: make signoff of release 1.2's scripts, rebuilt
==========================================================

Run 40 is ``make signoff`` of ``9ec300a`` (release 1.2's flow, with its
records) from a clean checkout with ``build/`` empty, at the release's
pinned threads (6, and 7 for routing), started at 00:20 and ended at 02:46. It rebuilds the
two frozen levels, ``txfb`` and ``txfb_monitor``, before the late change
is added on top of them in run 42, in the same ``build/``.

Every database that run 40 wrote, from synthesis through each ECO round
to ``6_final.odb``, is byte for byte the one that run 39 wrote, in both
revisions (``cmp`` of each stage's ``.odb`` and of the synthesized
netlists, and the final netlists and DEF). The extracted parasitics
differ only in the date in their header, and the GDS files only in the
dates of their library and structure records (compared record by record
with the dates blanked). The final database of ``txfb_monitor`` that the late change starts
from is therefore the one that run 41 worked on.

Both revisions pass ``signoff`` again (SIGNOFF PASS, 30 checks each), and
its ``--record`` left ``runs/signoff.csv`` as run 39 had written it, so
every figure that the file holds (setup, hold, power, cell area, wire
length, cells) came back exactly. Of the own checks, scan shift,
four-state, the clock report and idle power pass in both revisions, and
utilization misses in ``txfb_monitor`` as in run 39, so ``make signoff``
ended with an error.

::

   === txfb
   SIGNOFF PASS txfb: 30 passed; not applicable: frozen, rebuilt, levels, record
   === txfb_monitor
   SIGNOFF PASS txfb_monitor: 30 passed; not applicable: frozen, rebuilt, levels, record
   === make utilization
   make utilization failed

The stage databases were compared with ``cmp`` after each stage had been
written: synthesis, placement, the tree, both global-route stages, the
detailed route, the nine ECO rounds and the final database, all equal.
Run 42 ran in the same ``build/`` and overwrote run 40's sign-off folders
and logs, so the own checks' figures of run 40 stand only as pass or fail
here; run 42 gives them on the same databases.
