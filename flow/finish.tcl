# ------------------------------------------------------------------------------
# finish.tcl : final database, DEF, netlist and extracted timing
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_1_clock_slew.odb
set ::clock_tree_built 1
read_constraints

run_hook finish

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
# Extraction drops the router's patches, so the database and DEF come first.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
    $build_dir/6_final.v

# ------------------------------------------------------------------------------
# Extracted timing at both corners
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_MAX)
write_spef $build_dir/6_final.ss.spef
extract_parasitics -ext_model_file $::env(RCX_MIN)
write_spef $build_dir/6_final.ff.spef

read_spef -corner ss $build_dir/6_final.ss.spef
read_spef -corner ff $build_dir/6_final.ff.spef

report_stage 6_final
report_clock_skew -corner ss -digits 3 > $report_dir/6_final.clock.rpt
report_clock_latency -corner ss -digits 3 >> $report_dir/6_final.clock.rpt
report_clock_skew -corner ff -digits 3 >> $report_dir/6_final.clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final.electrical.rpt
