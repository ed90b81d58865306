=================================================
Run 49: flow findings replayed on release 1.3
=================================================

Run 49 replays the fixes for findings T2, T3, T4, T6 and T7 of the design
review ("Tree-stage leaves") and for the ECO design repair's wire-load
sizing, each on release 1.3's stage databases (runs 39 and 40, byte for
byte the same) and at the stage where it acts. Each replay runs one stage
script with the variables that ``flow/flow.mk`` gives it, at two threads,
into a build folder of its own; a probe reads a database and writes none.
The before figures come from release 1.3's logs where they hold them, and
otherwise from a probe of release 1.3's database. At two threads the
first ECO round of release 1.3's scripts rebuilt ``txfb``'s
``5_3_eco.odb`` byte for byte as run 39 had at seven, and the tree stage
rebuilt ``txfb_monitor``'s ``4_cts.odb`` so. No full run was made, no
replay was taken past its stage except where a table says so, and nothing
was signed off.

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

T7 and the design repair's sizing
=================================

The antenna repairs of the route stage and of each round place diodes
that take signal nets over the kit's fanout limit of 8 (5 nets in
``txfb``'s and 10 in ``txfb_monitor``'s routed database of release 1.3,
each over by its diodes alone), and the next round's design repair read
them as fanout violations. Each round that repairs the design now first
hands the far loads of such a net, each with the diodes nearest to it, to
a new buffer at their centre, or to a copy of its tie cell::

   diode fanout: u_transform.bank_q\[226\], 6 loads and 3 diodes, 2 pins to eco_diode_split_0
   diode fanout: tie_split_net_265 left, its 8 loads and 6 diodes do not part within 8
   diode fanout: net4506, 3 loads and 9 diodes, 6 pins to eco_diode_split_3
   diode fanout: 4 nets over 8 loads by their diodes split, 1 left

The nets left are tie nets with more diodes than two nets can hold, which
the design repair does not read.

The ECO rounds read extracted parasitics but set no parasitics source, so
the design repair timed the nets that it buffered by the kit's wire-load
models. A probe of ``txfb_monitor``'s second round repaired the design
without and with the placement estimate as the source::

   probe new: wire5843 new -> sg13g2_buf_1, 2 loads, 6.5 fF in session, net5835
   probe new: wire5843 new -> sg13g2_buf_8, 2 loads, 181.9 fF in session, net5835

The global routes that a routed database gives back stop the repair with
RSZ-0074 (a route to 1 of 2 pins), so the placement estimate is the
source, with the extracted parasitics kept on the nets that the repair
does not touch. The second round of ``txfb_monitor`` then ended at
-0.274 ns instead of -1.049 ns, with hold +0.023 ns against +0.007 ns.

What failed or went unchecked
=============================

- The figures of T7 alone (the fanout violations left for each round's
  design repair and the slack after it) are not recorded here.
- No replay routed beyond the ECO round that it replays, and nothing was
  signed off.
- The fixes were not built together on release 1.3's databases. Together
  with the spares and the sized tree they were built to global route in
  run 48, where the T3 removal on the last route cost 2 ns and was taken
  out of the flow.
