=====================================================
Run 22: txfb_monitor at global and detailed route
=====================================================

Run 22 takes the release run's database of ``txfb_monitor`` after the
clock tree (run 21, commit ``8b9e717``: the same synthesis, floorplan,
placement and tree as the flow of ``110209f`` makes them, since the later
commits change only the stages from global routing on) and routes it with
the revision's own routing reserve.

Global route
============

============================================  =========================
layer adjustments (Metal1-3 / Metal4-5)       overflow
============================================  =========================
0.3 / 0.2, the base's (run 21, 50 iterations)  1,137
0.2 / 0.1, a probe of 15 iterations            26
0.2 / 0.1, the stage, 50 iterations            22
0.2 / 0.1, the stage of this run, 15           26, left to the detailed
iterations                                     router
============================================  =========================

The demand fell from 422,044 to 399,807 with the new reserves, since
fewer nets detoured, against 1,406,339 of capacity.

Detailed route
==============

The detailed route (eight threads, no iteration cap, ``FINAL_FROM=5_2_route``
so that no ECO round would follow) took its markers down over its first
iterations as 39,563, 15,607, 13,512, 2,138, 1,218, 1,141, 1,022, 998, 894, 862. It was still running when this record was written,
about 1 h 50 min in, at the end of the session's time for landing, and
was stopped with it. ``txfb_monitor`` therefore has no routed database,
no GDS and no sign-off run: every layout target of the final drop is
open.
