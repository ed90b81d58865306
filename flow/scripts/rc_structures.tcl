set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip rc_cal]
set dbu [$block getDbUnitsPerMicron]
puts "dbu $dbu"
$block setDieArea [odb::new_Rect 0 0 [expr {3000 * $dbu}] [expr {3000 * $dbu}]]

proc um {x} { return [expr {int(round($x * $::dbu))}] }

# straight wire of one net on one layer
proc segment {name layer x1 y1 x2 y2} {
  set net [odb::dbNet_create $::block $name]
  set wire [odb::dbWire_create $net]
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  $enc newPath [$::tech findLayer $layer] ROUTED
  $enc addPoint [um $x1] [um $y1]
  $enc addPoint [um $x2] [um $y2]
  $enc end
  return $net
}

array set dir {Metal1 H Metal2 V Metal3 H Metal4 V Metal5 H}
array set pitch {Metal1 0.42 Metal2 0.48 Metal3 0.42 Metal4 0.48 Metal5 0.42}
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# one structure: a victim along its own direction from (x0,y0), neighbours on
# the same layer every "step" tracks, crossings on the layers below and above
# every "cross" tracks (0 = none)
proc structure {tag layer length step cross x0 y0} {
  set d $::dir($layer)
  set p $::pitch($layer)
  set idx [lsearch $::layers $layer]
  set ext 5.0
  # along = a, across = b
  set lines {}
  lappend lines [list v 0.0 0.0 $length]
  if {$step > 0} {
    foreach side {-1 1} {
      foreach k {1 2 3} {
        set b [expr {$side * $k * $step * $p}]
        lappend lines [list n$side$k $b [expr {-$ext}] [expr {$length + $ext}]]
      }
    }
  }
  foreach {name b a1 a2} [join $lines] {
    if {$d eq "H"} {
      segment ${tag}_$name $layer [expr {$x0 + $a1}] [expr {$y0 + $b}] [expr {$x0 + $a2}] [expr {$y0 + $b}]
    } else {
      segment ${tag}_$name $layer [expr {$x0 + $b}] [expr {$y0 + $a1}] [expr {$x0 + $b}] [expr {$y0 + $a2}]
    }
  }
  if {$cross == 0} return
  set span [expr {4 * max($step, 1) * $p + 2.0}]
  foreach other [list [expr {$idx - 1}] [expr {$idx + 1}]] {
    if {$other < 0 || $other >= [llength $::layers]} continue
    set olayer [lindex $::layers $other]
    set op $::pitch($olayer)
    set n 0
    for {set a [expr {-$ext}]} {$a <= $length + $ext} {set a [expr {$a + $cross * $op}]} {
      set a [expr {round($a / $op) * $op}]
      if {$d eq "H"} {
        segment ${tag}_x${other}_$n $olayer [expr {$x0 + $a}] [expr {$y0 - $span}] [expr {$x0 + $a}] [expr {$y0 + $span}]
      } else {
        segment ${tag}_x${other}_$n $olayer [expr {$x0 - $span}] [expr {$y0 + $a}] [expr {$x0 + $span}] [expr {$y0 + $a}]
      }
      incr n
    }
  }
}

# configurations: name same-layer step, crossing step
set configs {alone 0 0 half 2 0 dense 1 0 typical 2 2 dense3d 1 1}
set x 40.0
foreach layer $layers {
  set y 40.0
  foreach {config step cross} $configs {
    foreach length {100 300} {
      # grid positions snapped to the layer's own tracks
      set xs [expr {round($x / 0.48) * 0.48}]
      set ys [expr {round($y / 0.42) * 0.42}]
      structure ${layer}_${config}_$length $layer $length $step $cross $xs $ys
      if {$dir($layer) eq "H"} {
        set y [expr {$y + 60.0}]
      } else {
        set x [expr {$x + 60.0}]
      }
    }
  }
  if {$dir($layer) eq "H"} {
    set x [expr {$x + 400.0}]
  } else {
    set y [expr {$y + 400.0}]
    set x [expr {$x + 60.0}]
  }
}

