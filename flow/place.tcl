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
# Pass-through stages
# ------------------------------------------------------------------------------
# With STAGE_REGIONS = 1 each pass-through stage's flip-flops go to an
# exclusive region of 200 x 50 um in the free band of the south strip, the
# first stage at one third of the core width and the second at two thirds,
# as the specification's floorplan section plans them. Left to the placer,
# both stages lie between x = 1,806 and 3,012 um (R30), and each samp_in bit
# crosses 1.8 to 3.0 mm in one cycle (run record R17, sections 4 and 6).
if {[info exists ::env(STAGE_REGIONS)] && $::env(STAGE_REGIONS)} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_left  [expr {[$core xMin] / double($dbu)}]
    set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
    foreach {stage share} {0 0.3333 1 0.6667} {
        set middle [expr {$core_left + $share * $core_width}]
        set region [odb::dbRegion_create $block samp_stage_$stage]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [expr {round(($middle - 100) * $dbu)}] [expr {round(12 * $dbu)}] \
            [expr {round(($middle + 100) * $dbu)}] [expr {round(62 * $dbu)}]
        set group [odb::dbGroup_create $region samp_stage_${stage}_group]
        set count 0
        foreach inst [$block getInsts] {
            if {[string match u_samp_stage_$stage.* [$inst getName]]} {
                $group addInst $inst
                incr count
            }
        }
        if {!$count} { error "place: pass-through stage $stage has no cells" }
        puts "place: pass-through stage $stage, $count cells, in a region at x = [format %.1f $middle] um"
    }
}

# ------------------------------------------------------------------------------
# Strips
# ------------------------------------------------------------------------------
# Each strip holds only the units that the specification's floorplan section
# lists for it, and the buses that leave them for the channels: in the north
# the ingress, the RPC port, APB and the reset synchronizers, in the south the
# output stage and the pass-through stages. During global placement each
# strip's units form the group of an inclusive region over the strip, which
# keeps every other cell out of it. Left free, the placer put up to 94% of a
# lane's MAC combiner into the north strip (R42), whose tracks then ran short
# over the western columns on every layout of the stagger change; held out of
# the north strip alone, two lanes put 13% of their cells into the south
# strip's free band, and the east end gap ran short (R46, run record R36).
#
# Synthesis names only about half of a unit's cells in its hierarchy, so a
# cell is given to a unit by its nets. The named cells and the lanes' SRAMs
# seed the labels (a lane, a north unit, or another top-level unit), and every
# other cell then takes, round by round, the label that most of its
# neighbours on nets of at most 40 pins carry. A cell still without a label
# after that counts all its nets, and one that reaches no labelled cell at
# all (a tie cell for an output port) stays out of the group.
set strip_units [dict create \
    north {u_ingress u_rpc_port u_apb u_pclk_reset_sync u_clk_reset_sync u_ingress_reset
           u_rpc_reset u_apb_core_reset} \
    south {u_outstage u_samp_stage_0 u_samp_stage_1 u_outstage_reset}]

proc unit_labels {} {
    global strip_units
    set block [ord::get_db_block]
    set label [dict create]
    set open {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            if {[regexp {^g_lane\\?\[([0-9]+)\\?\]} $name -> lane]} { dict set label $inst $lane }
            continue
        }
        if {[$inst isFixed]} { continue }
        set unit [lindex [split $name .] 0]
        if {[regexp {^g_lane(?:_reset)?\\?\[([0-9]+)\\?\]} $name -> lane]} {
            dict set label $inst $lane
        } elseif {$unit in [dict get $strip_units north]} {
            dict set label $inst north
        } elseif {$unit in [dict get $strip_units south]} {
            dict set label $inst south
        } elseif {[string match u_* $name]} {
            dict set label $inst other
        } else {
            lappend open $inst
        }
    }
    foreach limit {40 0} {
        while {[llength $open]} {
            set found [dict create]
            set rest {}
            foreach inst $open {
                set votes [dict create]
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
                    set iterms [$net getITerms]
                    if {$limit && [llength $iterms] > $limit} { continue }
                    foreach other $iterms {
                        set cell [$other getInst]
                        if {$cell ne $inst && [dict exists $label $cell]} {
                            dict incr votes [dict get $label $cell]
                        }
                    }
                }
                if {![dict size $votes]} {
                    lappend rest $inst
                    continue
                }
                set best ""
                set most 0
                foreach key [lsort [dict keys $votes]] {
                    if {[dict get $votes $key] > $most} {
                        set most [dict get $votes $key]
                        set best $key
                    }
                }
                dict set found $inst $best
            }
            if {![dict size $found]} { break }
            set label [dict merge $label $found]
            set open $rest
        }
    }
    puts "place: [llength $open] cells reach no labelled cell and join no group"
    return $label
}

