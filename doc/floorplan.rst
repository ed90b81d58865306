=========
Floorplan
=========

The block is a portrait rectangle, 1.6 high to 1 wide, with its nine SRAMs
stacked as facing strip pairs from north to south. The floorplan is built
by ``flow/txfb/floorplan.tcl`` from the variables in
``flow/txfb/setup.tcl``, and ``flow/scripts/check_floorplan.tcl`` holds the
placed design to it.

Outline
=======

The macros take 523,594 um2: six RM_IHPSG13_1P_64x64 strips of 784.48 by
64.36 um, two RM_IHPSG13_2P_256x32 strips of 702.83 by 136.97 um and the
RM_IHPSG13_1P_256x16 tone map of 236.8 by 118.78 um. The plan's placed
standard-cell area of about 600,000 um2 at 51% needs about 1,180,000 um2
of core beside the macros, so about 1,700,000 um2 of core.

=======================  ================
item                     value
=======================  ================
die                      1,149.6 x 1,837.08 um
core margin              20.16 x 22.68 um (the track and row grid)
core                     1,109.28 x 1,791.72 um
west spine               205 um
east corridor            120 um (pairs A to C)
macro halo               10 um
=======================  ================

The width is set from the strips (784 um), the spine and the corridor.
The plan's corridor of 40 um gave the first global route (run 07) about
800 overflowed vertical tracks beside pairs A and B, and some 160 nets more
that the router drove straight across the strips, so the corridor was
widened to 120 um and the die with it. That outline routed globally with
no overflow (run 08), at 44% utilization.

The outline at 51%, derived at RTL freeze from the cell area after the
clock tree (642,561 um2), is 1,090.08 by 1,742.58 um with the same margins
and corridor, which leaves a spine of 145 um. Its first global route did
not remove its overflow in 50 iterations (run 10), so this pass stays in
the wider outline, and the utilization target is an open item.

Strip pairs
===========

Every macro carries its signal pins on one long edge, the lower one in R0.
The upper strip of each pair therefore stands in R0 and the lower one in
MX, so that both pin edges face the channel between them, which holds the
SRAM interface registers and the datapath that reads them.

====  ===========================  ==================  ==============================
pair  strips                       channel height      channel contents
====  ===========================  ==================  ==============================
A     ``u_bank0``, ``u_bank1``     110 um              butterflies, twiddle table
B     ``u_bank2``, ``u_bank3``     110 um              engine addressing, bank registers
C     ``u_coef0``, ``u_coef1``     100 um              lanes, coefficient registers
D     ``u_tail0``, ``u_tail1``     120 um              tail registers and sums
====  ===========================  ==================  ==============================

Pairs A to C stand 120 um from the east core edge, and pair D stands on it.
The tone map sits west of pair D on the south edge, mirrored so that its
pins face north. It stands 0.21 um above the core's bottom edge: at 118.78
um its mirrored pin edge falls between two Metal3 tracks, and the detailed
router then found no access to 47 of its pins (run 09). Lifted, a track
runs through the pins' middle. The stream unit, the DAC FIFO and the monitor's place are
held in a region that starts west of pair D and runs up the spine as far
as their area needs at 55% density. The peak-reduction unit is left free,
because its clip and fold stages belong next to channel D and its
sequencer next to the engine.

Cuts between channels
=====================

Signals stop at Metal5, which runs east and west, so a strip cannot be
crossed from north to south. The SRAMs' Metal2 and Metal4 obstructions
leave no track free over a strip's whole height, so the global router is
given no capacity on Metal2 to Metal4 over a strip, apart from 8 um along
its long edges. Traffic between channels runs through the
spine and the east corridor on Metal2 and Metal4, whose tracks are 0.48 um
apart.

=========  ==========================  ===============  ===================
cut        path                        tracks           signals planned
=========  ==========================  ===============  ===================
A to B     spine and corridor          about 1,350      not counted yet  
B to C     spine and corridor          about 1,350      not counted yet  
C to D     west of pair D              about 1,690      about 340        
=========  ==========================  ===============  ===================

The track counts are both vertical layers over the full width of each
path, before power straps. The first global route will give the usage at
each channel mouth.

Clock tree
==========

The clock enters mid-height on the west edge. The three unit clock gates
(``u_gate_transform``, ``u_gate_polyphase``, ``u_gate_peak``) move to the
centre of their sinks ahead of the tree, so that the strong tree above them
carries the distance to each unit: left where the placer put them, in the
spine, the transform gate's 1x output drove 0.13 pF to its subtree (run 12).
A gate whose output still spans more than 100 um gets a buffer beside it.
The tree uses sg13g2_buf_8 and sg13g2_buf_16, clusters of at most 8 sinks
within 60 um and a second clustering level; nets that the second level
leaves over the fanout limit of 8 are split by position after the tree
(``flow/scripts/clock_fanout.tcl``). The tree builder's padding on the
shallow branches is trimmed back to the 2.7 ns insertion target
(``flow/scripts/clock_trim.tcl``).

Pins
====

=============================================  =====  ==========================
ports                                          edge   place
=============================================  =====  ==========================
``clk``, ``rst_n``, ``s_axis_*``, ``m_axis_*``  west   mid-height, 300 um span
``dac_clk``, ``dac_rst_n``, ``dac_sample*``     east   beside channel D
``scan_*``, ``test_mode``                       south  west end
=============================================  =====  ==========================

Power grid
==========

Metal1 rails follow the rows. Vertical TopMetal1 straps, 2.2 um wide at a
75.6 um pitch, carry the block's supply pins. Horizontal Metal5 straps,
2.0 um wide at a 12 um pitch, cross each SRAM's Metal4 supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) and join the TopMetal1 straps.
TopMetal2 is left to the chip.

Scan
====

Scan flops are placed by the tools and then stitched by location into eight
chains of 607 flops (603 in the last), in 40 um bands walked east and west
in turn. The ``dac_clk`` flops lead the first chain, and a lockup latch
(``sg13g2_dllrq_1``) hands it over to ``clk``. Neither a chain's end nor
the lockup latch hangs on a synchronizer's first stage.
