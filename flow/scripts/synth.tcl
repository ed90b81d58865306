yosys -import
source $::env(DESIGN_DIR)/setup.tcl
file mkdir $build/reports

read_liberty -lib $cell_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}
set define_args {}
foreach define $rtl_defines {
  lappend define_args -D$define
}
read_verilog -defer {*}$define_args {*}$rtl_files
hierarchy -check -top $top_module

# units stay whole until they are counted
setattr -mod -set keep_hierarchy 1 $top_module/t:* %M
synth -top $top_module -flatten {*}$synth_args
opt_clean -purge

# readable register names
splitnets
yosys rename -wire -suffix _reg t:*DFF* t:*dff*

# clock gates on enable-loaded registers, test enable fixed up after flatten
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops
setattr -set inferred_gate 1 t:$clock_gate_cell {n:$*} %i

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
abc -liberty $cell_lib -D $clock_period_ps {*}$dont_use_args
opt_clean -purge
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
set stat_args [list -liberty $cell_lib]
foreach lib $sram_libs {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_units.txt stat {*}$stat_args

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# unnamed cells keep their unit's name as a prefix, so that the floorplan can find them
yosys cd $top_module
set index 0
foreach cell [split [string trim [tee -q -s result.string select -list t:* {n:$flatten*} %i]] "\n"] {
  set name [string range $cell [expr {[string first / $cell] + 1}] end]
  regexp {^\$flatten\\?([^.]+)\.} $name -> unit
  yosys rename $name $unit._[incr index]_
}
yosys cd ..

# the gates that clockgate added take their test enable from scan_enable, not from the tie
foreach gate [split [string trim [tee -q -s result.string select -list $top_module/a:inferred_gate]] "\n"] {
  connect -port [lindex [split $gate /] 1] SCE scan_enable
}
opt_clean -purge

# ports stay buses, so that benches bind to the netlists by name
splitnets
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
