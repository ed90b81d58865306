source flow/scripts/open.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $top_module

# drop the buffers that abc left, placement rebuffers
remove_buffers

# mux-D scan flops go in ahead of the power grid, their enables on scan_enable now
# and their scan inputs left open until the chains are stitched
scan_replace
set scan_enable [[ord::get_db_block] findNet scan_enable]
foreach inst [[ord::get_db_block] getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
}

# one tie cell for every eight tied pins of neighbouring names, so that a tie
# serves one register bus or one stretch of an SRAM edge within the fanout limit
set block [ord::get_db_block]
set tie_count 0
foreach {tie_master tie_pin} [concat $tie_high $tie_low] {
  set master [[ord::get_db] findMaster $tie_master]
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $master} continue
    set net [[$tie findITerm $tie_pin] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] ne $tie} {
        lappend loads [list "[[$load getInst] getName]/[[$load getMTerm] getName]" $load]
      }
    }
    set loads [lsort -dictionary -index 0 $loads]
    for {set first $tie_fanout} {$first < [llength $loads]} {incr first $tie_fanout} {
      incr tie_count
      set group_tie [odb::dbInst_create $block $master "tie_split_$tie_count"]
      set group_net [odb::dbNet_create $block "tie_split_net_$tie_count"]
      [$group_tie findITerm $tie_pin] connect $group_net
      foreach load [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $group_net
      }
    }
  }
}
puts "tie cells added: $tie_count"

source $::env(DESIGN_DIR)/floorplan.tcl
