# ------------------------------------------------------------------------------
# revb.tcl : revision B ECO on the routed base database
# ------------------------------------------------------------------------------
# ECO_START names the base revision's 6_final.odb, beside its SPEF files.
# FLOW_DIR is revision B's folder, which gets the base's file names.
source [file join [file dirname [info script]] .. flow setup.tcl]

set start_dir [file dirname $::env(ECO_START)]
read_db $::env(ECO_START)
set ::clock_tree_built 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
set_global_routing_layer_adjustment met1 0.50
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15

set setup_margin   0.10
set hold_margin    0.05
set repeater_cell  sky130_fd_sc_hd__buf_4
set repeater_reach 400.0

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# As in the base flow, scan_en is left free so that repairs see its paths.
read_sdc $flow_dir/../constraints/flm_revb_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
set_max_transition 0.9 [current_design]

# Nets that the ECO changes are estimated from global routes, and the others
# keep the base revision's extracted parasitics.
estimate_parasitics -global_routing
read_spef -corner ss $start_dir/6_final.ss.spef
read_spef -corner ff $start_dir/6_final.ff.spef
puts [format "revb: base at the new budgets: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# ------------------------------------------------------------------------------
# Frozen clock tree
# ------------------------------------------------------------------------------
# Every clock net, every cell that drives one and every clock gate is held,
# so that no repair buffers, sizes, moves or removes them.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend clock_cells [$iterm getInst] }
    }
}
foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} { lappend clock_cells $inst }
}
set clock_cells [lsort -unique $clock_cells]
foreach inst $clock_cells {
    $inst setDoNotTouch 1
}
puts "revb: [llength $clock_cells] clock tree cells held"

# ------------------------------------------------------------------------------
# Base state
# ------------------------------------------------------------------------------
# Cells and connections before the ECO, to find what it moved and which nets
# need new wires. Fill and decap cells leave the rows first, so that new
# cells find room beside the old ones, and come back after routing.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $fill_cells {
        if {[string match $pattern $master]} {
            odb::dbInst_destroy $inst
            break
        }
    }
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc net_state {net} {
    set terms [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend terms [list [$bterm getName] [$box xMin] [$box yMin]]
    }
    lsort $terms
}

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [cell_state $inst]
}
set base_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set base_nets [$net getName] [net_state $net]
}

