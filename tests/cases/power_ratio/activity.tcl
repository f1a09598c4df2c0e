# Pin activity read from a VCD against a table of transitions and time high

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL vcd activity: $name is not set"
    exit 1
  }
  return $::env($name)
}

foreach lib [require LIB_FILES] {
  read_liberty $lib
}
read_verilog [require NETLIST]
link_design edca
read_sdc [require SDC]
read_vcd -scope [require VCD_SCOPE] [require VCD]

set failed 0
set span_ps 0
foreach line [split [read [open [require EXPECTED]]] "\n"] {
  if {[regexp {over the (\d+) ps} $line -> span_ps] || [string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line pin transitions high_ps
  lassign [get_property [get_ports $pin] activity] density duty origin
  set read_transitions [expr {$density * $span_ps * 1e-12}]
  set read_high_ps [expr {$duty * $span_ps}]
  set line [format "%-13s transitions %6.2f (%d) time high %8.1f ps (%d) from %s" \
    $pin $read_transitions $transitions $read_high_ps $high_ps $origin]
  if {$origin ne "vcd" || abs($read_transitions - $transitions) > 0.01
      || abs($read_high_ps - $high_ps) > 0.001 * $span_ps} {
    set line "FAIL $line"
    set failed 1
  }
  puts $line
}
if {$span_ps == 0} {
  puts "FAIL vcd activity: no span in [require EXPECTED]"
  exit 1
}
puts "vcd activity: [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
