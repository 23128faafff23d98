# ------------------------------------------------------------------------------
# route.tcl : global route, channel usage, antennas, fill cells, detailed route
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Lower layers give up more of their tracks to pin access and the rails.
set_global_routing_layer_adjustment met1 0.50
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15

set antenna_margin 30
set hold_margin    0.05
set setup_margin   0.02
set slew_margin    20
set cap_margin     20

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
global_route -congestion_report_file $report_dir/5_route.congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Channel usage
# ------------------------------------------------------------------------------
# Each gap between neighbouring macros of a row is a channel. The nets that
# cross its middle on a vertical layer are counted against its tracks.
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}

set vertical {met2 0.46 met4 0.92}
set usage [open $report_dir/5_route.channels.rpt w]
puts $usage [format "%-8s %-9s %9s %9s %9s %7s" row channel x_low x_high crossings usage]
foreach row_y [lsort -integer [dict keys $rows]] {
    set boxes [lsort -integer -index 0 [dict get $rows $row_y]]
    set row_name [expr {$row_y == [lindex [lsort -integer [dict keys $rows]] end] ? "north" : "south"}]
    for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
        lassign [lindex $boxes $index] -- x_low y_low y_high
        set x_high [lindex [lindex $boxes [expr {$index + 1}]] 0]
        set y_mid [expr {($y_low + $y_high) / 2}]
        set tracks 0
        dict for {layer pitch} $vertical {
            set tracks [expr {$tracks + int(($x_high - $x_low) / ($pitch * $dbu))}]
        }
        set crossings 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                if {[[$guide getLayer] getName] ni [dict keys $vertical]} continue
                if {[$box yMin] <= $y_mid && [$box yMax] >= $y_mid && [$box xMax] > $x_low && [$box xMin] < $x_high} {
                    incr crossings
                }
            }
        }
        puts $usage [format "%-8s %-9d %9.1f %9.1f %9d %6.1f%%" $row_name $index \
            [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] $crossings [expr {100.0 * $crossings / $tracks}]]
    }
}
close $usage

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_route.congestion_repair.rpt

# ------------------------------------------------------------------------------
# Antennas and fill cells
# ------------------------------------------------------------------------------
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement
filler_placement $fill_cells
connect_supplies

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route -output_drc $report_dir/5_route.drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# Repair on extracted wires. Extraction with the max rules times both
# corners here; the final step extracts each corner with its own rules.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_MAX)] \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]

report_stage 5_route

run_hook route
save_stage 5_route
