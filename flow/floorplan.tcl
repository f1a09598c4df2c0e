# edca floorplan: outline, macros, pins and rows

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_PLACE_HALO)

# area to be placed, every flop at the size of the scan flop that replaces
# it after the floorplan
lassign [split $::env(SCAN_FLOP_MAP) :] plain_flop scan_flop
set scan_master [$db findMaster $scan_flop]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $plain_flop} {
    set master $scan_master
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The die and core stay those of release 1.2, so the utilization follows
# from the netlist and is only reported.
set site [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
utl::report [format "floorplan: %d flops at scan size, cells %.0f um2, macros %.0f um2" $flops $cell_area $macro_area]
utl::report [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# tracks
# The cells' pins sit on a 0.48 x 0.42 grid, so Metal1 to Metal5 get tracks
# on that grid in both directions, not the platform's.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
align_tracks

# macros
# Every SRAM has its signal pins on its bottom edge (Metal2), so MX turns them
# to face north and R0 leaves them facing south. Positions follow from the
# core box and the channel widths, snapped to sites and rows.
proc snap {value origin step} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

proc find_macro {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${prefix}.*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

set placements {}
proc put_macro {prefix x y orient} {
  global site_width row_height core_x0 core_y0 placements
  set inst [find_macro $prefix]
  if {$inst eq ""} {
    utl::warn FLW 1 "floorplan: no macro under $prefix"
    return
  }
  set x [snap $x $core_x0 $site_width]
  set y [snap $y $core_y0 $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placements $inst
}

proc macro_size {prefix} {
  set master [[ord::get_db] findMaster [dict get {
    u_pbuf RM_IHPSG13_2P_512x32_c2_bm_bist
    u_ring RM_IHPSG13_1P_256x64_c2_bm_bist
    u_bitmap RM_IHPSG13_1P_256x64_c2_bm_bist
    u_seqno RM_IHPSG13_1P_256x16_c2_bm_bist
  } $prefix]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# payload buffers: west column, channel A between 0 and 1, channel B between 2 and 3
lassign [macro_size u_pbuf] pbuf_width pbuf_height
set pbuf0_y [snap $core_y0 $core_y0 $row_height]
set pbuf1_y [snap [expr {$pbuf0_y + $pbuf_height + $::env(CHANNEL_A_WIDTH)}] $core_y0 $row_height]
set pbuf2_y [snap [expr {$pbuf1_y + $pbuf_height + 2 * $halo}] $core_y0 $row_height]
set pbuf3_y [snap [expr {$pbuf2_y + $pbuf_height + $::env(CHANNEL_B_WIDTH)}] $core_y0 $row_height]
put_macro u_pbuf0 $core_x0 $pbuf0_y MX
put_macro u_pbuf1 $core_x0 $pbuf1_y R0
put_macro u_pbuf2 $core_x0 $pbuf2_y MX
put_macro u_pbuf3 $core_x0 $pbuf3_y R0
set column_top [expr {$pbuf3_y + $pbuf_height}]

# ring memories: south edge east of the column, channel C between them
lassign [macro_size u_ring] ring_width ring_height
set ring_x [snap [expr {$core_x0 + $pbuf_width + $::env(RING_COLUMN_GAP)}] $core_x0 $site_width]
set ring1_y [snap [expr {$core_y0 + $ring_height + $::env(CHANNEL_C_WIDTH)}] $core_y0 $row_height]
put_macro u_ring0 $ring_x $core_y0 MX
put_macro u_ring1 $ring_x $ring1_y R0
set ring_right [expr {$ring_x + $ring_width}]

# bitmap and sequence stores: north edge against the north-east corner, pins south
lassign [macro_size u_seqno] seqno_width seqno_height
lassign [macro_size u_bitmap] bitmap_width bitmap_height
set seqno_x [expr {$core_x0 + floor(($core_x1 - $seqno_width - $core_x0) / $site_width) * $site_width}]
set seqno_y [expr {$core_y0 + floor(($core_y1 - $seqno_height - $core_y0) / $row_height) * $row_height}]
set bitmap_x [expr {$core_x0 + floor(($seqno_x - 2 * $halo - $bitmap_width - $core_x0) / $site_width) * $site_width}]
set bitmap_y [expr {$core_y0 + floor(($core_y1 - $bitmap_height - $core_y0) / $row_height) * $row_height}]
put_macro u_bitmap $bitmap_x $bitmap_y R0
put_macro u_seqno $seqno_x $seqno_y R0

# The arrangement must fit the outline with every halo clear.
if {$column_top + $halo > $core_y1 || $ring_right > $core_x1} {
  utl::error FLW 2 "floorplan: the payload column or the ring memories do not fit the core"
}
if {$ring1_y + $ring_height + $halo > $bitmap_y - $halo || $bitmap_x - $halo < $core_x0 + $pbuf_width + $halo} {
  utl::error FLW 3 "floorplan: the bitmap and sequence stores collide with other macros"
}
foreach inst $placements {
  set box [$inst getBBox]
  foreach other $placements {
    if {$other eq $inst} continue
    set near [$other getBBox]
    set gap_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
    set gap_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if {max($gap_x, $gap_y) < 2 * $halo * $dbu} {
      utl::error FLW 4 "floorplan: [$inst getName] and [$other getName] are closer than two halos"
    }
  }
}

# rows
# Rows are cut under each macro and its halo, which keeps cells out of it.
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
# Ports are spread evenly over a stretch of one edge in the order given, on
# every IO_PIN_PITCH_TRACKS-th track at most, closer where the stretch is short.
proc ports {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
  }
  lsort -dictionary $names
}

set placed_ports {}
proc place_ports {names edge from to} {
  global die_x0 die_y0 die_x1 die_y1 placed_ports
  if {$edge in {west east}} {
    set layer $::env(IO_PLACER_H)
    set pitch [expr {0.42 * $::env(IO_PIN_PITCH_TRACKS)}]
  } else {
    set layer $::env(IO_PLACER_V)
    set pitch [expr {0.48 * $::env(IO_PIN_PITCH_TRACKS)}]
  }
  set count [llength $names]
  set step [expr {min($pitch, ($to - $from) / double($count))}]
  set start [expr {($from + $to) / 2.0 - $step * ($count - 1) / 2.0}]
  foreach name $names {
    switch $edge {
      west  { set location [list $die_x0 $start] }
      east  { set location [list $die_x1 $start] }
      south { set location [list $start $die_y0] }
      north { set location [list $start $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed_ports $name
    set start [expr {$start + $step}]
  }
}

proc around {names middle} {
  set half [expr {[llength $names] / 2}]
  concat [lrange $names 0 [expr {$half - 1}]] $middle [lrange $names $half end]
}

# PHY: east edge, centred, phy_clk in the middle
set phy [lsearch -all -inline -not -exact [ports phy_*] phy_clk]
set phy_span [expr {min(0.8 * ($core_y1 - $core_y0), ([llength $phy] + 2) * 0.42 * $::env(IO_PIN_PITCH_TRACKS))}]
set middle [expr {($die_y0 + $die_y1) / 2.0}]
place_ports [around $phy {phy_clk rst_phy_n}] east [expr {$middle - $phy_span / 2}] [expr {$middle + $phy_span / 2}]

# DMA: west edge beside channels A and B, dma_clk in the gap between them
set dma [lsearch -all -inline -not -exact [ports dma_*] dma_clk]
set half [expr {[llength $dma] / 2}]
place_ports [lrange $dma 0 [expr {$half - 1}]] west [expr {$pbuf0_y + $pbuf_height}] $pbuf1_y
place_ports {dma_clk rst_dma_n} west [expr {$pbuf1_y + $pbuf_height}] $pbuf2_y
place_ports [lrange $dma $half end] west [expr {$pbuf2_y + $pbuf_height}] $pbuf3_y

# AXI4-Lite: west edge above the payload column
place_ports [concat [ports axil_*] rst_csr_n] west [expr {$column_top + $halo}] $core_y1

# core_clk and csr_clk side by side in the middle of the north edge
set middle [expr {($die_x0 + $die_x1) / 2.0}]
set pitch [expr {0.48 * $::env(IO_PIN_PITCH_TRACKS)}]
place_ports {core_clk csr_clk} north [expr {$middle - $pitch}] [expr {$middle + $pitch}]

# receive status: north edge, ending just west of the stores and the clocks
set rxs [concat rst_core_n [ports rxs_*]]
set rxs_end [expr {min($bitmap_x - $halo, $middle - 2 * $pitch)}]
place_ports $rxs north [expr {$rxs_end - [llength $rxs] * $pitch}] $rxs_end

# test: south edge east of the ring memories
set test [concat scan_en test_mode [ports scan_in*] [ports scan_out*]]
set test_start [expr {$ring_right + $halo + $pitch}]
place_ports $test south $test_start [expr {$test_start + [llength $test] * $pitch}]

foreach term [$block getBTerms] {
  if {[$term getName] ni $placed_ports} {
    utl::error FLW 5 "floorplan: port [$term getName] has no place"
  }
}

write_db $::env(OUTPUT_DIR)/edca.odb
write_def $::env(OUTPUT_DIR)/edca.def
