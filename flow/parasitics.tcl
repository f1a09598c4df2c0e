# edca wire RC as sign-off takes it

# Sign-off extracts with the technology LEF's via resistance, where the
# platform's RC settings give each via a tenth of it. It then takes the slow
# corner's wire capacitance at 1.12 times the extracted value and the fast
# corner's at 0.88, with resistance as extracted.
set signoff_cap_scale {slow 1.12 typ 1 fast 0.88}

# cut layers and their resistance per cut in ohms, from the technology LEF
# The file is read as text, since the platform's settings have already
# changed the database's copy of these values by the time this runs.
proc lef_via_ohms {file} {
  set vias {}
  set layer ""
  set cut 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    set line [string trim [lindex [split $line "#"] 0]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && $line eq "END $layer"} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;$} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;$} $line -> ohms]} {
      dict set vias $layer $ohms
    }
  }
  close $in
  if {![dict size $vias]} {
    utl::error FLW 52 "$file gives no cut layer a resistance"
  }
  return $vias
}
set signoff_via_ohms [lef_via_ohms $::env(TECH_LEF)]

# via resistance for extraction, in ohms over the libraries' kilohm
foreach {layer ohms} $signoff_via_ohms {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

# the platform's set_layer_rc and set_wire_rc calls, as given
proc platform_rc_calls {} {
  set reader [interp create -safe]
  $reader eval {set calls {}}
  foreach command {set_layer_rc set_wire_rc} {
    $reader eval [list proc $command args "lappend ::calls \[linsert \$args 0 $command\]"]
  }
  set file [open $::env(RCX_SETTINGS)]
  $reader eval [read $file]
  close $file
  set calls [$reader eval {set calls}]
  interp delete $reader
  return $calls
}

# estimates at each corner's capacitance
# Placement and global-route estimates take the platform's values per
# corner, with sign-off's factor on capacitance and the LEF's vias. A
# session that has not named its corners holds the slow libraries alone and
# takes the slow factor. These are fitted values, not the kit's rules, so
# the estimates still differ from sign-off's extraction, and no factor
# corrects that here.
# A speed grade may give the metal layers their own values (LAYER_RC: layer,
# ohm per um and fF per um at typical, as fitted from an extraction), since
# the platform's layer resistance is up to six times the extracted one and
# clock trunks are estimated by layer.
proc set_signoff_estimates {} {
  set calls [platform_rc_calls]
  if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne ""} {
    set fitted [dict create]
    foreach {layer ohms femtofarads} $::env(LAYER_RC) {
      dict set fitted $layer [list $ohms $femtofarads]
    }
    set calls [lmap call $calls {
      set layer [lindex $call [expr {[lsearch -exact $call -layer] + 1}]]
      if {[lindex $call 0] eq "set_layer_rc" && [dict exists $fitted $layer]} {
        lassign [dict get $fitted $layer] ohms femtofarads
        list set_layer_rc -layer $layer -resistance [expr {$ohms / 1000.0}] -capacitance [expr {$femtofarads / 1000.0}]
      } else {
        set call
      }
    }]
  }
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set scale [expr {[dict exists $::signoff_cap_scale $corner] ? [dict get $::signoff_cap_scale $corner] \
      : [dict get $::signoff_cap_scale slow]}]
    foreach call $calls {
      set words {}
      foreach word [lrange $call 1 end] {
        if {[lindex $words end] eq "-capacitance"} { set word [expr {$word * $scale}] }
        lappend words $word
      }
      set via [lsearch -exact $words -via]
      set resistance [lsearch -exact $words -resistance]
      if {$via >= 0 && $resistance >= 0} {
        lset words $resistance+1 [expr {[dict get $::signoff_via_ohms [lindex $words $via+1]] / 1000.0}]
      }
      [lindex $call 0] {*}$words -corner $corner
    }
  }
}

# extracted wires at each corner
# The extraction is written as SPEF and read once per corner, each copy with
# the corner's factor in its capacitance unit. The copies are scratch files
# in OUTPUT_DIR and go once they are read. An open or short that the router
# left only warns, so that the stage still reports its timing; the router's
# DRC report and sign-off judge the layout.
proc read_signoff_parasitics {} {
  set nominal $::env(OUTPUT_DIR)/edca_nominal.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
  write_spef $nominal
  foreach corner {slow typ fast} {
    set spef $::env(OUTPUT_DIR)/edca_$corner.spef
    set scale [dict get $::signoff_cap_scale $corner]
    set in [open $nominal]
    set out [open $spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {$line eq "*C_UNIT 1 PF"} {
        puts $out "*C_UNIT $scale PF"
        set scaled 1
        break
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$scaled} {
      utl::error FLW 51 "$nominal has no line *C_UNIT 1 PF to scale"
    }
    read_spef -corner $corner $spef
    file delete $spef
  }
  file delete $nominal
}
