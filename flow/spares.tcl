# edca spare cells for metal-only fixes

set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set db [ord::get_db]

# one group's cells in two rows
set group_cells {}
foreach {name count} $::env(SPARE_CELLS) {
  for {set n 0} {$n < $count} {incr n} { lappend group_cells $name }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_pins 0
foreach name $group_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 40 "spares: no cell $name" }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} { incr tie_pins }
  }
}
set ties [expr {int(ceil($tie_pins / double($::env(SPARE_TIE_FANOUT))))}]
for {set n 0} {$n < $ties} {incr n} { lappend group_cells $::env(SPARE_TIE) }
set group_rows {{} {}}
set row_widths {0.0 0.0}
foreach name [lsort -command {apply {{a b} {
    set db [ord::get_db]
    expr {[[$db findMaster $b] getWidth] - [[$db findMaster $a] getWidth]}}}} $group_cells] {
  set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
  lset group_rows $row [concat [lindex $group_rows $row] [list $name]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [[$db findMaster $name] getWidth] / double($dbu)}]
}
set group_width [expr {$site_width * ceil(max(0, [lindex $row_widths 0], [lindex $row_widths 1]) / $site_width)}]
set group_height [expr {2 * $row_height}]

# places that a group must not touch
proc overlap {a b} {
  expr {[lindex $a 2] > [lindex $b 0] && [lindex $a 0] < [lindex $b 2] &&
        [lindex $a 3] > [lindex $b 1] && [lindex $a 1] < [lindex $b 3]}
}
set blocked {}
set halo $::env(MACRO_PLACE_HALO)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# cell density after the first placement
# Each bin counts the standard-cell area placed in it against its area
# outside the SRAMs and their halos, and a grid group goes only where its neighbourhood is below
# SPARE_MAX_DENSITY, so that the spares don't push the logic apart.
set bin $::env(SPARE_BIN)
lassign $core_box cx0 cy0 cx1 cy1
set bins_x [expr {int(ceil(($cx1 - $cx0) / $bin))}]
set bins_y [expr {int(ceil(($cy1 - $cy0) / $bin))}]
array set cell_area {}
array set free_area {}
for {set i 0} {$i < $bins_x} {incr i} {
  for {set j 0} {$j < $bins_y} {incr j} {
    set cell_area($i,$j) 0.0
    set free_area($i,$j) [expr {$bin * $bin}]
  }
}
proc add_area {name x0 y0 x1 y1 sign} {
  global bin cx0 cy0 bins_x bins_y
  upvar #0 $name area
  for {set i [expr {max(0, int(($x0 - $cx0) / $bin))}]} {$i <= min($bins_x - 1, int(($x1 - $cx0) / $bin))} {incr i} {
    for {set j [expr {max(0, int(($y0 - $cy0) / $bin))}]} {$j <= min($bins_y - 1, int(($y1 - $cy0) / $bin))} {incr j} {
      set overlap_x [expr {min($x1, $cx0 + ($i + 1) * $bin) - max($x0, $cx0 + $i * $bin)}]
      set overlap_y [expr {min($y1, $cy0 + ($j + 1) * $bin) - max($y0, $cy0 + $j * $bin)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set area($i,$j) [expr {$area($i,$j) + $sign * $overlap_x * $overlap_y}]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set corners [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[[$inst getMaster] isBlock]} {
    lassign $corners x0 y0 x1 y1
    add_area free_area [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}] -1
  } else {
    add_area cell_area {*}$corners 1
  }
}
proc density {x0 y0 x1 y1} {
  global bin cx0 cy0 bins_x bins_y cell_area free_area
  set cells 0.0
  set free 0.0
  for {set i [expr {max(0, int(($x0 - $cx0) / $bin))}]} {$i <= min($bins_x - 1, int(($x1 - $cx0) / $bin))} {incr i} {
    for {set j [expr {max(0, int(($y0 - $cy0) / $bin))}]} {$j <= min($bins_y - 1, int(($y1 - $cy0) / $bin))} {incr j} {
      set cells [expr {$cells + $cell_area($i,$j)}]
      set free [expr {$free + max(0.0, $free_area($i,$j))}]
    }
  }
  expr {$free > 0 ? $cells / $free : 1.0}
}

# nearest free spot for a group centred at x y, on rows and sites
set offsets {}
set step $::env(SPARE_SEARCH_STEP)
set reach [expr {int($::env(SPARE_SEARCH_RADIUS) / $step)}]
for {set i -$reach} {$i <= $reach} {incr i} {
  for {set j -$reach} {$j <= $reach} {incr j} {
    lappend offsets [list [expr {hypot($i, $j)}] [expr {$i * $step}] [expr {$j * $step}]]
  }
}
set offsets [lsort -real -index 0 $offsets]
proc free_spot {x y} {
  global offsets core_box blocked group_width group_height row_height site_width
  lassign $core_box cx0 cy0 cx1 cy1
  foreach offset $offsets {
    lassign $offset distance dx dy
    set x0 [expr {$cx0 + $site_width * round(($x + $dx - $group_width / 2.0 - $cx0) / $site_width)}]
    set y0 [expr {$cy0 + $row_height * round(($y + $dy - $group_height / 2.0 - $cy0) / $row_height)}]
    set box [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + $group_height}]]
    if {$x0 < $cx0 || $y0 < $cy0 || [lindex $box 2] > $cx1 || [lindex $box 3] > $cy1} continue
    set clear 1
    foreach other $blocked {
      if {[overlap $box $other]} { set clear 0; break }
    }
    if {!$clear} continue
    set window $::env(SPARE_WINDOW)
    if {[density [expr {$x0 - $window}] [expr {$y0 - $window}] [expr {[lindex $box 2] + $window}] \
        [expr {[lindex $box 3] + $window}]] <= $::env(SPARE_MAX_DENSITY)} {
      return $box
    }
  }
  utl::error FLW 41 [format "spares: no free spot within %g um of (%.0f, %.0f)" $::env(SPARE_SEARCH_RADIUS) $x $y]
}

# least dense spot within a short reach, for the groups that must stay in
# their unit
proc best_spot {x y radius} {
  global offsets core_box blocked group_width group_height row_height site_width
  lassign $core_box cx0 cy0 cx1 cy1
  set best ""
  foreach offset $offsets {
    lassign $offset distance dx dy
    if {hypot($dx, $dy) > $radius} break
    set x0 [expr {$cx0 + $site_width * round(($x + $dx - $group_width / 2.0 - $cx0) / $site_width)}]
    set y0 [expr {$cy0 + $row_height * round(($y + $dy - $group_height / 2.0 - $cy0) / $row_height)}]
    set box [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + $group_height}]]
    if {$x0 < $cx0 || $y0 < $cy0 || [lindex $box 2] > $cx1 || [lindex $box 3] > $cy1} continue
    set clear 1
    foreach other $blocked {
      if {[overlap $box $other]} { set clear 0; break }
    }
    if {!$clear} continue
    set window $::env(SPARE_WINDOW)
    set load [density [expr {$x0 - $window}] [expr {$y0 - $window}] [expr {[lindex $box 2] + $window}] \
      [expr {[lindex $box 3] + $window}]]
    if {$best eq "" || $load < [lindex $best 0] - 0.01} { set best [list $load $box] }
  }
  if {$best eq ""} {
    utl::error FLW 46 [format "spares: no free spot within %g um of (%.0f, %.0f)" $radius $x $y]
  }
  return [lindex $best 1]
}

