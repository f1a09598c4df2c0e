# edca wire RC of the estimates against extraction, on a routed layout

source flow/corners.tcl

set out $::env(OUTPUT_DIR)
file mkdir $out
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 200}]
set long_net_um [expr {[info exists ::env(LONG_NET_UM)] ? $::env(LONG_NET_UM) : 500}]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set corners {slow typ fast}

proc fail {message} {
  puts "FAIL estimate-rc: $message"
  exit 1
}

proc write_table {name header rows} {
  set file [open $::out/$name w]
  puts $file [join $header \t]
  foreach row $rows { puts $file [join $row \t] }
  close $file
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# hold margin at the SRAMs, as repair sets it
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    if {[$inst findITerm $pin] ne "NULL"} { lappend sram_clock_pins "[$inst getName]/$pin" }
  }
}
set_clock_uncertainty -hold [expr {0.05 + $::env(HOLD_SRAM_MARGIN)}] [get_pins $sram_clock_pins]

# nets by kind, under the timer's names
array set kind {}
set db_names {}
set multi_pin 0
foreach net [$block getNets] {
  set type [string tolower [$net getSigType]]
  if {$type ni {signal clock}} continue
  set kind([string map {\\ ""} [$net getName]]) $type
  lappend db_names [$net getName]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr multi_pin }
}

# routed and global-route length by layer
# One line per net and route: tool, net, total, pins, vias, then each layer.
with_output_to_variable lengths_by_net {
  report_wire_length -net $db_names -detailed_route -global_route -verbose -file $out/wire_length.txt
}
set file [open $out/wire_length.txt]
gets $file header
set columns [lrange $header 5 end]
array set routed {}
array set groute {}
while {[gets $file line] >= 0} {
  set tool [lindex $line 0]
  set name [lindex $line 1]
  set lengths {}
  foreach column $columns value [lrange $line 5 end] {
    dict set lengths [string map {_wl ""} $column] $value
  }
  dict set lengths vias [lindex $line 4]
  dict set lengths total [lindex $line 2]
  dict set lengths pins [lindex $line 3]
  switch $tool {
    drt: { set routed($name) $lengths }
    grt: { set groute($name) $lengths }
  }
}
close $file
if {[array size routed] < 0.9 * $multi_pin} {
  fail "[array size routed] of $multi_pin nets have detailed wires, so $::env(INPUT_DB) is not a routed layout"
}
puts "estimate-rc: [array size routed] routed nets, [array size groute] with global routes, of $multi_pin"

# timing of one parasitic source
# Every setup endpoint at slow and every hold endpoint at fast, by name.
proc endpoint_slacks {delay corner} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  return $slacks
}

proc record_source {source} {
  set ::setup($source) [endpoint_slacks max slow]
  set ::hold($source) [endpoint_slacks min fast]
  set scene [sta::find_scene typ]
  set caps {}
  foreach net [get_nets *] {
    dict set caps [get_full_name $net] [expr {[$net wire_capacitance $scene max] * 1e15}]
  }
  set ::wire_cap($source) $caps
  set ::summary($source) [list [format %.3f [worst_slack -max -corner slow]] \
    [format %.3f [total_negative_slack -max -corner slow]] \
    [llength [lsearch -all -inline -regexp [dict values $::setup($source)] {^-}]] \
    [format %.3f [worst_slack -min -corner fast]]]
  puts "estimate-rc: $source setup wns, tns, failing, hold wns $::summary($source)"
}

# estimates with the flow's values
set_signoff_estimates
estimate_parasitics -placement
record_source placement
estimate_parasitics -global_routing
record_source groute

# extraction as the routed stages read it, and its nominal SPEF
read_signoff_parasitics
write_spef $out/edca_nominal.spef
record_source extracted

