source flow/scripts/open.tcl
read_db $::env(CHECK_ODB)
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $min_signal_layer-$top_signal_layer
estimate_parasitics -placement

# from the clock tree on, clocks are propagated
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

report_worst_slack -max -digits 3
set unit $::env(UNIT)
set registers [get_cells -quiet $unit.*_reg]
if {[llength $registers] == 0} {
  error "unit_slack.tcl: no register under $unit"
}
set path [find_timing_paths -to [get_pins -of_objects $registers -filter "direction == input"] -path_delay max]
puts "$unit worst [format %.3f [get_property $path slack]] at [get_full_name [get_property $path endpoint]]"
