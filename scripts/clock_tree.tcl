# Insertion delay and skew of every clock tree at the slow corner
#
# Inputs from the environment: LIB_FILES (slow corner), DEF with TECH_LEF,
# SC_LEF and ADDITIONAL_LEFS (or NETLIST), SDC, and SPEF with the extracted
# parasitics. For a trial without parasitics, ESTIMATE_PARASITICS=1 takes
# them from placement (openroad only, with RCX_SETTINGS), and CELLS_ONLY=1
# leaves wires out. CLOCK_GROUPS lists the trees measured as one group, a
# group's clocks joined by '+'.

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL clock tree: $name is not set"
    exit 1
  }
  return $::env($name)
}

set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 2.7}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set groups [expr {[info exists ::env(CLOCK_GROUPS)] ? $::env(CLOCK_GROUPS) : "core_clk+csr_clk phy_clk dma_clk"}]

# design and parasitics
foreach lib [require LIB_FILES] {
  read_liberty $lib
}
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  foreach lef [list [require TECH_LEF] [require SC_LEF] {*}[require ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  set design $::env(DEF)
  if {![file exists $design]} {
    puts "FAIL clock tree: no layout $design"
    exit 1
  }
  read_def $design
} else {
  set design [require NETLIST]
  if {![file exists $design]} {
    puts "FAIL clock tree: no netlist $design"
    exit 1
  }
  read_verilog $design
  link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "edca"}]
}

# The constraints propagate the clocks only once the tree is built.
set ::clock_tree_built 1
read_sdc [require SDC]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    puts "FAIL clock tree: no parasitics $::env(SPEF)"
    exit 1
  }
  read_spef $::env(SPEF)
  set parasitics "extracted, $::env(SPEF)"
} elseif {[info exists ::env(ESTIMATE_PARASITICS)] && $::env(ESTIMATE_PARASITICS)} {
  source [require RCX_SETTINGS]
  estimate_parasitics -placement
  set parasitics "estimated from placement (trial only)"
} elseif {[info exists ::env(CELLS_ONLY)] && $::env(CELLS_ONLY)} {
  set parasitics "none, cell delays only (trial only)"
} else {
  puts "FAIL clock tree: SPEF is not set"
  exit 1
}

# sinks of each clock
# Flop clock pins come from the timer; SRAM clock pins are added by name,
# since the macros have no register in their views. The plan lets an SRAM
# clock pin arrive up to 0.3 ns before its group's registers, so the pins
# are held to that window and kept out of the registers' skew.
set macro_early [expr {[info exists ::env(MACRO_EARLY)] ? $::env(MACRO_EARLY) : 0.3}]
array set arrivals {}
array set macro_arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals($name) {}
  set macro_arrivals($name) {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    # a two-port SRAM has one clock pin on each clock, so macro pins are
    # taken one by one below
    if {[string match "RM_IHPSG13_*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals($name) [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
set instances {}
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  set instances [[ord::get_db_block] getInsts]
}
foreach inst $instances {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^[A-Z]_CLK$} $pin_name] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/$pin_name"]
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      lappend macro_arrivals($name) [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
}

# report
puts "clock tree: $design, parasitics $parasitics"
puts [format "%-20s %6s %9s %9s %9s %9s  %s" group sinks "min ns" "mean ns" "max ns" "skew ns" result]
set failed 0
foreach group $groups {
  set sinks {}
  set macro_pins {}
  foreach clock [split $group +] {
    if {![info exists arrivals($clock)]} {
      puts "FAIL clock tree: no clock $clock in the constraints"
      exit 1
    }
    lappend sinks {*}$arrivals($clock)
    lappend macro_pins {*}$macro_arrivals($clock)
  }
  if {[llength $sinks] == 0} {
    puts "FAIL clock tree: $group has no sinks"
    set failed 1
    continue
  }
  set sorted [lsort -real -index 1 $sinks]
  lassign [lindex $sorted 0] early_pin early
  lassign [lindex $sorted end] late_pin late
  set total 0.0
  foreach sink $sinks { set total [expr {$total + [lindex $sink 1]}] }
  set mean [expr {$total / [llength $sinks]}]
  set skew [expr {$late - $early}]
  set result pass
  if {$late > $insertion_limit} {
    set result "FAIL insertion over $insertion_limit"
    set failed 1
  }
  if {$skew > $skew_limit} {
    set result [expr {$result eq "pass" ? "FAIL skew over $skew_limit" : "$result, skew over $skew_limit"}]
    set failed 1
  }
  puts [format "%-20s %6d %9.3f %9.3f %9.3f %9.3f  %s" $group [llength $sinks] $early $mean $late $skew $result]
  puts "    earliest $early_pin"
  puts "    latest   $late_pin"
  foreach sink [lsort -index 0 -unique $macro_pins] {
    lassign $sink pin arrival
    set macro_result pass
    if {$arrival < $early - $macro_early || $arrival > $late || $arrival > $insertion_limit} {
      set macro_result "FAIL outside [format %.3f [expr {$early - $macro_early}]] to [format %.3f $late] ns"
      set failed 1
    }
    puts [format "    SRAM %-44s %9.3f  %s" $pin $arrival $macro_result]
  }
}
if {$failed} {
  puts "FAIL clock tree: insertion delay above $insertion_limit ns or skew above $skew_limit ns"
}
puts "clock tree: [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
