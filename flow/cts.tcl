# edca clock trees

source flow/load.tcl
source flow/parasitics.tcl
set_signoff_estimates

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# tree cells and limits
# The library's fanout limit of 8 holds on clock nets too, so no cluster
# may be larger. The skew bound keeps the builder from spending skew on
# data paths, which would break the plan's group skew.
set_cts_config -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr $::env(CTS_NDR)
set tree_options [list -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)]

# idle clock hub, kept from the builder
# The hub's flops have no gate in front, so the builder would delay them to
# meet the gated branches with buffers that run in idle. Their clock pins
# wait on a net of their own while the tree is built below the core gate.
set clock_net [[$block findBTerm core_clk] getNet]
set hub_hold [odb::dbNet_create $block hub_hold]
set hub_flops {}
set core_gate NULL
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    set core_gate [$iterm getInst]
    continue
  }
  lappend hub_flops [$iterm getInst]
  $iterm disconnect
  $iterm connect $hub_hold
}
if {$core_gate eq "NULL"} { utl::error FLW 32 "no clock gate on core_clk's port net" }
utl::report "clock tree: [llength $hub_flops] hub flops kept from the builder"

clock_tree_synthesis {*}$tree_options

# trunk buffers
# Where CTS_TRUNK_BUF is set, every tree buffer that drives only other tree
# buffers and clock gates takes that cell. The builder sizes the branches
# of its top levels for their own load, and at 140 MHz a trunk of the
# smaller cell over a few hundred microns made every register later.
if {[info exists ::env(CTS_TRUNK_BUF)] && $::env(CTS_TRUNK_BUF) ne ""} {
  set trunks 0
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_*" [$inst getName]]} continue
    if {[[$inst getMaster] getName] eq $::env(CTS_TRUNK_BUF)} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set trunk 1
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match "sg13g2_buf_*" [$master getName]] && [$master getName] ne $::env(CLOCK_GATE_CELL)} {
        set trunk 0
        break
      }
    }
    if {!$trunk} continue
    replace_cell [$inst getName] $::env(CTS_TRUNK_BUF)
    incr trunks
  }
  utl::report "clock tree: $trunks trunk buffers set to $::env(CTS_TRUNK_BUF)"
}

# core_clk against csr_clk
# csr_clk is divided from core_clk outside the block and the two are timed
# as one group. Configuration bits cross from csr_clk to core_clk at every
# engine, so csr_clk's registers must be clocked no earlier than core_clk's
# on average. The earlier root is padded with buffers until the mean
# insertions differ by less than one buffer. The builder builds every tree
# again when it is called, so it can't be given csr_clk's tree to balance
# against.
proc mean_insertion {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$count ? $total / $count : 0.0}
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set pads 0
for {set round 0} {$round < $::env(CTS_MAX_PADS)} {incr round} {
  estimate_parasitics -placement
  set core_mean [mean_insertion core_clk]
  set csr_mean [mean_insertion csr_clk]
  utl::report [format "clock tree: mean insertion core_clk %.3f ns, csr_clk %.3f ns" $core_mean $csr_mean]
  if {$csr_mean < $core_mean - $::env(CTS_PAD_STEP) / 2} {
    set root csr_clk
  } elseif {$csr_mean > $core_mean + $::env(CTS_PAD_STEP)} {
    set root core_clk
  } else {
    break
  }
  insert_buffer -net $root -buffer_cell $::env(CTS_PAD_BUF) \
    -buffer_name clock_pad_${root}_$pads -net_name clock_pad_${root}_net_$pads
  incr pads
}

