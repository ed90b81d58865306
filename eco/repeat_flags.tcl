set both_corners 1
source flow/scripts/open.tcl
source $::env(DESIGN_DIR)/clock.tcl
set frozen $::env(ECO_FROZEN)
set eco_out $::env(ECO_OUT)
read_db $frozen.odb
source $rc_script
source flow/scripts/routing_layers.tcl

# the wires are read ahead of the SDC, whose port budgets count from the
# register nearest the mean clock arrival, and again after it
read_spef -corner slow $frozen.slow.spef
read_spef -corner fast $frozen.fast.spef
set MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner slow $frozen.slow.spef
read_spef -corner fast $frozen.fast.spef
puts "frozen database, extracted:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

# objects by name, as the netlist writes them
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is open" }
  return $net
}

proc register_q {register} {
  return [pin_net [find_inst ${register}_reg] Q]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return NULL
}

proc output_pin {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return [[$term getMTerm] getName] }
  }
  error "eco: [$inst getName] has no output"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} { incr loads }
  }
  return $loads
}

# A net that carries the same value as the given one, directly or through
# buffers and delay cells other than the spares and their feeds, and whose
# driver lies nearest to the new load. A spare cluster's feed buffer drives a
# dont_touch net that serves its own spares only. A
# copy's last free load goes to a new buffer rather than to the load, so that
# every net stays within the fanout limit and has room for the next load.
proc copies {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set candidate [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $candidate
    foreach term [$candidate getITerms] {
      if {[$term isOutputSignal] || [string match spare_* [[$term getInst] getName]]} continue
      if {[regexp {^sg13g2_(buf|dlygate)} [[[$term getInst] getMaster] getName]]} {
        set output [pin_net [$term getInst] X]
        if {![$output isDoNotTouch]} { lappend queue $output }
      }
    }
  }
  return $nets
}

proc nearest_with_room {nets near room} {
  global fanout_limit
  set best NULL
  set best_distance 0
  foreach net $nets {
    if {[load_count $net] > $fanout_limit - $room} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set distance [distance [centre $driver] $near]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set copy_buffers 0
proc copy_with_room {net near} {
  global copy_buffers
  set copy [nearest_with_room [copies $net] $near 2]
  if {$copy ne "NULL"} { return $copy }
  set copy [nearest_with_room [copies $net] $near 1]
  set buffer [add_cell repeat_copy_$copy_buffers sg13g2_buf_2 $near]
  set output [add_net repeat_copy_${copy_buffers}_net]
  incr copy_buffers
  if {$copy eq "NULL"} {
    # Every copy is full: the new buffer takes the place of the load of the
    # nearest copy that lies nearest to the new cell, and drives that load.
    set copy [nearest_with_room [copies $net] $near 0]
    if {$copy eq "NULL"} { error "eco: no copy of [$net getName] is within the fanout limit" }
    set moved NULL
    foreach term [$copy getITerms] {
      if {[$term isOutputSignal] || [string match spare_* [[$term getInst] getName]]} continue
      set distance [distance [centre [$term getInst]] $near]
      if {$moved eq "NULL" || $distance < $moved_distance} {
        set moved $term
        set moved_distance $distance
      }
    }
    if {$moved eq "NULL"} { error "eco: no load of [$copy getName] can move to a buffer" }
    connect [$moved getInst] [[$moved getMTerm] getName] $output
    puts "eco: [$buffer getName] also drives [[$moved getInst] getName]/[[$moved getMTerm] getName] of [$copy getName]"
  }
  connect $buffer A $copy
  connect $buffer X $output
  puts "eco: [$buffer getName] copies [$net getName] from [$copy getName]"
  return $output
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set new_cells {}

proc add_cell {name master near} {
  global db block new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "eco: cannot create $name" }
  $inst setLocation [lindex $near 0] [lindex $near 1]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}

proc add_net {name} {
  global block
  set net [odb::dbNet_create $block [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} { error "eco: cannot create net $name" }
  return $net
}

proc connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {[$term getNet] ne "NULL"} { $term disconnect }
  $term connect $net
}

# a load taken from a copy of the signal with room, near the new cell
proc connect_signal {inst pin net} {
  connect $inst $pin [copy_with_room $net [centre $inst]]
}

# A clock gate's domain is every net below the gate's output through clock
# buffers, and a leaf is one of them that drives a register. A new flop hangs
# on the leaf of its neighbour's domain with room that lies nearest to it.
proc domain_leaves {flop} {
  set net [pin_net $flop CLK]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} break
    set net [pin_net $driver A]
  }
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set candidate [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach term [$candidate getITerms] {
      if {[$term isOutputSignal]} continue
      if {[regexp {^sg13g2_buf} [[[$term getInst] getMaster] getName]]} {
        lappend queue [pin_net [$term getInst] X]
      } else {
        incr registers
      }
    }
    if {$registers} { lappend leaves $candidate }
  }
  return $leaves
}

