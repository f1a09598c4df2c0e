# clock trees set again on extracted wires: csr_clk's root and the latest
# register at both grades, the payload buffers' read clocks at 140 MHz
#
# The tree stage pads csr_clk's root until its mean insertion meets
# core_clk's on the placement estimate, which reads core_clk's long trunks
# later than the extraction does, so csr_clk's registers come out about a
# pad later than core_clk's and set the group's latest register. Pads come
# off csr_clk's root while its latest register is over half a pad behind
# core_clk's or past the aim below, as long as its mean stays no earlier
# than core_clk's. A lone late register of core_clk, which a resize brings
# in, would otherwise keep a pad on every register of csr_clk. Both latest
# registers leave out the payload reads' capture flops.
#
# The tree stage sets the payload buffers' B_CLK pins and read capture flops
# on estimated wires, and the extraction moves them by up to 0.1 ns. A pad
# buffer is longer than the B_CLK window is wide, so pads only come close,
# and resizing the buffers on each path does the rest. A resize keeps every
# net, so the extraction times it exactly, where a new pad has no wire yet.

if {[info exists ::env(PBUF_CLK_LEAD)] && $::env(PBUF_CLK_LEAD) ne ""} {
  lassign $::env(PBUF_CLK_LEAD) lead_min lead_max
  set lead_mid [expr {($lead_min + $lead_max) / 2.0}]
}

# Each lead is measured against the latest core_clk or csr_clk register
# outside the read's capture flops (the tree's own latest register), and
# the capture flops stay at least a guard behind that register. The pass
# before routing keeps the leads and the capture flops a guard inside their
# bounds at least as wide as the drift that routing the touched nets gave
# on run eco-140-1 (u_pbuf1's capture flops rose 21 ps, and every lead
# moved 16 ps with them). The pass after routing only resizes, and the
# extraction times its nets, but sign-off's parasitics read the leads up to
# 10 ps longer (u_pbuf1's 0.591 ns read 0.601 ns on release 1.5's first
# layout), so it keeps 15 ps.
set guard_before_route 0.020
set guard_after_route 0.015
set lead_guard $guard_before_route

# The tree's latest register outside the capture flops is brought in to
# 25 ps under the 2.7 ns insertion limit, which leaves room for sign-off's
# parasitics (9 ps later than the extraction on run eco-140-2, 16 ps on the
# first 120 MHz layout of release 1.6).
set latest_aim 2.675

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
    set name [get_full_name $pin]
    if {[regexp {/[AB]_CLK$} $name]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![is_capture_pin $name]} { set latest [expr {max($latest, $arrival)}] }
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
    if {($csr_latest - $core_latest <= $step / 2.0 && $csr_latest <= $::latest_aim) || $csr_mean - $step < $core_mean} break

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

# read capture flops of the payload buffers
proc is_capture_pin {name} {
  regexp {^u_pbuf\d\.u_sram\.rd_data[^/]*/CLK$} $name
}

# the latest core_clk or csr_clk register outside the SRAM clock pins and
# the read's capture flops: {arrival pin}
proc tree_latest {} {
  set latest 0.0
  set name ""
  foreach clock {core_clk csr_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set full [get_full_name $pin]
      if {[regexp {/[AB]_CLK$} $full] || [is_capture_pin $full]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival > $latest} {
        set latest $arrival
        set name $full
      }
    }
  }
  list $latest $name
}

# The buffers on the path to the tree's latest register are resized one at
# a time, the one that brings that register in most first, as long as no
# other register becomes later than it was. Registers on other branches often
# sit within a picosecond of it, so a resize is judged by the register it
# aims at, and the next round takes whichever register is then the latest.
# A resize moves every register behind that buffer, so the payload clocks
# are set after it, against the reference it leaves.
proc trim_latest {} {
  set cells [resize_cells]
  for {set round 0} {$round < 40} {incr round} {
    lassign [tree_latest] latest name
    if {$latest <= $::latest_aim} break
    set pin [get_pins $name]
    set best {}
    set best_arrival [get_property $pin arrival_max_rise]
    foreach buffer [clock_buffers [sta::sta_to_db_pin $pin]] {
      set cell [[$buffer getMaster] getName]
      foreach other $cells {
        if {$other eq $cell} continue
        replace_cell [$buffer getName] $other
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival < $best_arrival - 1e-4 && [lindex [tree_latest] 0] <= $latest + 1e-4} {
          set best [list [$buffer getName] $other]
          set best_arrival $arrival
        }
      }
      replace_cell [$buffer getName] $cell
    }
    if {![llength $best]} break
    replace_cell {*}$best
    utl::report [format "eco: %s to %s, %s at %.3f ns, was %.3f; tree's latest register %.3f ns" \
      {*}$best $name $best_arrival $latest [lindex [tree_latest] 0]]
  }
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

