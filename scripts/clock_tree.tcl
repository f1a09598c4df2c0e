# Insertion delay and skew of every clock tree at the slow corner
#
# Inputs from the environment: LIB_FILES (slow corner), DEF with TECH_LEF,
# SC_LEF and ADDITIONAL_LEFS (or NETLIST), SDC, and SPEF with the extracted
# parasitics. For a trial without parasitics, ESTIMATE_PARASITICS=1 takes
# them from placement (openroad only, with RCX_SETTINGS), and CELLS_ONLY=1
# leaves wires out. CLOCK_GROUPS lists the trees measured as one group, a
# group's clocks joined by '+'.

proc give_up {message} {
  puts "FAIL clock tree: $message"
  puts "clock tree: FAIL"
  exit 1
}

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  return $::env($name)
}

# Latest arrival at a sink, or an empty string when the timer has none.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return ""
  }
  return $time
}

set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 2.7}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set macro_early [expr {[info exists ::env(MACRO_EARLY)] ? $::env(MACRO_EARLY) : 0.3}]
set groups [expr {[info exists ::env(CLOCK_GROUPS)] ? $::env(CLOCK_GROUPS) : "core_clk+csr_clk phy_clk dma_clk"}]

# payload buffer read clocks
# The 140 MHz grade clocks the payload buffers' reads early to gain setup on
# the read data. PBUF_CLK_LEAD ("MIN MAX" in ns) then holds each B_CLK that
# far ahead of the latest core_clk or csr_clk register, in place of the SRAM
# window. Empty leaves these pins in the window.
set payload_pins [lmap index {0 1 2 3} {format u_pbuf%d.u_sram.u_macro/B_CLK $index}]
set payload_lead ""
if {[info exists ::env(PBUF_CLK_LEAD)] && [string trim $::env(PBUF_CLK_LEAD)] ne ""} {
  if {![regexp {^\s*(\S+)\s+(\S+)\s*$} $::env(PBUF_CLK_LEAD) -> lead_min lead_max]
      || ![string is double -strict $lead_min] || ![string is double -strict $lead_max]
      || $lead_min > $lead_max} {
    give_up "PBUF_CLK_LEAD is \"$::env(PBUF_CLK_LEAD)\", not a minimum and a maximum lead in ns"
  }
  set payload_lead "$lead_min to $lead_max"
}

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
    give_up "no layout $design"
  }
  read_def $design
} else {
  set design [require NETLIST]
  if {![file exists $design]} {
    give_up "no netlist $design"
  }
  read_verilog $design
  link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "edca"}]
}

# The constraints propagate the clocks only once the tree is built.
set ::clock_tree_built 1
read_sdc [require SDC]
if {[llength [all_clocks]] == 0} {
  give_up "no clock in $::env(SDC)"
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    give_up "no parasitics $::env(SPEF)"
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
  give_up "SPEF is not set"
}

# register clock pins
# The macros are taken by name below, one clock pin at a time, because a
# two-port SRAM has a pin on each of two clocks.
set failures {}
array set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals($name) {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match "RM_IHPSG13_*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set time [arrival $pin]
    if {$time eq ""} {
      lappend failures "no arrival at [get_full_name $pin] on $name"
      continue
    }
    lappend arrivals($name) [list [get_full_name $pin] $time]
  }
}

