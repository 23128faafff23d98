# ------------------------------------------------------------------------------
# picture.tcl : layout picture of the final DEF
# ------------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DIR)/6_final.def

# The met5 straps are the supply pins and would cover the picture.
save_image -width 1000 -display_option {Layers/met5 false} -display_option {Layers/via4 false} \
    $::env(FLOW_DIR)/6_final.png
