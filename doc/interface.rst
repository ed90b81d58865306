=========
Interface
=========

This document specifies what is seen at the ports and in the registers of
``txfb``, fully enough to verify the block from. The processing itself is
specified in :doc:`spec`.

Ports
=====

=============================  =====  ===========  =========  ======  ======================
port                           dir    clock        edge       reset   budget (``func``)
=============================  =====  ===========  =========  ======  ======================
``clk``                        in                  north
``rst_n``                      in     async        west
``s_axis_tdata[31:0]``         in     ``clk``      west               input 3.3 ns
``s_axis_tvalid``              in     ``clk``      west               input 3.3 ns
``s_axis_tlast``               in     ``clk``      west               input 3.3 ns
``s_axis_tuser``               in     ``clk``      west               input 3.3 ns
``s_axis_tready``              out    ``clk``      west       0       output 3.3 ns
``m_axis_tdata[7:0]``          out    ``clk``      west               output 3.6 ns
``m_axis_tvalid``              out    ``clk``      west       0       output 3.6 ns
``m_axis_tlast``               out    ``clk``      west               output 3.6 ns
``m_axis_tready``              in     ``clk``      west               input 3.6 ns
``dac_clk``                    in                  east
``dac_rst_n``                  in     async        east
``dac_sample[11:0]``           out    ``dac_clk``  east       0       output 25.6 ns at the pin
``dac_sample_valid``           out    ``dac_clk``  east       0       output 25.6 ns at the pin
``scan_in[7:0]``               in     ``clk``      south              input 8 ns (``scan_shift``)
``scan_enable``                in     static       south
``test_mode``                  in     static       south
``scan_out[7:0]``              out    ``clk``      south      0       output 8 ns (``scan_shift``)
=============================  =====  ===========  =========  ======  ======================

``scan_enable`` and ``test_mode`` are low in functional operation. Before
scan insertion ``scan_out`` is driven low. After it each bit carries the
last flip-flop of its chain, so its value in functional operation is not
defined.

Symbol stream
=============

The symbol stream is AXI4-Stream: a beat transfers when ``s_axis_tvalid``
and ``s_axis_tready`` are high at a rising edge of ``clk``. A beat with
``s_axis_tuser`` low is a data beat. A symbol is 16 data beats, each
carrying eight 4-bit PAM indices, subband ``8*b + j`` in bits ``4j+3:4j``
of beat b. A burst is a sequence of symbols whose last beat has
``s_axis_tlast`` high.

After the last beat of a burst the block appends three flush symbols. A
burst whose TLAST falls within a symbol, or a TUSER-high beat that arrives
within a symbol, ends that symbol there: its missing subbands are mapped to zero (X = 0),
``STREAM_ERRORS`` counts the event, and the flush follows. A TUSER-high beat
that ends a symbol so is then taken as the header of a configuration
packet.

Every beat is taken into a two-beat input buffer, and a data beat moves on
from it into the raw-symbol buffer while that is free.
``s_axis_tready`` is low during a core reset and in the cycles after it
until the synchronized reset is released.

Configuration packets
=====================

A configuration packet is a run of beats with ``s_axis_tuser`` high, ended
by ``s_axis_tlast``. Its first beat is the header. ``s_axis_tuser`` must
stay high on every beat of a configuration packet.

===========  ===========================================
header bits  meaning
===========  ===========================================
31:28        operation: 1 write, 2 read, 3 page switch
27:24        target: 0 registers, 1 tone map, 2 coefficients
23:16        zero
15:0         first address
===========  ===========================================

A write carries one or more data beats after the header, each written to
the next address in turn: one 32-bit register, one tone-map entry
(``tdata[15:0]``) or one coefficient tap (``tdata[15:0]``). A read and a
page switch are a header alone, with TLAST set. A packet with another
operation or target, an address out of range, or extra beats after a read
or a page switch, is counted in ``CONFIG_ERRORS``. Its remaining beats are
taken and dropped.

Every packet but a register read waits until no symbol is buffered,
mapped or in the loop and any flush has ended. Its header and the beat
after it are taken into the input buffer, and ``s_axis_tready`` then stays
low until the packet can proceed. A register read does not wait for the
loop, so status can be read during a burst. It is served once the beats
ahead of it have left the input buffer. Every read header, also one in
error, waits while the previous response is still being sent. Packets take
effect in arrival order.

A TUSER-high beat at a symbol boundary does not end the burst. A
configuration packet there waits until the symbols before it have left the
loop, then takes effect for the symbols after it, clip level, band edges
and coefficients included.

A packet whose header is in error has no effect and gets no response.
Beats before an error take effect. A read or page switch with extra beats
is carried out and counted once, and a read of ``CONFIG_ERRORS`` with extra
beats returns the count before its own error. A write header with TLAST
and no data beats has no effect and is not counted. Bits 23:16 of the
header are ignored, every register address from 0 to 0xFFFF is in range,
and a page switch needs target 1 and ignores the address. Tone-map and
coefficient read data are zero-extended to 32 bits. A multi-beat write that runs past
the last address writes the beats up to it, and the first beat beyond it
is counted as the error. The subbands that a partial symbol misses take
the usual correction-mask rule.

The tone map has two pages of 128 entries. A core reset makes page 0
active. Tone-map addresses 0 to 127
name the entries of the inactive page, for writes and reads alike. A page
switch makes the inactive page active. The first symbol after a switch is
mapped with the new page. Writes to coefficient taps 0 to 511 replace one
Q1.15 tap each. The tone map and the coefficients keep their contents
across a core reset and are undefined after power-up.

