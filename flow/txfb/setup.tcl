# design
set design txfb
set top_module txfb
set build build/txfb
if {[info exists ::env(BUILD)] && $::env(BUILD) ne ""} {
  set build $::env(BUILD)
}
set threads 4
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
# parasitic estimate calibrated to the sign-off extraction
set rc_script $::env(DESIGN_DIR)/parasitics.tcl
set site CoreSite
set sram_masters {
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set sram_lefs {}
set sram_libs {}
set sram_libs_fast {}
foreach master $sram_masters {
  lappend sram_lefs $sram_dir/lef/$master.lef
  lappend sram_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend sram_libs_fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# synthesis
set rtl_files [lsort [glob rtl/*.v]]
if {[info exists ::env(RTL)] && $::env(RTL) ne ""} {
  set rtl_files $::env(RTL)
}
set rtl_defines {}
if {[info exists ::env(DEFINES)]} {
  set rtl_defines $::env(DEFINES)
}
# the base revision reads only its own files, so that its netlist stays the
# one that its layout was built from
if {"TXFB_NOTCH_MONITOR" ni $rtl_defines} {
  set rtl_files [lsearch -all -inline -not -glob $rtl_files */txfb_notch_*]
}
set clock_period_ps 7272
set synth_args {}
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_flops 4
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set tie_fanout 8
set sdc_file flow/sdc/txfb.sdc

# floorplan
# the locked outline, landscape: 1.6 wide to 1 high, on the site and row grid
set die_width 1742.4
set die_height 1088.64
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 10.0
# the strips of neighbouring pairs stand back to back this far apart
set pair_gap 4.0
# channel heights between the strips of each pair, from the SRAM nets and
# first-stage cells counted in doc/floorplan.rst; channel D takes the rest
set channel(A) 104.0
set channel(B) 104.0
set channel(C) 96.0
# the units find their columns by their pins and SRAMs; a region per column
# made the global placer count the monitor's keep-out against every region
# place of the notch-depth monitor in the east column beside pair D, kept
# free in the base revision; a lane for the drain stays beside the tails
set monitor_units {u_notch_monitor}
set monitor_lane 60.0
# no higher than pair D, so that the drain lane keeps its width beside pair C
set monitor_width 266.0
set monitor_height 363.0
set target_utilization 0.51
# the final drop adds the monitor in the same outline: about 55% planned
if {"TXFB_NOTCH_MONITOR" in $rtl_defines} {
  set target_utilization 0.55
}
# cell area after the tree and the repairs over the placed area (run 08)
set tree_growth 1.12
set utilization_tolerance 0.01
set track_pitch_x 0.48
set track_pitch_y 0.42

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set west_pins {rst_n s_axis_* m_axis_*}
set north_pins {clk}
set east_pins {dac_clk dac_rst_n dac_sample*}
set south_pins {scan_* test_mode}
set west_pin_span 300.0
set north_pin_span 20.0
set pin_spacing 2.0

# scan
set scan_chain_count 8

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 12.0
set sram_strap_offset 3.0

# routing
set min_signal_layer Metal1
set top_signal_layer Metal5
set top_supply_layer TopMetal1
# vertical tracks are scarce in the corridors beside the SRAM strips, and
# Metal4 carries no pin access
set layer_adjustments {Metal1 0.3 Metal2 0.3 Metal3 0.3 Metal4 0.2 Metal5 0.2}
# The final drop asks the global router for 16% more than the base
# (422,044 against 362,691) and kept 1,137 overflow after 50 iterations
# with the base's reserves; the base's detailed route cleared its last
# marker in 9 iterations with them. The final drop gives the global router
# a third of that reserve back: 26 overflow after 15 iterations on the
# same database (run 21).
if {"TXFB_NOTCH_MONITOR" in $rtl_defines} {
  set layer_adjustments {Metal1 0.2 Metal2 0.2 Metal3 0.2 Metal4 0.1 Metal5 0.1}
}

# placement
# the channels are planned at about 55%
set place_density 0.55
# the final drop keeps its cells thinner at the west mouths of channels A
# and B, where its detailed route kept its last markers at the SRAMs' corners
if {"TXFB_NOTCH_MONITOR" in $rtl_defines} {
  set place_mouths {
    A u_transform.u_bank1.u_sram u_transform.u_bank0.u_sram west
    B u_transform.u_bank3.u_sram u_transform.u_bank2.u_sram west
  }
  set place_mouth_density 30
  set place_mouth_outside 40.0
  set place_mouth_inside 60.0
}
# The final drop's seeded placement filled channel C to 66% after the tree
# (the base 47%), and its first global route crossed the coefficient SRAMs
# with 2,306 overflow. Held at the channels' planned 55% during global
# placement, the channel routed with none after 14 extra iterations.
if {"TXFB_NOTCH_MONITOR" in $rtl_defines} {
  set place_channels {C u_polyphase.u_coef1.u_sram u_polyphase.u_coef0.u_sram}
  set place_channel_density 55
}
# the routability-driven placer inflates cells by these, apart from the router's own
set place_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# timing-driven global placement stopped in its virtual buffering with
# RSZ-2008 once the tie cells were shared, so timing is repaired after it
set place_timing_driven 0
set place_padding 1

# repair
set port_buffer_cell sg13g2_buf_4
# a weak gate that drives a long net just under the kit's 2.5 ns slew limit
# costs up to 1.9 ns (run 16), and extraction adds to it, so the repairs
# keep these margins below the slew and capacitance limits
set repair_slew_margin 25
set repair_cap_margin 20

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
