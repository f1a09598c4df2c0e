# libraries, the stage's input database and the constraints
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(RCX_SETTINGS)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/check_spares.tcl

# every supply pin on a net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { utl::warn FLW 20 "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net" }
      }
    }
  }
  if {$open} { utl::error FLW 21 "$open supply pins have no net" }
}

# every endpoint under a constraint
proc check_endpoints {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  if {[regexp {There are (\d+) unconstrained endpoints} $report -> count]} {
    puts $report
    utl::error FLW 22 "$count endpoints are not constrained"
  }
}
