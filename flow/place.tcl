# ------------------------------------------------------------------------------
# place.tcl : global placement, scan chains, repair and legalization
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_pdn.odb
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set place_density 0.60
set slew_margin   20
set cap_margin    20

# A tie cell beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters $tie_cell -left 1 -right 1

# ------------------------------------------------------------------------------
# Placement and scan chains
# ------------------------------------------------------------------------------
global_placement -density $place_density

source $flow_dir/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every port that switches meets a buffer. The ports under case analysis
# (scan_mode) are left out by buffer_ports and get theirs by hand.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [[[ord::get_db_block] findBTerm scan_mode] getNet] \
    -buffer_name scan_mode_buffer -net_name scan_mode_buffered

global_placement -density $place_density -incremental -timing_driven

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
# Limits get a margin for what routing adds over the estimates.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place

run_hook place
save_stage 3_place
write_def $build_dir/3_place.def