# Only cells that the ECO adds or resizes move; the others are locked while
# the rows are legalized.
proc legalize_changed {} {
    global block base_cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_cells $name]} continue
        if {[lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Pass-through exit in the south window
# ------------------------------------------------------------------------------
# The window starts 10 um east of two thirds of the die width and is 500 um
# wide. The 160 pins are centred in it at 3.12 um, each on the nearest free
# met2 track, with bit 0 at the west end.
set die         [$block getDieArea]
set die_width   [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_bottom  [expr {[$die yMin] / double($dbu)}]
set window_low  [expr {$die_width * 2.0 / 3.0 + 10}]
set window_high [expr {$window_low + 500.0}]
set pin_pitch   3.12
set samp_bits   [llength [get_ports samp_out*]]
set first_pin   [expr {($window_low + $window_high - ($samp_bits - 1) * $pin_pitch) / 2}]

for {set bit 0} {$bit < $samp_bits} {incr bit} {
    place_pin -pin_name "samp_out\[$bit\]" -layer met2 \
        -location [list [expr {$first_pin + $bit * $pin_pitch}] $die_bottom] -force_to_die_boundary
}

foreach port [get_ports samp_out*] {
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    if {[$box xMin] < $window_low * $dbu || [$box xMax] > $window_high * $dbu || [$box yMin] > [$die yMin]} {
        error "revb: [get_full_name $port] lies outside the window"
    }
}

# ------------------------------------------------------------------------------
# Repeaters of the old exit
# ------------------------------------------------------------------------------
# Each samp_out bit runs from its second-stage flip-flop through a tree of
# repeaters to a port buffer at the east edge, and the scan chain may tap
# that tree on its way. The repeaters that lead only to the old port buffer
# are taken out with it, and those that also lead to another load stay.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "revb: [$inst getName] has no output"
}

proc signal_input_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    if {[llength $found] != 1} { error "revb: [$inst getName] has [llength $found] signal inputs" }
    return [lindex $found 0]
}

proc repeater_kind {inst} {
    foreach cell [get_lib_cells -quiet */[[$inst getMaster] getName]] {
        if {[get_property $cell is_buffer]} { return buffer }
        if {[get_property $cell is_inverter]} { return inverter }
    }
    return ""
}

set removed    {}
set kept_count 0
set flops      {}

for {set bit 0} {$bit < $samp_bits} {incr bit} {
    set port     [$block findBTerm "samp_out\[$bit\]"]
    set port_net [$port getNet]
    set driver   [driver_of $port_net]
    if {$driver eq "NULL"} {
        error "revb: samp_out\[$bit\] is not driven"
    }

    # back to the flip-flop
    set inst [$driver getInst]
    while {[repeater_kind $inst] ne ""} {
        set driver [driver_of [[signal_input_of $inst] getNet]]
        if {$driver eq "NULL"} { error "revb: samp_out\[$bit\] has an undriven repeater" }
        set inst [$driver getInst]
    }
    set flop     $inst
    set flop_net [$driver getNet]
    if {![string match u_samp_stage_1.* [$flop getName]] || ![[$flop getMaster] isSequential]} {
        error "revb: samp_out\[$bit\] starts at [$flop getName], not at the second pass-through stage"
    }
    lappend flops $flop

    # repeaters behind the flip-flop, and those on the way to other loads
    set repeaters {}
    set kept      {}
    set pending   [list [list $flop_net 0 {}]]
    while {[llength $pending]} {
        set pending [lassign $pending next]
        lassign $next net inverted path
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set kind [repeater_kind $inst]
            if {$kind eq ""} {
                lappend kept {*}$path
                continue
            }
            set output [[output_of $inst] getNet]
            if {[llength [$output getBTerms]] && $output ne $port_net} {
                error "revb: [$inst getName] behind samp_out\[$bit\] drives another port"
            }
            lappend repeaters $inst
            set behind [expr {$kind eq "inverter" ? !$inverted : $inverted}]
            if {$output ne $port_net} {
                lappend pending [list $output $behind [concat $path [list $inst]]]
            } elseif {$behind} {
                error "revb: samp_out\[$bit\] is inverted"
            }
        }
    }

    foreach inst $repeaters {
        if {$inst in $kept} continue
        lappend removed [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            $iterm disconnect
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
    incr kept_count [llength [lsort -unique $kept]]
}
puts "revb: [llength $removed] repeaters removed, $kept_count kept for other loads"

# ------------------------------------------------------------------------------
# New exit
# ------------------------------------------------------------------------------
# Each flip-flop drives a chain of repeaters to its pin, the last of them the
# port buffer. The chain runs south from the flip-flop to the bottom row and
# then along it, with a repeater at its start and at least every 400 um.
set repeater_master [[ord::get_db] findMaster $repeater_cell]
set core_bottom     [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set added           0

proc point_along {from_x from_y to_x bottom distance} {
    set drop [expr {$from_y - $bottom}]
    if {$distance <= $drop} { return [list $from_x [expr {$from_y - $distance}]] }
    set step [expr {$to_x >= $from_x ? 1 : -1}]
    list [expr {$from_x + $step * ($distance - $drop)}] $bottom
}

for {set bit 0} {$bit < $samp_bits} {incr bit} {
    set flop [lindex $flops $bit]
    set port [$block findBTerm "samp_out\[$bit\]"]
    set net  [[output_of $flop] getNet]

    # A flip-flop that drove its pin without a repeater keeps its net, and
    # the pin gets one of its own for the new chain.
    if {[$port getNet] eq $net} {
        set port_net [odb::dbNet_create $block "samp_out_port_$bit"]
        $port disconnect
        $port connect $port_net
    }

    set box    [$flop getBBox]
    set from_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set from_y [expr {[$box yMin] / double($dbu)}]
    set box    [$port getBBox]
    set to_x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set length [expr {abs($to_x - $from_x) + $from_y - $core_bottom}]
    set count  [expr {max(1, int(ceil($length / $repeater_reach)))}]

    for {set index 0} {$index < $count} {incr index} {
        lassign [point_along $from_x $from_y $to_x $core_bottom [expr {$length * $index / $count}]] x y
        set inst [odb::dbInst_create $block $repeater_master "samp_out_repeater_${bit}_$index"]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        [signal_input_of $inst] connect $net
        if {$index == $count - 1} {
            set net [$port getNet]
        } else {
            set net [odb::dbNet_create $block "samp_out_wire_${bit}_$index"]
        }
        [output_of $inst] connect $net
        incr added
    }
}
connect_supplies
puts "revb: $added repeaters added on the new exit"
legalize_changed
puts [format "revb: new exit: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Only ports whose budgets rose should miss. Logic keeps its form, so only
# sizes and buffers change. Hold is repaired only where the ECO broke it.
#
# Each pass-through input runs about 2 mm along the south strip to the first
# stage through a chain of repeaters. On such chains sign-off's extraction
# left 0.41 ns less slack than the flow's (samp_in[5] on E04: +0.168 ns in the
# flow, -0.239 ns in sign-off S07). The inputs are therefore repaired against
# a budget longer by that gap, and the specification's budget is set again
# after the repair.
set samp_ports      [get_ports {samp_in[*]}]
set samp_repair_gap 0.45
set_input_delay {*}$core_ref -max [expr {$samp_budget + $samp_repair_gap}] $samp_ports
repair_timing -setup -setup_margin $setup_margin \
    -skip_pin_swap -skip_gate_cloning -skip_last_gasp
set_input_delay {*}$core_ref -max $samp_budget $samp_ports
if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $hold_margin
}
buffer_bare_ports
puts [format "revb: repaired: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

legalize_changed

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Nets whose pins changed or moved lose their wires and are routed again.
# The detailed router cures antenna violations on them itself.
proc reroute_changed {} {
    global block base_cells base_nets
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne [cell_state $inst]} {
            lappend changed $inst
        }
    }
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [$iterm getNet] }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [net_state $net]} {
            lappend nets $net
        }
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "revb: [llength $changed] cells changed, [llength $nets] nets to route"
}

