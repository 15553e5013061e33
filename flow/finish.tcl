# Fill, final database, netlist and parasitics
source $::env(FLOW_DIR)/platform.tcl
# The last route ECO round's database
read_db $::env(ROUTED)
set reports $out/reports

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# Nets that share a name with an instance
# Verilator, Yosys and the SPEF reader all fail on such a netlist, which the
# clock-tree delay buffers of run 013 left behind
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
if {$renamed} {
  puts "finish: renamed $renamed nets that shared an instance's name"
}

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out/final.v

# One extraction rule set covers every corner of the kit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final_ss.spef
foreach corner {tt ff} {
  file copy -force $out/final_ss.spef $out/final_$corner.spef
}

# Timing at SS on the extracted wires
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $out/final_ss.spef
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/final_hold.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