proc strip_regions_create {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set rows_top    [$core yMin]
    set rows_bottom [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set rows_top    [expr {max($rows_top, [[$inst getBBox] yMax])}]
        set rows_bottom [expr {min($rows_bottom, [[$inst getBBox] yMin])}]
    }
    set bounds [dict create north [list $rows_top [$core yMax]] south [list [$core yMin] $rows_bottom]]
    set labels [unit_labels]
    set groups {}
    foreach strip {north south} {
        lassign [dict get $bounds $strip] y1 y2
        set region [odb::dbRegion_create $block ${strip}_strip]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [$core xMin] $y1 [$core xMax] $y2
        set group [odb::dbGroup_create $region ${strip}_strip_group]
        set count 0
        set area 0.0
        dict for {inst unit} $labels {
            if {$unit ne $strip || [[$inst getMaster] isBlock]} { continue }
            $group addInst $inst
            incr count
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
        if {!$count} { error "place: no cell of a $strip strip unit found" }
        puts [format "place: %d cells of %.0f um2 in the %s strip region, y = %.1f to %.1f um" \
            $count $area $strip [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
        lappend groups $group
    }
    return $groups
}

# Adds every movable cell without a group that lies in a strip, such as a port
# buffer, to the strip's group, so that incremental placement keeps it there.
proc strip_regions_join {groups} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} { continue }
        lassign [$inst getLocation] x y
        foreach group $groups {
            set box [lindex [[$group getRegion] getBoundaries] 0]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "place: $count new cells joined the strip groups"
}

# The regions steer global placement only. Repair, the clock tree and the
# legalizer then work without them, since their new cells join no group.
proc strip_regions_remove {groups} {
    foreach group $groups {
        set region [$group getRegion]
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    puts "place: strip regions removed"
}

# ------------------------------------------------------------------------------
# Core reset stages
# ------------------------------------------------------------------------------
# Each unit on the core reset has a reset stage (a register and its scan
# bypass multiplexer) that drives the unit's reset alone. The placer weighs
# the stage's net to hundreds of reset pins as nothing and pulls the stage to
# the reset synchronizer: on R32 all thirteen stages lay within 50 um of it,
# and each lane's reset net crossed the die behind them through up to 40
# buffers (8.3 ns). Each stage goes instead to the median of its reset pins,
# held there while the placer settles the rest, so that repair builds each
# unit's reset tree from inside the unit.
proc reset_stage_sinks {net} {
    set xs {}
    set ys {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} { continue }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            if {[regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } else {
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    return [list $xs $ys]
}

proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Moves each stage to its median and sets it LOCKED, or with PLACED frees the
# stages found by the first call.
proc place_reset_stages {status} {
    global reset_stage_cells
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    if {$status eq "PLACED"} {
        foreach inst $reset_stage_cells { $inst setPlacementStatus PLACED }
        return
    }
    set reset_stage_cells {}
    foreach inst [$block getInsts] {
        if {![regexp {_reset\.stage_q\$} [$inst getName]]} { continue }
        # before scan, the bypass multiplexer is the register's only load
        set loads {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1 || ![string match *__mux2_* [[[lindex $loads 0] getMaster] getName]]} {
            error "place: reset stage [$inst getName] does not drive one bypass multiplexer"
        }
        set bypass [lindex $loads 0]
        set out {}
        foreach iterm [$bypass getITerms] {
            if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
        }
        lassign [reset_stage_sinks $out] xs ys
        if {![llength $xs]} { error "place: reset stage [$inst getName] resets nothing" }
        set x [median $xs]
        set y [median $ys]
        $inst setLocation $x $y
        $bypass setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        foreach cell [list $inst $bypass] {
            $cell setPlacementStatus LOCKED
            lappend reset_stage_cells $cell
        }
        puts [format "place: %s to %.1f %.1f um, the median of %d reset pins" \
            [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $xs]]
    }
    if {![llength $reset_stage_cells]} { error "place: no core reset stage found" }
}

# ------------------------------------------------------------------------------
# Placement and scan chains
# ------------------------------------------------------------------------------
set strip_groups [strip_regions_create]
global_placement -density $place_density
place_reset_stages LOCKED

source $flow_dir/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every port that switches meets a buffer. The ports under case analysis
# (scan_mode) are left out by buffer_ports and get theirs by hand.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [[[ord::get_db_block] findBTerm scan_mode] getNet] \
    -buffer_name scan_mode_buffer -net_name scan_mode_buffered

strip_regions_join $strip_groups
global_placement -density $place_density -incremental -timing_driven
place_reset_stages PLACED
strip_regions_remove $strip_groups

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