proc capture_latest {unit} {
  tcl::mathfunc::max {*}[lmap flop [get_pins "u_pbuf$unit.u_sram.rd_data*/CLK"] {
    get_property $flop arrival_max_rise
  }]
}

# {lead capture reference slack}: the B_CLK lead and the capture flops'
# latest arrival, both against the live reference
proc payload_state {unit {reference ""}} {
  set pin [get_pins "u_pbuf$unit.u_sram.u_macro/B_CLK"]
  if {$reference eq ""} { set reference [lindex [tree_latest] 0] }
  list [expr {$reference - [get_property $pin arrival_max_rise]}] [capture_latest $unit] $reference [payload_slack $unit]
}

# In order: the tree's own latest register stays where the pass found it
# (an edit that delays a register sharing the unit's buffers must not move
# the reference that the other bounds are measured from); the capture flops
# stay a guard behind it; the lead stays a guard inside the window; then
# the read's slack, up to PBUF_SLACK_AIM; then a lead near the window's
# middle. Each penalty grows ten times faster with the distance past its
# bound than the slack can pay for, so that a pass that starts outside a
# bound is drawn back to it and none is traded for slack.
proc payload_cost {state} {
  lassign $state lead capture reference slack
  set cost [expr {abs($lead - $::lead_mid) / 10.0 - min($slack, $::env(PBUF_SLACK_AIM))}]
  set low [expr {$::lead_min + $::lead_guard}]
  set high [expr {$::lead_max - $::lead_guard}]
  if {$lead < $low || $lead > $high} {
    set cost [expr {$cost + 10.0 + 10.0 * max($low - $lead, $lead - $high)}]
  }
  set capture_bound [expr {$reference - $::lead_guard}]
  if {$capture > $capture_bound} {
    set cost [expr {$cost + 10.0 + 10.0 * ($capture - $capture_bound)}]
  }
  if {$reference > $::payload_reference + 0.001} {
    set cost [expr {$cost + 100.0 + 10.0 * ($reference - $::payload_reference)}]
  }
  return $cost
}

# The four units share buffers above their read gates, so an edit is judged
# by the cost of all four, and one that helps a unit is charged for what it
# does to the others.
proc payload_total {} {
  set reference [lindex [tree_latest] 0]
  set cost 0.0
  foreach unit {0 1 2 3} {
    set cost [expr {$cost + [payload_cost [payload_state $unit $reference]]}]
  }
  return $cost
}

# cells that a pad or a buffer on the payload clock paths may take: the pad
# cells and the tree builder's own
proc resize_cells {} {
  set cells $::env(CTS_BUF_LIST)
  if {[info exists ::env(PBUF_PAD_CELLS)]} { lappend cells {*}$::env(PBUF_PAD_CELLS) }
  lsort -unique $cells
}

