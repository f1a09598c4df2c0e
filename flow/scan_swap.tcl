# edca scan swap: every plain flop becomes its scan twin

source flow/load.tcl

set db [ord::get_db]
lassign [split $::env(SCAN_FLOP_MAP) :] plain_flop scan_flop
set scan_master [$db findMaster $scan_flop]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]

# The scan flop has two pins more than the plain one, so the master can't be
# swapped in place: each flop is rebuilt under its own name with the same
# connections, place and orientation. SCE goes to scan_en now and SCD is left
# for the stitching after placement.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plain_flop} continue
  set name [$inst getName]
  set links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend links [[$iterm getMTerm] getName] $net }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  $inst rename "${name}__plain"
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $links {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

# Clock gates that synthesis inferred have their test enable tied off; during
# shift they must pass the clock like the instantiated ones, so SCE goes to
# scan_en as well.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net eq "NULL" || [$net getName] ne $::env(SCAN_ENABLE)} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}
utl::report "scan swap: $swapped flops to $scan_flop, $gates inferred clock gates onto $::env(SCAN_ENABLE)"

# tie cells left without a load
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] }
  }
  if {$loads == 0} { odb::dbInst_destroy $inst }
}

write_db $::env(OUTPUT_DIR)/edca.odb
