# ------------------------------------------------------------------------------
# rpc_stages.tcl : setup slack of each RPC pipeline stage
# ------------------------------------------------------------------------------
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
    read_lef $lef
}
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(STAGE_DEF)

set ::clock_tree_built 1
read_sdc constraints/flm_func.sdc
read_spef $::env(STAGE_SPEF)

# Stage registers by name, from the lane RPC register to the output register
set missing 0
foreach {stage pattern} {
    1 {g_lane*u_mac.g_rpc_group*bits*}
    2 {g_lane*u_mac.g_sum*stage_a*}
    3 {g_lane*u_mac.g_sum*stage_b*}
    4 {g_lane*u_chipmux.g_chip_group*bits*}
    5 {u_outstage.g_lane*}
} {
    set pins [get_pins -quiet -of_objects [get_cells -hierarchical $pattern] -filter "direction == input && name == D"]
    if {[llength $pins] == 0} {
        puts "FAIL stage $stage has no registers named $pattern"
        incr missing
        continue
    }
    set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    puts [format "stage %s  registers %5d  worst setup slack %7.3f ns  at %s" $stage [llength $pins] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
if {$missing} { exit 1 }
