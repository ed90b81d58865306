set_routing_layers -signal $min_signal_layer-$top_signal_layer -clock $min_signal_layer-$top_signal_layer
# a probe may try other layer adjustments; the stage takes the design's
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  set layer_adjustments $::env(GRT_LAYER_ADJUSTMENTS)
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# the SRAMs' Metal2 and Metal4 obstructions leave gaps that no route can use
# across a macro, so the router gets no capacity there; a strip along the pin
# edges stays open for pin access
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 8.0}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu) - 8.0}]]
  foreach layer {Metal2 Metal3 Metal4} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}
