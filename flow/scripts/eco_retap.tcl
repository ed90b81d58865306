# A clock sink that the targeted round gave a buffer of its own can come
# out later than the window of the clock report, since the buffer adds a
# stage behind its leaf: u_peak.w_q[52]_reg read 2.752 ns against 2.7 (the
# trial of run 20). Such a buffer takes its input one level up the tree,
# from the net that feeds its former driver, so that it stands beside that
# driver instead of behind it. Arrivals are read without the derates, as
# the clock report reads them.
source flow/scripts/eco_targets.tcl

proc eco_retap_late_sinks {clock high} {
  set moved 0
  eco_without_derates {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival <= $high} continue
      set term [sta::sta_to_db_pin $pin]
      set driver [eco_db_output_of_net [$term getNet]]
      if {$driver eq "NULL"} continue
      set buffer [$driver getInst]
      if {![string match eco_clock_sink_* [$buffer getName]]} continue
      set input [eco_db_input $buffer]
      set upstream [eco_db_output_of_net [$input getNet]]
      if {$upstream eq "NULL"} continue
      set parent [eco_db_input [$upstream getInst]]
      # only a buffer is stepped over, never a clock gate
      if {$parent eq "NULL" || ![string match sg13g2_buf_* [[[$upstream getInst] getMaster] getName]]} continue
      set net [$parent getNet]
      $input disconnect
      $input connect $net
      incr moved
      puts [format "clock retap: %s at %.3f ns, %s now fed beside %s" \
        [get_full_name $pin] $arrival [$buffer getName] [[$upstream getInst] getName]]
    }
  }
  puts "clock retap: $moved sink buffers moved up one level"
}
