# ------------------------------------------------------------------------------
# synth.tcl : synthesis of flm for gatesyn
# ------------------------------------------------------------------------------
# Words: output folder, LANES, then the RTL files.
set out_dir [lindex $argv 0]
set lanes   [lindex $argv 1]
set sources [lrange $argv 2 end]

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The slow corner comes first and sets the units, the SRAM view last.
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)

# Low-power, probe and scan cells stay out of the mapping. Scan cells come in
# by the swap after the floorplan, so none may serve as a plain multiplexer.
set_dont_use {
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__clkdlybuf*
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# Registers keep their names and polarity, so that the RTL check and
# equivalence pair them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as cell groups for the area report, with logic optimised across.
set_keep_hierarchy -all -across

read_rtl -top flm -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff constraints/flm_func.sdc

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/flm.v

report_cell_usage       > $out_dir/cells_by_unit.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area      > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns              >> $out_dir/timing.rpt
report_tns              >> $out_dir/timing.rpt
