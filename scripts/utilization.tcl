# Utilization of one stage's layout: cells and macros over the core area
#
# STAGE names the stage, and either STAGE_DB (a database) or STAGE_DEF (with
# TECH_LEF, SC_LEF and ADDITIONAL_LEFS) gives its layout. With
# UTILIZATION_TARGET and UTILIZATION_TOLERANCE set, a stage that misses the
# target by more than the tolerance fails. The line is also appended to
# UTILIZATION_REPORT when it is set.

if {[info exists ::env(STAGE_DB)]} {
  if {![file exists $::env(STAGE_DB)]} {
    puts "FAIL utilization: no layout $::env(STAGE_DB)"
    exit 1
  }
  read_db $::env(STAGE_DB)
  set source $::env(STAGE_DB)
} elseif {[info exists ::env(STAGE_DEF)]} {
  if {![file exists $::env(STAGE_DEF)]} {
    puts "FAIL utilization: no layout $::env(STAGE_DEF)"
    exit 1
  }
  foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(STAGE_DEF)
  set source $::env(STAGE_DEF)
} else {
  puts "FAIL utilization: set STAGE_DB or STAGE_DEF"
  exit 1
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL utilization: $source holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "FAIL utilization: $source has no core area"
  exit 1
}

# cell and macro area
# Fill and decap cells are left out, as they only take what placement left.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {*fill*} [$master getName]] || [string match {*decap*} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set line [format "%-12s %7d cells %10.0f um2  %2d macros %10.0f um2  core %10.0f um2  %6.2f%%" \
  $::env(STAGE) $cells $cell_area $macros $macro_area $core_area $utilization]
puts "utilization: $line"
if {[info exists ::env(UTILIZATION_REPORT)]} {
  set report [open $::env(UTILIZATION_REPORT) a]
  puts $report $line
  close $report
}

if {[info exists ::env(UTILIZATION_TARGET)] && [info exists ::env(UTILIZATION_TOLERANCE)]} {
  set miss [expr {abs($utilization - $::env(UTILIZATION_TARGET))}]
  if {$miss > $::env(UTILIZATION_TOLERANCE)} {
    puts [format "FAIL utilization: %s at %.2f%% is %.2f points from %s%%" \
      $::env(STAGE) $utilization $miss $::env(UTILIZATION_TARGET)]
    exit 1
  }
}