# spots on a small grid over the middle of a set of cells, each moved onto
# the nearest of them
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc spots_among {insts count} {
  set points [lmap inst $insts { centre $inst }]
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  set last [expr {[llength $points] - 1}]
  set x0 [lindex $xs [expr {int(0.1 * $last)}]]
  set x1 [lindex $xs [expr {int(0.9 * $last)}]]
  set y0 [lindex $ys [expr {int(0.1 * $last)}]]
  set y1 [lindex $ys [expr {int(0.9 * $last)}]]
  set width [expr {max($x1 - $x0, 1.0)}]
  set height [expr {max($y1 - $y0, 1.0)}]
  set columns [expr {max(1, min($count, round(sqrt($count * $width / $height))))}]
  set rows [expr {int(ceil($count / double($columns)))}]
  set spots {}
  for {set k 0} {$k < $count} {incr k} {
    set x [expr {$x0 + $width * (($k % $columns) + 0.5) / $columns}]
    set y [expr {$y0 + $height * (($k / $columns) + 0.5) / $rows}]
    set best ""
    foreach point $points {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$point] }
    }
    lappend spots [lrange $best 1 2]
  }
  return $spots
}

# clock gates
# The core gate is the gate on core_clk's port net that feeds the most
# gates. The unit gates hang on its output or on a clock port's net, and a
# spare flop takes the output of one of them.
set clock_ports {core_clk csr_clk phy_clk dma_clk}
set core_gate NULL
set most -1
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
  set gates 0
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$sink getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} { incr gates }
  }
  if {$gates > $most} { set most $gates; set core_gate $inst }
}
if {$core_gate eq "NULL"} { utl::error FLW 42 "spares: no clock gate on core_clk's port net" }
set core_unit_net [[$core_gate findITerm GCLK] getNet]
set roots [list $core_unit_net]
foreach port $clock_ports { lappend roots [[$block findBTerm $port] getNet] }
set unit_gates {}
set unit_nets {}
foreach root $roots {
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $core_gate || [[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    lappend unit_gates $inst
    lappend unit_nets [[$inst findITerm GCLK] getNet]
  }
}

# each register with the unit gate above it
proc unit_gate_of {inst} {
  global unit_gates
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$inst in $unit_gates} { return $inst }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return NULL }
    set inst NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} { return NULL }
  }
  return NULL
}
set unit_sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match "spare_*" [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set driver NULL
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL"} continue
  set gate [unit_gate_of $driver]
  if {$gate eq "NULL"} continue
  lappend unit_sinks [list {*}[centre $inst] [[$gate findITerm GCLK] getNet] [$gate getName] [$inst getName]]
}
utl::report "spares: [llength $unit_gates] unit gates over [llength $unit_sinks] registers"

