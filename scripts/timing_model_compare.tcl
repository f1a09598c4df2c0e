# Worst port slack of each interface, from the flat block or its timing model
#
# Inputs from the environment: VIEW (flat or model), CORNER and SDC. The flat
# block also takes LIB_FILES, NETLIST and SPEF, and writes ENVIRONMENT, the
# constraints for the model with every budget moved to the block's clock
# pins. The model takes MODEL_LIB and WRAPPER, and reads that file as SDC.

# Budgets of the four interfaces, and the bounds on the asynchronous inputs
# that start from the pin whatever the clocks do.
set interfaces {
  phy  {phy_tx_ready phy_rx_end phy_tx_req phy_tx_vector[*] phy_tx_data[*] phy_tx_valid}
  dma  {dma_*}
  axil {axil_*}
  rxs  {rxs_*}
}
set bounds {
  phy_cca {phy_cca}
  rst     {rst_*}
}
set model_rows {}

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc report_ports {label name ports kind delays} {
  foreach delay $delays {
    if {$kind eq "in"} {
      set paths [find_timing_paths -from $ports -path_delay $delay]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay]
    }
    if {![llength $paths]} {
      puts "FAIL timing model: no $delay path at $kind ports $name ($label, $::env(CORNER))"
      exit 1
    }
    set slack [format %.3f [worst_slack $paths]]
    lappend ::model_rows [list $::env(CORNER) $name $kind $delay] $slack
    puts [format "%-6s %-5s %-8s %-4s %-4s %7.3f" $label $::env(CORNER) $name $kind $delay $slack]
  }
}

proc port_report {label} {
  foreach {name patterns} $::interfaces {
    foreach {kind direction} {in input out output} {
      set ports [get_ports -quiet $patterns -filter "direction == $direction"]
      if {[llength $ports]} { report_ports $label $name $ports $kind {max min} }
    }
  }
  foreach {name patterns} $::bounds {
    report_ports $label $name [get_ports $patterns] in max
  }
}

# The constraints as the timer holds them, with each delay that counts from a
# reference register counted from the clock pin instead: that register's late
# clock arrival (for -max) or early one (for -min) is added to an input delay
# and taken from an output delay. This is the environment that the block's
# budgets assume, seen from outside its pins.
proc write_environment {path} {
  set resolved $path.resolved
  write_sdc -no_timestamp $resolved
  set in [open $resolved]
  set out [open $path w]
  puts $out "# [file tail $path]: written by scripts/timing_model_compare.tcl from $::env(SDC)"
  set pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
  while {[gets $in line] >= 0} {
    if {[string match "current_design *" $line]} continue
    if {![regexp $pattern $line -> command value before pin after]} {
      puts $out $line
      continue
    }
    if {[string match "*-clock_fall*" $line]} {
      puts "FAIL timing model: a budget against a falling edge: $line"
      exit 1
    }
    set sides {}
    foreach side {min max} {
      if {[regexp -- "-$side\\M" $line]} { lappend sides $side }
    }
    if {![llength $sides]} { set sides {min max} }
    foreach side $sides {
      set arrival [get_property [get_pins $pin] arrival_${side}_rise]
      if {$command eq "set_output_delay"} { set arrival [expr {-$arrival}] }
      set options [regsub -all -- {-(min|max)\M} "$before $after" ""]
      puts $out [format "%s %.4f -$side %s" $command [expr {$value + $arrival}] [string trim [regsub -all { +} $options " "]]]
    }
    dict set ::references $pin 1
  }
  close $in
  close $out
  file delete $resolved
}

# Each row of the model against the flat block's. A bound counts from the pin
# and ignores the clock, while the model's arc for it is referenced to the
# clock pin, so bounds are shown and not held to the tolerance.
proc compare_views {} {
  set flat {}
  set report [open $::env(FLAT_REPORT)]
  while {[gets $report line] >= 0} {
    if {[lindex $line 0] eq "flat"} { dict set flat [lrange $line 1 4] [lindex $line 5] }
  }
  close $report
  set misses 0
  foreach {key slack} $::model_rows {
    if {![dict exists $flat $key]} {
      puts "FAIL timing model: no flat row for $key"
      exit 1
    }
    set difference [expr {$slack - [dict get $flat $key]}]
    set verdict ok
    if {[dict exists $::bounds [lindex $key 1]]} {
      set verdict bound
    } elseif {abs($difference) > $::env(TOLERANCE)} {
      set verdict MISS
      incr misses
    }
    puts [format "compare %-5s %-8s %-4s %-4s model %7.3f flat %7.3f difference %+.3f %s" \
      {*}$key $slack [dict get $flat $key] $difference $verdict]
  }
  if {$misses} {
    puts "FAIL timing model: $misses rows differ from the flat block by more than $::env(TOLERANCE) ns"
    exit 1
  }
}

set ::clock_tree_built 1
if {$::env(VIEW) eq "model"} {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design edca_top
  read_sdc $::env(SDC)
  port_report model
  compare_views
} elseif {$::env(VIEW) eq "flat"} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design edca

  # parasitics ahead of the SDC, so that each budget's reference register is
  # the one nearest the mean arrival with the wires counted
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)
  port_report flat

  set ::references {}
  write_environment $::env(ENVIRONMENT)
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    foreach pin [dict keys $::references] {
      if {[get_name [lindex [get_property [get_pins $pin] clocks] 0]] ne $name} continue
      set early [get_property [get_pins $pin] arrival_min_rise]
      set late [get_property [get_pins $pin] arrival_max_rise]
      puts [format "clock  %-5s %-8s mean %.3f reference %.3f early %.3f late %.3f %s" \
        $::env(CORNER) $name $mean [expr {($early + $late) / 2}] $early $late $pin]
    }
  }
} else {
  puts "FAIL timing model: VIEW is flat or model, not $::env(VIEW)"
  exit 1
}
