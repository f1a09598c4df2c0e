# clocks of the 140 MHz grade set again on extracted wires
#
# The tree stage pads csr_clk's root until its mean insertion meets
# core_clk's on the placement estimate, which reads core_clk's long trunks
# later than the extraction does, so csr_clk's registers come out about a
# pad later than core_clk's and set the group's latest register. Pads come
# off csr_clk's root while its latest register is over half a pad behind
# core_clk's, as long as its mean stays within a pad of core_clk's.
#
# The tree stage sets the payload buffers' B_CLK pins and read capture flops
# on estimated wires, and the extraction moves them by up to 0.1 ns. A pad
# buffer is longer than the B_CLK window is wide, so pads only come close,
# and resizing the buffers on each path does the rest. A resize keeps every
# net, so the extraction times it exactly, where a new pad has no wire yet.

lassign $::env(PBUF_CLK_LEAD) lead_min lead_max
set lead_mid [expr {($lead_min + $lead_max) / 2.0}]
set lead_guard 0.005

proc latest_register {} {
  set latest 0.0
  foreach clock {core_clk csr_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[regexp {/[AB]_CLK$} [get_full_name $pin]]} continue
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

proc clock_range {clock} {
  set latest 0.0
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[regexp {/[AB]_CLK$} [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set total [expr {$total + $arrival}]
    incr count
  }
  list [expr {$total / $count}] $latest
}

proc trim_csr_root {} {
  set block [ord::get_db_block]
  set step $::env(CTS_PAD_STEP)
  for {set round 0} {$round < $::env(CTS_MAX_PADS)} {incr round} {
    lassign [clock_range core_clk] core_mean core_latest
    lassign [clock_range csr_clk] csr_mean csr_latest
    utl::report [format "eco: core_clk mean %.3f ns, latest %.3f ns; csr_clk mean %.3f ns, latest %.3f ns" \
      $core_mean $core_latest $csr_mean $csr_latest]
    if {$csr_latest - $core_latest <= $step / 2.0 || $csr_mean - $step < $core_mean - $step} break

    # the pad next to the port goes
    set port_net [[$block findBTerm csr_clk] getNet]
    set pad NULL
    foreach iterm [$port_net getITerms] {
      if {[string match "clock_pad_csr_clk_*" [[$iterm getInst] getName]]} { set pad [$iterm getInst] }
    }
    if {$pad eq "NULL"} break
    set pad_net [[$pad findITerm X] getNet]
    set loads [lmap iterm [$pad_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    foreach iterm $loads { $iterm connect $port_net }
    utl::report "eco: a pad comes off csr_clk's root"
  }
}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return NULL
}

proc add_pad {iterm cell name} {
  set inst [$iterm getInst]
  insert_buffer -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] -buffer_cell $cell \
    -buffer_name $name -net_name ${name}_net
}

proc is_buffer {inst} {
  expr {$inst ne "NULL" && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]}
}

# buffers from the unit gate's first tree buffer to a pin, which a resize
# moves; the gate between them stays
proc clock_buffers {iterm} {
  set buffers {}
  while {1} {
    set driver [driver_of $iterm]
    if {[is_buffer $driver]} {
      lappend buffers $driver
      set iterm [$driver findITerm A]
    } elseif {$driver ne "NULL" && [[$driver getMaster] getName] eq $::env(CLOCK_GATE_CELL)
              && ![regexp {^u_pbuf\d\.u_gate_rd\.u_icg$} [$driver getName]]} {
      set iterm [$driver findITerm CLK]
    } else {
      break
    }
  }
  return $buffers
}

# worst setup slack through the unit's read: the macro's B inputs, its
# read data into the capture flops, and the paths out of those flops
proc payload_slack {unit} {
  set pins [get_pins "u_pbuf$unit.u_sram.rd_data*/D u_pbuf$unit.u_sram.rd_data*/Q"]
  foreach pin [get_pins "u_pbuf$unit.u_sram.u_macro/B_*"] {
    if {[get_property $pin direction] eq "input" && ![regexp {/B_CLK$} [get_full_name $pin]]} { lappend pins $pin }
  }
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

proc payload_state {unit} {
  set pin [get_pins "u_pbuf$unit.u_sram.u_macro/B_CLK"]
  set capture [tcl::mathfunc::max {*}[lmap flop [get_pins "u_pbuf$unit.u_sram.rd_data*/CLK"] {
    get_property $flop arrival_max_rise
  }]]
  list [expr {$::payload_latest - [get_property $pin arrival_max_rise]}] $capture [latest_register] [payload_slack $unit]
}

# A lead inside the window comes first, with no register past the latest
# one; then the read's slack, up to PBUF_SLACK_AIM; then a lead near the
# window's middle.
proc payload_cost {state} {
  lassign $state lead capture latest slack
  set cost [expr {abs($lead - $::lead_mid) / 10.0 - min($slack, $::env(PBUF_SLACK_AIM))}]
  if {$lead < $::lead_min + $::lead_guard || $lead > $::lead_max - $::lead_guard} {
    set cost [expr {$cost + 10.0 + abs($lead - $::lead_mid)}]
  }
  if {$latest > $::payload_latest + 0.001} { set cost [expr {$cost + 100.0}] }
  return $cost
}

# A pad before a pin stays, in the size that costs least, only where it
# lowers the cost.
proc try_pad {unit iterm name} {
  set cost [payload_cost [payload_state $unit]]
  set cells $::env(PBUF_PAD_CELLS)
  add_pad $iterm [lindex $cells 0] $name
  # the buffer may take a name other than the one asked for
  set name [[driver_of $iterm] getName]
  set best_cell {}
  foreach cell $cells {
    replace_cell $name $cell
    set with [payload_cost [payload_state $unit]]
    if {$with < $cost - 1e-4} {
      set cost $with
      set best_cell $cell
    }
  }
  if {$best_cell ne ""} {
    replace_cell $name $best_cell
    return 1
  }
  set pad [driver_of $iterm]
  set in_net [[$pad findITerm A] getNet]
  set out_net [[$pad findITerm X] getNet]
  set loads [lmap other [$out_net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out_net
  foreach other $loads { $other connect $in_net }
  return 0
}

proc resize_best {unit buffers} {
  set cells $::env(PBUF_PAD_CELLS)
  for {set round 0} {$round < 3} {incr round} {
    set best {}
    set best_cost [payload_cost [payload_state $unit]]
    foreach buffer $buffers {
      set cell [[$buffer getMaster] getName]
      foreach other $cells {
        if {$other eq $cell} continue
        replace_cell [$buffer getName] $other
        set cost [payload_cost [payload_state $unit]]
        if {$cost < $best_cost - 1e-4} {
          set best [list [$buffer getName] $other]
          set best_cost $cost
        }
      }
      replace_cell [$buffer getName] $cell
    }
    if {![llength $best]} break
    replace_cell {*}$best
  }
}

# Resizes come first; then pads, on the estimate of their own delay, where
# a pad on B_CLK or before the capture gate lowers the cost. Resizes on the
# routed extraction then settle both.
proc set_payload_clocks {with_pads} {
  set ::payload_latest [latest_register]
  set index 0
  foreach unit {0 1 2 3} {
    set macro_pin [[[ord::get_db_block] findInst "u_pbuf$unit.u_sram.u_macro"] findITerm B_CLK]
    set gate_pin [[[ord::get_db_block] findInst "u_pbuf$unit.u_sram.u_gate_out.u_icg"] findITerm CLK]
    set flop [sta::sta_to_db_inst [get_cells -of_objects [lindex [get_pins "u_pbuf$unit.u_sram.rd_data*/CLK"] 0]]]
    set flop_pin [$flop findITerm CLK]
    set before [payload_state $unit]
    if {$with_pads} {
      resize_best $unit [lsort -unique [concat [clock_buffers $macro_pin] [clock_buffers $flop_pin]]]
      for {set round 0} {$round < $::env(CTS_MAX_PADS)} {incr round} {
        if {![try_pad $unit $macro_pin eco_pbuf_pad_$index]} break
        incr index
      }
      for {set round 0} {$round < $::env(CTS_MAX_PADS)} {incr round} {
        if {![try_pad $unit $gate_pin eco_capture_pad_$index]} break
        incr index
      }
    }
    resize_best $unit [lsort -unique [concat [clock_buffers $macro_pin] [clock_buffers $flop_pin]]]
    lassign $before lead_before capture_before latest_before slack_before
    lassign [payload_state $unit] lead capture latest slack
    utl::report [format "eco: u_pbuf%d B_CLK lead %.3f ns, was %.3f; capture flops up to %.3f ns, were %.3f; latest register %.3f ns; read slack %.3f ns, was %.3f" \
      $unit $lead $lead_before $capture $capture_before $latest $slack $slack_before]
  }
}
