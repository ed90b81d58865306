proc clock_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    lappend flops [list $inst $clock $x $y]
  }
  return $flops
}

# rows of 40 um, walked east and west in turn, so that each chain covers one band
proc serpentine {flops} {
  set band 40000
  set keyed {}
  foreach flop $flops {
    lassign $flop inst clock x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set sorted {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend sorted $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $sorted] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc q_net {block inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
    $output connect $net
  }
  return $net
}

set block [ord::get_db_block]
set flops [scan_flops $block]
set dac_flops {}
set core_flops {}
foreach flop $flops {
  if {[lindex $flop 1] eq "dac_clk"} {
    lappend dac_flops $flop
  } elseif {[lindex $flop 1] eq "clk"} {
    lappend core_flops $flop
  } else {
    puts "scan: [[lindex $flop 0] getName] has no clock from a port"
    exit 1
  }
}
set dac_flops [serpentine $dac_flops]
set core_flops [serpentine $core_flops]

# the lockup latch must not hang on a synchronizer's first stage, whose
# output may feed its second stage alone
for {set index [expr {[llength $dac_flops] - 1}]} {$index >= 0} {incr index -1} {
  if {![string match *stage1* [[lindex $dac_flops $index 0] getName]]} break
}
if {$index >= 0} {
  set handover [lindex $dac_flops $index]
  set dac_flops [concat [lreplace $dac_flops $index $index] [list $handover]]
}

# the dac_clk flops lead the first chain, a lockup latch hands over to clk
set total [expr {[llength $dac_flops] + [llength $core_flops]}]
set length [expr {($total + $scan_chain_count - 1) / $scan_chain_count}]
set chains {}
set order [concat $dac_flops $core_flops]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend chains [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}

set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set dac_net [$block findNet dac_clk]
set latch_count 0

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]

  # never end a chain on a synchronizer's first stage
  set last [lindex $members end]
  if {[string match *stage1* [[lindex $last 0] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set previous_net [[$block findBTerm [format {scan_in[%d]} $chain]] getNet]
  set previous_clock ""
  foreach flop $members {
    lassign $flop inst clock x y
    if {$previous_clock eq "dac_clk" && $clock eq "clk"} {
      incr latch_count
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latch_count"]
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$latch_count"]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block "scan_lockup_reset_$latch_count"]
      [$tie findITerm [lindex $tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect $dac_net
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_q_$latch_count"]
      [$latch findITerm Q] connect $previous_net
    }
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $previous_net
    set previous_net [q_net $block $inst]
    set previous_clock $clock
  }

  # the scan output leaves its tie and takes the last flop
  set port [$block findBTerm [format {scan_out[%d]} $chain]]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous_net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old_net
  }
  puts "scan chain $chain: [llength $members] flops"
}
puts "scan: $total flops in $scan_chain_count chains, $latch_count lockup latches"
