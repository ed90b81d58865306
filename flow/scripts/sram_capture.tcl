# each SRAM against the registers that capture its read data, through
# buffers and the first gates
proc capture_registers {pins} {
  set registers {}
  set visited {}
  for {set depth 0} {$depth < 6 && [llength $pins]} {incr depth} {
    set next {}
    foreach pin $pins {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set cell_name [get_full_name $cell]
        if {[dict exists $visited $cell_name]} continue
        dict set visited $cell_name 1
        if {[get_property $cell is_memory]} continue
        if {[llength [get_pins -quiet $cell_name/CLK]]} {
          lappend registers $cell
        } else {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set pins $next
  }
  return $registers
}

# the read-data pins of an SRAM port that drive a load
proc sram_read_outputs {name port} {
  set outputs {}
  foreach pin [get_pins -quiet $name/${port}_DOUT*] {
    # an open read-data pin has no net in the database, which STA would name NULL
    set db_net [[sta::sta_to_db_pin $pin] getNet]
    if {$db_net eq "NULL"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend outputs $pin
    }
  }
  return $outputs
}