# extracted resistance and capacitance by net
# The capacitance on a D_NET line counts couplings to other nets, which the
# timer takes as grounded, so it is the timer's wire load.
set file [open $out/edca_nominal.spef]
array set spef_name {}
array set extracted_r {}
array set extracted_c {}
set net ""
set section ""
while {[gets $file line] >= 0} {
  set first [lindex $line 0]
  switch -- $first {
    *C_UNIT { if {$line ne "*C_UNIT 1 PF"} { fail "SPEF capacitance unit is not 1 PF: $line" } }
    *R_UNIT { if {$line ne "*R_UNIT 1 OHM"} { fail "SPEF resistance unit is not 1 OHM: $line" } }
    *D_NET {
      set id [lindex $line 1]
      set net [string map {\\ ""} [expr {[info exists spef_name($id)] ? $spef_name($id) : $id}]]
      set extracted_c($net) [expr {[lindex $line 2] * 1000.0}]
      set extracted_r($net) 0.0
      set section ""
    }
    *RES { set section res }
    *CAP - *CONN { set section "" }
    *END { set net "" }
    default {
      if {$section eq "res" && $net ne ""} {
        set extracted_r($net) [expr {$extracted_r($net) + [lindex $line 3]}]
      } elseif {$net eq "" && [regexp {^\*\d+$} $first]} {
        set spef_name($first) [lindex $line 1]
      }
    }
  }
}
close $file
file delete $out/edca_nominal.spef
set missing 0
foreach name [array names routed] {
  if {![info exists extracted_c($name)]} { incr missing }
}
if {$missing > 0.01 * [array size routed]} {
  fail "$missing of [array size routed] routed nets are not in the extraction"
}

# estimated length
# With every per-um value at 0.1 fF and no resistance, each net's estimated
# wire capacitance gives its length. Clock trunks are priced by layer in the
# placement estimate, so the layers get the same value.
foreach corner $corners {
  set_wire_rc -signal -clock -resistance 0 -capacitance 1e-4 -corner $corner
  foreach layer $layers {
    set_layer_rc -layer $layer -resistance 0 -capacitance 1e-4 -corner $corner
  }
}
proc estimated_lengths {} {
  set scene [sta::find_scene typ]
  set lengths {}
  foreach net [get_nets *] {
    dict set lengths [get_full_name $net] [expr {[$net wire_capacitance $scene max] * 1e16}]
  }
  return $lengths
}
estimate_parasitics -placement
set placed_length [estimated_lengths]
estimate_parasitics -global_routing
set groute_length [estimated_lengths]

# least squares through the origin
# rows are {y x1 x2 ...}; columns that carry less than 0.5% of the total are
# left out and get no value.
proc fit {rows} {
  set count [expr {[llength [lindex $rows 0]] - 1}]
  set sums [lrepeat $count 0.0]
  foreach row $rows {
    for {set i 0} {$i < $count} {incr i} { lset sums $i [expr {[lindex $sums $i] + [lindex $row $i+1]}] }
  }
  set total [tcl::mathop::+ {*}$sums]
  set kept {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $sums $i] > 0.005 * $total} { lappend kept $i }
  }
  set size [llength $kept]
  set matrix {}
  for {set i 0} {$i < $size} {incr i} { lappend matrix [lrepeat [expr {$size + 1}] 0.0] }
  set squares 0.0
  foreach row $rows {
    set y [lindex $row 0]
    set squares [expr {$squares + $y * $y}]
    set x [lmap i $kept {lindex $row $i+1}]
    for {set i 0} {$i < $size} {incr i} {
      set xi [lindex $x $i]
      if {$xi == 0} continue
      for {set j 0} {$j < $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + $xi * [lindex $x $j]}]
      }
      lset matrix $i $size [expr {[lindex $matrix $i $size] + $xi * $y}]
    }
  }
  for {set i 0} {$i < $size} {incr i} {
    set pivot $i
    for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
      if {abs([lindex $matrix $k $i]) > abs([lindex $matrix $pivot $i])} { set pivot $k }
    }
    if {abs([lindex $matrix $pivot $i]) < 1e-9} { fail "the fit is singular in column [lindex $kept $i]" }
    set swap [lindex $matrix $i]
    lset matrix $i [lindex $matrix $pivot]
    lset matrix $pivot $swap
    for {set k 0} {$k < $size} {incr k} {
      if {$k == $i} continue
      set factor [expr {[lindex $matrix $k $i] / [lindex $matrix $i $i]}]
      for {set j $i} {$j <= $size} {incr j} {
        lset matrix $k $j [expr {[lindex $matrix $k $j] - $factor * [lindex $matrix $i $j]}]
      }
    }
  }
  set values [lrepeat $count {}]
  foreach i $kept k [lsearch -all $kept *] {
    lset values $i [expr {[lindex $matrix $k $size] / [lindex $matrix $k $k]}]
  }
  set residual 0.0
  foreach row $rows {
    set model 0.0
    foreach i $kept { set model [expr {$model + [lindex $values $i] * [lindex $row $i+1]}] }
    set residual [expr {$residual + ([lindex $row 0] - $model) ** 2}]
  }
  list $values [expr {sqrt($residual / $squares)}]
}

