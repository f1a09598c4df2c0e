# libraries of the three corners, the stage's input database, the
# constraints with the clock trees propagated and sign-off's wire RC
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RCX_SETTINGS)
source flow/parasitics.tcl
set_signoff_estimates
set_thread_count $::env(NUM_CORES)
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/check_spares.tcl

# Shift mode holds scan_en and test_mode at 1 where the functional mode holds
# them at 0. Both are left free here, so that the scan paths get hold repair
# along with the functional ones on the same trees.
unset_case_analysis [get_ports {scan_en test_mode}]

# slack by corner
proc report_corners {file title} {
  set out [open $file a]
  puts $out "# $title"
  foreach corner {slow typ fast} {
    puts $out [format "%-5s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $out
}

# cells added by a step
proc count_cells {} {
  set count 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  list $count $area
}

# insertion delay of a group of clocks at one corner, derates included
proc report_clock_group {file clocks corner} {
  set early {}
  set late {}
  foreach clock $clocks {
    with_output_to_variable text { report_clock_latency -clocks $clock -corner $corner -digits 3 }
    if {[regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency} $text -> min max]} {
      lappend early $min
      lappend late $max
    }
  }
  if {![llength $early]} return
  set min [tcl::mathfunc::min {*}$early]
  set max [tcl::mathfunc::max {*}$late]
  set out [open $file a]
  puts $out [format "%s at %s: insertion %.3f to %.3f ns, skew %.3f ns" [join $clocks +] $corner $min $max [expr {$max - $min}]]
  close $out
}

