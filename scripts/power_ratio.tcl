# Idle against sustained standard-cell power, from the activity of two netlist runs
#
# Inputs from the environment: LIB_FILES, SDC, either DEF (with TECH_LEF,
# SC_LEF and ADDITIONAL_LEFS) or NETLIST, optional SPEF, IDLE_VCD and
# WORKLOAD_VCD with VCD_SCOPE (the instance of edca in them, such as
# tb_edca/dut), and optionally POWER_RATIO_LIMIT (0.15) and POWER_REPORT.

package require json

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL power ratio: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc require_file {name} {
  set path [require $name]
  if {![file exists $path]} {
    puts "FAIL power ratio: no file $path ($name)"
    exit 1
  }
  return $path
}

set limit [expr {[info exists ::env(POWER_RATIO_LIMIT)] ? $::env(POWER_RATIO_LIMIT) : 0.15}]
set idle_vcd [require_file IDLE_VCD]
set workload_vcd [require_file WORKLOAD_VCD]
set scope [require VCD_SCOPE]

# design
foreach lib [require LIB_FILES] {
  read_liberty $lib
}
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  foreach lef [list [require TECH_LEF] [require SC_LEF] {*}[require ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  read_def [require_file DEF]
  set design $::env(DEF)
} else {
  read_verilog [require_file NETLIST]
  link_design edca
  set design $::env(NETLIST)
}
set ::clock_tree_built 1
read_sdc [require_file SDC]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef [require_file SPEF]
  set parasitics $::env(SPEF)
} else {
  set parasitics "none (wire loads left out)"
}

# Standard-cell power is the total without the macros and pads, in watts.
proc cell_power {vcd scope} {
  read_vcd -scope $scope $vcd
  set file [file join [file dirname [require POWER_REPORT]] "[file rootname [file tail $vcd]].power.json"]
  report_power -format json > $file
  set power [json::json2dict [read [open $file]]]
  set total [dict get $power Total total]
  set other 0.0
  foreach group {Macro Pad} {
    if {[dict exists $power $group total]} {
      set other [expr {$other + [dict get $power $group total]}]
    }
  }
  return [list [expr {$total - $other}] $power]
}

lassign [cell_power $idle_vcd $scope] idle idle_groups
lassign [cell_power $workload_vcd $scope] sustained sustained_groups
if {$sustained <= 0} {
  puts "FAIL power ratio: no sustained power from $workload_vcd"
  exit 1
}
set ratio [expr {$idle / $sustained}]

set lines {}
lappend lines "power ratio: $design, parasitics $parasitics"
lappend lines [format "%-14s %12s %12s" group "idle mW" "workload mW"]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  set values {}
  foreach groups [list $idle_groups $sustained_groups] {
    lappend values [expr {[dict exists $groups $group total] ? 1000.0 * [dict get $groups $group total] : 0.0}]
  }
  lappend lines [format "%-14s %12.4f %12.4f" $group {*}$values]
}
lappend lines [format "%-14s %12.4f %12.4f" "standard cells" [expr {1000.0 * $idle}] [expr {1000.0 * $sustained}]]
lappend lines [format "ratio %.3f (limit %s)" $ratio $limit]
set failed [expr {$ratio > $limit}]
if {$failed} {
  lappend lines [format "FAIL idle standard-cell power is %.1f%% of sustained, above %.0f%%" \
    [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
}
lappend lines "power ratio: [expr {$failed ? "FAIL" : "pass"}]"
set report [open [require POWER_REPORT] w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
exit $failed
