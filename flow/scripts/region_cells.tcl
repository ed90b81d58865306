# cells that the resizer adds join no group, so a new cell inside a region joins
# that region's group before legalizing, to keep the placer from failing on it
proc adopt_region_cells {} {
  set block [ord::get_db_block]
  set adopted 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr adopted
          break
        }
      }
    }
  }
  puts "regions: $adopted new cells joined their region's group"
}
