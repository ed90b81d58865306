# the trunk check must stop on a sink moved onto the port's net or a trunk,
# and on a tap net taken over the fanout limit
source flow/scripts/open.tcl
read_db $::env(CHECK_ODB)
source flow/scripts/clock_fanout.tcl
set block [ord::get_db_block]

set spoil $::env(SPOIL)
if {$spoil eq "port"} {
  set term [[$block findInst u_stream.xl_valid_reg] findITerm CLK]
  $term disconnect
  $term connect [[$block findBTerm clk] getNet]
} elseif {$spoil eq "trunk"} {
  set term [[$block findInst u_stream.xl_valid_reg] findITerm CLK]
  $term disconnect
  $term connect [$block findNet clknet_trunk_west]
} elseif {$spoil eq "fanout"} {
  set net [$block findNet clknet_tap_west_3]
  set moved 0
  foreach inst [$block getInsts] {
    if {$moved == 9} break
    if {![string match u_stream.*_reg [$inst getName]]} continue
    set term [$inst findITerm CLK]
    if {$term eq "NULL"} continue
    $term disconnect
    $term connect $net
    incr moved
  }
} elseif {$spoil ne "none"} {
  error "spoil_clock_trunks.tcl: unknown case $spoil"
}

check_clock_trunks clk u_gate_* 8 {sg13g2_slgcp_1 sg13g2_lgcp_1}
