# The layout's part of the grant and BlockAck latencies at the PHY pins

proc give_up {message} {
  puts "FAIL phy latency: $message"
  puts "phy latency: FAIL"
  exit 1
}

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  return $::env($name)
}

set budget [require GRANT_LAYOUT_BUDGET_NS]
if {![string is double -strict $budget]} {
  give_up "GRANT_LAYOUT_BUDGET_NS is \"$budget\", not a time in ns"
}

# design and parasitics
# A routed layout is timed on its sign-off parasitics. A netlist, as the
# bad-input case gives, is timed on its cells alone.
foreach lib [require LIB_FILES] {
  read_liberty $lib
}
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  foreach lef [list [require TECH_LEF] [require SC_LEF] {*}[require ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  set design $::env(DEF)
  set spef [require SPEF]
  foreach file [list $design $spef] {
    if {![file exists $file]} {
      give_up "no file $file"
    }
  }
  read_def $design
} else {
  set design [require NETLIST]
  set spef ""
  if {![file exists $design]} {
    give_up "no file $design"
  }
  read_verilog $design
  link_design edca
}
set ::clock_tree_built 1
read_sdc [require SDC]
if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# registers by their RTL names
# Synthesis appends the flop's kind after a dollar sign, and a netlist may
# escape the brackets of a bit.
array set registers {}
foreach cell [get_cells *] {
  set name [regsub {\$.*$} [string map {\\ ""} [get_full_name $cell]] ""]
  lappend registers($name) $cell
}
proc register {name} {
  if {![info exists ::registers($name)]} {
    give_up "no register $name"
  }
  if {[llength $::registers($name)] != 1} {
    give_up "[llength $::registers($name)] cells are named $name"
  }
  return [lindex $::registers($name) 0]
}
proc pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  give_up "[get_full_name $cell] has no pin $name"
}

# times at slow, in ns
# The timer frees a search's path ends when it next searches, and arrivals
# read after a search for ends are found again over the whole design. So
# every arrival is read first, and each end's figures are copied out at once.
proc clock_arrival {cell} {
  set time [get_property [pin $cell CLK] arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    give_up "no clock reaches [get_full_name $cell]"
  }
  return $time
}
proc data_arrival {cell} {
  set pin [pin $cell D]
  set times {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set time [get_property $pin $property]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    give_up "no data reaches [get_full_name $pin]"
  }
  tcl::mathfunc::max {*}$times
}
proc setup_time {cell} {
  set ends [sta::find_timing_paths -path_delay max -to [pin $cell D] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    give_up "no setup check at [get_full_name $cell]/D"
  }
  sta::time_sta_ui [[lindex $ends 0] margin]
}
proc port_arrival {cell port} {
  set ends [sta::find_timing_paths -path_delay max -from [pin $cell CLK] -to [get_ports $port] \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    give_up "no path from [get_full_name $cell] to $port"
  }
  set end [lindex $ends 0]
  if {[$end is_path_delay]} {
    give_up "the path from [get_full_name $cell] to $port is under a delay exception, which drops its clock"
  }
  sta::time_sta_ui [$end data_arrival_time]
}

set slot [register u_slot.slot_en]
set request [register u_txop.tx_req]
set first [register {u_phy.u_req_sync.stages[0]}]
set second [register {u_phy.u_req_sync.stages[1]}]
set input [register u_sb.in_valid]
set busy [register u_phy.wr_busy]
set busy_first [register {u_phy.u_busy_sync.stages[0]}]
set data {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend data [register "u_phy.phy_tx_data\[$bit\]"]
}

# The stand-alone timer crashes on an arrival read before its first full
# search, so one runs here.
worst_slack -max
foreach name {slot request second input busy} {
  set clock_at($name) [clock_arrival [set $name]]
}
set request_data [data_arrival $first]
set busy_data [data_arrival $busy_first]
set data_clocks [lmap cell $data { clock_arrival $cell }]

set request_setup [setup_time $first]
set busy_setup [setup_time $busy_first]
set request_out [expr {[port_arrival $second phy_tx_req] - $clock_at(second)}]
set worst ""
for {set bit 0} {$bit < 16} {incr bit} {
  set time [expr {[port_arrival [lindex $data $bit] "phy_tx_data\[$bit\]"] - [lindex $data_clocks $bit]}]
  if {$worst eq "" || $time > [lindex $worst 1]} {
    set worst [list $bit $time]
  }
}

set lines {}
proc part {text time} {
  lappend ::lines [format "  %-58s %7.3f ns" $text $time]
  return $time
}

# grant
# The bound counts from the core_clk edge at the slot_en register, so the
# layout adds the skew to the request register, the request's way to the
# first synchronizer flop with its setup, and the second flop's clock to the pin.
lappend lines "grant, layout's part"
set grant [expr {
  [part "skew from u_slot.slot_en to u_txop.tx_req" [expr {$clock_at(request) - $clock_at(slot)}]] +
  [part "u_txop.tx_req to u_phy.u_req_sync.stages\[0\]" [expr {$request_data - $clock_at(request)}]] +
  [part "setup of u_phy.u_req_sync.stages\[0\]" $request_setup] +
  [part "u_phy.u_req_sync.stages\[1\] clock to phy_tx_req" $request_out]}]
lappend lines [format "  %-58s %7.3f ns, budget %.2f ns" sum $grant $budget]

# BlockAck word 1
# The bench counts from the scoreboard's input register, and the word
# leaves on all sixteen data pins at once, so the slowest bit counts.
lappend lines "BlockAck word 1, layout's part"
set blockack [expr {
  [part "skew from u_sb.in_valid to u_phy.wr_busy" [expr {$clock_at(busy) - $clock_at(input)}]] +
  [part "u_phy.wr_busy to u_phy.u_busy_sync.stages\[0\]" [expr {$busy_data - $clock_at(busy)}]] +
  [part "setup of u_phy.u_busy_sync.stages\[0\]" $busy_setup] +
  [part "u_phy.phy_tx_data\[[lindex $worst 0]\] clock to pin, slowest of 16" [lindex $worst 1]]}]
lappend lines [format "  %-58s %7.3f ns" sum $blockack]

puts "phy latency at slow on $design"
puts [join $lines \n]
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set out [open $::env(REPORT) w]
  puts $out [join $lines \n]
  close $out
}
if {$grant > $budget} {
  puts [format "FAIL phy latency: the grant's layout part is %.3f ns, over its budget of %.2f ns" $grant $budget]
  puts "phy latency: FAIL"
  exit 1
}
puts "phy latency: PASS"
