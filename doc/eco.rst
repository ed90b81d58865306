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
data byte, bits 7:4                       7      an a21o between each bit's read-data gate and
                                                 its output buffer, and three select gates
                                                 beside ``flag_packet``
``ID``                                    9      beside the stream unit's address register and
                                                 ``packet[16]`` and ``packet[17]``
tie cells and copy buffers                5      where no existing one has room
========================================  =====  ==================================================

The estimate is 59 cells. The next state of ``window_chained`` is built
from the registers that hold the sample index, the symbols left in the
window, the burst-end queue and the window's band enables, with the FIFO
write as the sample strobe. The waiting packet's bits 7:4 use the merge
select of bits 3:0. The data byte takes them through three new gates
(sg13g2_nor2b_1) that select a flag packet's bands byte, ``flag_packet``
with ``bytes_left`` other than 2, since synthesis merges that select into
the gates of bits 3:0. The ``ID`` gates clear bit 8 and set bit 9 of the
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
the synchronized reset, keeps the fanout limit of 8. Where every copy is
full, the new buffer takes the place of the copy's load that lies nearest
to the new cell and drives it too. A spare cluster's feed buffer and its
net serve that cluster's spares only and are never taken as a copy.

Routing
=======

The nets whose pins change are routed again, with the nets whose wires
stand where a new cell now is, and every other net keeps its wires. On the
database itself the detailed router also rips up and reroutes neighbours
and clock trunks where it repairs a spacing, whatever their wire type, so
the route is made in a scratch session:

1. ``eco/repeat_flags.tcl`` takes out the wires of the nets whose pins
   changed, and of every net whose wires cross a new cell's outline on
   Metal1 or one of its pins on Metal2, since the new cells stand on free
   sites that the frozen routes ran over. It writes the placed database,
   its DEF and the list of these nets.
2. ``eco/route_changed.tcl`` reads the LEFs and the DEF and holds every
   other net: the net is made special, and its wires become special wires.
   The detailed router extends a special wire at both ends by half its
   width, so each segment is written that much shorter. The global and
   detailed routers route the listed nets around the held shapes, and up
   to four rounds of antenna repair follow. The session stops if a marker
   remains.
3. A held net that a marker still names after ten iterations is released;
   where the markers name no held net, the held nets with a shape on
   Metal1 to Metal3 within 1 um of a marker are. The session then stops
   with status 3, and make starts a new one that routes the released nets
   anew with the listed ones, up to four sessions in all.
4. ``eco/splice_routes.tcl`` copies the diodes and the routed wires into the
   placed database path by path and compares each copy with its route.
   The scratch session's router reads the held wires by the rules of
   special nets and comes too near some held vias and wire ends, so a
   detailed route on the database, on the routed nets' guides copied from
   the scratch session, repairs those places with every rule; it rips up
   only nets at a marker, and the nets whose wires it changes join the
   routed list. The stage stops if a marker or an antenna violation
   remains, or if a routed net has no wires.

Read from the ``.odb`` rather than the DEF, the scratch session's detailed
router crashed. After the stage, ``eco/check_wires.tcl`` compares every
net's wire segments and vias with the frozen database and fails the stage
if a net that the scratch session did not route differs. ``make
eco1-wires`` runs it on the final database, and ``make eco1-wires-fails``
shows it failing on a copy in which one held net has lost its wires.

In run 50 these were 135 nets whose pins change, 65 whose wires cross a
new cell, 2 held nets released round a marker and 63 that the repair
route moved: 265 in all, which is sign-off's count too. The level's goals
bound the change at 110 cells added, about twice the 59 estimated (60
were added), and 270 nets rerouted, twice the nets whose pins change.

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
