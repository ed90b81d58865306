===========================
Late change 1: repeat flags
===========================

``txfb_monitor_eco1`` is ``txfb_monitor`` with the repeat flags of the
notch-depth monitor (:doc:`spec`, "Repeat flags") and the ``ID``
0x54460201. It is made as an ECO on the final layout of ``txfb_monitor``.
The RTL and scripts of ``txfb_monitor`` stay as released, so that make
rebuilds its final database exactly, and the change is carried by two
kinds of file in ``eco/``:

=========================  ==================================================================
file                       contents
=========================  ==================================================================
``eco/rtl.patch``          the RTL change, on a copy of ``rtl/``
``eco/model.patch``        the reference model's ``repeat_flags`` option, off by default
``eco/cases.patch``        the generator with the option on, and the cases it writes
``eco/bench.patch``        the testbench of the new level
``eco/repeat_flags.tcl``   the layout change, on a copy of the frozen final database
``eco/route_changed.tcl``  the route of the changed nets, in a scratch session from the DEF
``eco/splice_routes.tcl``  the copy of that route and its diodes into the database
``eco/check_wires.tcl``    the check that no other net's wires differ from the frozen database
``eco/eco.mk``             the make targets of the level
=========================  ==================================================================

``make eco1-source`` applies the patches, in name order, to a copy of
``rtl/``, ``model/``, ``tb/`` and ``tests/`` in ``build/eco1/``. The
level's synthesis (``build/txfb_monitor_eco1/1_synth.v``), which the
equivalence check compares against, is made from that copy by the released
synthesis script.

RTL change
==========

The monitor gains ``window_chained`` (1 bit, reset) and ``repeat_memory``
(4 bits, taken with the evaluation copy of the window's settings, so on the
same clock gate), and the output ``flag_repeats``, the AND of
``flag_bands`` and ``repeat_memory``. The response unit's
``flag_pending_bands`` and ``flag_packet_bands`` grow from 4 to 8 bits, and
the flag's data byte is all eight of the latter. The stream unit and the
top pass ``flag_repeats`` through, and the ``ID`` constant changes. The
change adds 13 flops.

Cells and places
================

The script finds every object by its name in the netlist or by its
connection, and stops with an error where the database does not look as
expected. It adds the following cells.

========================================  =====  ==================================================
group                                     cells  where
========================================  =====  ==================================================
``window_chained`` and its next state     14     beside ``window_open`` in the monitor (x 1,370 to
                                                 1,440 um, y 150 to 300 um)
``repeat_memory`` and its inputs          8      beside ``enable_eval``
``flag_repeats``                          4      beside ``flag_bands``, as sg13g2_and2_2, since
                                                 each drives a wire of about 900 um west to the
                                                 response unit
waiting and sending packet, bits 7:4      12     beside the response unit's flag registers
                                                 (x 400 to 570 um, y 120 to 280 um)
data byte, bits 7:4                       4      an a21o between each bit's read-data gate and
                                                 its output buffer
``ID``                                    9      beside the stream unit's address register and
                                                 ``packet[16]`` and ``packet[17]``
tie cells and copy buffers                5      where no existing one has room
========================================  =====  ==================================================

The estimate is 56 cells. The next state of ``window_chained`` is built
from the registers that hold the sample index, the symbols left in the
window, the burst-end queue and the window's band enables, with the FIFO
write as the sample strobe. The waiting packet's bits 7:4 use the merge
select of bits 3:0, the data byte uses the select that puts bits 3:0 on
``m_axis_tdata``, and the ``ID`` gates clear bit 8 and set bit 9 of the
read data as the response unit takes it, for a register read of address 0.
The stream unit's state register is one-hot in the netlist (state 1 is the
tone-map read, state 4 the coefficient read), which the gates read.

New cells are created beside the cell they connect to. Every existing cell
is then locked, the fillers are taken out, and the detailed placer moves
only the new cells into the nearest free sites. The final stage fills the
rows again.

Clock, scan and reset
=====================

Each new flop takes a leaf of its neighbour's clock-gate domain: its own
leaf if that has fewer than 8 loads, else a leaf beside it on the same
parent, else the nearest leaf of the domain with room. ``repeat_memory``
joins the gate of ``enable_eval``, the packet bits the response unit's two
flag gates, and ``window_chained`` the monitor's gated clock.

The new flops of each unit join the scan chain hop that passes nearest to
them, between two flops whose clocks trace to ``clk``. A hop whose ends are
a lockup latch, a ``dac_clk`` flop or a buffer is never taken. The flops
are ordered along the hop so that the detour stays short. The chains hold
729 to 732 flops, so 13 more in one chain keep them within the 10%.

The new flops' asynchronous resets are tied high by a tie cell within
40 um that has room, or by a new one. ``window_chained`` takes the
synchronized core reset in its next-state logic.

Fanout
======

Every load that the script adds is taken from the signal's net or from a
buffered copy of it, whichever has room and lies nearest. A copy's last
free load goes to a new buffer (sg13g2_buf_2) that feeds the new loads, so
that every net that gains a load, a clock leaf, the scan enable, a tie or
the synchronized reset, keeps the fanout limit of 8.

Routing
=======

The nets whose pins change are routed again, and every other net keeps its
wires. These are about 132 nets: the new cells' nets and the existing nets
that gain or lose a load. On the database itself the detailed router also
rips up and reroutes neighbours and clock trunks where it repairs a
spacing, whatever their wire type, so the route is made in a scratch
session:

1. ``eco/repeat_flags.tcl`` takes the changed nets' wires out and writes
   the placed database, its DEF and the list of changed nets.
2. ``eco/route_changed.tcl`` reads the LEFs and the DEF and holds every
   other net: the net is made special, and its wires become special wires.
   The detailed router extends a special wire at both ends by half its
   width, so each segment is written that much shorter. The global and
   detailed routers route the changed nets around the held shapes, and up
   to four rounds of antenna repair follow. The session stops if a marker
   remains.
3. A held net that a marker still names after ten iterations, such as a
   held wire over the pin of a new cell or diode, is released. The session
   then stops with status 3, and make starts a new one that routes that net
   with the changed ones, up to four sessions in all.
4. ``eco/splice_routes.tcl`` copies the diodes and the routed wires into the
   placed database path by path, compares each copy with its route, and
   stops if ``check_antennas`` finds a violation.

Read from the ``.odb`` rather than the DEF, the scratch session's detailed
router crashed. After the stage, ``eco/check_wires.tcl`` compares every
net's wire segments and vias with the frozen database and fails the stage
if a net that the scratch session did not route differs. ``make
eco1-wires`` runs it on the final database, and ``make eco1-wires-fails``
shows it failing on a copy in which one held net has lost its wires.

The estimate is therefore the changed nets and any released ones, about
140, and the level's goals bound the change at about twice the estimates:
110 cells added and 270 nets rerouted.

Build and sign-off
==================

``make eco1`` builds the frozen level by the released scripts, then the
patched copy, its synthesis, the ECO (``5_11_repeat_flags.odb``) and the
released final stage (fill, extraction, GDS) in
``build/txfb_monitor_eco1/``. ``make signoff-eco1`` runs ``signoff`` on
``signoff/txfb_monitor_eco1.toml``, which includes the locked limits of
``txfb_monitor`` and a ``[frozen]`` table against the frozen final database
(ports, pins, pin order, outline and placement), and then the project's
own checks on the new level: scan shift, four-state on the patched RTL, the
clock report, idle power with the patched bench, utilization and the wire
check.
