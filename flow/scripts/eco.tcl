# Timing ECO on the routed database: slew, capacitance, setup and hold are
# repaired on extracted parasitics at both corners, only new and changed cells
# move, the nets whose pins changed lose their wires and are routed again.
set both_corners 1
source flow/scripts/open.tcl
source $::env(DESIGN_DIR)/clock.tcl
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $build/$eco_in.odb
source $rc_script
source flow/scripts/routing_layers.tcl

# Read the extracted wires before the SDC, because its port budgets count
# from the register nearest the mean clock arrival. Without wires that
# register was u_transform.analysed[0] in run 26, 0.28 ns after the mean,
# and the round read -0.083 ns where sign-off read +0.210 ns.
read_spef -corner slow $build/$eco_in.slow.spef
read_spef -corner fast $build/$eco_in.fast.spef
set MODE flow
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set eco_hold_margin 0.03
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}

proc eco_report {label} {
  puts "eco $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "slew violations [sta::max_slew_violation_count]"
  puts "capacitance violations [sta::max_capacitance_violation_count]"
}

# a load set after the SDC's arrival search counts only once the wires are read again
read_spef -corner slow $build/$eco_in.slow.spef
read_spef -corner fast $build/$eco_in.fast.spef
eco_report "before"

set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# The global router keeps only a pointer to the report's name and reads it
# when a pass is set up, so the name is given at the start and held in a
# variable. Given on the closing pass, it was read after Tcl had freed it,
# and the report went to a file named -droute_end_iter.
set congestion_report $build/reports/congestion_eco.rpt
global_route -start_incremental -congestion_report_file $congestion_report
if {[info exists ::env(ECO_CLOCK_TRIM)] && $::env(ECO_CLOCK_TRIM)} {
  source flow/scripts/clock_trim.tcl
  trim_extracted_clock clk $eco_clock_skew $eco_clock_insertion 3
}
if {[info exists ::env(ECO_SPLIT)] && $::env(ECO_SPLIT)} {
  source flow/scripts/eco_split.tcl
  # a later round leaves the clock leaves alone: each split of the leaf
  # that fed the bank SRAMs moved their clock pins 0.1 ns later (run 18)
  set split_clock_slew $eco_clock_slew
  if {[info exists ::env(ECO_SPLIT_CLOCK)] && !$::env(ECO_SPLIT_CLOCK)} {
    set split_clock_slew 1e9
  }
  eco_split_violations $eco_split_buffer $eco_split_clock_buffer $split_clock_slew
  # The late rounds repair setup without new buffers, so a weak driver on a
  # long net stays: in run 37 an xor2_1 drove 133 fF at 1.70 ns of slew into
  # u_butterfly1.diff_sum[14] of txfb_monitor, which sign-off read at
  # -0.0017 ns. Such drivers on paths within the round's setup margin get a
  # buffer beside them, as in the targeted round.
  if {[info exists ::env(ECO_SPLIT_STAGES)] && $::env(ECO_SPLIT_STAGES)} {
    source flow/scripts/eco_targets.tcl
    eco_split_setup_stages $::env(ECO_SETUP_MARGIN) $eco_stage_slew $eco_stage_cap $eco_split_buffer
  }
}
if {[info exists ::env(ECO_TARGETS)] && $::env(ECO_TARGETS)} {
  source flow/scripts/eco_targets.tcl
  eco_balance_clock clk [eco_clock_floor clk $eco_clock_high $eco_clock_spread] $eco_clock_high $eco_pad_step $eco_pad_buffer $eco_pad_setup_margin
  eco_isolate_clock_sinks $eco_sink_slew $eco_split_clock_buffer
  eco_split_setup_stages 0.0 $eco_stage_slew $eco_stage_cap $eco_split_buffer
  eco_remove_buffer_chains 0.0 $eco_chain_length
  eco_pad_port_hold fast $eco_port_hold_margin $eco_hold_cell 1
}
if {[info exists ::env(ECO_RETAP)] && $::env(ECO_RETAP)} {
  source flow/scripts/eco_retap.tcl
  eco_retap_late_sinks clk $eco_clock_high
}
# in a round of its own, since the arrivals that it reads must be the
# extracted ones: after the retap above, the moved nets had no parasitics,
# and the SRAM pins came out up to 0.3 ns later than it had counted (the
# trial of txfb_monitor on run 25's seventh round)
if {[info exists ::env(ECO_SRAM_ALIGN)] && $::env(ECO_SRAM_ALIGN)} {
  source flow/scripts/eco_retap.tcl
  eco_align_sram_clocks $eco_sram_clock_limit [eco_clock_floor clk $eco_clock_high $eco_clock_spread] $cts_cluster_size $eco_sram_clock_share
}
# a round of targeted edits leaves the repair to the next round, which
# times the edited nets on their extracted wires: the resizer stopped with
# RSZ-0074 on a net that a removed buffer had merged (run 17)
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)} {
  # After the targeted round the resizer's design repair is left out: it
  # times a net that it buffers by wire-load models, and twice put a buf_1
  # on 0.32 pF of the routed reset tree (run 18, -1.25 and -1.85 ns). The
  # split above handles what is over its extracted limit.
  # no buffer removal or cloning, so that every change shows as a new or resized cell
  set eco_skip {-skip_pin_swap -skip_buffer_removal -skip_gate_cloning}
  if {![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN)} {
    # With no parasitics source set, the design repair timed the nets that
    # it buffered by the kit's wire-load models, and txfb_monitor's second
    # round lost 0.72 ns behind wire5845, an sg13g2_buf_1 on 0.103 pF of
    # extracted wire (runs 37 and 39). The placement estimate becomes the
    # source: untouched nets keep their extracted parasitics, and the nets
    # that the repairs make or change are estimated. The global routes that
    # a routed database gives back stop the repair with RSZ-0074. The source
    # cannot be set back, and the hold repair after it reads a net that it
    # splits over its extracted load (u_polyphase.b_data[49] at 0.178 pF
    # against 0.105 pF), so these rounds can end up to 0.06 ns short of
    # hold (run 45); the late rounds repair hold with 0.1 ns of margin.
    est::set_parasitics_src placement
    # nets that antenna diodes took over the kit's fanout limit of 8
    source flow/scripts/eco_split.tcl
    eco_split_diode_fanout 8 $eco_split_buffer
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    # Without a source the setup repair never placed a buffer on extracted
    # wires (RSZ-0075). With one it strung 35 rebuffers ahead of
    # u_butterfly0.diff_sum[3] in the replay of txfb_monitor's second
    # round (-1.082 ns), so it keeps to sizing.
    lappend eco_skip -skip_buffering
  }
  # A round may leave the setup repair's buffering out: on extracted wires
  # it found no tree to build on (RSZ-0075 on every driver it tried, no
  # buffer placed in any round of run 25), and in txfb_monitor's fifth round it stopped on a net whose
  # global route reached only one of its two pins (RSZ-0074, run 25).
  if {[info exists ::env(ECO_SKIP_BUFFERING)] && $::env(ECO_SKIP_BUFFERING)} {
    lappend eco_skip -skip_buffering
  }
  # the later rounds keep a setup margin: sign-off read bank 1's data pins
  # at -0.031 ns where the two-corner session read more than 0.05 ns (run 18)
  set eco_setup_margin 0.0
  if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set eco_setup_margin $::env(ECO_SETUP_MARGIN)
  }
  repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_skip
  repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_skip
  repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_skip
}