# The leaf is the neighbour's own if it has room, else one beside it on the
# same parent net, else the nearest in the domain, so that the new flop's
# clock arrives with its neighbour's.
proc leaf_for {flop neighbour} {
  set own [pin_net $neighbour CLK]
  set siblings {}
  set driver [driver_of $own]
  if {[regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
    foreach term [[pin_net $driver A] getITerms] {
      if {![$term isOutputSignal] && [regexp {^sg13g2_buf} [[[$term getInst] getMaster] getName]]} {
        lappend siblings [pin_net [$term getInst] X]
      }
    }
  }
  foreach tier [list [list $own] $siblings [domain_leaves $neighbour]] {
    set leaf [nearest_with_room $tier [centre $flop] 1]
    if {$leaf ne "NULL"} { return $leaf }
  }
  error "eco: no leaf of [$neighbour getName]'s clock domain has room"
}

# the asynchronous reset tied off by a tie cell within 40 um with room, or a
# new one; a spare cluster's ties serve its own spares only
set new_ties 0
proc tie_for {flop} {
  global block new_ties dbu
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi" || [string match spare_* [$inst getName]]} continue
    if {[distance [centre $inst] [centre $flop]] > 40 * $dbu} continue
    lappend ties [pin_net $inst L_HI]
  }
  set tie [nearest_with_room $ties [centre $flop] 1]
  if {$tie ne "NULL"} { return $tie }
  set cell [add_cell repeat_tie_$new_ties sg13g2_tiehi [centre $flop]]
  set tie [add_net repeat_tie_${new_ties}_net]
  incr new_ties
  connect $cell L_HI $tie
  return $tie
}

# A new scan flop beside its neighbour: a leaf of the neighbour's clock
# domain, the scan enable and a tied-off asynchronous reset. Its scan input
# is stitched once all flops stand.
proc add_flop {register neighbour} {
  global new_flops
  set neighbour [find_inst ${neighbour}_reg]
  set inst [add_cell ${register}_reg sg13g2_sdfrbpq_1 [centre $neighbour]]
  connect $inst Q [add_net $register]
  set leaf [leaf_for $inst $neighbour]
  connect $inst CLK $leaf
  connect_signal $inst SCE [find_net scan_enable]
  set tie [tie_for $inst]
  connect $inst RESET_B $tie
  puts "eco: $register on [$leaf getName] ([load_count $leaf] loads), reset tied by [[driver_of $tie] getName]"
  lappend new_flops $inst
  return $inst
}
set new_flops {}

# a gate beside an existing cell, with its output on a new net
proc add_gate {name master near pins} {
  set inst [add_cell $name $master [centre [find_inst $near]]]
  set output [add_net ${name}_net]
  foreach {pin net} $pins {
    if {$net eq "output"} {
      connect $inst $pin $output
    } else {
      connect_signal $inst $pin $net
    }
  }
  return $output
}

proc q {register} {
  return [register_q $register]
}

# state before the edits, to find the nets whose pins change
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
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} { lappend cells_before [$inst getName] }
}

# window_chained: set at the end of a complete window that does not end its
# burst, cleared at every other window end and by the core reset
set m u_notch_monitor
set chained [add_flop $m.window_chained $m.window_open]
set index_low [add_gate repeat_index_low sg13g2_and4_1 $m.window_open_reg [list \
  A [q $m.sample_index[0]] B [q $m.sample_index[1]] C [q $m.sample_index[2]] D [q $m.sample_index[3]] X output]]
