# ------------------------------------------------------------------------------
# picture.tcl : layout picture of the final DEF
# ------------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DIR)/6_final.def

save_image -width 1600 $::env(FLOW_DIR)/6_final.png