# group spots
# An even grid over the core, then groups among the registers of the units
# that late fixes usually touch, and beside the hub and the unit gates.
set spots {}
lassign $::env(SPARE_GRID) columns rows
lassign $core_box cx0 cy0 cx1 cy1
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    lappend spots [list grid [expr {$cx0 + ($cx1 - $cx0) * ($i + 0.5) / $columns}] \
      [expr {$cy0 + ($cy1 - $cy0) * ($j + 0.5) / $rows}]]
  }
}
foreach {unit count} $::env(SPARE_UNITS) {
  set insts {}
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} { lappend insts $inst }
  }
  if {![llength $insts]} { utl::error FLW 43 "spares: no cells of $unit" }
  foreach spot [spots_among $insts $count] { lappend spots [list $unit {*}$spot] }
}
set hub [lindex [[$block findRegion hub] getBoundaries] 0]
set hub_y [expr {([$hub yMin] + [$hub yMax]) / 2.0 / $dbu}]
lappend spots [list gates [expr {[$hub xMin] / double($dbu) - $group_width}] $hub_y]
lappend spots [list gates [expr {[$hub xMax] / double($dbu) + $group_width}] $hub_y]
foreach spot [spots_among $unit_gates [expr {$::env(SPARE_GATE_GROUPS) - 2}]] {
  lappend spots [list gates {*}$spot]
}

