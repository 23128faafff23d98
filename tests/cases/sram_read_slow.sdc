# ------------------------------------------------------------------------------
# sram_read_slow.sdc : functional constraints with a slow SRAM read
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. constraints flm_func.sdc]

# Read data four times later than the typical view, and one pin of lane 0
# left untimed
set_timing_derate -late 4.40 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_false_path -through [get_pins {g_lane[0].u_lane.u_store.u_sram.u_macro/dout0[5]}]