# hub flops on the root
# The hub flops go back on the root, on the net that reaches the core gate
# beside them, behind leaf buffers of eight flops at most and a hub root
# buffer. Small buffers go in front of that buffer until their mean arrival
# reaches the mean of the other core_clk and csr_clk registers.
estimate_parasitics -placement
set target [expr {([mean_insertion core_clk] + [mean_insertion csr_clk]) / 2.0}]
set port_net [[$core_gate findITerm CLK] getNet]
foreach inst $hub_flops {
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $port_net
}
odb::dbNet_destroy $hub_hold
set hub_pins {}
foreach pin [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst ni $hub_flops} continue
  lappend hub_pins [list $pin {*}[$inst getLocation]]
}
if {[llength $hub_pins] != [llength $hub_flops]} {
  utl::error FLW 31 "[llength $hub_pins] of [llength $hub_flops] hub flops found back on the core gate's net"
}
set hub_pins [lsort -real -index 1 [lsort -real -index 2 $hub_pins]]

# input of the buffer that drives a pin, by connection, since the buffers
# that insert_buffer adds carry a number after the given name
proc driver_input {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"
}
set leaves {}
for {set first 0} {$first < [llength $hub_pins]} {incr first $::env(CTS_CLUSTER_SIZE)} {
  set loads [lmap entry [lrange $hub_pins $first [expr {$first + $::env(CTS_CLUSTER_SIZE) - 1}]] {lindex $entry 0}]
  set name hub_leaf_[llength $leaves]
  insert_buffer -load_pins $loads -buffer_cell $::env(HUB_LEAF_BUF) -buffer_name $name -net_name ${name}_net
  lappend leaves [driver_input [lindex $loads 0]]
}
insert_buffer -load_pins $leaves -buffer_cell $::env(HUB_ROOT_BUF) -buffer_name hub_root -net_name hub_root_net
set front [driver_input [lindex $leaves 0]]
proc hub_mean {pins} {
  set total 0.0
  foreach entry $pins { set total [expr {$total + [get_property [lindex $entry 0] arrival_max_rise]}] }
  expr {$total / [llength $pins]}
}
for {set index 0} {$index < $::env(HUB_MAX_DELAYS)} {incr index} {
  estimate_parasitics -placement
  set gap [expr {$target - [hub_mean $hub_pins]}]
  if {$gap < $::env(HUB_DELAY_STEP) / 2.0} break
  insert_buffer -load_pins $front -buffer_cell $::env(HUB_DELAY_CELL) -buffer_name hub_delay_$index -net_name hub_delay_net_$index
  set front [driver_input $front]
}
estimate_parasitics -placement
set hub_arrival [hub_mean $hub_pins]
utl::report [format "clock tree: hub flops at %.3f ns after %d delay cells, other registers at %.3f ns" \
  $hub_arrival $index $target]
if {abs($target - $hub_arrival) > $::env(HUB_DELAY_STEP)} {
  utl::error FLW 33 [format "the hub flops stay %.3f ns off the other registers" [expr {$target - $hub_arrival}]]
}

