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
# Each layer keeps the share of its tracks that detailed routing was seen
# to fill without a violation in the gcells that global routing had found
# full (99th percentile of scripts/track_usage on runs R05 and R21, the lower
# of the two): met1 56%, met2 78%, met3 95%, met4 114%. The upper layers pass
# their track count because the router lays them off the track grid at
# their least pitch. met4 keeps 5% for the straps' vias.
set layer_adjustments {met1 0.45 met2 0.20 met3 0.05 met4 0.05}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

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
# Each gap between neighbouring macros of a row is a channel. A net with a
# vertical guide across the channel's middle uses a track there; those with
# every pin inside the channel are local, the others cross. Both are counted
# against the channel's usable vertical tracks, met2 and met4 less their
# global-route adjustment.
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}

proc inside {net x_low x_high y_low y_high} {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} { return 0 }
    }
    return 1
}

set vertical [dict create \
    met2 [list 0.46 [dict get $layer_adjustments met2]] \
    met4 [list 0.92 [dict get $layer_adjustments met4]]]
set usage [open $report_dir/5_route.channels.rpt w]
puts $usage [format "%-6s %-8s %9s %9s %10s %6s %8s %9s %7s" row channel x_low x_high crossings local usable crossing% total%]
set row_tops [lsort -integer [dict keys $rows]]
foreach row_y $row_tops {
    set boxes [lsort -integer -index 0 [dict get $rows $row_y]]
    set row_name [expr {$row_y == [lindex $row_tops end] ? "north" : "south"}]
    for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
        lassign [lindex $boxes $index] -- x_low y_low y_high
        set x_high [lindex [lindex $boxes [expr {$index + 1}]] 0]
        set y_mid [expr {($y_low + $y_high) / 2}]
        set usable 0
        dict for {layer rule} $vertical {
            lassign $rule pitch adjustment
            set usable [expr {$usable + int(($x_high - $x_low) / ($pitch * $dbu) * (1 - $adjustment))}]
        }
        set crossings 0
        set local 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            set crosses 0
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                if {[[$guide getLayer] getName] ni [dict keys $vertical]} continue
                if {[$box yMin] <= $y_mid && [$box yMax] >= $y_mid && [$box xMax] > $x_low && [$box xMin] < $x_high} {
                    set crosses 1
                    break
                }
            }
            if {!$crosses} continue
            if {[inside $net $x_low $x_high $y_low $y_high]} { incr local } else { incr crossings }
        }
        puts $usage [format "%-6s %-8d %9.1f %9.1f %10d %6d %8d %8.1f%% %6.1f%%" $row_name $index \
            [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] $crossings $local $usable \
            [expr {100.0 * $crossings / $usable}] [expr {100.0 * ($crossings + $local) / $usable}]]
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
buffer_bare_ports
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
# Cell cuts missing from the LEF
# ------------------------------------------------------------------------------
# Some cell layouts hold an mcon that their LEF leaves out, such as the one
# under the first li1 port of SET_B and RESET_B in the scan flip-flops. A
# router via dropped onto that port merges with it into a cut 0.295 um long
# (ct.1_b), which the router's own check cannot see. Each such cut becomes
# an obstruction of its cell, so that vias keep their spacing from it.
source $flow_dir/cell_cuts.tcl
set cut_layer [[[ord::get_db] getTech] findLayer mcon]
foreach {name boxes} $cell_cuts {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} continue
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $master $cut_layer \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    }
}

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
