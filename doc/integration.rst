=================
Integration notes
=================

``txfb`` is a hard block with its supply on TopMetal1 and its signals on
Metal2 and Metal3 pins at the outline. TopMetal2 is free over the whole
block for the chip's grid.

Supplies
========

=======  =================================  ==========================
net      pins                               note
=======  =================================  ==========================
``VDD``  vertical TopMetal1 straps, 2.2 um  1.2 V, cells and SRAM arrays
``VSS``  vertical TopMetal1 straps, 2.2 um
=======  =================================  ==========================

The straps stand at a 75.6 um pitch across the full height of the core. The chip grid
should drop onto every strap from TopMetal2. The SRAMs' ``VDDARRAY!`` is
tied to ``VDD`` inside the block.

Clocks and resets
=================

``clk`` enters in the middle of the north edge, on Metal2, and is
balanced inside the block; its first buffer stands at the top of the east
column, about 417 um from the pin. Port budgets on the streams count from the mean clock arrival at
the block's registers, so the chip must deliver ``clk`` to the pin with the
insertion delay that the block's timing views state. ``dac_clk`` enters on
the east edge beside the DAC pins, and ``dac_sample`` is timed against
``dac_clk`` at the pin, because the AFE samples on its own copy of that
clock. The two clocks are asynchronous, and the block holds every crossing.

``rst_n`` and ``dac_rst_n`` are asynchronous, low for at least 512 ns with
both clocks running. The chip needs no reset synchronizer of its own.

Test
====

``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_enable`` and ``test_mode`` are
on the south edge, between the tone map and pair D. The outline is
1,742.40 x 1,088.64 um, the same for both revisions.
The chip's test controller shifts eight chains at
25 MHz with both clocks driven, ``scan_enable`` and ``test_mode`` high.
``scan_enable`` and ``test_mode`` must be low in functional operation.

Constraints
===========

``flow/sdc/txfb.sdc`` holds both modes, selected by the Tcl variable
``MODE`` (``func`` or ``scan_shift``). At the chip level the same budgets
apply at the pins: 3.3 ns on ``s_axis_*``, 3.6 ns on ``m_axis_*``, 25.6 ns
on ``dac_sample*`` against ``dac_clk``, every input from an
``sg13g2_buf_4`` and every output into 50 fF.
