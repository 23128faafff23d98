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

global_placement -density $place_density -incremental -timing_driven
place_reset_stages PLACED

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
