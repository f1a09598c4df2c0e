# Insertion delay from each clock pin to its registers at one corner

foreach name {CORNER LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS DEF SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL insertion delay: $name is not set"
    exit 1
  }
}
foreach file [list {*}$::env(LIB_FILES) $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
    $::env(DEF) $::env(SPEF) $::env(SDC)] {
  if {![file exists $file]} {
    puts "FAIL insertion delay: no file $file"
    exit 1
  }
}

# layout, parasitics and constraints
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# registers of each clock
# The figures are late arrivals with the constraints' derate, as the clock
# tree check takes them, so the SRAM clock pins are left out here as there.
puts "insertion delay: $::env(CORNER), $::env(DEF), $::env(SPEF)"
puts [format "%-8s %-8s %6s %9s %9s %9s" clock pin sinks "min ns" "max ns" "skew ns"]
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match "RM_IHPSG13_*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    puts "FAIL insertion delay: [get_name $clock] reaches no register"
    exit 1
  }
  set arrivals [lsort -real $arrivals]
  set early [lindex $arrivals 0]
  set late [lindex $arrivals end]
  set port [get_name [lindex [get_property $clock sources] 0]]
  puts [format "%-8s %-8s %6d %9.3f %9.3f %9.3f" [get_name $clock] $port [llength $arrivals] $early $late \
    [expr {$late - $early}]]
}
