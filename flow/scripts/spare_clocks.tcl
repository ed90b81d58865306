# the first gate or port above a clock net, through the tree's buffers
proc spare_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      regsub {(_east)+$} [$inst getName] {} name
      return $name
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc spare_median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# A spare flop whose clock arrives more than the tolerance from the median
# of its unit domain's registers round the cluster moves to the leaf of that
# domain, straight below its unit gate, that arrives nearest that median and
# has room. The spare itself stays where it is.
proc align_spare_clocks {tolerance neighbourhood fanout_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$neighbourhood * $dbu}]

  set arrival_of [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set arrival_of [$inst getName] [get_property $pin arrival_max_rise]
  }

  # registers with their unit domain, and the leaves straight below a unit
  # gate or the port with their arrival, loads and place
  set registers {}
  set clusters [dict create]
  set domain_of [dict create]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $domain_of $name]} {
      dict set domain_of $name [spare_unit_domain $net]
      if {[spare_clock_root $net] eq [dict get $domain_of $name]} {
        set loads 0
        foreach term [$net getITerms] {
          if {[$term isInputSignal]} { incr loads }
        }
        lassign [spare_centre [[$net getFirstOutput] getInst]] dx dy
        dict set leaves $name [list $net [dict get $domain_of $name] $loads $dx $dy \
          [dict get $arrival_of [$inst getName]]]
      }
    }
    set domain [dict get $domain_of $name]
    if {[regexp {^(spare_.+)_flop[0-9]+$} [$inst getName] -> cluster]} {
      dict lappend clusters $cluster [list $inst $x $y $domain]
    } else {
      lappend registers [list $inst $x $y $domain]
    }
  }

  set moved 0
  dict for {cluster flops} $clusters {
    set x 0
    set y 0
    foreach flop $flops {
      set x [expr {$x + [lindex $flop 1] / [llength $flops]}]
      set y [expr {$y + [lindex $flop 2] / [llength $flops]}]
    }
    foreach flop $flops {
      lassign $flop inst fx fy domain
      set arrivals {}
      foreach register $registers {
        lassign $register other rx ry other_domain
        if {$other_domain ne $domain} continue
        if {abs($rx - $x) + abs($ry - $y) <= $reach} {
          lappend arrivals [dict get $arrival_of [$other getName]]
        }
      }
      if {![llength $arrivals]} continue
      set median [spare_median $arrivals]
      set arrival [dict get $arrival_of [$inst getName]]
      set off [expr {abs($arrival - $median)}]
      if {$off <= $tolerance} continue

      set clock [[$inst findITerm CLK] getNet]
      set best ""
      set best_off $off
      dict for {name leaf} $leaves {
        lassign $leaf net leaf_domain loads dx dy leaf_arrival
        if {$leaf_domain ne $domain || $net eq $clock || $loads >= $fanout_limit} continue
        if {abs($dx - $x) + abs($dy - $y) > 2 * $reach} continue
        if {abs($leaf_arrival - $median) < $best_off} {
          set best $name
          set best_off [expr {abs($leaf_arrival - $median)}]
        }
      }
      if {$best eq ""} {
        puts [format "spare clocks: %s %.3f ns from its neighbours' median %.3f ns, no leaf of %s nearer with room" \
          [$inst getName] $off $median $domain]
        continue
      }
      lassign [dict get $leaves $best] net leaf_domain loads dx dy leaf_arrival
      set term [$inst findITerm CLK]
      $term disconnect
      $term connect $net
      dict set leaves $best [list $net $leaf_domain [expr {$loads + 1}] $dx $dy $leaf_arrival]
      incr moved
      puts [format "spare clocks: %s %.3f ns from its neighbours' median %.3f ns, from %s to %s (%.3f ns)" \
        [$inst getName] $off $median [$clock getName] $best $leaf_arrival]
    }
  }
  puts "spare clocks: $moved spare flops moved to leaves nearer their neighbours"
}
