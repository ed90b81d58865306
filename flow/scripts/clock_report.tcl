# open.tcl sets the flow's own thread count, so the count given on the
# command line is put back after it
set requested_threads [thread_count]
source flow/scripts/open.tcl
set_thread_count $requested_threads

set database $build/6_final.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set database $::env(CHECK_ODB)
}
read_db $database
set MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# insertion and skew are the tree's own, so the SDC's on-chip variation
# derates are taken off
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}

# parasitics
source $rc_script
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics: $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# insertion and skew limits (ns)
set limits {clk {2.7 0.6}}
set failures 0
proc failure {message} {
  global failures
  puts "violation: $message"
  incr failures
}

# buffers and gates that carry each clock
set tree {}
foreach cell [get_cells -filter "is_buffer == 1 || is_inverter == 1 || is_clock_gate == 1"] {
  set kind [expr {[get_property $cell is_clock_gate] ? "gates" : "buffers"}]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {![sta::is_clock $pin]} continue
    foreach clock [get_property $pin clocks] {
      dict incr tree [get_name $clock],$kind
    }
  }
}

# every sram clock pin that a clock reaches must be counted as a sink
set sram_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory == 1"] -filter "direction == input"] {
  if {[sta::is_clock $pin]} {
    lappend sram_clock_pins [get_full_name $pin]
  }
}
set sram_sinks {}

foreach clock [all_clocks] {
  set name [get_name $clock]
  puts "\nclock $name"
  set registers 0
  set srams {}
  set latest {}
  set earliest {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set pin_name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend latest [list $late $pin_name]
    lappend earliest [list $early $pin_name]
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      lappend srams [list $pin_name $late $early]
      lappend sram_sinks $pin_name
    } else {
      incr registers
    }
  }
  if {![llength $latest]} {
    failure "$name reaches no register"
    continue
  }
  set buffers [expr {[dict exists $tree $name,buffers] ? [dict get $tree $name,buffers] : 0}]
  set gates [expr {[dict exists $tree $name,gates] ? [dict get $tree $name,gates] : 0}]

  set latest [lsort -real -decreasing -index 0 $latest]
  set earliest [lsort -real -increasing -index 0 $earliest]
  set insertion [lindex $latest 0 0]
  set first [lindex [lsort -real -index 0 $latest] 0 0]
  set skew [expr {$insertion - $first}]
  # a late arrival against an early one also holds the derate of both sides
  set derated [expr {$insertion - [lindex $earliest 0 0]}]
  set insertion_limit "-"
  set skew_limit "-"
  if {[dict exists $limits $name]} {
    lassign [dict get $limits $name] insertion_limit skew_limit
  }

  puts [format "  %-28s %10s %10s" item "value" "limit"]
  puts [format "  %-28s %10d" "register sinks" $registers]
  puts [format "  %-28s %10d" "SRAM clock pins" [llength $srams]]
  puts [format "  %-28s %10d" "tree buffers" $buffers]
  puts [format "  %-28s %10d" "clock gates" $gates]
  puts [format "  %-28s %10.3f %10s" "insertion (ns)" $insertion $insertion_limit]
  puts [format "  %-28s %10.3f" "earliest (ns)" $first]
  puts [format "  %-28s %10.3f %10s" "skew (ns)" $skew $skew_limit]
  puts [format "  %-28s %10.3f" "late minus early (ns)" $derated]
  puts "  latest sinks"
  foreach sink [lrange $latest 0 4] {
    puts [format "    %7.3f  %s" {*}$sink]
  }
  puts "  earliest sinks"
  foreach sink [lrange [lsort -real -index 0 $latest] 0 4] {
    puts [format "    %7.3f  %s" {*}$sink]
  }
  if {[llength $srams]} {
    puts "  SRAM clock pins, latest and earliest"
    foreach sram [lsort -index 0 $srams] {
      puts [format "    %7.3f %7.3f  %s" [lindex $sram 1] [lindex $sram 2] [lindex $sram 0]]
    }
  }

  if {$buffers == 0} {
    failure "$name has no clock tree, no buffer carries it"
  }
  if {$insertion_limit ne "-" && $insertion > $insertion_limit} {
    failure [format "%s insertion %.3f ns is above %.1f ns" $name $insertion $insertion_limit]
  }
  if {$skew_limit ne "-" && $skew > $skew_limit} {
    failure [format "%s skew %.3f ns is above %.1f ns" $name $skew $skew_limit]
  }
}

source flow/scripts/sram_capture.tcl

