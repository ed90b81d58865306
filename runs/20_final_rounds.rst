=====================================================
Run 20: the final ECO rounds on run 17's database
=====================================================

Run 20 repeats run 18 with the rounds as the flow now has them, again from
run 17's database after its third round (``5_5_eco``), at eight threads
(six for the last round): the targeted round with the clock sinks'
buffers halfway to their drivers at a 0.18 ns bar, two rounds of timing
repair with data splits only (0.05 ns of setup margin here, 0.1 ns in the
flow since), and a round that steps a late sink's buffer one level up the
tree (``flow/scripts/eco_retap.tcl``). It is a trial on one database, the
check of the rounds before the release run; it is not a build from a
clean checkout.

Rounds
======

The ECO's own figures, extracted, both corners, the flow's mode. The
flow's setup figure of rounds 5_7 and 5_8 is a scan input of a DAC-side
synchronizer that only the flow's mode times against ``clk`` (sign-off
holds ``scan_enable`` at 0 in ``func``).

=====  ==========================================  ==========  ==========
round  what it did                                 setup (ns)  hold (ns)
=====  ==========================================  ==========  ==========
5_6    5 pad buffers out, 17 in; 5 clock sinks     -0.047      -0.007
       buffered halfway; 1 weak driver buffered;
       102 chain buffers out; 65 port hold cells
5_7    data splits (none), timing repair           -0.144      +0.007
5_8    timing repair, hold margin 0.1 ns           -0.201      +0.058
5_9    1 sink buffer stepped up, timing repair     +0.092      +0.060
=====  ==========================================  ==========  ==========

Sign-off of the database after 5_8
==================================

``signoff run signoff/txfb.toml -j 6`` (without ``--record``) on the final
database made from ``5_8_eco``, on the tree of ``a4429c4``:

::

  SIGNOFF FAIL txfb (not signed off): 28 passed; failed: slack, clocks,
  record

``slack`` and ``clocks`` failed only on the pending rows of run 18, which
no longer matched a miss: setup +0.023 ns and hold +0.056 ns, and the
clock-pin slew 144.5 ps at the typical corner. ``record`` compared this
run with run 18's recorded figures and found the excepted endpoints at
1,230 against 1,238. DRC, LVS, routing and antennas pass; power 55.36 mW,
IR drop 0.159%, cell area 677,842 um2, wire length 2.660e6 um.

The clock report on that database read 2.752 ns of insertion and 0.604 ns
of skew: ``u_peak.w_q[52]_reg``, whose own buffer stood behind a split of
its leaf, came out latest. After round 5_9 stepped that buffer one level
up, the report on the new final database reads 2.687 ns and 0.539 ns
(``make clock-report``), within both limits. Sign-off did not run on the
database after 5_9; the release run builds and signs off that sequence
from a clean checkout.