# per-layer fit and lengths, signal and clock nets apart
set net_rows {}
foreach name [lsort [array names routed]] {
  if {![info exists extracted_c($name)] || ![dict exists $placed_length $name]} continue
  set wires $routed($name)
  if {[dict get $wires total] <= 0} continue
  set kind_of_net $kind($name)
  set lengths [lmap layer $layers {dict get $wires $layer}]
  lappend cap_rows($kind_of_net) [list $extracted_c($name) {*}$lengths [dict get $wires vias]]
  lappend res_rows($kind_of_net) [list $extracted_r($name) {*}$lengths [dict get $wires vias]]
  lappend net_rows [list $name $kind_of_net [dict get $wires pins] [format %.2f [dict get $placed_length $name]] \
    [format %.2f [dict get $groute_length $name]] [dict get $wires total] {*}$lengths [dict get $wires vias] \
    [format %.4f [dict get $wire_cap(placement) $name]] [format %.4f [dict get $wire_cap(groute) $name]] \
    [format %.4f $extracted_c($name)] [format %.2f $extracted_r($name)]]
}
write_table nets.tsv [list net kind pins placed_um groute_um routed_um {*}$layers vias c_placement_ff c_groute_ff \
  c_extracted_ff r_extracted_ohm] $net_rows

# platform values, in ohm and fF per um at the typical corner
set platform_layer {}
set platform_wire {}
foreach call [platform_rc_calls] {
  set words [lrange $call 1 end]
  set values {}
  foreach option {-layer -resistance -capacitance} {
    set at [lsearch -exact $words $option]
    dict set values $option [expr {$at < 0 ? "" : [lindex $words $at+1]}]
  }
  set r [expr {[dict get $values -resistance] * 1000.0}]
  set c [expr {[dict get $values -capacitance] eq "" ? 0.0 : [dict get $values -capacitance] * 1000.0}]
  if {[dict get $values -layer] ne ""} {
    dict set platform_layer [dict get $values -layer] [list $r $c]
  } elseif {[lindex $call 0] eq "set_wire_rc"} {
    dict set platform_wire [expr {"-clock" in $words ? "clock" : "signal"}] [list $r $c]
  }
}

