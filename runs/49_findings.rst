=============================================
Run 49: flow findings replayed on release 1.3
=============================================

Run 49 replays the fixes for findings T2, T3, T4, T6 and T7 of the design
review ("Tree-stage leaves") and for the ECO design repair's wire-load
sizing, each on release 1.3's stage databases (runs 39 and 40, byte for
byte the same) and at the stage where it acts. The fixes are ``0f1d739``
(T2), ``dd44c83`` (T4), ``1a6c5b4`` (T3), ``eca9ef8`` (T7), ``597eb48``
(sizing) and ``7d1d29c`` (T6). Each replay runs one stage script with the
variables that ``flow/flow.mk`` gives it, at two threads, into a build
folder of its own; a probe reads a database and writes none. The before
figures come from release 1.3's logs where they hold them, and otherwise
from a probe of release 1.3's database. At two threads the first ECO
round of release 1.3's scripts rebuilt ``txfb``'s ``5_3_eco.odb`` byte for
byte as run 39 had at seven, and the tree stage with the new check, which
does not act there, rebuilt ``txfb_monitor``'s ``4_cts.odb`` so. No full
run was made, no replay was taken past its stage except where the text
says so, and nothing was signed off.

Results
=======

=========================  ================  =========  ==========================  ==========================
item                       stage             revision   release 1.3                 replay
=========================  ================  =========  ==========================  ==========================
T2 capture spread, banks   tree              ``txfb``   0.232 to 0.239 ns           0.045 to 0.199 ns
T2 worst SRAM, estimate    tree              ``txfb``   0.173 ns                    0.173 ns
T2 setup, hold             tree              ``txfb``   -0.009, +0.051 ns           -0.001, +0.051 ns
T2 tree buffers, skew      tree              ``txfb``   1,443, 0.397 ns             1,519, 0.397 ns
T2 database                tree              monitor    no miss                     unchanged
T3 rebuffers, last route   global route      ``txfb``   21 left                     21 removed
T3 setup, hold, TNS        global route      ``txfb``   -0.065, +0.051, -0.323 ns   -0.097, +0.051, -0.162 ns
T3 rebuffers, last route   global route      monitor    none                        none
T4 setup, hold, TNS        global route      monitor    -0.427, +0.046, -2.252 ns   -0.436, +0.040, -1.941 ns
T6 trim's reach (probe)    targeted round    ``txfb``   3 buffers                   8 (6 capture pads)
T6 trim's reach (probe)    targeted round    monitor    21 (12 ``clkbuf_pad_*``)    21 (12 capture pads)
T7 fanout violations       first ECO round   ``txfb``   3                           0
T7 fanout violations       first ECO round   monitor    7                           0
T7 setup, hold             first ECO round   ``txfb``   -0.193, -0.009 ns           -0.133, -0.010 ns
T7 setup, hold             first ECO round   monitor    -0.330, +0.016 ns           -0.240, +0.015 ns
sizing, setup, hold        second ECO round  monitor    -1.049, +0.007 ns           -0.274, +0.023 ns
=========================  ================  =========  ==========================  ==========================

Setup and hold at the tree stage are read on a fresh placement estimate
of the written database; the stage's own closing report had read release
1.3's ``txfb`` at +0.002 ns on the estimate from before its last
legalization. Global-route figures are on the global routes' estimate
after the antenna repair, and the ECO rounds' on their own extraction
(two-corner session, flow SDC). Each ECO round starts from release 1.3's
database of the round before.

T2, the capture window after the tree stage's repair
====================================================

The tree stage pads the capture leaves into their window before its hold,
setup and hold repair, and the repair and the legalization after it
moved them. The stage now reads the window again on the legalized
placement, mends a miss once and stops on a second one. Release 1.3's
``txfb`` read, before and after the mend::

   sram window: u_transform.u_bank0.u_sram/A_CLK at 2.010 ns, capture registers 1.946 to 2.183 ns, spread 0.237 ns, worst 0.173 ns, miss
   sram window: u_transform.u_bank2.u_sram/A_CLK at 2.071 ns, capture registers 1.953 to 2.193 ns, spread 0.239 ns, worst 0.122 ns, miss
   sram window: 4 ports miss, 38 capture leaves padded with 76 buffers
   sram window: u_transform.u_bank0.u_sram/A_CLK at 2.010 ns, capture registers 2.138 to 2.183 ns, spread 0.045 ns, worst 0.173 ns
   sram window: u_transform.u_bank2.u_sram/A_CLK at 2.071 ns, capture registers 1.993 to 2.193 ns, spread 0.199 ns, worst 0.122 ns
   sram window: every port within 0.20 ns and 0.18 ns