# only new and resized cells are legalized, the rest stay where they are routed
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source flow/scripts/region_cells.tcl
adopt_region_cells
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# every net on a new, resized or moved cell is routed again
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && \
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# and every net whose pins changed, a removed cell's among them
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
# nets with Metal1 wires too close to a macro's edge are routed again,
# with the edge obstructions in place (once per database)
source flow/scripts/macro_edges.tcl
set edge_nets [nets_near_macro_edges]
clear_macro_edges
dict for {name net} $edge_nets {
  dict set touched $name $net
}
# nets that the router left in violation start again from their guides
set markers 0
set report [open $build/reports/${eco_in}_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {![dict exists $touched [$net getName]]} { incr markers }
    dict set touched [$net getName] $net
  }
}
close $report

# The first ECO run stopped with DRT-1010 (a non-orthogonal wire) on 38
# untouched nets that end on SRAM pins, so the first round routes every net
# on an SRAM pin again as well. A later round leaves them, so that their
# delays, on which the SRAM hold repair rests, stay as extracted.
set sram_nets 0
foreach inst [$block getInsts] {
  if {!$::env(ECO_SRAM_NETS)} break
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {![dict exists $touched [$net getName]]} { incr sram_nets }
    dict set touched [$net getName] $net
  }
}
puts "eco: $changed cells new, resized or moved, $removed removed, $markers nets from the router's markers, $sram_nets on SRAM pins, [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental -allow_congestion

# The detailed router refuses to start while the global router's last
# incremental route holds overflow (DRT-0352), which stopped run 29's
# sixth round of txfb. An empty incremental pass, which routes no net,
# clears that state; the detailed router's repair and sign-off's DRC judge
# the places that were over.
global_route -start_incremental
global_route -end_incremental -allow_congestion

detailed_route -droute_end_iter $::env(DRT_END_ITER) -output_drc $build/reports/${eco_out}_drc.rpt -verbose 1
# the antenna repair routes globally again, which stopped run 29's fifth
# round of txfb_monitor the same way
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  global_connect
  global_route -start_incremental
  global_route -end_incremental -allow_congestion
  detailed_route -droute_end_iter $::env(DRT_END_ITER) -output_drc $build/reports/${eco_out}_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/${eco_out}_antennas.rpt
check_placement -verbose
write_db $build/$eco_out.odb

# the database is written, so extraction may now drop the patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
source flow/scripts/corner_spef.tcl
write_corner_spefs $build/$eco_out
read_spef -corner slow $build/$eco_out.slow.spef
read_spef -corner fast $build/$eco_out.fast.spef
eco_report "after"