set layer_rows {}
set length_rows {}
set wire_rows {}
foreach kind_of_net {signal clock} {
  if {![info exists cap_rows($kind_of_net)] || [llength $cap_rows($kind_of_net)] < 20} {
    fail "too few routed $kind_of_net nets to fit"
  }
  lassign [fit $cap_rows($kind_of_net)] cap_fit cap_spread
  lassign [fit $res_rows($kind_of_net)] res_fit res_spread
  set fitted_c($kind_of_net) $cap_fit
  set fitted_r($kind_of_net) $res_fit

  # length and layer mix
  set totals [lrepeat [expr {[llength $layers] + 1}] 0.0]
  set placed 0.0
  set global 0.0
  set ratios {}
  set placed_squares 0.0
  set placed_cap 0.0
  set placed_res 0.0
  foreach row $net_rows {
    if {[lindex $row 1] ne $kind_of_net} continue
    lassign $row name - - length_placed length_groute length_routed
    set placed [expr {$placed + $length_placed}]
    set global [expr {$global + $length_groute}]
    for {set i 0} {$i <= [llength $layers]} {incr i} {
      lset totals $i [expr {[lindex $totals $i] + [lindex $row $i+6]}]
    }
    if {$length_routed >= 10} { lappend ratios [expr {$length_placed / $length_routed}] }
    set placed_squares [expr {$placed_squares + $length_placed ** 2}]
    set placed_cap [expr {$placed_cap + $length_placed * $extracted_c($name)}]
    set placed_res [expr {$placed_res + $length_placed * $extracted_r($name)}]
  }
  set routed_total [tcl::mathop::+ {*}[lrange $totals 0 end-1]]
  set ratios [lsort -real $ratios]
  set median [lindex $ratios [expr {[llength $ratios] / 2}]]
  lappend length_rows [list $kind_of_net [llength $cap_rows($kind_of_net)] [format %.0f $placed] [format %.0f $global] \
    [format %.0f $routed_total] [format %.3f [expr {$placed / $routed_total}]] \
    [format %.3f [expr {$global / $routed_total}]] [format %.3f $median] [format %.0f [lindex $totals end]]]

  # per-layer values against the platform's
  set mix_c 0.0
  set mix_r 0.0
  set fit_c 0.0
  set fit_r 0.0
  foreach layer $layers i [lsearch -all $layers *] {
    set share [expr {[lindex $totals $i] / $routed_total}]
    lassign [dict get $platform_layer $layer] platform_r platform_c
    set mix_c [expr {$mix_c + $share * $platform_c}]
    set mix_r [expr {$mix_r + $share * $platform_r}]
    set c [lindex $cap_fit $i]
    set r [lindex $res_fit $i]
    if {$c ne ""} { set fit_c [expr {$fit_c + $share * $c}] }
    if {$r ne ""} { set fit_r [expr {$fit_r + $share * $r}] }
    set row [list $kind_of_net $layer [format %.1f [expr {100.0 * $share}]] \
      [expr {$r eq "" ? "-" : [format %.3f $r]}] [format %.3f $platform_r]]
    foreach corner $corners {
      set scale [dict get $signoff_cap_scale $corner]
      lappend row [expr {$c eq "" ? "-" : [format %.4f [expr {$c * $scale}]]}] [format %.4f [expr {$platform_c * $scale}]]
    }
    lappend layer_rows $row
  }
  set via_c [lindex $cap_fit end]
  set via_r [lindex $res_fit end]
  set row [list $kind_of_net vias - [expr {$via_r eq "" ? "-" : [format %.2f $via_r]}] \
    [format %.2f [dict get $signoff_via_ohms Via1]]]
  foreach corner $corners {
    set scale [dict get $signoff_cap_scale $corner]
    lappend row [expr {$via_c eq "" ? "-" : [format %.4f [expr {$via_c * $scale}]]}] 0
  }
  lappend layer_rows $row
  lappend layer_rows [list $kind_of_net spread - [format %.3f $res_spread] - [format %.3f $cap_spread] - - - - -]

  # single values: the platform's, the platform's layers at this mix, the
  # extraction at this mix, and the extraction per estimated um
  set per_placed_c [expr {$placed_cap / $placed_squares}]
  set per_placed_r [expr {$placed_res / $placed_squares}]
  lassign [dict get $platform_wire $kind_of_net] wire_r wire_c
  set single($kind_of_net,platform) [list $wire_r $wire_c]
  set single($kind_of_net,mix) [list $mix_r $mix_c]
  set single($kind_of_net,fitted) [list $fit_r $fit_c]
  set single($kind_of_net,placed) [list $per_placed_r $per_placed_c]
  foreach value {platform mix fitted placed} {
    lassign $single($kind_of_net,$value) r c
    set row [list $kind_of_net $value [format %.3f $r]]
    foreach corner $corners { lappend row [format %.4f [expr {$c * [dict get $signoff_cap_scale $corner]}]] }
    lappend wire_rows $row
  }
}
write_table layer_rc.tsv {kind layer share_pct r_extracted r_estimate c_extracted_slow c_estimate_slow \
  c_extracted_typ c_estimate_typ c_extracted_fast c_estimate_fast} $layer_rows
write_table wire_rc.tsv {kind values r_ohm_um c_slow_ff_um c_typ_ff_um c_fast_ff_um} $wire_rows
write_table length.tsv {kind nets placed_um groute_um routed_um placed_over_routed groute_over_routed \
  median_placed_over_routed vias} $length_rows