Read without the mend on release 1.3's ``4_cts.odb``, the check stops
with ``sram window: 4 SRAM ports miss their capture window after the
repair``. A first version of the mend repaired only hold after the pads,
and the stage ended at -0.118 ns of setup, since the padded bank registers
launch paths of their own; the mend now repairs hold, setup and hold as
the stage does. ``make clock-report`` on the tree stage reads the same
insertion (2.239 ns), skew (0.397 ns) and SRAM distances as release 1.3.
``txfb_monitor`` misses no window, and its ``4_cts.odb`` is byte for byte
release 1.3's. The stage took 2 min 30 s at two threads against 2 min
24 s without the mend.

The new tree was taken on through both global-route stages with the
fixes for T3 and T4: the stage ended at -0.096 ns, hold +0.050 ns and TNS
-0.096 ns, against -0.097, +0.051 and -0.162 ns on release 1.3's tree. It
was not routed, so the extracted clock report was not read.

T3 and T4, rebuffer runs at global route
========================================

The chain finder now counts a run that ends on its endpoint, takes only
``rebuffer*`` cells (a ``wire*`` buffer of a long net ends a run, and a
spare cell is never taken), and the stage repairs the design after each
removal, before the setup repair. The stage then reads the runs once more
on its last route::

   buffer chains: 47 buffers in runs of 12 or more within 60.0 um on paths under 0.3 ns
   buffer chains: 21 buffers in runs of 12 or more within 60.0 um on paths under 0.3 ns on the last route
   worst slack max -0.097
   worst slack min 0.051

The first check found the same 47 (``txfb``) and 144 (``txfb_monitor``)
rebuffers as run 39. In ``txfb`` the design repair after that removal
changed nothing, and the last route held a run of 21 rebuffers ahead of
``u_polyphase.w_data[59]`` (46 um across, +0.093 ns), which a probe also
finds in release 1.3's database. Its removal took WNS from -0.065 to
-0.097 ns and halved TNS. In ``txfb_monitor`` the design repair after the
second route's removal of 26 rebuffers put 34 buffers in 53 nets, and the
last route held no run. A probe of release 1.3's ``txfb_monitor`` database
found no run of four or more single-load buffers on its 200 worst paths
within 0.3 ns, so the runs of 26 and 24 named in T3 belong to the review's
trial databases. The -16.632 ns read after ``txfb_monitor``'s first
removal stays with the design repair in place. The targeted ECO round uses
the same finder, and on release 1.3's ``5_5_eco`` databases both finders
find no run of four under 0, 0.1 or 0.3 ns, so that round is unchanged.

T6, pads that the ECO can take back
===================================

The trims, the targeted round's balance and the SRAM round now take back
``clkbuf_capture_pad_*`` and ``clkbuf_sram_pad_*`` as well. In release
1.3 no targeted round finds a sink above its window's top of 2.69 ns
(``txfb``'s latest is 2.267 ns), and neither revision has an SRAM pin
pad, so no round acts differently and none was replayed. A probe of the
``5_5_eco`` databases took every sink within 0.15 ns of the latest one as
late and listed the buffer nearest to it that a trim may remove::

   probe old_pad: 100 late sinks, 3 buffers the trim can take back: delaybuf 3
   probe eco_tree_pad: 100 late sinks, 8 buffers the trim can take back: delaybuf 2 clkbuf_capture_pad 6

In ``txfb_monitor`` the 12 ``clkbuf_pad_*`` that the old rule reached are
replaced by the 12 capture pads below them. The cell classes now count
the capture and SRAM pads as padding and the SRAM own buffers as leaves.

T7, antenna diodes over the fanout limit
========================================

The antenna repairs of the route stage and of each round place diodes
that take signal nets over the kit's fanout limit of 8 (5 nets in
``txfb``'s and 10 in ``txfb_monitor``'s routed database of release 1.3,
each over by its diodes alone), and the next round's design repair read
them as fanout violations. Each round that repairs the design now first
hands the far loads of such a net, each with the diodes nearest to it,
to a new buffer at their centre, or to a copy of its tie cell::

   diode fanout: u_transform.bank_q\[226\], 6 loads and 3 diodes, 2 pins to eco_diode_split_0
   diode fanout: tie_split_net_265 left, its 8 loads and 6 diodes do not part within 8
   diode fanout: net4506, 3 loads and 9 diodes, 6 pins to eco_diode_split_3
   diode fanout: 4 nets over 8 loads by their diodes split, 1 left

