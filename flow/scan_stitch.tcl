# edca scan stitching by placement, scan_en tree and legal placement

source flow/load.tcl

set db [ord::get_db]
lassign [split $::env(SCAN_FLOP_MAP) :] plain_flop scan_flop
set scan_flops [regsub {_[0-9]+$} $scan_flop {_*}]
set clock_ports {core_clk csr_clk phy_clk dma_clk}

# driver of a net: an instance terminal, or the port as {port NAME}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  return ""
}

# clock domain: the clock port behind buffers, inverters and clock gates
proc domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set source [driver $net]
    if {$source eq ""} { return "" }
    if {[lindex $source 0] eq "port"} { return [lindex $source 1] }
    set inst [$source getInst]
    set input [input_of $inst]
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# A synchronizer's first stage samples a port or a flop of another domain
# straight, through buffers at most.
proc first_stage {flop flop_domain} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set source [driver $net]
    if {$source eq ""} { return 0 }
    if {[lindex $source 0] eq "port"} { return 1 }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_*df*" $master]} {
      return [expr {[domain $inst] ne $flop_domain}]
    }
    if {![string match "sg13g2_buf_*" $master]} { return 0 }
    set net [[input_of $inst] getNet]
  }
  return 0
}

# flops by domain
array set flops {}
foreach inst [$block getInsts] {
  if {![string match $scan_flops [[$inst getMaster] getName]]} continue
  if {[string match "spare_*" [$inst getName]]} continue
  set clock [domain $inst]
  if {$clock ni $clock_ports} {
    utl::error FLW 10 "scan: [$inst getName] has no clock port behind it"
  }
  lappend flops($clock) $inst
}

# chains per domain
# Each domain gets the fewest chains that keep it under the limit, and the
# rest go one by one to the domain whose chains are longest.
set chains_left $::env(SCAN_CHAIN_COUNT)
set limit $::env(SCAN_MAX_CHAIN_LENGTH)
array set chains {}
foreach clock [array names flops] {
  set chains($clock) [expr {max(1, int(ceil([llength $flops($clock)] / double($limit))))}]
  incr chains_left -$chains($clock)
}
if {$chains_left < 0} {
  utl::error FLW 11 "scan: $::env(SCAN_CHAIN_COUNT) chains of $limit flops can't hold every domain"
}
while {$chains_left > 0} {
  set longest ""
  foreach clock [array names flops] {
    if {$longest eq "" || [llength $flops($clock)] / double($chains($clock)) >
                          [llength $flops($longest)] / double($chains($longest))} {
      set longest $clock
    }
  }
  incr chains($longest)
  incr chains_left -1
}

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }

# order by place
# A domain is cut into as many vertical strips as it has chains. Each chain
# runs up the west half of its strip and back down the east half, so both of
# its ends lie near the test pins on the south edge.
set chain_index 0
set stitched {}
foreach clock [lsort [array names flops]] {
  set members [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} $flops($clock)]
  set count $chains($clock)
  set size [expr {int(ceil([llength $members] / double($count)))}]
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $members [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -command {apply {{a b} {expr {[y_of $a] - [y_of $b]}}}} [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -command {apply {{a b} {expr {[y_of $b] - [y_of $a]}}}} [lrange $strip $half end]]
    set chain [concat $up $down]

    # never end on a synchronizer's first stage
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0 && [first_stage [lindex $chain $i] $clock]} {incr i -1} {}
    if {$i < 0} {
      utl::error FLW 12 "scan: chain $chain_index holds only synchronizer first stages"
    }
    if {$i != $last} {
      set end [lindex $chain $i]
      set chain [lreplace $chain $i $i]
      lappend chain $end
    }
    lappend stitched [list $chain_index $clock $chain]
    incr chain_index
  }
}

# wiring
# scan_out is tied low in the RTL: the tie is dropped and a buffer from the
# last flop drives the port.
set buffer_master [$db findMaster sg13g2_buf_1]
foreach entry $stitched {
  lassign $entry index clock chain
  set in_net [$block findNet "$::env(SCAN_IN)\[$index\]"]
  set out_net [$block findNet "$::env(SCAN_OUT)\[$index\]"]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    utl::error FLW 13 "scan: no port for chain $index"
  }
  set previous $in_net
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$flop getName]__scan_q"]
    }
    set previous [$q getNet]
  }
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
      set used 0
      foreach other [$tie getITerms] { if {[$other getNet] ne "NULL" && [$other isOutputSignal]} { set used 1 } }
      if {!$used} { odb::dbInst_destroy $tie }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set last [lindex $chain end]
  $buffer setLocation [x_of $last] [y_of $last]
  $buffer setPlacementStatus PLACED
  utl::report [format "scan: chain %2d  %-8s %4d flops" $index $clock [llength $chain]]
}
for {set index [llength $stitched]} {$index < $::env(SCAN_CHAIN_COUNT)} {incr index} {
  utl::warn FLW 14 "scan: chain $index is left empty"
}
global_connect
check_supplies

# chain table for the checks
set table [open $::env(OUTPUT_DIR)/scan_chains.tsv w]
puts $table "chain\tdomain\tposition\tflop\tfirst_stage"
foreach entry $stitched {
  lassign $entry index clock chain
  set position 0
  foreach flop $chain {
    puts $table "$index\t$clock\t$position\t[$flop getName]\t[first_stage $flop $clock]"
    incr position
  }
}
close $table

# The constraints are read again, so that each scan port takes the clock of
# its chain.
read_sdc $::env(SDC_FILE)
check_endpoints

# buffer trees (scan_en among them) and legal places
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# spare groups fixed where they are now legal, so that no later legalization
# pulls a group apart
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# timing at placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(OUTPUT_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(OUTPUT_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUTPUT_DIR)/electrical.rpt
set summary [open $::env(OUTPUT_DIR)/timing.rpt w]
foreach clock $clock_ports {
  set slacks [lmap path [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock]] {
    get_property $path slack
  }]
  puts $summary "$clock setup_wns [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]"
}
puts $summary "all setup_wns [worst_slack -max] setup_tns [total_negative_slack -max]"
puts $summary "all hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]"
close $summary

check_spares
write_db $::env(OUTPUT_DIR)/edca.odb
write_def $::env(OUTPUT_DIR)/edca.def
write_verilog $::env(OUTPUT_DIR)/edca.v