reroute_changed
global_route -end_incremental -congestion_report_file $report_dir/revb.congestion.rpt

detailed_route -output_drc $report_dir/revb.drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
if {[file size $report_dir/revb.drc.rpt] > 0} {
    error "revb: the detailed route left violations, listed in $report_dir/revb.drc.rpt"
}

filler_placement $fill_cells
connect_supplies

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
# Extraction drops the router's patches, so the database and DEF come first.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
    $build_dir/6_final.v

extract_parasitics -ext_model_file $::env(RCX_MAX)
write_spef $build_dir/6_final.ss.spef
extract_parasitics -ext_model_file $::env(RCX_MIN)
write_spef $build_dir/6_final.ff.spef

read_spef -corner ss $build_dir/6_final.ss.spef
read_spef -corner ff $build_dir/6_final.ff.spef

report_stage 6_final
report_checks -path_delay max -to [get_ports {samp_out[*] chip_data[*] chip_strobe}] \
    -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/6_final.ports.rpt
report_checks -path_delay max -from [get_ports samp_in*] \
    -group_path_count 5 -format full_clock_expanded -digits 3 >> $report_dir/6_final.ports.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final.electrical.rpt
check_antennas -report_file $report_dir/6_final.antenna.rpt
puts [format "revb: final, extracted: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
