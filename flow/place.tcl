# edca global placement

source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set options [list -density $::env(PLACE_DENSITY) -random_seed $::env(PNR_SEED)]
if {$::env(GPL_TIMING_DRIVEN)} { lappend options -timing_driven }
if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend options -routability_driven }

# fence of a group of instances, a box in microns
proc fence {name x0 y0 x1 y1 insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [list [expr {max([$core xMin], int($x0 * $dbu))}] [expr {max([$core yMin], int($y0 * $dbu))}] \
    [expr {min([$core xMax], int($x1 * $dbu))}] [expr {min([$core yMax], int($y1 * $dbu))}]]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
}

# idle clock hub
# The core gate and every flop that runs on core_clk in idle hang on the
# clock port's net before the tree is built. They go into a fence in the
# middle of the core with the cells that drive the gate's enable, so that
# the tree below the gate spans half the die at most, and only the hub and
# one trunk from the pin toggle in idle.
set clock_term [$block findBTerm core_clk]
set core [$block getCoreArea]
set hub_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set hub_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set hub {}
foreach iterm [[$clock_term getNet] getITerms] {
  set inst [$iterm getInst]
  lappend hub $inst
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    set gate_net [[$inst findITerm GATE] getNet]
    foreach driver [$gate_net getITerms] {
      if {[$driver isOutputSignal]} { lappend hub [$driver getInst] }
    }
  }
}
set hub [lsort -unique $hub]
set hub_area 0.0
foreach inst $hub {
  set master [$inst getMaster]
  set hub_area [expr {$hub_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set row_height 3.78
set hub_height [expr {$row_height * ceil($hub_area / $::env(HUB_UTILIZATION) / $::env(HUB_WIDTH) / $row_height)}]
utl::report [format "placement: %d cells (%.0f um2) in a clock hub of %g x %.2f um" \
  [llength $hub] $hub_area $::env(HUB_WIDTH) $hub_height]
fence hub [expr {$hub_x - $::env(HUB_WIDTH) / 2.0}] [expr {$hub_y - $hub_height / 2.0}] \
  [expr {$hub_x + $::env(HUB_WIDTH) / 2.0}] [expr {$hub_y + $hub_height / 2.0}] $hub

global_placement {*}$options

# synchronizer stages together
# Each synchronizer outside the hub gets a fence around the spot where the
# first placement put its second stage, and both stages are placed again
# inside it, so the first stage keeps its resolution time. A fence that
# touches an SRAM is pushed off it, and fences that overlap become one.
proc overlap {a b} {
  expr {[lindex $a 2] > [lindex $b 0] && [lindex $a 0] < [lindex $b 2] &&
        [lindex $a 3] > [lindex $b 1] && [lindex $a 1] < [lindex $b 3]}
}
set halo $::env(MACRO_PLACE_HALO)
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}
set width $::env(SYNC_FENCE_WIDTH)
set height $::env(SYNC_FENCE_HEIGHT)
set fences {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*stages\\?\[)0(\\?\].*)$} [$inst getName] -> head tail]} continue
  if {[$inst getGroup] ne "NULL"} continue
  set second [$block findInst "${head}1${tail}"]
  if {$second eq "NULL"} { utl::error FLW 30 "no second stage for [$inst getName]" }
  set box [$second getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend fences [list [expr {$x - $width / 2.0}] [expr {$y - $height / 2.0}] \
    [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}] [list $inst $second]]
}
set pairs [llength $fences]
for {set pass 0} {$pass < 10} {incr pass} {
  set moved 0
  set shifted {}
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1 insts
    foreach macro $macros {
      if {![overlap [list $x0 $y0 $x1 $y1] $macro]} continue
      lassign $macro mx0 my0 mx1 my1
      set shifts [list [list [expr {$mx0 - $x1}] 0] [list [expr {$mx1 - $x0}] 0] \
        [list 0 [expr {$my0 - $y1}]] [list 0 [expr {$my1 - $y0}]]]
      set best [lindex [lsort -real -command {apply {{a b} {
        expr {abs([lindex $a 0]) + abs([lindex $a 1]) < abs([lindex $b 0]) + abs([lindex $b 1]) ? -1 : 1}}}} $shifts] 0]
      lassign $best dx dy
      set x0 [expr {$x0 + $dx}]; set x1 [expr {$x1 + $dx}]
      set y0 [expr {$y0 + $dy}]; set y1 [expr {$y1 + $dy}]
      incr moved
    }
    lappend shifted [list $x0 $y0 $x1 $y1 $insts]
  }
  set merged {}
  foreach fence $shifted {
    set keep {}
    foreach other $merged {
      if {[overlap $fence $other]} {
        set fence [list [expr {min([lindex $fence 0], [lindex $other 0])}] [expr {min([lindex $fence 1], [lindex $other 1])}] \
          [expr {max([lindex $fence 2], [lindex $other 2])}] [expr {max([lindex $fence 3], [lindex $other 3])}] \
          [concat [lindex $fence 4] [lindex $other 4]]]
        incr moved
      } else {
        lappend keep $other
      }
    }
    set merged [lappend keep $fence]
  }
  set fences $merged
  if {!$moved} break
}
set index 0
foreach fence $fences {
  fence sync_$index {*}[lrange $fence 0 3] [lindex $fence 4]
  incr index
}
utl::report "placement: $pairs synchronizers in $index fences"

# spare cells
# The groups stay fixed through the placement that the trees are built on,
# so that the logic is placed around them. They are then left to the first
# legalization, which moves them off the tap cells, and fixed again after it.
source flow/spares.tcl

global_placement {*}$options -incremental

foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]]} { $inst setPlacementStatus PLACED }
}

# first stage beside the second
# The fences keep each synchronizer in its neighbourhood, but a merged fence
# is wider than a pair, so every first stage is set right beside its second
# stage, on the side that stays inside the fence, and legalized later.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*stages\\?\[)0(\\?\].*)$} [$inst getName] -> head tail]} continue
  set second [$block findInst "${head}1${tail}"]
  lassign [$second getLocation] x y
  set width [[$inst getMaster] getWidth]
  set left [expr {$x - $width}]
  set region [[$second getGroup] getRegion]
  set fence [lindex [$region getBoundaries] 0]
  if {$left < [$fence xMin]} { set left [expr {$x + [[$second getMaster] getWidth]}] }
  $inst setLocation $left $y
  $inst setOrient [$second getOrient]
  incr moved
}
utl::report "placement: $moved first stages set beside their second stages"

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

check_spares
write_db $::env(OUTPUT_DIR)/edca.odb
