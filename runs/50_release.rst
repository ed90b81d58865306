==========================================================
Run 50: the re-spin of both revisions, release 1.4 attempt
==========================================================

Run 50 builds both revisions from a clean checkout with ``build/`` empty,
by the commands of ``make signoff`` (the base's global placement, then
each revision's ``layout`` and ``signoff-revision`` side by side at 6
threads, 7 for routing). The late change's level is built after it in the
same ``build/``. It is the first build of ``main`` since the spare
clusters, the sized tree and the flow findings' fixes were merged, and it
carries the register-address mend (``91cbbbe``). The final drop stopped
four times before its global route ended, and each stop was mended on
``main`` before the build went on from the stage that changed.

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
