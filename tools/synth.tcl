# synthesis of edca at the slow corner
# gatesyn tools/synth.tcl OUT_DIR [NUM_VIF]
lassign $argv out_dir num_vif

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set_thread_count 8

# libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram_libs/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef

# Only sg13g2_dfrbp_1 is left as a flop, because the scan stage swaps exactly
# that cell for sg13g2_sdfrbp_1. Clock gates are the scan-enabled ones.
set_dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold}

# sources
set sources {}
set list [open rtl/files.f]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} { lappend sources $line }
}
close $list
if {$num_vif ne ""} {
  read_rtl -top edca -parameter NUM_VIF=$num_vif $sources
} else {
  read_rtl -top edca $sources
}

# Registers keep their names and polarity, and none is merged or dropped for
# being constant, so the sign-off check of the netlist against the RTL can
# pair every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1

# constraints
set ::clock_tree_built 0
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/edca.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
