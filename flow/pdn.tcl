# ------------------------------------------------------------------------------
# pdn.tcl : power grid
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/1_floorplan.odb
connect_supplies

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# met1 rails along the rows, met4 straps over the logic, met5 straps over the
# whole core. The met5 straps are the block's supply pins.
set_voltage_domain -name CORE -power vccd1 -ground vssd1

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 50.0 -offset 10.0
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The met5 straps cross each SRAM and join its met4 vccd1 and vssd1 stripes.
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

run_hook pdn
save_stage 2_pdn