The nets left are tie nets with more diodes than two nets can hold
(``tie_split_net_790`` in ``txfb_monitor`` has 8 loads and 9 diodes); the
design repair does not read tie nets. The split is made where the round
routes its changed nets again, since the antenna loops of the route stage
and of the rounds have no incremental global route around a new cell.
Replayed alone, the split left the design repair no fanout violation and
took 0.06 and 0.09 ns off the first round's worst setup:

================  ==========================  ==========================
revision          release 1.3 round 1         split alone
================  ==========================  ==========================
``txfb``          -0.193, -0.009, TNS -0.753  -0.133, -0.010, TNS -0.482
monitor           -0.330, +0.016, TNS -0.588  -0.240, +0.015, TNS -0.255
================  ==========================  ==========================

The design repair's sizing
==========================

The ECO rounds read extracted parasitics but set no parasitics source, so
the design repair timed the nets that it buffered by the kit's wire-load
models. A probe of ``txfb_monitor``'s second round repaired the design
without and with the placement estimate as the source::

   probe new: wire5843 new -> sg13g2_buf_1, 2 loads, 6.5 fF in session, net5835
   probe new: wire5843 new -> sg13g2_buf_8, 2 loads, 181.9 fF in session, net5835

The global routes that a routed database gives back stop the repair with
RSZ-0074 (a route to 1 of 2 pins), so the placement estimate is the
source, and it cannot be set back for the rest of the round. Four
versions were replayed, the first rounds on top of T7's split:

==================================================  ================  ================  ================
version                                             monitor round 2   ``txfb`` round 1  monitor round 1
==================================================  ================  ================  ================
release 1.3                                         -1.049, +0.007    -0.193, -0.009    -0.330, +0.016
split alone                                         not run           -0.133, -0.010    -0.240, +0.015
estimate for the round, setup repair buffers        -1.082, +0.023    not run           not run
estimate for the round, setup repair sizes only     -0.274, +0.023    -0.100, -0.057    -0.303, -0.030
the same with a hold margin of 0.1 ns               not run           -0.191, -0.020    -0.274, +0.029
design repair behind the timing repairs             -0.272, +0.023    -0.132, -0.377    stopped
==================================================  ================  ================  ================

With the source set, the setup repair placed buffers, which it never
could without one (RSZ-0075 on every driver), and strung 35 rebuffers
ahead of ``u_butterfly0.diff_sum[3]``; it now keeps to sizing in these
rounds. The committed version is the third. Its cost is hold: the hold
repair reads a net that it splits on the estimate, which reads over the
extraction (``u_polyphase.b_data[49]`` at 0.178 pF against 0.105 pF), so
it passed that net's other branch into tail 0's ``B_DIN[17]`` at
+0.064 ns, which read -0.057 ns once routed. A hold margin of 0.1 ns in
these rounds took the first round's setup gain back in ``txfb`` and still
left it short of hold, so it was not taken. With the design repair behind
the timing repairs, its buffers sped up paths that the hold repair had
padded (``wire4992`` ahead of tail 0's ``B_DIN[27]``), and
``txfb_monitor``'s first round stopped with RSZ-0074 in its setup repair.
The second round run from the committed version's first rounds read:

==========  ==========================  ==========================
revision    release 1.3 round 2         replay of both rounds
==========  ==========================  ==========================
``txfb``    +0.055, -0.022 ns           +0.029, -0.062 ns
monitor     -1.049, +0.007 ns           -0.320, -0.020 ns
==========  ==========================  ==========================

At two threads a first round took 37 min (``txfb``) and 40 min
(``txfb_monitor``) with the committed version, 32 min (``txfb``) with
release 1.3's scripts, and 29 and 28 min with the split alone.

What failed or went unchecked
=============================

- Nothing was signed off. The new tree was taken to global route only,
  and its clock report there was not read. The ECO rounds after the
  second were not run, so whether the late rounds' hold margin of 0.1 ns
  takes back the 0.04 to 0.05 ns of hold that the new sizing costs in the
  first two rounds is not known.
- No tree stage missed its window twice, so the stage's stop was seen
  only in the check read without the mend on release 1.3's database.
- T3's removal on the last route made ``txfb``'s WNS 0.032 ns worse on the
  global routes' estimate while it halved TNS. On the re-spin's ``txfb``
  it cost 1.9 ns (run 48), and the flow reports the runs there and leaves
  them in place.
- T6 does not act on release 1.3 and is shown by a probe only.
- The -16.632 ns read in ``txfb_monitor``'s global-route stage after its
  first removal is still not explained.
- Spare cells do not exist in release 1.3's databases, so their exclusion
  from the chain finder, the trims and the diode split was not exercised.
- Two tie nets (one in each revision) stay over the fanout limit by their
  diodes.