# estimates against extraction by routed length
set bounds {0 10 25 50 100 200 500 1000 1e9}
set rows {}
foreach kind_of_net {signal clock} {
  foreach low [lrange $bounds 0 end-1] high [lrange $bounds 1 end] {
    set sums [dict create nets 0 placed 0.0 groute 0.0 routed 0.0 c_placement 0.0 c_groute 0.0 c_extracted 0.0 \
      r_extracted 0.0 vias 0]
    foreach row $net_rows {
      lassign $row name kind_of_row - length_placed length_groute length_routed
      if {$kind_of_row ne $kind_of_net || $length_routed <= $low || $length_routed > $high} continue
      dict incr sums nets
      dict incr sums vias [lindex $row 11]
      foreach {key index} {placed 3 groute 4 routed 5 c_placement 12 c_groute 13 c_extracted 14 r_extracted 15} {
        dict set sums $key [expr {[dict get $sums $key] + [lindex $row $index]}]
      }
    }
    if {![dict get $sums nets]} continue
    set routed_sum [dict get $sums routed]
    lappend rows [list $kind_of_net [expr {$high > 1e8 ? ">$low" : "$low-$high"}] [dict get $sums nets] \
      [format %.3f [expr {[dict get $sums placed] / $routed_sum}]] \
      [format %.3f [expr {[dict get $sums groute] / $routed_sum}]] \
      [format %.3f [expr {[dict get $sums c_placement] / [dict get $sums c_extracted]}]] \
      [format %.3f [expr {[dict get $sums c_groute] / [dict get $sums c_extracted]}]] \
      [format %.4f [expr {[dict get $sums c_extracted] / $routed_sum}]] \
      [format %.3f [expr {[dict get $sums r_extracted] / $routed_sum}]] \
      [format %.1f [expr {double([dict get $sums vias]) / [dict get $sums nets]}]]]
  }
}
write_table by_length.tsv {kind routed_um nets placed_over_routed groute_over_routed c_placement_over_extracted \
  c_groute_over_extracted c_extracted_ff_um r_extracted_ohm_um vias_per_net} $rows

# layer mix of global routes against routed wires
set rows {}
foreach kind_of_net {signal clock} {
  set global_sums [lrepeat [llength $layers] 0.0]
  set routed_sums [lrepeat [llength $layers] 0.0]
  foreach name [array names routed] {
    if {$kind($name) ne $kind_of_net || ![info exists groute($name)]} continue
    foreach layer $layers i [lsearch -all $layers *] {
      lset global_sums $i [expr {[lindex $global_sums $i] + [dict get $groute($name) $layer]}]
      lset routed_sums $i [expr {[lindex $routed_sums $i] + [dict get $routed($name) $layer]}]
    }
  }
  set global_total [tcl::mathop::+ {*}$global_sums]
  set routed_total [tcl::mathop::+ {*}$routed_sums]
  foreach layer $layers global_sum $global_sums routed_sum $routed_sums {
    lappend rows [list $kind_of_net $layer [format %.1f [expr {100.0 * $global_sum / $global_total}]] \
      [format %.1f [expr {100.0 * $routed_sum / $routed_total}]]]
  }
}
write_table layer_mix.tsv {kind layer groute_pct routed_pct} $rows

# wire capacitance of signal nets split by cause, at the typical corner
# placement - extraction = length + layer mix + per-um values + the rest
set placed_c [lindex $single(signal,platform) 1]
set mix_c [lindex $single(signal,mix) 1]
set sums {}
foreach term {estimate extracted length mix per_um} { dict set sums $term 0.0 }
foreach row $net_rows {
  if {[lindex $row 1] ne "signal"} continue
  lassign $row name - - length_placed - length_routed
  set platform_sum 0.0
  set fitted_sum 0.0
  foreach layer $layers i [lsearch -all $layers *] {
    set length [lindex $row $i+6]
    set platform_sum [expr {$platform_sum + $length * [lindex [dict get $platform_layer $layer] 1]}]
    set c [lindex $fitted_c(signal) $i]
    if {$c ne ""} { set fitted_sum [expr {$fitted_sum + $length * $c}] }
  }
  dict set sums estimate [expr {[dict get $sums estimate] + [dict get $wire_cap(placement) $name]}]
  dict set sums extracted [expr {[dict get $sums extracted] + $extracted_c($name)}]
  dict set sums length [expr {[dict get $sums length] + $placed_c * ($length_placed - $length_routed)}]
  dict set sums mix [expr {[dict get $sums mix] + $placed_c * $length_routed - $platform_sum}]
  dict set sums per_um [expr {[dict get $sums per_um] + $platform_sum - $fitted_sum}]
}
set error [expr {[dict get $sums estimate] - [dict get $sums extracted]}]
set rest [expr {$error - [dict get $sums length] - [dict get $sums mix] - [dict get $sums per_um]}]
set rows {}
foreach term {estimate extracted length mix per_um} {
  lappend rows [list $term [format %.1f [expr {[dict get $sums $term] / 1000.0}]] \
    [format %.1f [expr {100.0 * [dict get $sums $term] / [dict get $sums extracted]}]]]
}
lappend rows [list rest [format %.1f [expr {$rest / 1000.0}]] [format %.1f [expr {100.0 * $rest / [dict get $sums extracted]}]]]
write_table cap_split.tsv {term pf pct_of_extracted} $rows

