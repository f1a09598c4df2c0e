# Worst port slack of each interface, from the timing model or the flat block
#
# Inputs from the environment: VIEW (model or flat), SDC, and for the model
# MODEL_LIB and WRAPPER, for the flat block LIB_FILES, NETLIST and SPEF.

proc port_report {label} {
  foreach group {phy_* dma_* axil_* rxs_*} {
    foreach {kind filter} {in input out output} {
      set ports [get_ports -quiet $group -filter "direction == $filter"]
      if {![llength $ports]} continue
      foreach delay {max min} {
        if {$kind eq "in"} {
          set paths [find_timing_paths -from $ports -path_delay $delay]
        } else {
          set paths [find_timing_paths -to $ports -path_delay $delay]
        }
        if {![llength $paths]} {
          puts "FAIL timing model: no $delay path at $kind ports $group ($label)"
          exit 1
        }
        puts [format "%-6s %-7s %-4s %-4s %.3f" $label $group $kind $delay [get_property [lindex $paths 0] slack]]
      }
    }
  }
}

set ::clock_tree_built 1
if {$::env(VIEW) eq "model"} {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design edca_top
  read_sdc $::env(SDC)
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design edca
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
}
port_report $::env(VIEW)
