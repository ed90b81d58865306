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
balanced inside the block. The pin drives two buffers over the top strip,
one at the top of each column's inner edge, about 410 um away on either
side, which load it with 0.130 pF extracted at the slow corner, their
pins included (``report_net clk`` on release 1.1's ``txfb``, run 33). Port budgets on the streams count from the mean clock arrival at
the block's registers, so the chip must deliver ``clk`` to the pin with the
insertion delay that the block's timing views state. ``dac_clk`` enters on
the east edge beside the DAC pins, and ``dac_sample`` is timed against
``dac_clk`` at the pin, because the AFE samples on its own copy of that
clock. The two clocks are asynchronous, and the block holds every crossing.

``rst_n`` and ``dac_rst_n`` are asynchronous, low for at least 512 ns with
both clocks running. The chip needs no reset synchronizer of its own.
Either order of release works: the core reset is released through two
``clk`` stages, the DAC side's through two ``dac_clk`` stages, and the
core reset also clears the DAC side. Each reset pin fans out
inside the block under a bound of 7.0 ns from the pin
(``set_max_delay -ignore_clock_latency``), so the chip need not time it.

Test
====

``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_enable`` and ``test_mode`` are
on the south edge, between the tone map and pair D. The outline is
1,742.40 x 1,088.64 um, the same for both revisions.
The chip's test controller shifts eight chains at
25 MHz with both clocks driven, ``scan_enable`` and ``test_mode`` high.
``scan_enable`` and ``test_mode`` must be low in functional operation.

Pins
====

Every signal pin is on Metal2 (north and south edges) or Metal3 (west and
east edges), 2 um apart, with the edges, clocks and budgets of the port
table in :doc:`interface`: the streams and ``rst_n`` on the west edge, the
DAC pins, ``dac_clk`` and ``dac_rst_n`` on the east edge, ``clk`` in the
middle of the north edge, and the test pins on the south edge. Every input
and output has a buffer of the block's own next to its pin
(``sg13g2_buf_4``), so a port's load is one buffer input.

Power and IR drop
=================

The chip grid feeds ``VDD`` and ``VSS`` onto the TopMetal1 straps from
TopMetal2, at every strap, and takes no other supply. Under the sign-off's
workload power the block's own static drop is at most 0.159% of a rail
for ``txfb`` (49.23 mW at the typical corner, run 39, release 1.2) and
0.148% for ``txfb_monitor`` (57.10 mW, run 39), against the sign-off's bar
of 3% a rail: the block takes about 0.16% and 0.15% of the chip's budget,
with the straps fed as the sign-off feeds them.

Hand-off views
==============

``make handoff REVISION=txfb`` (or ``txfb_monitor``) writes, from the
final database of that revision, into ``build/handoff/<revision>/``, and
``make signoff-eco1`` does so for ``txfb_monitor_eco1``:

=========================  ==============================================
file                       view
=========================  ==============================================
``txfb.gds``               the layout, SRAMs and cells merged
``txfb.lef``               abstract: pins, supply pins on TopMetal1, and
                           each layer that the block uses obstructed over
                           its area; TopMetal2 is not used
``txfb_slow.lib``          timing model at 1.08 V, 125 C, written alone
``txfb_fast.lib``          timing model at 1.32 V, -40 C, written alone
``txfb.v``                 the final netlist
``txfb_slow.spef``         parasitics at the slow corner factors
``txfb_fast.spef``         parasitics at the fast corner factors
``txfb_func.sdc``          constraints of the functional mode
``txfb_scan_shift.sdc``    constraints of scan shift
``txfb_spares.csv``        every spare cell with its cluster, master,
                           position, orientation, clock net and driver,
                           and the nets on its inputs
=========================  ==============================================

Each timing model is written in a session with its corner alone: with
several corners loaded, a fast model takes the slow corner's
clock-to-output and hides hold misses at the top. The models are timed
without the SDC's board driver, so that the top's own driver is not
counted twice. The views are built from committed files and are not
committed. ``make signoff`` builds them for both revisions after the
sign-off and the own checks, from the same final databases. Release
1.2's views are those of run 39 (``4897bb3``); release 1.1's were not
built from its own databases.

Metal-only changes
==================

From release 1.4 on, both revisions carry spare-cell clusters on a grid of
about 150 um (floorplan document, "Spare cells"), listed in
``txfb_spares.csv``. A change after the base layers are frozen is made on
the final database by a script, as late change 1 was, but it may only
reconnect cells that are already placed, and its sign-off configuration
keeps ``base_layers`` in its ``[frozen]`` table. The steps are:

#. Pick the spares nearest the logic to change from the map. A cluster
   offers two scan flops, two each of NAND2, NOR2 and inverter, one each of
   AOI21, OAI21, MUX2, XOR2, a BUF4 and a hold delay cell.
#. Clear the dont_touch of the spares and nets to be used, disconnect their
   inputs from the cluster's ties, and connect them to the new logic. A flop
   keeps its CLK, which is already on a leaf of the gate domain of the
   registers round it, and its SCE, which is already on the cluster's
   scan-enable copy.
#. A register with reset takes ``core_rst_n`` through its D logic from the
   cluster's reset copy (``spare_<cluster>_rstcopy``), whose output is open
   with eight free loads. No net outside the cluster then gains a load.
#. Stitch a used flop into the nearest chain between two ``clk`` flops,
   through the cluster's delay cell where the hop needs hold.
#. Route the touched nets incrementally and sign off the level as
   ``txfb_monitor_eco1`` is signed off.

The flow's spare check (``make spare-check``) holds every spare as placed
and unused, so it fails on a used one. A metal-only level needs the check
to take a list of the spares that it uses, which this release does not
have.

Late change 1
=============

``txfb_monitor_eco1`` is ``txfb_monitor`` with the repeat flags, built as
an ECO on its final layout (:doc:`eco`). Ports, pins, pin order, outline,
supplies and every placed cell are those of ``txfb_monitor``, and the
sign-off's ``frozen`` check holds them so. Two things change for the chip:

* A notch flag packet's data byte carries the repeat flags in bits 7:4:
  bit 4+b is set when band b also failed in the window just before, in the
  same burst, and bits 7:4 are always within bits 3:0 (:doc:`interface`,
  "Response stream"). Firmware written for ``txfb_monitor`` that masks the
  byte with 0x0F reads the same bands as before.
* ``ID`` reads 0x54460201, where ``txfb_monitor`` reads 0x54460101.

``make signoff-eco1`` (and ``make signoff``) writes its hand-off views into
``build/handoff/txfb_monitor_eco1/``, with the same files as the other two
levels. Their timing models and parasitics are those of the ECO's final
database (run 44): setup +0.114 ns and hold +0.090 ns at sign-off, 57.11 mW
on the workload, and a static drop of 0.148% of a rail.

Constraints
===========

``flow/sdc/txfb.sdc`` holds both modes, selected by the Tcl variable
``MODE`` (``func`` or ``scan_shift``). At the chip level the same budgets
apply at the pins: 3.3 ns on ``s_axis_*``, 3.6 ns on ``m_axis_*``, 25.6 ns
on ``dac_sample*`` against ``dac_clk``, every input from an
``sg13g2_buf_4`` and every output into 50 fF. The SDC chooses the register
nearest the mean clock arrival when it is read, so a session must load the
block's parasitics before the SDC and read them again after it.

What is not signed off
======================

The three levels of release 1.3 pass the sign-off (runs 39, 40 and 44),
and the project's clock report passes in both (insertion 2.277 and
2.190 ns, skew 0.535 and 0.492 ns, every SRAM within 0.198 ns of its
capture registers; 2.194 and 0.496 ns, within 0.196 ns, in
``txfb_monitor_eco1``). The final drop and its ECO level are not signed
off as a whole: their utilization is 58.8% and 58.9% against 55%. The
chip's clock insertion at ``clk`` should be taken from the timing views,
which carry the block's own insertion. The README's targets table lists each target
against its measured figure with the run that gave it, for both
revisions; ``signoff/pending`` lists
each open item with its figure and cause. The timing models and SPEF of a
view are those of its revision's final database as it stands, own misses
included.