# estimates with other values
# Each trial sets single values for both kinds and per-layer values at
# every corner with sign-off's factor on capacitance, then times again.
proc set_trial {single_values layer_values via_ohms} {
  foreach corner $::corners {
    set scale [dict get $::signoff_cap_scale $corner]
    foreach kind_of_net {signal clock} {
      lassign [dict get $single_values $kind_of_net] r c
      set_wire_rc -$kind_of_net -resistance [expr {$r / 1000.0}] -capacitance [expr {$c * $scale / 1000.0}] -corner $corner
    }
    foreach layer $::layers {
      lassign [dict get $layer_values $layer] r c
      set_layer_rc -layer $layer -resistance [expr {$r / 1000.0}] -capacitance [expr {$c * $scale / 1000.0}] -corner $corner
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -via $via -resistance [expr {$via_ohms / 1000.0}] -corner $corner
    }
  }
}
proc single_values {value} {
  dict create signal $::single(signal,$value) clock $::single(clock,$value)
}
set fitted_layer {}
foreach layer $layers i [lsearch -all $layers *] {
  set r [lindex $fitted_r(signal) $i]
  set c [lindex $fitted_c(signal) $i]
  lassign [dict get $platform_layer $layer] platform_r platform_c
  dict set fitted_layer $layer [list [expr {$r eq "" ? $platform_r : $r}] [expr {$c eq "" ? $platform_c : $c}]]
}
set fitted_via [expr {[lindex $fitted_r(signal) end] eq "" ? [dict get $signoff_via_ohms Via1] : [lindex $fitted_r(signal) end]}]

# The flow's values first, again: an estimate that differs from the first
# one means that the extraction changed how the tool estimates.
set_signoff_estimates
estimate_parasitics -placement
if {abs([worst_slack -max -corner slow] - [lindex $summary(placement) 0]) > 0.001} {
  fail "the placement estimate moved from [lindex $summary(placement) 0] to [worst_slack -max -corner slow] ns after extraction"
}
set_trial [single_values mix] $platform_layer [dict get $signoff_via_ohms Via1]
estimate_parasitics -placement
record_source placement_mix
set_trial [single_values fitted] $fitted_layer $fitted_via
estimate_parasitics -placement
record_source placement_fitted
estimate_parasitics -global_routing
record_source groute_fitted
set_trial [single_values placed] $fitted_layer $fitted_via
estimate_parasitics -placement
record_source placement_per_estimated_um

