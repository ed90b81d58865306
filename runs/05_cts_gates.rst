=================================================
Run 05: fine-grained gates in ungated units only
=================================================

The change of run 04's diagnosis: synthesis put fine-grained clock gates
only in the stream unit and the DAC FIFO, and the full flow was run again
through the clock tree at 4 threads (``make cts`` on the flow of commit
``7d3382c`` with that synthesis setting).

==========================================  ===========  ==========  ==========
figure                                      limit        run 04      run 05
==========================================  ===========  ==========  ==========
synthesized cells (9 macros included)                    26,265      26,958
placed instances                                         30,526      31,335
placed setup WNS, ideal clocks              0            +0.028 ns   +0.028 ns
``clk`` insertion, latest register          2.7 ns       3.129 ns    3.218 ns
``clk`` insertion, earliest register                     2.265 ns    2.311 ns
``clk`` skew between registers              0.6 ns       0.864 ns    0.907 ns
hold buffers                                             466         413
==========================================  ===========  ==========  ==========

The diagnosis was wrong. Without the second gate level the earliest
register still sees 2.3 ns (an SRAM output register of ``u_polyphase``),
so the depth comes from the tree's reach across the die and not from the
gate levels, and the gated units grew by 693 cells of enable multiplexers.
The synthesis setting was put back.

The next step is to read the tree itself: where the unit root gates were
placed against the west-edge root, how many levels each branch has, and
the wire delay of the trunk over 1.7 mm. The plan's structure (unit gates
within two buffers of the root, a trunk of its own to the strip channels)
is not built yet.
