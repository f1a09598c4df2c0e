# edca change in metal only, on a routed and filled database
# Release 1.3's change on release 1.2's layout runs this at commit 53795af
# (make signoff there); the build of this checkout lays out every layer.
# The edits come from ECO_EDITS and may only wire spare cells and move pins
# of existing cells between nets: no cell is added, removed, resized or
# moved, and there is no timing repair. Only the nets whose pins changed are
# routed again.

source flow/corners.tcl

# Functional mode is timed as sign-off times it, with scan off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set summary $::env(OUTPUT_DIR)/timing.rpt
file delete $summary

# names as the netlist gives them, with the database's escapes
proc eco_find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  utl::error FLW 60 "eco: no instance $name"
}

proc eco_find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  utl::error FLW 61 "eco: no net $name"
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 62 "eco: $inst_name has no pin $pin" }
  return $iterm
}

# edit commands of ECO_EDITS
set ::eco_spares {}
set ::eco_nets {}

proc eco_spare {name} {
  set inst [eco_find_inst $name]
  if {![string match "spare_g*" [$inst getName]]} { utl::error FLW 63 "eco: $name is not a spare cell" }
  $inst setDoNotTouch 0
  lappend ::eco_spares $inst
}

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { utl::error FLW 64 "eco: net $name exists already" }
  lappend ::eco_nets [odb::dbNet_create $block $name]
}

set ::eco_marked_nets {}

proc eco_disconnect {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend ::eco_marked_nets $net
    }
    $iterm disconnect
  }
}

# A pin of a cell that is not a spare may only move to a new net or be cut
# from a net, since its own logic stays.
proc eco_connect {inst_name pin net_name} {
  set inst [eco_find_inst $inst_name]
  if {[$inst isDoNotTouch]} { utl::error FLW 65 "eco: $inst_name is not named by eco_spare" }
  eco_disconnect $inst_name $pin
  [eco_iterm $inst_name $pin] connect [eco_find_net $net_name]
  utl::report "eco: $inst_name/$pin to $net_name"
}

# timing before the change
read_signoff_parasitics
report_corners $summary "release base, sign-off RC"

# pins and places of every net
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}
set before [net_pins]
set cells_before [llength [$block getInsts]]

# edits
global_route -start_incremental
source $::env(ECO_EDITS)
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 66 "eco: the edits changed the cell count"
}

# Nets whose pins changed lose their wires, so that the router lays them
# again; every other wire stays.
set after [net_pins]
set touched {}
dict for {name entry} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend touched $name
}
utl::report "eco: [llength $touched] nets to route again: [lsort $touched]"
global_route -end_incremental -congestion_report_file $::env(OUTPUT_DIR)/congestion.rpt

detailed_route -output_drc $::env(OUTPUT_DIR)/drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) \
  -or_seed $::env(PNR_SEED) -verbose 1
check_antennas -report_file $::env(OUTPUT_DIR)/antenna.rpt

# The used spares and the tie nets keep their don't-touch marks.
foreach inst $::eco_spares {
  if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
}
foreach net [lsort -unique $::eco_marked_nets] {
  $net setDoNotTouch 1
}
check_spares
write_db $::env(OUTPUT_DIR)/edca.odb
write_def $::env(OUTPUT_DIR)/edca.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUTPUT_DIR)/edca.v

# timing with sign-off's wire RC, in both modes, with the new logic's paths
read_signoff_parasitics
report_corners $summary "after the change, sign-off RC"
set new_nets [get_nets [lmap net $::eco_nets { $net getName }]]
report_checks -path_delay max -through $new_nets -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -corner slow > $::env(OUTPUT_DIR)/eco_setup.rpt
report_checks -path_delay min -through $new_nets -group_path_count 5 -digits 3 -corner fast \
  > $::env(OUTPUT_DIR)/eco_hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 -corner slow > $::env(OUTPUT_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $::env(OUTPUT_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUTPUT_DIR)/electrical.rpt
foreach {from to} {core_clk phy_clk phy_clk core_clk core_clk dma_clk dma_clk core_clk} {
  unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
}
read_sdc $::env(SHIFT_SDC_FILE)
report_corners $summary "shift, after the change, sign-off RC"
report_checks -path_delay max -through $new_nets -group_path_count 5 -digits 3 -corner slow \
  > $::env(OUTPUT_DIR)/eco_setup_shift.rpt
report_checks -path_delay min -through $new_nets -group_path_count 5 -digits 3 -corner fast \
  > $::env(OUTPUT_DIR)/eco_hold_shift.rpt
puts [exec cat $summary]
