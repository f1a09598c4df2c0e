# edca timing view and parasitics of one corner
# Each corner gets a session of its own, since a session with several
# corners loaded gives the fast view the slow corner's clock-to-output.
set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
source $::env(RCX_SETTINGS)
set_thread_count $::env(NUM_CORES)

# via resistance
# The platform's RC settings, sourced above and by every stage, give each
# via a tenth of the technology LEF's resistance, and extraction takes the
# vias from the database. Sign-off extracts with the LEF's values, which
# the stages' wire RC sets again.
source flow/parasitics.tcl

# parasitics at the corner's wire capacitance
# The kit's extraction rules are nominal. Sign-off takes the slow corner's
# wires at 1.12 times the extracted capacitance and the fast corner's at
# 0.88, with resistance as extracted, and the SPEF here carries the same
# factor in its capacitance unit.
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set spef $::env(OUTPUT_DIR)/edca_$corner.spef
set nominal $::env(OUTPUT_DIR)/$corner/edca_nominal.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $nominal

set in [open $nominal]
set out [open $spef w]
set scaled 0
while {[gets $in line] >= 0} {
  if {$line eq "*C_UNIT 1 PF"} {
    puts $out "*C_UNIT $scale PF"
    set scaled 1
    break
  }
  puts $out $line
}
fcopy $in $out
close $in
close $out
file delete $nominal
if {!$scaled} {
  utl::error FLW 50 "$nominal has no line *C_UNIT 1 PF to scale"
}

read_spef $spef

# constraints after the parasitics, so that each budget's reference register
# is the one nearest the mean clock arrival with the wires counted, as at
# sign-off
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set liberty $::env(OUTPUT_DIR)/edca_$corner.lib
write_timing_model -library_name edca_$corner $liberty

# A timing model holds no clock period, so its comment names the periods of
# the constraints it was written with, to tell the two grades' views apart.
set periods {}
foreach clock [all_clocks] {
  lappend periods "[get_name $clock] [format %g [get_property $clock period]] ns"
}
set file [open $liberty]
set text [read $file]
close $file
if {![regsub {\n  comment : "";} $text "\n  comment : \"[join $periods {, }]\";" text]} {
  utl::error FLW 53 "$liberty has no empty comment to name the periods in"
}
set file [open $liberty w]
puts -nonewline $file $text
close $file

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