set sram_capture_limit 0.25
puts "\nSRAM clock pin against its capture registers"
foreach sram [get_cells -filter "is_memory == 1"] {
  set name [get_full_name $sram]
  foreach port {A B} {
    set clock_pin [get_pins -quiet $name/${port}_CLK]
    set outputs [sram_read_outputs $name $port]
    # a port whose read data is left open is written only
    if {![llength $clock_pin] || ![llength $outputs]} continue
    set sram_arrival [get_property $clock_pin arrival_max_rise]
    set captures 0
    set worst 0.0
    foreach cell [capture_registers $outputs] {
      set register_clock [get_pins -quiet [get_full_name $cell]/CLK]
      incr captures
      set difference [expr {abs([get_property $register_clock arrival_max_rise] - $sram_arrival)}]
      if {$difference > $worst} {
        set worst $difference
      }
    }
    puts [format "  %-40s %4d registers, worst %.3f ns" $name/$port $captures $worst]
    if {$captures == 0} {
      failure "$name/$port read data reaches no register"
    } elseif {$worst > $sram_capture_limit} {
      failure [format "%s/%s is %.3f ns from a capture register, above %.2f ns" $name $port $worst $sram_capture_limit]
    }
  }
}

# A spare flop hangs on the unit domain of the registers round its cluster
# and must arrive with them, so that a change can use it without a penalty
# from the tree: within the tolerance of the median of that domain's
# registers within the neighbourhood of the cluster. The tree stage aims at
# 0.10 ns, and a leaf moves arrivals in steps of about one pad (0.09 ns).
source flow/scripts/spares.tcl
set spare_neighbourhood 50.0
set spare_tolerance 0.15
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set neighbours {}
set spare_flops {}
set domain_of [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory]} continue
  set inst [sta::sta_to_db_inst $cell]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {![dict exists $domain_of [$net getName]]} {
    dict set domain_of [$net getName] [spare_unit_domain $net]
  }
  set box [$inst getBBox]
  set item [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [get_property $pin arrival_max_rise] \
    [dict get $domain_of [$net getName]]]
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $item
  } else {
    lappend neighbours $item
  }
}
if {[llength $spare_flops]} {
  puts "\nspare flops against their domain's registers within $spare_neighbourhood um of the cluster"
  puts [format "  %-22s %-26s %8s %8s %6s %8s" flop domain arrival median count off]
  set middles [dict create]
  foreach spare $spare_flops {
    regsub {_flop[0-9]+$} [lindex $spare 0] {} cluster
    dict lappend middles $cluster [lindex $spare 1] [lindex $spare 2]
  }
  set worst_off 0.0
  foreach spare $spare_flops {
    lassign $spare name x y arrival domain
    regsub {_flop[0-9]+$} $name {} cluster
    set positions [dict get $middles $cluster]
    set x 0.0
    set y 0.0
    foreach {fx fy} $positions {
      set x [expr {$x + $fx * 2.0 / [llength $positions]}]
      set y [expr {$y + $fy * 2.0 / [llength $positions]}]
    }
    if {$domain ne "clk" && ![string match u_gate_* $domain]} {
      failure "spare $name is on $domain, not under a unit gate or clk"
      continue
    }
    set near {}
    set ranked {}
    foreach item $neighbours {
      lassign $item other nx ny narrival ndomain
      if {$ndomain ne $domain} continue
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$distance <= $spare_neighbourhood} { lappend near $narrival }
      lappend ranked [list $distance $narrival]
    }
    if {![llength $near]} {
      foreach item [lrange [lsort -real -index 0 $ranked] 0 7] { lappend near [lindex $item 1] }
    }
    set near [lsort -real $near]
    set median [lindex $near [expr {[llength $near] / 2}]]
    set off [expr {abs($arrival - $median)}]
    set worst_off [expr {max($worst_off, $off)}]
    puts [format "  %-22s %-26s %8.3f %8.3f %6d %8.3f" $name $domain $arrival $median [llength $near] $off]
    if {$off > $spare_tolerance} {
      failure [format "spare %s arrives %.3f ns from its neighbours' median %.3f ns" $name $off $median]
    }
  }
  puts [format "  %d spare flops, worst %.3f ns from their neighbours' median, limit %.2f ns" \
    [llength $spare_flops] $worst_off $spare_tolerance]
}

foreach pin $sram_clock_pins {
  if {$pin ni $sram_sinks} {
    failure "SRAM clock pin $pin is no sink of any clock"
  }
}

if {$failures} {
  puts "clock report: FAIL"
  exit 1
}
puts "clock report: PASS"