Response stream
===============

The response stream is AXI4-Stream with 8-bit beats. Each packet starts
with a type byte and ends with ``m_axis_tlast``.

==============  =====  ==========================================================
packet          type   bytes after the type
==============  =====  ==========================================================
read response   0x01   four, the 32-bit read data, least significant byte first
notch flag      0x02   one, bits 3:0 the bands whose depth fell below threshold;
                       bits 7:4 (``txfb_monitor_eco1``) the repeat flags, bit 4+b
                       set when band b also failed in the window just before, in
                       the same burst
==============  =====  ==========================================================

In ``txfb_monitor`` bits 7:4 of a notch flag are zero. In
``txfb_monitor_eco1`` they follow the rules of the repeat flags in
:doc:`spec`. A packet that merges the requests of several windows carries
the OR of their bytes in all eight bits, also where the windows belong to
different bursts, so bits 7:4 are always a subset of bits 3:0.

The monitor registers at 0x10 to 0x18 below exist in ``txfb_monitor`` and
in ``txfb_monitor_eco1`` alike.

Read responses return in request order, one for each read packet. A
notch flag (``txfb_monitor`` and ``txfb_monitor_eco1``) is sent between packets, never within
one. ``m_axis_tvalid`` is low during a core reset.

Registers
=========

Register addresses are word addresses. A read of an unlisted address
returns zero. Writes to read-only or unlisted addresses are ignored. Bits
outside the listed fields of a register are ignored on a write and read as
zero.

=======  ==================  ======  ==========  ===============================================
address  name                access  reset       fields
=======  ==================  ======  ==========  ===============================================
0x00     ``ID``              RO      see text    0x54460001 (``txfb``), 0x54460101 (``txfb_monitor``),
                                                 0x54460201 (``txfb_monitor_eco1``)
0x01     ``CTRL``            RW      0x00000001  bit 0 ``CORR_EN``: apply the clip correction
0x02     ``CLIP_LEVEL``      RW      0x00007FFF  bits 14:0, clip level C
0x03     ``BAND``            RW      0x00007F00  bits 6:0 low edge, bits 14:8 high edge (subbands)
0x04     ``STATUS``          RO      0           bit 0 burst busy, high from the first data beat of a
                                                 burst until its last flush symbol has left the loop,
                                                 bit 1 active page, bit 2 drain busy
0x05     ``STREAM_ERRORS``   RO      0           bits 15:0, saturating
0x06     ``CONFIG_ERRORS``   RO      0           bits 15:0, saturating
0x07     ``SYMBOL_CYCLES``   RO      0           bits 15:0, largest step 1 to step 5 count
0x08     ``SYMBOL_COUNT``    RO      0           bits 31:0, symbols through the loop, flush included,
                                                 wrapping
0x10     ``MON_CTRL``        RW      0           ``txfb_monitor``: bits 3:0 band enables (bit b
                                                 for band b), bits 15:8 window W in symbols
0x11     ``MON_BAND0``       RW      0           ``txfb_monitor``: bits 6:0 subband k,
 to                                              bits 31:16 depth threshold t, a linear power
0x14     ``MON_BAND3``                           ratio
0x15     ``MON_FAILS0``      RO      0           ``txfb_monitor``: bits 15:0, windows in which
 to                                              band b failed, saturating
0x18     ``MON_FAILS3``
=======  ==================  ======  ==========  ===============================================

In ``txfb`` the addresses 0x10 to 0x18 are unlisted. A write of
``MON_CTRL`` whose window is not a multiple of four symbols, or is zero,
is refused, counted once in ``CONFIG_ERRORS`` and leaves the register
unchanged, and the packet goes on with the next address. W is therefore 4
to 252 once ``MON_CTRL`` has been written. A write to ``MON_CTRL`` or
``MON_BANDb`` acts from the next monitor window, as the notch-depth
monitor section of :doc:`spec` specifies. ``MON_FAILSb`` is cleared by a
core reset alone.

DAC port
========

The FIFO holds 16 samples. ``dac_sample`` is a two's complement 12-bit sample, presented for one
``dac_clk`` cycle with ``dac_sample_valid`` high. With the FIFO empty,
``dac_sample`` is zero and ``dac_sample_valid`` is low. Samples leave in
the order of the symbols, 128 a symbol. ``dac_clk`` may run slower than
15.625 MHz, and the FIFO then stays full and the loop stalls, with no
sample lost or repeated. Within a sustained burst
``dac_sample_valid`` stays high from the first sample of the burst to the
last one of its flush.

Resets
======

==============  ==================================================================
event           outcome
==============  ==================================================================
``rst_n`` low   core state, registers, counters and tails cleared; tone map and
                coefficients kept; FIFO flushed; ``dac_sample_valid`` low within
                three ``dac_clk`` cycles; the DAC domain keeps its clock
``dac_rst_n``   FIFO emptied, at most 16 samples lost; ``dac_sample_valid`` low
low             within three ``dac_clk`` cycles; the loop stalls on a full FIFO
                until the reset ends; the core keeps running and accepts
                configuration
==============  ==================================================================

A core reset ends a packet in progress. At most the last three beats taken
are lost, and every earlier beat has taken effect.

Each reset must stay low for at least 8 ``dac_clk`` periods (512 ns) with
both clocks running. After a core reset the FIFO's write side shows full
for up to four ``dac_clk`` cycles while the flush is acknowledged. A transfer may start in the first cycle after the
synchronized reset is released, which is the third rising edge of the
domain's clock after the reset port rises.