set index_high [add_gate repeat_index_high sg13g2_and4_1 $m.window_open_reg [list \
  A [q $m.sample_index[4]] B [q $m.sample_index[5]] C [q $m.sample_index[6]] D [find_net fifo_wr_en] X output]]
set symbol_sample [add_gate repeat_symbol_sample sg13g2_and2_1 $m.window_open_reg [list \
  A $index_low B $index_high X output]]
set left_low [add_gate repeat_left_low sg13g2_nor4_1 $m.window_left[3]_reg [list \
  A [q $m.window_left[0]] B [q $m.window_left[1]] C [q $m.window_left[2]] D [q $m.window_left[3]] Y output]]
set left_high [add_gate repeat_left_high sg13g2_nor4_1 $m.window_left[6]_reg [list \
  A [q $m.window_left[4]] B [q $m.window_left[5]] C [q $m.window_left[6]] D [q $m.window_left[7]] Y output]]
set window_end [add_gate repeat_window_end sg13g2_and2_1 $m.window_open_reg [list \
  A $left_low B $left_high X output]]
set burst_end [add_gate repeat_burst_end sg13g2_mux4_1 $m.queue_read[1]_reg [list \
  A0 [q $m.end_queue[0]] A1 [q $m.end_queue[1]] A2 [q $m.end_queue[2]] A3 [q $m.end_queue[3]] \
  S0 [q $m.queue_read[0]] S1 [q $m.queue_read[1]] X output]]
set enabled [add_gate repeat_enabled sg13g2_or4_1 $m.enable_window[0]_reg [list \
  A [q $m.enable_window[0]] B [q $m.enable_window[1]] C [q $m.enable_window[2]] D [q $m.enable_window[3]] X output]]
set open_chain [add_gate repeat_open_chain sg13g2_nand2_1 $m.window_open_reg [list \
  A $window_end B $enabled Y output]]
set chain_value [add_gate repeat_chain_value sg13g2_nor2_1 $m.window_open_reg [list \
  A $open_chain B $burst_end Y output]]
set chain_hold [add_gate repeat_chain_hold sg13g2_o21ai_1 $m.window_open_reg [list \
  A1 $window_end A2 $burst_end B1 $symbol_sample Y output]]
set chain_next [add_gate repeat_chain_next sg13g2_mux2_1 $m.window_open_reg [list \
  A0 $chain_value A1 [q $m.window_chained] S $chain_hold X output]]
set chain_reset [add_gate repeat_chain_reset sg13g2_and2_1 $m.window_open_reg [list \
  A [find_net core_rst_n] B $chain_next X output]]
connect $chained D $chain_reset

# repeat_memory, on the clock gate of the evaluation copy, takes the bands of
# the window before when the window is chained; the repeat flags leave the
# monitor on strong drivers, since they cross to the response unit
for {set band 0} {$band < 4} {incr band} {
  set memory [add_flop $m.repeat_memory[$band] $m.enable_eval[$band]]
  connect $memory D [add_gate repeat_memory_$band sg13g2_and2_1 $m.enable_eval[$band]_reg [list \
    A [q $m.window_chained] B [q $m.flag_bands[$band]] X output]]
  set repeats($band) [add_gate repeat_flag_$band sg13g2_and2_2 $m.flag_bands[$band]_reg [list \
    A [q $m.flag_bands[$band]] B [q $m.repeat_memory[$band]] X output]]
}

# The response unit's flag registers take bits 7:4 as they take bits 3:0:
# the waiting packet through the merge select that bits 3:0 use, and the
# sending packet on the clock gate of bits 3:0. The data byte takes them
# while a flag packet sends its bands byte (bytes_left other than 2), when
# bits 7:4 read zero; synthesis merges that select into the gates of bits
# 3:0, so it is built anew.
set r u_stream.u_response
# the repairs may have sized the selects up, so any a21o serves
set merge_gate [driver_of [pin_net [find_inst $r.flag_pending_bands[0]_reg] D]]
if {![regexp {^sg13g2_a21o_[0-9]+$} [[$merge_gate getMaster] getName]] || \
    [pin_net $merge_gate A1] ne [q $r.flag_pending_bands[0]]} {
  error "eco: flag_pending_bands\[0\] is not fed by an a21o of its own value"
}
set merge [pin_net $merge_gate A2]
set second_byte [add_gate repeat_second_byte sg13g2_nor2b_1 $r.flag_packet_reg [list \
  A [q $r.bytes_left[0]] B_N [q $r.bytes_left[1]] Y output]]