# SRAM clock pins
array set macro_arrivals {}
foreach clock [array names arrivals] {
  set macro_arrivals($clock) {}
}
set found_pins {}
foreach cell [get_cells -hierarchical *] {
  if {![string match "RM_IHPSG13_*" [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {![regexp {^[A-Z]_CLK$} [get_property $pin lib_pin_name]]} continue
    if {[$pin net] eq "NULL"} continue
    set pin_name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    set time [arrival $pin]
    if {[llength $clocks] == 0 || $time eq ""} {
      lappend failures "no clock arrives at $pin_name"
      continue
    }
    foreach clock $clocks {
      lappend macro_arrivals([get_name $clock]) [list $pin_name $time]
    }
    lappend found_pins $pin_name
  }
}

# reference for the payload lead
set lead_reference ""
set core_registers {}
foreach clock {core_clk csr_clk} {
  if {[info exists arrivals($clock)]} {
    lappend core_registers {*}$arrivals($clock)
  }
}
if {[llength $core_registers]} {
  set lead_reference [lindex [lsort -real -index 1 $core_registers] end 1]
}
if {$payload_lead ne ""} {
  foreach pin $payload_pins {
    if {$pin ni $found_pins} {
      lappend failures "no payload buffer clock pin $pin"
    } elseif {![info exists macro_arrivals(core_clk)]
              || $pin ni [lmap sink $macro_arrivals(core_clk) {lindex $sink 0}]} {
      lappend failures "payload buffer clock pin $pin is not on core_clk"
    }
  }
  if {$lead_reference eq ""} {
    lappend failures "no core_clk or csr_clk register to measure the payload lead from"
  }
}

# report
puts "clock tree: $design, parasitics $parasitics"
puts "limits: insertion $insertion_limit ns, skew $skew_limit ns"
puts "        SRAM clock pins from $macro_early ns ahead of the earliest register to the latest"
if {$payload_lead ne ""} {
  puts "        payload buffer B_CLK lead on the latest core_clk or csr_clk register $payload_lead ns"
}
puts ""
set payload_checked {}
puts [format "%-18s %-16s %6s %8s %8s %8s %8s  %s" group sinks count "min ns" "mean ns" "max ns" "skew ns" result]
foreach group $groups {
  set registers {}
  set macro_pins {}
  foreach clock [split $group +] {
    if {![info exists arrivals($clock)]} {
      give_up "no clock $clock in the constraints"
    }
    lappend registers {*}$arrivals($clock)
    lappend macro_pins {*}$macro_arrivals($clock)
  }
  set macro_pins [lsort -index 0 -unique $macro_pins]
  if {[llength $registers] == 0} {
    puts [format "%-18s %-16s %6d %8s %8s %8s %8s  %s" $group registers 0 - - - - "FAIL no registers"]
    lappend failures "$group has no registers"
    continue
  }

  # skew without and with the SRAM pins
  set label $group
  foreach kind {registers "with SRAM pins"} sinks [list $registers [concat $registers $macro_pins]] {
    set sorted [lsort -real -index 1 $sinks]
    lassign [lindex $sorted 0] early_pin early
    lassign [lindex $sorted end] late_pin late
    set total 0.0
    foreach sink $sinks {
      set total [expr {$total + [lindex $sink 1]}]
    }
    set skew [expr {$late - $early}]
    set result {}
    if {$late > $insertion_limit} {
      lappend result "insertion over $insertion_limit"
      set message [format "%s insertion %.3f ns over %s ns at %s" $group $late $insertion_limit $late_pin]
      if {$message ni $failures} {
        lappend failures $message
      }
    }
    if {$skew > $skew_limit} {
      lappend result "skew over $skew_limit"
      lappend failures [format "%s %s skew %.3f ns over %s ns, %s to %s" $group $kind $skew $skew_limit $early_pin $late_pin]
    }
    set result [expr {[llength $result] ? "FAIL [join $result {, }]" : "pass"}]
    puts [format "%-18s %-16s %6d %8.3f %8.3f %8.3f %8.3f  %s" \
      $label $kind [llength $sinks] $early [expr {$total / [llength $sinks]}] $late $skew $result]
    set label ""
    if {$kind eq "registers"} {
      set register_early $early
      set register_late $late
      set ends [list $early_pin $late_pin]
    }
  }
  puts "    earliest register  [lindex $ends 0]"
  puts "    latest register    [lindex $ends 1]"

  # each SRAM clock pin against its window or its lead
  if {[llength $macro_pins] == 0} continue
  puts [format "    %-36s %10s %8s  %-18s  %s" "SRAM clock pin" "arrival ns" "lead ns" "allowed ns" result]
  set window_low [expr {$register_early - $macro_early}]
  foreach sink $macro_pins {
    lassign $sink pin time
    set lead ""
    if {$pin in $payload_pins && $lead_reference ne ""} {
      set lead [expr {$lead_reference - $time}]
    }
    if {$pin in $payload_pins && $payload_lead ne ""} {
      lappend payload_checked $pin
      set allowed "lead $payload_lead"
      set result pass
      if {$lead eq ""} {
        set result "FAIL no lead"
      } elseif {$lead < $lead_min || $lead > $lead_max} {
        set result "FAIL lead outside"
        lappend failures [format "%s leads the latest register by %.3f ns, outside %s ns" $pin $lead $payload_lead]
      }
    } else {
      set allowed [format "%.3f to %.3f" $window_low $register_late]
      set result pass
      if {$time < $window_low || $time > $register_late} {
        set result "FAIL outside"
        lappend failures [format "%s at %.3f ns, outside %s ns" $pin $time $allowed]
      }
    }
    if {$lead ne ""} {
      set lead [format %.3f $lead]
    } else {
      set lead -
    }
    puts [format "    %-36s %10.3f %8s  %-18s  %s" $pin $time $lead $allowed $result]
  }
}

# verdict
foreach pin $payload_pins {
  if {$payload_lead ne "" && $pin in $found_pins && $pin ni $payload_checked} {
    lappend failures "payload buffer clock pin $pin is in none of the groups $groups"
  }
}
puts ""
foreach failure $failures {
  puts "FAIL clock tree: $failure"
}
puts "clock tree: [expr {[llength $failures] ? "FAIL" : "pass"}]"
exit [expr {[llength $failures] > 0}]
