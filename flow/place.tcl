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

# SRAMs with their halos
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

# PHY side at the east edge
# With PHY_EDGE_FENCE set, the grant's request register and both stages of
# its synchronizer, found by tracing back from the phy_tx_req pin, get a
# fence of REQUEST_FENCE_ROWS rows at that pin. Every other register on
# phy_clk goes into a fence beside it at the phy_tx_data pins, with the
# logic that only these registers and the ports drive. That takes in the
# two phy_clk reset synchronizers too, so that phy_clk's tree stays at the
# edge. The FIFO's read multiplexer and the loads of the held vector take
# core_clk data, so they are left to the placer.
set edge_fences {}
if {[info exists ::env(PHY_EDGE_FENCE)] && $::env(PHY_EDGE_FENCE)} {
  proc driver {net} {
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
      }
    }
    return NULL
  }
  proc cell_area {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
  }
  proc pin_y {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} { utl::error FLW 37 "placement: no pin $name" }
    set box [$term getBBox]
    expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
  }
  proc check_clear {name box} {
    global macros dbu
    set taken $macros
    foreach region [[ord::get_db_block] getRegions] {
      foreach bound [$region getBoundaries] {
        lappend taken [list [expr {[$bound xMin] / double($dbu)}] [expr {[$bound yMin] / double($dbu)}] \
          [expr {[$bound xMax] / double($dbu)}] [expr {[$bound yMax] / double($dbu)}]]
      }
    }
    foreach other $taken {
      if {[overlap $box $other]} {
        utl::error FLW 38 [format "placement: the %s fence (%.1f %.1f %.1f %.1f) touches an SRAM, its halo or another fence" \
          $name {*}$box]
      }
    }
  }
  # The fence proc truncates to database units, and a box that ends just
  # short of a row or site loses it. The corners are therefore handed over a
  # quarter unit above their grid points.
  proc on_grid {box} {
    lmap value $box { expr {(round($value * $::dbu) + 0.25) / double($::dbu)} }
  }
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
  set utilization $::env(PHY_FENCE_UTILIZATION)

  # request register and synchronizer
  set second [driver [[$block findBTerm phy_tx_req] getNet]]
  set first NULL
  set request NULL
  if {$second ne "NULL"} { set first [driver [[$second findITerm D] getNet]] }
  if {$first ne "NULL"} { set request [driver [[$first findITerm D] getNet]] }
  if {$request eq "NULL" || ![[$request getMaster] isSequential] || ![[$first getMaster] isSequential]
      || ![[$second getMaster] isSequential]} {
    utl::error FLW 39 "placement: phy_tx_req is not driven by a register through two flops"
  }
  set request_cells [list $request $first $second]
  set request_area [cell_area $request_cells]
  set request_height [expr {$::env(REQUEST_FENCE_ROWS) * $row_height}]
  set request_width [expr {$site_width * ceil($request_area / $utilization / $request_height / $site_width)}]
  set y [expr {$core_y0 + $row_height * round(([pin_y phy_tx_req] - $request_height / 2.0 - $core_y0) / $row_height)}]
  set request_box [list [expr {$core_x1 - $request_width}] $y $core_x1 [expr {$y + $request_height}]]
  check_clear request $request_box
  fence phy_request {*}[on_grid $request_box] $request_cells
  utl::report [format "placement: %s, %s and %s (%.0f um2) in a request fence of %.2f x %.2f um at phy_tx_req" \
    [$request getName] [$first getName] [$second getName] $request_area $request_width $request_height]

  # registers on phy_clk, through its clock gates
  set phy_cells {}
  set nets [list [[$block findBTerm phy_clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} { lappend nets [[$inst findITerm GCLK] getNet] }
      if {[$inst getGroup] eq "NULL"} { lappend phy_cells $inst }
    }
  }
  set registers [llength $phy_cells]

  # logic that only they drive
  # A cell joins when every input comes from a fenced cell, a cell that has
  # joined or a port, and stays only if one of its loads is fenced too.
  array set fenced {}
  foreach inst [concat $phy_cells $request_cells] { set fenced($inst) 1 }
  set logic {}
  set front [concat $phy_cells $request_cells]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {[info exists fenced($cell)] || [info exists reached($cell)]} continue
          set master [$cell getMaster]
          if {[$master isSequential] || [$master isBlock] || [$cell getGroup] ne "NULL"} continue
          set inside 1
          foreach pin [$cell getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
            set source [driver [$pin getNet]]
            if {[llength [[$pin getNet] getBTerms]] || [info exists fenced($source)] || [info exists reached($source)]} continue
            set inside 0
            break
          }
          if {!$inside} continue
          set reached($cell) 1
          lappend logic $cell
          lappend next $cell
        }
      }
    }
    set front $next
  }
  set feeds 1
  while {$feeds} {
    set feeds 0
    foreach cell $logic {
      if {[info exists fenced($cell)]} continue
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [info exists fenced([$load getInst])] && ![info exists fenced($cell)]} {
            set fenced($cell) 1
            incr feeds
          }
        }
      }
    }
  }
  foreach cell $logic {
    if {[info exists fenced($cell)]} { lappend phy_cells $cell }
  }

  # fence at the phy_tx_data pins, clear of the request fence
  set phy_area [cell_area $phy_cells]
  set phy_width $::env(PHY_FENCE_WIDTH)
  set phy_height [expr {$row_height * ceil($phy_area / $utilization / $phy_width / $row_height)}]
  set data_pins [lmap term [$block getBTerms] {
    expr {[string match {phy_tx_data*} [$term getName]] ? [pin_y [$term getName]] : [continue]}
  }]
  set data_y [expr {[tcl::mathop::+ {*}$data_pins] / [llength $data_pins]}]
  set y [expr {$core_y0 + $row_height * round(($data_y - $phy_height / 2.0 - $core_y0) / $row_height)}]
  set phy_box [list [expr {$core_x1 - $phy_width}] $y $core_x1 [expr {$y + $phy_height}]]
  if {[overlap $phy_box $request_box] && $data_y < [pin_y phy_tx_req]} {
    lset phy_box 3 [lindex $request_box 1]
    lset phy_box 1 [expr {[lindex $phy_box 3] - $phy_height}]
  } elseif {[overlap $phy_box $request_box]} {
    lset phy_box 1 [lindex $request_box 3]
    lset phy_box 3 [expr {[lindex $phy_box 1] + $phy_height}]
  }
  check_clear PHY $phy_box
  fence phy_side {*}[on_grid $phy_box] $phy_cells
  utl::report [format "placement: %d cells on phy_clk and %d cells of their logic (%.0f um2) in a PHY fence of %g x %.2f um" \
    $registers [expr {[llength $phy_cells] - $registers}] $phy_area $phy_width $phy_height]
  set edge_fences [list $request_box $phy_box]
}

global_placement {*}$options

# synchronizer stages together
# Each synchronizer outside the hub gets a fence around the spot where the
# first placement put its second stage, and both stages are placed again
# inside it, so the first stage keeps its resolution time. A fence that
# touches an SRAM or a PHY fence is pushed off it, and fences that overlap
# become one.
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
    foreach macro [concat $macros $edge_fences] {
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
