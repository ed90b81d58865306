==========================================
Run 01: first placement of the full design
==========================================

The first full synthesis and placement of ``txfb``, with the RTL of commit
``0c11534`` and the flow of commit ``bdb9ca8``, in the outline of the plan
(1,069.92 x 1,711.08 um, 20 um core margin). Synthesis gave 27,998 cells,
the nine SRAMs included, so the placed design is well above the planned
30,500 cells before the tree, hold and repair cells are added.

.. image:: 01_first_place.png
   :width: 300

=============================  ===========
figure                         value
=============================  ===========
instances after placement      39,573
standard-cell area             593,773 um2
utilization (cells over core   49.9%
less macros)
setup WNS, slow corner         -2.721 ns
setup TNS                      -132.8 ns
hold WNS, ideal clocks         -0.459 ns
failing setup endpoints        148
=============================  ===========

Synthesized cells by unit (before flattening):

====================  ======
unit                  cells
====================  ======
``u_transform``       14,479
``u_polyphase``       8,526
``u_stream``          2,674
``u_peak``            1,529
``u_dac_fifo``        628
====================  ======

Timing was taken with placement parasitics, 5% derates and 0.22 ns of
setup uncertainty, with ideal clocks. The failing endpoints, by group:

::

     26 u_peak.f_wr_data         fold subtract and saturate behind a long wire
     23 u_polyphase.g_lane.u_mac.product_low
     20 u_polyphase.g_lane.u_mac.product_high
     18 u_peak.e_data            clip level from the stream unit across the die
     26 u_transform.u_butterfly*.{imag,real}_scaled
      8 u_peak.symbol_count      32-bit ripple increment
     12 u_stream packet header decode

Two causes stand out. The peak unit's datapath was held in the west spine
region with the stream unit, about 1 mm from the tail memories that feed
it, and its clip and fold stages were single stages after that wire. The
lane multipliers and the butterflies' rounding and saturation were one
stage too short for the slow corner.

Of the 39,573 instances, about 5,350 were tie cells, one for each tied
pin: 3,837 of them held the reset pins of flip-flops without a reset,
because the kit has no scan flip-flop without one.

The fixes that followed: the peak unit leaves the spine region, every
signal between units is registered at both ends, the clip, fold, lane and
butterfly stages are split, and a tie cell serves eight pins of
neighbouring names. Scan chains were not stitched in this run, so their
scan inputs were unconstrained endpoints, and the resizer's buffers were
not connected to the supply nets. The stage check of the next flow version
found both.