# A pad before a pin stays, in the size that costs least with the path's
# buffers resized around it, only where it lowers the cost. A pad is longer
# than the guarded window is wide, so it only helps together with resizes.
proc try_pad {unit iterm name buffers} {
  set cost [payload_total]
  set masters [lmap buffer $buffers {[$buffer getMaster] getName}]
  set old_driver [driver_of $iterm]
  set old_net [$iterm getNet]
  add_pad $iterm [lindex $::env(PBUF_PAD_CELLS) 0] $name
  # the buffer may take a name other than the one asked for; the pad that
  # goes again below must be the one just put in
  set pad [driver_of $iterm]
  if {$pad eq $old_driver || $pad eq "NULL" || [[$pad findITerm A] getNet] ne $old_net} {
    utl::error FLW 70 "no pad in front of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set name [$pad getName]
  set best {}
  foreach cell $::env(PBUF_PAD_CELLS) {
    replace_cell $name $cell
    foreach buffer $buffers master $masters { replace_cell [$buffer getName] $master }
    resize_best $unit $buffers
    set with [payload_total]
    if {$with < $cost - 1e-4} {
      set cost $with
      set best [list $cell [lmap buffer $buffers {[$buffer getMaster] getName}]]
    }
  }
  if {[llength $best]} {
    lassign $best cell chosen
    replace_cell $name $cell
    foreach buffer $buffers master $chosen { replace_cell [$buffer getName] $master }
    return 1
  }
  foreach buffer $buffers master $masters { replace_cell [$buffer getName] $master }
  # the pad goes, and its loads return to the net that fed it
  set in_net [[$pad findITerm A] getNet]
  set out_net [[$pad findITerm X] getNet]
  set loads [lmap other [$out_net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out_net
  foreach other $loads { $other connect $in_net }
  return 0
}

proc resize_best {unit buffers} {
  set cells [resize_cells]
  for {set round 0} {$round < 3} {incr round} {
    set best {}
    set best_cost [payload_total]
    foreach buffer $buffers {
      set cell [[$buffer getMaster] getName]
      foreach other $cells {
        if {$other eq $cell} continue
        replace_cell [$buffer getName] $other
        set cost [payload_total]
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

# the buffers that drive the unit's capture flops, each of which sets its
# own flops apart from the rest
proc capture_leaves {unit} {
  set leaves {}
  foreach pin [get_pins "u_pbuf$unit.u_sram.rd_data*/CLK"] {
    set driver [driver_of [sta::sta_to_db_pin $pin]]
    if {[is_buffer $driver]} { lappend leaves $driver }
  }
  lsort -unique $leaves
}

proc unit_pins {unit} {
  set block [ord::get_db_block]
  set macro_pin [[$block findInst "u_pbuf$unit.u_sram.u_macro"] findITerm B_CLK]
  set gate_pin [[$block findInst "u_pbuf$unit.u_sram.u_gate_out.u_icg"] findITerm CLK]
  set flop [sta::sta_to_db_inst [get_cells -of_objects [lindex [get_pins "u_pbuf$unit.u_sram.rd_data*/CLK"] 0]]]
  list $macro_pin $gate_pin [$flop findITerm CLK]
}

# the payload clocks, the latest registers and the worst slacks, so that a
# run record shows at once a pass that moved the trees
proc report_payload_clocks {title} {
  lassign [tree_latest] reference name
  set all_latest [latest_register]
  utl::report [format "eco: %s: tree's latest register %.3f ns (%s), latest with the capture flops %.3f ns" \
    $title $reference $name $all_latest]
  foreach unit {0 1 2 3} {
    lassign [payload_state $unit] lead capture reference slack
    utl::report [format "eco: %s: u_pbuf%d B_CLK lead %.3f ns, capture flops up to %.3f ns (%+.3f ns to the reference), read slack %.3f ns" \
      $title $unit $lead $capture [expr {$capture - $reference}] $slack]
  }
  utl::report [format "eco: %s: worst setup slow %.3f ns; worst hold slow %.3f, typ %.3f, fast %.3f ns" $title \
    [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner typ] [worst_slack -min -corner fast]]
}

# Resizes come first, on the path to the macro and the first capture flop
# and then on each leaf of the capture flops; then pads, on the estimate of
# their own delay, where a pad on B_CLK or before the capture gate lowers
# the cost; then resizes again. The units are set twice over, so that each is judged once more
# against the reference that the others leave. The pass after routing
# resizes only, on the routed extraction.
proc set_payload_clocks {with_pads} {
  set ::lead_guard [expr {$with_pads ? $::guard_before_route : $::guard_after_route}]
  set ::payload_reference [lindex [tree_latest] 0]
  set title [expr {$with_pads ? "before routing" : "after routing"}]
  report_payload_clocks "$title, before the pass"
  set index 0
  foreach round {0 1} {
    foreach unit {0 1 2 3} {
      lassign [unit_pins $unit] macro_pin gate_pin flop_pin
      set before [payload_state $unit]
      set buffers [lsort -unique [concat [clock_buffers $macro_pin] [clock_buffers $flop_pin]]]
      resize_best $unit $buffers
      resize_best $unit [capture_leaves $unit]
      if {$with_pads} {
        foreach {pin kind} [list $macro_pin pbuf $gate_pin capture] {
          for {set pad 0} {$pad < $::env(CTS_MAX_PADS)} {incr pad} {
            set buffers [lsort -unique [concat [clock_buffers $macro_pin] [clock_buffers $flop_pin]]]
            if {![try_pad $unit $pin eco_${kind}_pad_$index $buffers]} break
            incr index
          }
        }
      }
      lassign $before lead_before capture_before reference_before slack_before
      lassign [payload_state $unit] lead capture reference slack
      utl::report [format "eco: round %d u_pbuf%d B_CLK lead %.3f ns, was %.3f; capture flops up to %.3f ns, were %.3f; reference %.3f ns; read slack %.3f ns, was %.3f" \
        $round $unit $lead $lead_before $capture $capture_before $reference $slack $slack_before]
    }
  }
  report_payload_clocks "$title, after the pass"
}
