# ------------------------------------------------------------------------------
# clock_slew.tcl : buffers after the clock drivers whose register pins are slow
# ------------------------------------------------------------------------------
# Sign-off holds every register clock pin to 150 ps at the typical corner.
# A clock gate drives its group of at most nine registers without a buffer,
# and where legalisation spreads a group along one row, or the router takes
# its net round a crowded spot, the pins come out slow: on R33 lane 0's RPC
# group 11 had a 155 um net and about 161 ps at the typical corner. Such nets
# are known only once routed, so this stage reads them on the routed database
# and gives each a clock buffer at the middle of its registers, which then
# drives them in place of the gate or leaf buffer.
#
# The limits are read at ss_100C_1v60 on the max extraction rules, where the
# flow's figures are made. The typical corner in sign-off reads 0.58 of that
# on gate nets (147.86 ps for 254.76 ps at the worst pin of S08) and 0.62 on
# the clkbuf_16 leaf nets (149.92 ps in S12 at a pin near 240 ps here), so
# 245 ps on a net that a clock gate drives and 230 ps on any other keep both
# under about 143 ps. Each buffer adds about 0.3 ns to its registers' clock,
# and with one limit of 230 ps for all, R48 took 11 such buffers behind gates
# and its latest register came out 15 ps over the 4.5 ns insertion limit.
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

set gate_slew_limit 0.245
set pin_slew_limit  0.230
set slew_buffer    sky130_fd_sc_hd__clkbuf_8

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Slow register clock pins
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_MAX)
write_spef $build_dir/5_1_clock_slew.ss.spef
read_spef -corner ss $build_dir/5_1_clock_slew.ss.spef

# Clock nets, each with its register clock pins over the limit of its
# driver. The SRAMs' clock pins are left out, as sign-off leaves them out of
# this limit.
proc slow_clock_nets {gate_limit limit} {
    set nets [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set by_gate 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
                set by_gate 1
            }
        }
        if {$by_gate && $slew <= $gate_limit} continue
        dict lappend nets [$net getId] [list [get_full_name $pin] $slew]
    }
    return $nets
}

set slow_nets [slow_clock_nets $gate_slew_limit $pin_slew_limit]
set worst 0.0
dict for {net pins} $slow_nets {
    foreach pin $pins {
        set worst [expr {max($worst, [lindex $pin 1])}]
    }
}
puts [format "clock slew: %d nets with register clock pins over %.3f ns (%.3f ns behind a gate) at ss_100C_1v60, worst %.3f ns" \
    [dict size $slow_nets] $pin_slew_limit $gate_slew_limit $worst]

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------
# Fill and decap cells leave the rows, so that the buffers find room beside
# the registers, and come back after routing.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $fill_cells {
        if {[string match $pattern $master]} {
            odb::dbInst_destroy $inst
            break
        }
    }
}

global_route -start_incremental

set buffers {}
set count 0
dict for {id pins} $slow_nets {
    set net  [odb::dbNet_getNet $block $id]
    set name [$net getName]
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr loads
    }
    set middle [list [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]]
    # The tree holds its cells and nets; the driver and the net are let go
    # for the insertion and held again after it.
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set held [list [$driver isDoNotTouch] [$net isDoNotTouch]]
    $driver setDoNotTouch 0
    $net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $slew_buffer -net $net -location $middle \
        -buffer_name clock_slew_$count -net_name clock_slew_net_$count]
    $driver setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
    lappend buffers $buffer
    puts [format "clock slew: %s, %d loads, buffered at %.1f %.1f um" $name $loads {*}$middle]
    incr count
}

# Only the new buffers move; every other cell is held while the rows are
# legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[string match clock_slew_* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# The buffered nets and the new ones lose their wires and are routed again.
set nets {}
foreach inst [$block getInsts] {
    if {![string match clock_slew_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [$iterm getNet] }
    }
}
foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $report_dir/5_1_clock_slew.congestion.rpt

detailed_route -output_drc $report_dir/5_1_clock_slew.drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

filler_placement $fill_cells
connect_supplies

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_MAX)
write_spef $build_dir/5_1_clock_slew.ss.spef
read_spef -corner ss $build_dir/5_1_clock_slew.ss.spef
extract_parasitics -ext_model_file $::env(RCX_MIN)
write_spef $build_dir/5_1_clock_slew.ff.spef
read_spef -corner ff $build_dir/5_1_clock_slew.ff.spef

set left [slow_clock_nets $gate_slew_limit $pin_slew_limit]
if {[dict size $left]} {
    error "clock slew: [dict size $left] nets still over $pin_slew_limit ns:\
        [lmap id [dict keys $left] {[odb::dbNet_getNet $block $id] getName}]"
}
puts [format "clock slew: %d buffers; setup %.3f ns, hold %.3f ns" $count [worst_slack -max] [worst_slack -min]]

report_stage 5_1_clock_slew

run_hook clock_slew
save_stage 5_1_clock_slew