# worst extracted endpoints and their class
# A path is put in the first class that fits: clock-gate enable, SRAM read,
# reset port, other port, SRAM input, long net, register.
proc net_length {pin} {
  set net [$pin net]
  if {$net eq "NULL"} { return 0 }
  set name [get_full_name $net]
  expr {[info exists ::routed($name)] ? [dict get $::routed($name) total] : 0}
}
proc path_class {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set start_port [$start is_top_level_port]
  set finish_port [$finish is_top_level_port]
  set start_master [expr {$start_port ? "" : [[sta::sta_to_db_inst [$start instance]] getMaster]}]
  set finish_master [expr {$finish_port ? "" : [[sta::sta_to_db_inst [$finish instance]] getMaster]}]
  if {$finish_master ne "" && [$finish_master getName] eq $::env(CLOCK_GATE_CELL)} { return clock_gate }
  if {$start_master ne "" && [$start_master isBlock]} { return sram_read }
  if {$start_port && [string match $::reset_ports [get_full_name $start]]} { return reset_port }
  if {$start_port || $finish_port} { return port }
  if {[$finish_master isBlock]} { return sram_input }
  set longest 0
  foreach point [get_property $end points] {
    set longest [expr {max($longest, [net_length [get_property $point pin]])}]
  }
  if {$longest >= $::long_net_um} { return long_net }
  return register
}
set reset_ports [expr {[info exists ::env(RESET_PORTS)] ? $::env(RESET_PORTS) : "rst_*"}]
set classes {clock_gate sram_read reset_port port sram_input long_net register}

set sources {placement groute extracted placement_mix placement_fitted groute_fitted placement_per_estimated_um}
foreach check {setup hold} {
  set slacks [set ${check}(extracted)]
  set worst [lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr {2 * $path_count - 1}]]
  set rows {}
  foreach {endpoint slack} $worst {
    set class -
    if {$check eq "setup"} {
      set pin [get_pins -quiet $endpoint]
      if {![llength $pin]} { set pin [get_ports $endpoint] }
      set end [lindex [find_timing_paths -to $pin -path_delay max -corner slow -sort_by_slack] 0]
      set class [path_class $end]
    }
    set row [list $endpoint $class]
    foreach source $sources {
      set value [expr {[dict exists [set ${check}($source)] $endpoint] ? [dict get [set ${check}($source)] $endpoint] : "nan"}]
      lappend row $value
    }
    lappend rows $row
  }
  write_table endpoints_$check.tsv [list endpoint class {*}$sources] $rows
  set worst_rows($check) $rows
}

# slack by source, and its difference from extraction on the worst endpoints
proc quantile {values share} {
  set values [lsort -real $values]
  lindex $values [expr {min([llength $values] - 1, int($share * [llength $values]))}]
}
set rows {}
foreach source $sources i [lsearch -all $sources *] {
  set row [list $source {*}$summary($source)]
  foreach check {setup hold} {
    set differences {}
    foreach endpoint_row $worst_rows($check) {
      set value [lindex $endpoint_row $i+2]
      if {$value ne "nan"} { lappend differences [expr {$value - [lindex $endpoint_row 4]}] }
    }
    set above 0
    foreach difference $differences {
      if {$difference > 0.05} { incr above }
    }
    lappend row [format %.3f [quantile $differences 0.0]] [format %.3f [quantile $differences 0.5]] \
      [format %.3f [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]] \
      [format %.3f [quantile $differences 0.95]] [format %.3f [quantile $differences 1.0]] $above
  }
  lappend rows $row
}
write_table slack.tsv {source setup_wns_slow setup_tns_slow failing hold_wns_fast \
  setup_diff_min setup_diff_median setup_diff_mean setup_diff_p95 setup_diff_max setup_above_0.05 \
  hold_diff_min hold_diff_median hold_diff_mean hold_diff_p95 hold_diff_max hold_above_0.05} $rows

# difference by path class, setup at slow
set rows {}
foreach class $classes {
  foreach source {placement groute placement_fitted groute_fitted placement_per_estimated_um} {
    set i [lsearch $sources $source]
    set differences {}
    foreach endpoint_row $worst_rows(setup) {
      if {[lindex $endpoint_row 1] ne $class} continue
      lappend differences [expr {[lindex $endpoint_row $i+2] - [lindex $endpoint_row 4]}]
    }
    if {![llength $differences]} continue
    lappend rows [list $class $source [llength $differences] [format %.3f [quantile $differences 0.0]] \
      [format %.3f [quantile $differences 0.5]] [format %.3f [quantile $differences 1.0]]]
  }
}
write_table classes.tsv {class source endpoints diff_min diff_median diff_max} $rows

foreach table {length.tsv by_length.tsv layer_mix.tsv layer_rc.tsv wire_rc.tsv cap_split.tsv slack.tsv classes.tsv} {
  puts "== $table"
  puts [exec cat $out/$table]
}