# random neighbours at track occupancy u: same layer within 6 tracks on each
# side as segments of 5 to 40 um with gaps for u, crossings on the layers
# below and above on each track with probability u
proc random_structure {tag layer length u x0 y0} {
  set d $::dir($layer)
  set p $::pitch($layer)
  set idx [lsearch $::layers $layer]
  set ext 20.0
  set n 0
  foreach {name b a1 a2} [list v 0.0 0.0 $length] {
    if {$d eq "H"} {
      segment ${tag}_$name $layer [expr {$x0 + $a1}] [expr {$y0 + $b}] [expr {$x0 + $a2}] [expr {$y0 + $b}]
    } else {
      segment ${tag}_$name $layer [expr {$x0 + $b}] [expr {$y0 + $a1}] [expr {$x0 + $b}] [expr {$y0 + $a2}]
    }
  }
  for {set k -6} {$k <= 6} {incr k} {
    if {$k == 0} continue
    set b [expr {$k * $p}]
    set a [expr {-$ext + 40.0 * rand()}]
    while {$a < $length + $ext} {
      set on [expr {5.0 + 35.0 * rand()}]
      set gap [expr {(5.0 + 35.0 * rand()) * (1.0 - $u) / $u}]
      set a1 [expr {round($a / 0.01) * 0.01}]
      set a2 [expr {round(($a + $on) / 0.01) * 0.01}]
      if {$d eq "H"} {
        segment ${tag}_n$n $layer [expr {$x0 + $a1}] [expr {$y0 + $b}] [expr {$x0 + $a2}] [expr {$y0 + $b}]
      } else {
        segment ${tag}_n$n $layer [expr {$x0 + $b}] [expr {$y0 + $a1}] [expr {$x0 + $b}] [expr {$y0 + $a2}]
      }
      incr n
      set a [expr {$a + $on + $gap}]
    }
  }
  set span [expr {7 * $p}]
  foreach other [list [expr {$idx - 1}] [expr {$idx + 1}]] {
    if {$other < 0 || $other >= [llength $::layers]} continue
    set olayer [lindex $::layers $other]
    set op $::pitch($olayer)
    set cross_u $u
    if {[info exists ::occupancy($olayer)]} { set cross_u $::occupancy($olayer) }
    for {set a [expr {-$ext}]} {$a <= $length + $ext} {set a [expr {$a + $op}]} {
      if {rand() >= $cross_u} continue
      set a [expr {round($a / $op) * $op}]
      if {$d eq "H"} {
        segment ${tag}_x$n $olayer [expr {$x0 + $a}] [expr {$y0 - $span}] [expr {$x0 + $a}] [expr {$y0 + $span}]
      } else {
        segment ${tag}_x$n $olayer [expr {$x0 - $span}] [expr {$y0 + $a}] [expr {$x0 + $span}] [expr {$y0 + $a}]
      }
      incr n
    }
  }
}

if {[info exists ::env(RC_OCC)]} { array set occupancy $::env(RC_OCC) }
expr {srand([expr {[info exists ::env(RC_SEED)] ? $::env(RC_SEED) : 7}])}
set y 1000.0
foreach layer $layers {
  set us {0.3 0.5 0.7}
  if {[info exists occupancy($layer)]} { set us [list $occupancy($layer)] }
  foreach u $us {
    foreach length {200 1000} {
      set ys [expr {round($y / 0.42) * 0.42}]
      set x 100.0
      set xs [expr {round($x / 0.48) * 0.48}]
      if {$dir($layer) eq "H"} {
        random_structure ${layer}_u[expr {int($u * 100)}]_$length $layer $length $u $xs $ys
        set y [expr {$y + 20.0}]
      } else {
        # vertical victims stand side by side further right
        set xs [expr {round((1300.0 + ($y - 1000.0)) / 0.48) * 0.48}]
        random_structure ${layer}_u[expr {int($u * 100)}]_$length $layer $length $u $xs [expr {round(1000.0 / 0.42) * 0.42}]
        set y [expr {$y + 20.0}]
      }
    }
  }
}

# via chains: n vias between layer k and k+1, segments of 5 um
set vias {Via1 Via1_XX Via2 Via2_XX Via3 Via3_XX Via4 Via4_XX}
set y 2600.0
foreach {cut via} $vias {
  set k [string index $cut end]
  set lower Metal$k
  set upper Metal[expr {$k + 1}]
  foreach count {1 11} {
    set net [odb::dbNet_create $block chain_${cut}_$count]
    set wire [odb::dbWire_create $net]
    set enc [odb::dbWireEncoder]
    $enc begin $wire
    $enc newPath [$tech findLayer $lower] ROUTED
    set xx 100.0
    set yy $y
    $enc addPoint [um $xx] [um $yy]
    set on_lower 1
    for {set i 0} {$i <= $count} {incr i} {
      # lower layer runs along x, upper along y, whatever their preferred direction
      if {$on_lower} {
        set xx [expr {$xx + 5.0}]
      } else {
        set yy [expr {$yy + ($i % 4 == 1 ? 5.0 : -5.0)}]
      }
      $enc addPoint [um $xx] [um $yy]
      if {$i == $count} break
      set v [$tech findVia $via]
      if {$on_lower} {
        $enc addTechVia $v
      } else {
        $enc addTechVia $v
      }
      set on_lower [expr {!$on_lower}]
    }
    $enc end
    set y [expr {$y + 30.0}]
  }
}

ord::design_created
if {[info exists ::env(RC_SETRC)] && $::env(RC_SETRC)} {
  source $platform_dir/setRC.tcl
}
foreach name {Metal1 Metal2 Metal5 Via1 Via4} {
  set l [$tech findLayer $name]
  puts "db layer $name resistance [$l getResistance] capacitance [$l getCapacitance] edge [$l getEdgeCapacitance]"
}

define_process_corner -ext_model_index 0 X
set extra {}
if {[info exists ::env(RC_EXTRA)]} { set extra $::env(RC_EXTRA) }
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules {*}$extra
write_spef $::env(RC_OUT)
