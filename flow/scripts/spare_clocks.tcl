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

proc spare_clock_loads {net} {
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { incr loads }
  }
  return $loads
}

proc spare_median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# A cluster whose spare flops arrive more than the tolerance from the median
# of their unit domain's registers round the cluster moves to the leaf of
# that domain, straight below its unit gate, that arrives nearest that median
# and has room for both. Where none is nearer, the pair gets a leaf buffer of
# its own on the upper net of the domain whose arrival, with the buffer's
# estimated delay, lands nearest the median. The spares themselves stay
# where they are.
proc align_spare_clocks_round {tolerance neighbourhood fanout_limit master buffer_delay} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$neighbourhood * $dbu}]
  set buffer_master [[ord::get_db] findMaster $master]

  set arrival_of [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set arrival_of [$inst getName] [get_property $pin arrival_max_rise]
  }

  # registers with their unit domain, and the nets straight below a unit
  # gate or the port: leaves with their arrival, loads and place, and upper
  # nets that drive buffers only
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
        lassign [spare_centre [[$net getFirstOutput] getInst]] dx dy
        dict set leaves $name [list $net [dict get $domain_of $name] [spare_clock_loads $net] $dx $dy \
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
  set uppers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} continue
    set load ""
    set buffers_only 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {![regexp {^sg13g2_buf} [[[$term getInst] getMaster] getName]]} {
        set buffers_only 0
        break
      }
      set load $term
    }
    if {!$buffers_only || $load eq "" || [spare_clock_loads $net] >= $fanout_limit} continue
    set domain [spare_unit_domain $net]
    if {[spare_clock_root $net] ne $domain} continue
    lassign [spare_centre [$driver getInst]] dx dy
    set arrival [get_property [get_pins "[[$load getInst] getName]/A"] arrival_max_rise]
    lappend uppers [list $net $domain $dx $dy $arrival]
  }

  set moved 0
  set added 0
  set used [dict create]
  dict for {cluster flops} $clusters {
    set x 0
    set y 0
    foreach flop $flops {
      set x [expr {$x + [lindex $flop 1] / [llength $flops]}]
      set y [expr {$y + [lindex $flop 2] / [llength $flops]}]
    }
    lassign [lindex $flops 0] first fx fy domain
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
    set off 0.0
    foreach flop $flops {
      set off [expr {max($off, abs([dict get $arrival_of [[lindex $flop 0] getName]] - $median))}]
    }
    if {$off <= $tolerance} continue

    # a leaf with room for the pair that lands within the tolerance
    set best ""
    set best_off [expr {min($off, $tolerance)}]
    dict for {name leaf} $leaves {
      lassign $leaf net leaf_domain loads dx dy leaf_arrival
      if {$leaf_domain ne $domain || $loads > $fanout_limit - [llength $flops]} continue
      if {abs($dx - $x) + abs($dy - $y) > 2 * $reach} continue
      if {abs($leaf_arrival - $median) < $best_off} {
        set best $name
        set best_off [expr {abs($leaf_arrival - $median)}]
      }
    }
    if {$best ne ""} {
      lassign [dict get $leaves $best] net leaf_domain loads dx dy leaf_arrival
      dict set leaves $best [list $net $leaf_domain [expr {$loads + [llength $flops]}] $dx $dy $leaf_arrival]
      set how "onto $best"
    } else {
      # an own leaf on an upper net of the domain; once it stands, its
      # measured delay replaces the estimate and only its input moves
      set own [$block findInst clkbuf_$cluster]
      set delay $buffer_delay
      set current ""
      if {$own ne "NULL"} {
        set current [[$own findITerm A] getNet]
        set delay [expr {[dict get $arrival_of [[lindex $flops 0 0] getName]] - \
          [get_property [get_pins clkbuf_$cluster/A] arrival_max_rise]}]
      }
      set best_off $off
      set parent ""
      foreach upper $uppers {
        lassign $upper upper_net upper_domain dx dy upper_arrival
        if {$upper_domain ne $domain || $upper_net eq $current || [dict exists $used $upper_net]} continue
        if {[spare_clock_loads $upper_net] >= $fanout_limit} continue
        if {abs($dx - $x) + abs($dy - $y) > 4 * $reach} continue
        set estimate [expr {abs($upper_arrival + $delay - $median)}]
        if {$estimate < $best_off} {
          set parent $upper_net
          set best_off $estimate
        }
      }
      if {$parent eq ""} {
        puts [format "spare clocks: %s %.3f ns from its neighbours' median %.3f ns in %s, no leaf or upper net nearer" \
          $cluster $off $median $domain]
        continue
      }
      dict set used $parent 1
      if {$own ne "NULL"} {
        [$own findITerm A] disconnect
        [$own findITerm A] connect $parent
        puts [format "spare clocks: %s %.3f ns from its neighbours' median %.3f ns in %s, own leaf moved below %s (about %.3f ns off)" \
          $cluster $off $median $domain [$parent getName] $best_off]
        incr moved
        continue
      }
      incr added
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_$cluster]
      set net [odb::dbNet_create $block clknet_$cluster]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $net
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set how "onto its own leaf below [$parent getName]"
    }
    foreach flop $flops {
      set term [[lindex $flop 0] findITerm CLK]
      $term disconnect
      $term connect $net
      incr moved
    }
    puts [format "spare clocks: %s %.3f ns from its neighbours' median %.3f ns in %s, %s (about %.3f ns off)" \
      $cluster $off $median $domain $how $best_off]
  }
  puts "spare clocks: $moved moves, $added own leaves"
  return $moved
}

proc align_spare_clocks {tolerance neighbourhood fanout_limit master buffer_delay rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set moved [align_spare_clocks_round $tolerance $neighbourhood $fanout_limit $master $buffer_delay]
    estimate_parasitics -placement
    if {!$moved} break
  }
}
