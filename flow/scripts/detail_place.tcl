source flow/scripts/open.tcl
read_db $build/3_1_global.odb
set MODE flow
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $min_signal_layer-$top_signal_layer

# a buffer on every port, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# slew, capacitance and fanout before legalizing
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

source flow/scripts/region_cells.tcl
adopt_region_cells

# no padding here, since the legalizer fails on padded cells in a region
set_placement_padding -global -left 0 -right 0
detailed_placement

# setup repair, mostly the long reset and enable nets across the die
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
adopt_region_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# the resizer's buffers join the supply nets
global_connect
write_db $build/3_2_place.odb
