=============================================
Run 31: the notch monitor's registers
=============================================

Run 31 reads the notch monitor's registers against its specified function
(the specification's table of monitor registers) and builds three
versions of its RTL to synthesis, placement and the tree stage, at four
threads, from ``6bdb973``. It is the second attempt at the final drop's
utilization: run 27 found 81,826 um2 of the final database under
``u_notch_monitor`` and 20,965 um2 more in ``u_stream`` for the monitor's
control and status registers, against the plan's 2,500 cells.

Every register width follows from the window's limits (C and S need 30
bits, P 37 bits, the product 43), the window's copies of the settings are
needed because a write acts only from the next window, and the
evaluation's copies because the next window starts while the last one is
still being evaluated. Those copies, C and S with the multiplier's
output, P with its copy and the copy ring make up three quarters of the
flops. Two registers repeat another one (``power_keep`` and
``eval_band``, 3 bits). Adding each digit of s**2 straight into P saves 23
more, but lengthens the path into ``power_low``.

=============================================  ==========  ==========  ===============  ===============
monitor RTL                                    flops       um2         worst monitor    worst monitor
                                                                       slack, placed    slack, tree
=============================================  ==========  ==========  ===============  ===============
as built (release 1.0 and 1.1)                 820         69,758      -0.149 ns        +0.004 ns
                                                                       (run 26)         (run 26)
without ``power_keep`` and ``eval_band``       817         69,603      +0.024 ns        +0.008 ns
as above, s**2 into P                          794         68,280      -1.261 ns        -1.138 ns
=============================================  ==========  ==========  ===============  ===============

Areas are the synthesized cells under ``u_notch_monitor``
(``flow/scripts/unit_cells.py`` on ``1_synth.v`` with the slow Liberty),
and slacks the monitor's worst register input with placement parasitics
(``flow/scripts/unit_slack.tcl``). The s**2 version's slacks were read on
its build with a one-hot shift register, which gives back 7 of its bits.
Both changed versions pass ``signoff run signoff/txfb_monitor.toml --only
lock,design,bench`` and the base's bench, and both pass the mutants' bars
(29 of 30 and 16 of 20 for the s**2 version, 29 of 30 and 17 of 20 for the
3-bit one). The s**2 version was not taken for its slack. The 3-bit version saves 154 um2
at synthesis, about 190 um2 with scan flops, 0.01 points of utilization;
it was found while release 1.1 was being built from the RTL as built, and
is left for the monitor's next change.

Not checked: neither version was routed, and four-state was run on the
s**2 version only.