# groups
set spare_flops {}
set total 0
set index 0
set tie_master_name $::env(SPARE_TIE)
foreach spot $spots {
  lassign $spot area x y
  if {$area eq "grid"} {
    set box [free_spot $x $y]
  } else {
    set box [best_spot $x $y $::env(SPARE_UNIT_RADIUS)]
  }
  lappend blocked [list [expr {[lindex $box 0] - $site_width}] [lindex $box 1] \
    [expr {[lindex $box 2] + $site_width}] [lindex $box 3]]
  add_area cell_area {*}$box 1
  set group "spare_g$index"

  # cells in two rows, ties last
  set made {}
  array unset used
  for {set row 0} {$row < 2} {incr row} {
    set x [lindex $box 0]
    set y [expr {[lindex $box 1] + $row * $row_height}]
    set orient R0
    foreach candidate [$block getRows] {
      if {abs([lindex [$candidate getOrigin] 1] / double($dbu) - $y) < 0.001} { set orient [$candidate getOrient] }
    }
    foreach name [lindex $group_rows $row] {
      set kind [regsub {^sg13g2_} $name {}]
      set n [expr {[info exists used($kind)] ? $used($kind) : 0}]
      set used($kind) [expr {$n + 1}]
      set inst [odb::dbInst_create $block [$db findMaster $name] "${group}_${kind}_$n"]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setOrient $orient
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
      lappend made $inst
      incr total
    }
  }

  # inputs tied low, at most SPARE_TIE_FANOUT pins on each tie
  set tie_nets {}
  foreach inst $made {
    if {[[$inst getMaster] getName] eq $tie_master_name} {
      set net [odb::dbNet_create $block "[$inst getName]_net"]
      [$inst findITerm L_LO] connect $net
      lappend tie_nets $net
    }
  }
  set pin 0
  foreach inst $made {
    if {[[$inst getMaster] getName] eq $tie_master_name} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] eq "CLK"} continue
      $iterm connect [lindex $tie_nets [expr {$pin / $::env(SPARE_TIE_FANOUT)}]]
      incr pin
    }
  }

  set centre_x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
  foreach inst $made {
    if {[$inst findITerm CLK] ne "NULL"} { lappend spare_flops [list $inst $group $area $centre_x $centre_y] }
  }

  # kept by repair
  foreach inst $made {
    if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
  }
  foreach net $tie_nets { $net setDoNotTouch 1 }
  incr index
}
# spare flop clocks
# Each spare flop goes behind the unit gate of the nearest register, of its
# own unit for a unit's group. A gate with SPARE_GATE_MIN_REGISTERS or more
# registers and no spare flop then takes the nearest spare flop from a gate
# that has two or more, so every sizeable branch has one.
array set spare_gate_net {}
array set spare_gate_registers {}
foreach sink $unit_sinks {
  lassign $sink x y net gate
  set spare_gate_net($gate) $net
  lappend spare_gate_registers($gate) [list $x $y]
}
array set spare_flop_gate {}
array set spare_gate_flops {}
foreach flop $spare_flops {
  lassign $flop inst group area x y
  set best ""
  foreach sink $unit_sinks {
    if {$area ni {grid gates} && ![string match "$area.*" [lindex $sink 4]]} continue
    set distance [expr {hypot([lindex $sink 0] - $x, [lindex $sink 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [lindex $sink 3]] }
  }
  set spare_flop_gate($inst) [lindex $best 1]
  lappend spare_gate_flops([lindex $best 1]) $inst
}
set uncovered {}
foreach gate [array names spare_gate_registers] {
  if {![info exists spare_gate_flops($gate)] && [llength $spare_gate_registers($gate)] >= $::env(SPARE_GATE_MIN_REGISTERS)} {
    lappend uncovered [list [llength $spare_gate_registers($gate)] $gate]
  }
}
foreach entry [lsort -integer -decreasing -index 0 $uncovered] {
  set gate [lindex $entry 1]
  set best ""
  foreach flop $spare_flops {
    lassign $flop inst group area x y
    if {[llength $spare_gate_flops($spare_flop_gate($inst))] < 2} continue
    foreach point $spare_gate_registers($gate) {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
  }
  if {$best eq ""} { utl::error FLW 47 "spares: no spare flop left for $gate" }
  set inst [lindex $best 1]
  set old $spare_flop_gate($inst)
  set spare_gate_flops($old) [lsearch -all -inline -not -exact $spare_gate_flops($old) $inst]
  set spare_flop_gate($inst) $gate
  lappend spare_gate_flops($gate) $inst
}
foreach flop $spare_flops {
  lassign $flop inst group area x y
  set gate $spare_flop_gate($inst)
  [$inst findITerm CLK] connect $spare_gate_net($gate)
  set nearest ""
  foreach point $spare_gate_registers($gate) {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  utl::report [format "spares: %-10s %-8s at (%7.1f, %7.1f), flop behind %s, %.0f um from its nearest register" \
    $group $area $x $y $gate $nearest]
}
foreach gate [lsort [array names spare_gate_registers]] {
  set flops [expr {[info exists spare_gate_flops($gate)] ? [llength $spare_gate_flops($gate)] : 0}]
  utl::report [format "spares: gate %-44s %5d registers, %2d spare flops" $gate [llength $spare_gate_registers($gate)] $flops]
}

global_connect
check_supplies
odb::dbIntProperty_create $block spare_cells $total
utl::report "spares: $index groups of [llength $group_cells] cells, $total cells"