# payload buffer read clocks
# At 140 MHz the payload buffers' read misses setup by the SRAM's clock to
# output, so each B_CLK gate is taken off its leaf and hung on the unit
# gate's output through a driver of its own, since the gate's output is too
# weak for the wire to the SRAM. The driver shares no buffer with the read's
# capture flops, so a resize of it moves B_CLK alone, in steps finer than a
# pad. Once the other registers have their padding, the driver is sized and
# the pins are padded back with small buffers to PBUF_CLK_AIM ahead of the
# group's latest register. The ECO stage sets them and the read's capture
# flops again on the extraction.
set payload_lead [expr {[info exists ::env(PBUF_CLK_LEAD)] && $::env(PBUF_CLK_LEAD) ne ""}]
if {$payload_lead} {
  proc drop_dead_buffers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set driver [lindex [$net getITerms] 0]
      set inst [$driver getInst]
      if {![string match "*buf*" [[$inst getMaster] getName]]} break
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $input_net
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} break
    }
  }
  foreach index {0 1 2 3} {
    set unit_gate [$block findInst "u_pbuf$index.u_gate_rd.u_icg"]
    set sram_gate [$block findInst "u_pbuf$index.u_sram.u_gate_rd.u_icg"]
    if {$unit_gate eq "NULL" || $sram_gate eq "NULL"} { utl::error FLW 34 "no read gates in u_pbuf$index" }
    set unit_net [[$unit_gate findITerm GCLK] getNet]
    set clock_pin [$sram_gate findITerm CLK]
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $unit_net
    drop_dead_buffers $old_net
    lassign [$unit_gate getLocation] x y
    insert_buffer -load_pins [get_pins "u_pbuf$index.u_sram.u_gate_rd.u_icg/CLK"] \
      -buffer_cell $::env(PBUF_DRIVER_BUF) -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_pbuf_driver_$index -net_name clock_pbuf_driver_net_$index
    set payload_driver($index) [[[lindex [lmap iterm [[$clock_pin getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst] getName]
  }
}

# SRAM clock pins
# A gated SRAM clock pin hangs on its gate alone, so it can come far ahead
# of the flops of its clock. Early SRAM clocks help the read paths but cost
# hold cells at the SRAM inputs, so each pin gets buffers in front of it
# until it is at most CTS_SRAM_EARLY ahead of the mean of those flops.
proc flop_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[regexp {/[AB]_CLK$} [get_full_name $pin]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}
estimate_parasitics -placement
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    if {[$inst findITerm $name] eq "NULL"} continue
    if {$payload_lead && $name eq "B_CLK" && [string match "u_pbuf*" [$inst getName]]} continue
    set pin [get_pins "[$inst getName]/$name"]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set target [expr {[flop_mean $clock] - $::env(CTS_SRAM_EARLY)}]
    for {set round 0} {$round < $::env(CTS_MAX_PADS)} {incr round} {
      estimate_parasitics -placement
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival >= $target} break
      insert_buffer -load_pins $pin -buffer_cell $::env(CTS_SRAM_PAD_BUF) \
        -buffer_name clock_sram_pad_$index -net_name clock_sram_pad_net_$index
      incr index
    }
    utl::report [format "clock tree: %s (%s) at %.3f ns, at least %.3f ns wanted" \
      [get_full_name $pin] $clock $arrival $target]
  }
}

# early registers of core_clk and csr_clk
# Flops that hang on the trunk or behind one gate come out well ahead of
# those behind a unit gate and a bank gate, and they set the group's skew.
# Each net that drives registers more than CTS_EARLY_LIMIT ahead of the
# group's latest register gets a buffer in front of those registers, until
# none is left or the rounds run out.
proc register_arrivals {clocks} {
  set arrivals {}
  foreach clock $clocks {
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[regexp {/[AB]_CLK$} [get_full_name $pin]]} continue
      lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
    }
  }
  return $arrivals
}
set index 0
for {set round 0} {$round < $::env(CTS_MAX_PADS)} {incr round} {
  estimate_parasitics -placement
  set arrivals [register_arrivals {core_clk csr_clk}]
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
  array unset early
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {$arrival < $latest - $::env(CTS_EARLY_LIMIT)} {
      lappend early([get_full_name [get_nets -of_objects $pin]]) $pin
    }
  }
  if {![array size early]} break
  utl::report [format "clock tree: round %d, %d nets drive registers more than %.2f ns ahead of %.3f ns" \
    $round [array size early] $::env(CTS_EARLY_LIMIT) $latest]
  foreach net [array names early] {
    insert_buffer -load_pins $early($net) -buffer_cell $::env(CTS_EARLY_PAD_BUF) \
      -buffer_name clock_early_pad_$index -net_name clock_early_pad_net_$index
    incr index
  }
}

