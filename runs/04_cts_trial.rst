===========================================
Run 04: first clock tree, insertion missed
===========================================

A first clock-tree stage (``flow/scripts/cts.tcl``) on the placed
database of run 03, with the settings of ``flow/txfb/clock.tcl``
(sg13g2_buf_16 at the root, sg13g2_buf_8 and sg13g2_buf_16 in the tree,
clusters of 8 sinks within 60 um, a buffer every 100 um), followed by hold
and setup repair at the slow corner with placement parasitics. It was run
at 8 threads outside the make flow, on the flow of commit ``7d3382c`` plus
the new stage script.

==========================================  ===========  ==========
figure                                      limit        run 04
==========================================  ===========  ==========
``clk`` insertion, latest register          2.7 ns       3.129 ns
``clk`` insertion, earliest register                     2.265 ns
``clk`` skew between registers              0.6 ns       0.864 ns
``dac_clk`` insertion, skew                              0.688 ns, 0.076 ns
clock buffers, delay buffers                             1,350, 130
hold buffers (475 endpoints)                             466
setup WNS after repair, slow corner         0            +0.006 ns
hold WNS after repair, slow corner          0            +0.051 ns
instances                                                32,811
==========================================  ===========  ==========

The latest sinks sit behind the fine-grained clock gates that synthesis
put in the stream unit, right beside the root, yet 16 delay buffers stand
in front of their gate:

::

  0.725 ^ clkbuf_1_1_1_clk/X (sg13g2_buf_16)
  0.853 ^ delaybuf_73_clk/X (sg13g2_buf_16)
  ...                                           16 delay buffers
  2.204 ^ delaybuf_72_clk/X (sg13g2_buf_16)
  2.818 ^ u_stream._19876_/GCLK (sg13g2_slgcp_1)
  3.105 ^ u_stream.stage1_index[2]_reg/CLK

The tree builder pads the short branches to the depth of the deepest one,
and the deepest branches are those of the transform engine and the
polyphase array: the unit's root gate, a subtree of four levels, a second
gate that synthesis added for an enable-loaded register group, and a
further subtree. The target latency therefore grows with the second gate
level, and every other branch is padded up to it.

The fix tried next (run 05): synthesis puts fine-grained gates only in the
units that are never gated at their root (the stream unit and the DAC
FIFO). The gated units stop in idle through their root gate, so the second
level saved power only while they run, and it cost insertion everywhere.

Not done here: the fast corner (hold was repaired at the slow corner
only), the SRAM clock pins against their capture registers, and routing.