set type_byte [add_gate repeat_type_byte sg13g2_nor2b_1 $r.flag_packet_reg [list \
  A [q $r.bytes_left[2]] B_N $second_byte Y output]]
set byte_select [add_gate repeat_bands_byte sg13g2_nor2b_1 $r.flag_packet_reg [list \
  A $type_byte B_N [q $r.flag_packet] Y output]]
for {set band 0} {$band < 4} {incr band} {
  set bit [expr {$band + 4}]
  set pending [add_flop $r.flag_pending_bands[$bit] $r.flag_pending_bands[$band]]
  connect $pending D [add_gate repeat_pending_$bit sg13g2_a21o_1 $r.flag_pending_bands[$band]_reg [list \
    A1 [q $r.flag_pending_bands[$bit]] A2 $merge B1 $repeats($band) X output]]
  set packet [add_flop $r.flag_packet_bands[$bit] $r.flag_packet_bands[$band]]
  connect_signal $packet D [q $r.flag_pending_bands[$bit]]
  set output_buffer [driver_of [[$block findBTerm "m_axis_tdata\[$bit\]"] getNet]]
  set output_net [pin_net $output_buffer A]
  set read_gate [driver_of $output_net]
  set read_byte [add_net repeat_read_byte_$bit]
  connect $read_gate [output_pin $read_gate] $read_byte
  set byte_gate [add_cell repeat_byte_$bit sg13g2_a21o_1 [centre $read_gate]]
  connect $byte_gate X $output_net
  connect_signal $byte_gate A1 $byte_select
  connect_signal $byte_gate A2 [q $r.flag_packet_bands[$bit]]
  connect $byte_gate B1 $read_byte
}

# ID reads 0x54460201: a register read of address 0 clears bit 8 and sets
# bit 9 of the read data as the response unit takes it; a read of the tone
# map or the coefficients (one-hot states 1 and 4) passes unchanged
set s u_stream
set zero_nibbles {}
for {set nibble 0} {$nibble < 4} {incr nibble} {
  set pins {}
  foreach pin {A B C D} bit [list [expr {4 * $nibble}] [expr {4 * $nibble + 1}] [expr {4 * $nibble + 2}] [expr {4 * $nibble + 3}]] {
    lappend pins $pin [q $s.packet_address[$bit]]
  }
  lappend zero_nibbles [add_gate repeat_address_zero_$nibble sg13g2_nor4_1 $s.packet_address[[expr {4 * $nibble}]]_reg \
    [concat $pins Y output]]
}
set address_nonzero [add_gate repeat_address_nonzero sg13g2_nand4_1 $s.packet_address[0]_reg [list \
  A [lindex $zero_nibbles 0] B [lindex $zero_nibbles 1] C [lindex $zero_nibbles 2] D [lindex $zero_nibbles 3] Y output]]
set register_read [add_gate repeat_register_read sg13g2_nor2_1 $s.state[1]_reg [list \
  A [q $s.state[1]] B [q $s.state[4]] Y output]]
set id_read [add_gate repeat_id_read sg13g2_nor2b_1 $r.packet[16]_reg [list \
  A $address_nonzero B_N $register_read Y output]]
set bit_8 [find_inst $r.packet[16]_reg]
connect $bit_8 D [add_gate repeat_id_bit_8 sg13g2_nor2b_1 $r.packet[16]_reg [list \
  A $id_read B_N [pin_net $bit_8 D] Y output]]
set bit_9 [find_inst $r.packet[17]_reg]
connect $bit_9 D [add_gate repeat_id_bit_9 sg13g2_or2_1 $r.packet[17]_reg [list \
  A [pin_net $bit_9 D] B $id_read X output]]