# payload buffer read clocks, padded
if {$payload_lead} {
  lassign $::env(PBUF_CLK_LEAD) lead_min lead_max
  set aim $::env(PBUF_CLK_AIM)
  set index 0
  foreach unit {0 1 2 3} {
    set pin [get_pins "u_pbuf$unit.u_sram.u_macro/B_CLK"]
    set macro_pin [[$block findInst "u_pbuf$unit.u_sram.u_macro"] findITerm B_CLK]

    # the driver size whose lead comes nearest the aim without a pad
    set best_cell $::env(PBUF_DRIVER_BUF)
    set best_off 1e9
    foreach cell $::env(PBUF_PAD_CELLS) {
      replace_cell $payload_driver($unit) $cell
      estimate_parasitics -placement
      set latest [tcl::mathfunc::max {*}[lmap entry [register_arrivals {core_clk csr_clk}] {lindex $entry 1}]]
      set off [expr {abs($latest - [get_property $pin arrival_max_rise] - $aim)}]
      if {$off < $best_off} {
        set best_off $off
        set best_cell $cell
      }
    }
    replace_cell $payload_driver($unit) $best_cell
    utl::report "clock tree: u_pbuf$unit read clock driver $payload_driver($unit) is $best_cell"

    for {set round 0} {$round < $::env(CTS_MAX_PADS)} {incr round} {
      estimate_parasitics -placement
      set latest [tcl::mathfunc::max {*}[lmap entry [register_arrivals {core_clk csr_clk}] {lindex $entry 1}]]
      if {$latest - [get_property $pin arrival_max_rise] <= $aim} break
      insert_buffer -load_pins $pin -buffer_cell $::env(PBUF_PAD_BUF) \
        -buffer_name clock_pbuf_pad_$index -net_name clock_pbuf_pad_net_$index
      incr index
      estimate_parasitics -placement
      if {$latest - [get_property $pin arrival_max_rise] >= $lead_min} continue

      # one pad too many: the pin goes back on the pad's input
      set pad_net [$macro_pin getNet]
      set pad [[lindex [lmap iterm [$pad_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
      set input_net [[$pad findITerm A] getNet]
      $macro_pin disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      $macro_pin connect $input_net
      break
    }
    estimate_parasitics -placement
    set lead [expr {$latest - [get_property $pin arrival_max_rise]}]
    utl::report [format "clock tree: %s at %.3f ns, %.3f ns ahead of the latest register %.3f ns" \
      [get_full_name $pin] [get_property $pin arrival_max_rise] $lead $latest]
    if {$lead < $lead_min || $lead > $lead_max} {
      utl::warn FLW 36 [format "%s leads by %.3f ns, outside %.2f to %.2f ns" [get_full_name $pin] $lead $lead_min $lead_max]
    }
  }
}

# small clocks
# The builder may leave a clock of ten registers or fewer with no tree, and
# sign-off wants one on every clock, so such a port gets a buffer.
proc clock_sinks_only {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {CLK A_CLK B_CLK}} { return 0 }
    incr sinks
  }
  return $sinks
}
set port_nets {}
foreach port {core_clk csr_clk phy_clk dma_clk} {
  lappend port_nets [[$block findBTerm $port] getNet]
}
set index 0
foreach net $port_nets {
  if {$net eq "NULL"} continue
  set sinks [clock_sinks_only $net]
  if {$sinks == 0 || $sinks > 10} continue
  insert_buffer -net [$net getName] -buffer_cell $::env(CTS_SMALL_BUF) \
    -buffer_name clock_small_buffer_$index -net_name clock_small_net_$index
  utl::report "clock tree: buffer on [$net getName] ($sinks sinks)"
  incr index
}

# legal places for the tree cells
detailed_placement
check_placement -verbose

# fences off
# The hub and synchronizer fences have done their work once the tree is
# built on them. Repair buffers that later stages add on their nets may
# join a fence's group and land outside it, which the placement check then
# reports, so the fences go and later stages only legalize.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# timing with the tree
estimate_parasitics -placement
report_cts -out_file $::env(OUTPUT_DIR)/cts.rpt
with_output_to_variable latency { report_clock_latency -digits 3 }
with_output_to_variable skew { report_clock_skew -digits 3 }
set report [open $::env(OUTPUT_DIR)/clock.rpt w]
puts $report $latency
puts $report $skew
close $report
puts $latency
puts $skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

check_spares
write_db $::env(OUTPUT_DIR)/edca.odb
