# clock tree settings
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# the kit's fanout limit of 8 binds the tree as well
set cts_cluster_size 8
set cts_cluster_diameter 60
# a second clustering level and 200 um between buffers take four binary
# levels out of the gated units' subtrees (insertion 3.13 to 2.67 ns)
set cts_cluster_levels 2
set cts_buffer_distance 200
# leaves whose pins read more slew than this on the placement estimate
# take sg13g2_buf_16
set cts_leaf_slew 0.15
# leaves that the tree builder did not cluster take the smaller size only
# within this span, twice the cluster diameter
set cts_leaf_span 120.0
# Tree buffers step down this list while the slew at their loads stays
# within the tree's limit (a leaf's within the tighter one) and no sink
# below comes later than the margin before the latest sink (derates
# included). The final drop wins back more than its spare cells at 0.10,
# and at 0.05 its bank SRAMs read 0.234 ns from their capture registers on
# the global routes (run 45).
set cts_tree_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set cts_tree_slew 0.15
set cts_leaf_size_slew 0.10
set cts_size_margin 0.05
if {[info exists ::env(DEFINES)] && [string match *TXFB_NOTCH_MONITOR* $::env(DEFINES)]} {
  set cts_size_margin 0.10
}
set hold_margin 0.05
set cts_delay_derate 1.0
if {[info exists ::env(CTS_DELAY_DERATE)]} {
  set cts_delay_derate $::env(CTS_DELAY_DERATE)
}
# latest clk arrival, with the 5% derate, that the delay buffers are trimmed
# to: about 2.2 ns without it, which leaves room for the growth at extraction
# under the estimate's 2.4 ns
set cts_trim_target 2.30
# a clock gate whose output net spans more than this gets a buffer beside it
set cts_gate_span 100.0
# a clock gate with sinks on both sides of the middle gets a copy for the east
set cts_clone_span 0.0
# rows down each column's inner edge that one trunk tap serves
set cts_tap_pitch 240.0
# early leaves are padded to within this of the latest sink, in steps of
# about one sg13g2_buf_8 with its short wire (derates included); routing
# added 0.13 ns to txfb's skew on the estimate and 0.01 ns to
# txfb_monitor's (run 33), and at 0.30 the final drop took 502 pads
set cts_pad_skew 0.30
if {[info exists ::env(DEFINES)] && [string match *TXFB_NOTCH_MONITOR* $::env(DEFINES)]} {
  set cts_pad_skew 0.45
}
set cts_pad_step 0.09
# the padding floor follows the latest sink up to this (run 17's trimmed
# tree ended at 2.745 ns, under it)
set cts_pad_ceiling 2.77
# the registers that capture one SRAM's read data are padded into this
# window at the tree in steps of one sg13g2_buf_8 pad without derates, and
# the SRAM pin goes to within the tolerance of the lead ahead of the
# latest of them
set cts_capture_window 0.20
set cts_capture_step 0.08
set cts_sram_lead 0.12
set cts_sram_tolerance 0.06
# the tree stage stops on a port beyond the clock report's budget
set sram_capture_budget 0.25
# an SRAM's own buffer is fed from its channel, which reaches this far
# beyond the strip's ends
set cts_sram_channel_margin 100.0
# a spare flop arrives within this of the registers within the
# neighbourhood of its cluster (the clock report's spare section)
set cts_spare_tolerance 0.10
set cts_spare_neighbourhood 50.0
# a spare pair's own leaf buffer with its short net, on the estimate
set cts_spare_buffer_delay 0.08
# the second ECO round splits clock leaves whose register pins' slew is
# over this at the slow corner; at 0.20 it left run 37's u_peak.b_q leaf,
# which read 0.188 ns there and 163.8 ps at sign-off's typical corner,
# against 150
set eco_clock_slew 0.17
set eco_split_clock_buffer sg13g2_buf_16
set eco_split_buffer sg13g2_buf_8
# the clock targets on the extracted tree in the ECO, derates included
set eco_clock_skew 0.52
set eco_clock_insertion 2.78
# the targeted ECO round: the window of clock arrivals at the slow corner
# without derates that the clock report's limits allow (2.7 ns insertion,
# 0.6 ns skew), with margin; its floor lies this far below the latest sink
# or the top, whichever is earlier, so that a tree well under the top is
# not padded up to it; the polyphase unit's inner gated branch has no pad
# buffer and read 2.691 ns (run 17), which set the top
set eco_clock_spread 0.54
set eco_clock_high 2.69
set eco_pad_step 0.10
set eco_pad_buffer sg13g2_buf_8
# a leaf's pads leave at least this much setup slack on the paths that its
# sinks launch (the late rounds repair setup with this margin too)
set eco_pad_setup_margin 0.10
# SRAM clock pins are brought to within this of the registers that capture
# their read data (the clock report allows 0.25 ns), in the last round
set eco_sram_clock_limit 0.20
# share of a stage's delay that taking it out of an SRAM's clock branch is
# counted to save
set eco_sram_clock_share 0.6
# clock sinks over this slew at the slow corner get a buffer of their own
# (run 17: 0.253 ns at the slow corner was 201 ps at the typical one, and
# run 18: 0.192 ns was 154 ps)
set eco_sink_slew 0.18
# weak drivers on failing setup paths: output slew and net load
set eco_stage_slew 0.6
set eco_stage_cap 40
# series buffers on failing setup paths
set eco_chain_length 4
# hold margin on port paths at the fast corner, beyond the reference offset
set eco_port_hold_margin 0.05
set eco_hold_cell sg13g2_dlygate4sd1_1