# Scan: each unit's new flops join the chain hop between two clk flops that
# passes nearest to them, never a dac_clk segment or a lockup latch, in
# the order that keeps the detour short.
proc clock_root {flop} {
  set net [pin_net $flop CLK]
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    foreach pin {A CLK A0} {
      set term [$driver findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} break
    }
    set net [pin_net $driver $pin]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc stitch {flops} {
  global block new_flops
  set x 0
  set y 0
  foreach flop $flops {
    lassign [centre $flop] fx fy
    set x [expr {$x + $fx / [llength $flops]}]
    set y [expr {$y + $fy / [llength $flops]}]
  }
  set middle [list $x $y]
  set hops {}
  foreach to [$block getInsts] {
    if {[$to findITerm SCD] eq "NULL" || [lsearch $new_flops $to] >= 0} continue
    set from [driver_of [pin_net $to SCD]]
    if {$from eq "NULL" || [$from findITerm SCD] eq "NULL" || [lsearch $new_flops $from] >= 0} continue
    set detour [expr {[distance [centre $from] $middle] + [distance $middle [centre $to]] \
      - [distance [centre $from] [centre $to]]}]
    lappend hops [list $detour $from $to]
  }
  foreach hop [lsort -integer -index 0 $hops] {
    lassign $hop detour from to
    if {[clock_root $from] eq "clk" && [clock_root $to] eq "clk"} break
  }
  set order {}
  set last $from
  set left $flops
  while {[llength $left]} {
    set next [lindex [lsort -command [list apply {{at a b} {
      expr {[distance [centre $a] $at] - [distance [centre $b] $at]}}} [centre $last]] $left] 0]
    lappend order $next
    set left [lsearch -all -inline -not $left $next]
    set last $next
  }
  set previous [pin_net $from Q]
  foreach flop $order {
    connect $flop SCD $previous
    set previous [pin_net $flop Q]
  }
  connect $to SCD $previous
  puts "eco: [llength $flops] flops between [$from getName] and [$to getName], [expr {$detour / 1000.0}] um of detour"
}
set monitor_flops {}
set response_flops {}
foreach flop $new_flops {
  if {[string match $m.* [$flop getName]]} {
    lappend monitor_flops $flop
  } else {
    lappend response_flops $flop
  }
}
stitch $monitor_flops
stitch $response_flops

# placement: the new cells go into free sites near where they were created,
# and every placed cell stays where it is
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[lsearch $new_cells $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
source flow/scripts/region_cells.tcl
adopt_region_cells
set created {}
foreach inst $new_cells {
  dict set created [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [dict get $created [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  puts [format "eco: %-48s %-18s at %8.2f %8.2f, %6.2f um from its start" [$inst getName] \
    [[$inst getMaster] getName] [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] \
    [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]]
}

# every net whose pins changed is routed again, and no other
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
# A new cell stands where the frozen routes ran over free sites: a net whose
# wires cross its outline on Metal1, or one of its pins on Metal2, must
# move, and is routed again too. The frozen wires' shapes are read as the
# wire check reads them.
source eco/wire_shapes.tcl
set outlines {}
set pin_boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$term getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc overlaps {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box a b c d
    if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} { return 1 }
  }
  return 0
}
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch $touched $net] >= 0} continue
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {($layer eq "Metal1" && [overlaps $outlines $x1 $y1 $x2 $y2]) || \
        ($layer eq "Metal2" && [overlaps $pin_boxes $x1 $y1 $x2 $y2])} {
      lappend touched $net
      incr crossing
      break
    }
  }
}
puts "eco: $crossing nets cross a new cell on Metal1 or its pins on Metal2"

set removed 0
foreach name $cells_before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco: [llength $new_cells] cells added, $removed removed, [llength $touched] nets to route again ($crossing of them for their wires)"
set nets_file [open $build/reports/${eco_out}_nets.txt w]
foreach net $touched {
  puts "eco: route again [$net getName]"
  puts $nets_file [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $nets_file
global_connect

# These nets are routed in a scratch session from the DEF, every other net
# held as it lies (eco/route_changed.tcl), and their wires and diodes are
# then copied in (eco/splice_routes.tcl).
write_db $build/${eco_out}_placed.odb
write_def $build/${eco_out}_placed.def
