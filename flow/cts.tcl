# ------------------------------------------------------------------------------
# cts.tcl : clock trees, then timing repair against the built trees
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_place.odb
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Strong cells and clusters of 30 registers keep the tree shallow: the
# insertion budget is 4.0 ns at the slow corner over a 3.5 mm die. Without a
# skew bound the branches behind the clock gates came out about 1 ns late. A
# bound of 0.45 ns cut that by a quarter on the same placement, and tighter
# bounds of 0.3 and 0.2 ns made it worse again.
set tree_cells   {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set root_cell    sky130_fd_sc_hd__clkbuf_16
set cluster_size 30
set max_skew     0.45
set hold_margin  0.05

# Sign-off holds register clock pins to 150 ps at the typical corner, about
# two thirds of their slew at the slow corner, where the tree is built.
set sink_slew    0.22

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that they exchange data with. Their clock pins
# leave the net for the build and join the register tree's nearest leaf after.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk0]
    dict set sram_clocks $inst [$pin getNet]
    $pin disconnect
}

# The clock gates of the RTL stay as they are, without copies. Their
# dont_touch is lifted for the build, so that their outputs get trees.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend clock_gates $inst
        $inst setDoNotTouch 0
    }
}

clock_tree_synthesis -root_buf $root_cell -buf_list $tree_cells -sink_clustering_size $cluster_size \
    -max_sink_slew $sink_slew -max_skew $max_skew -no_gate_clones

foreach inst $clock_gates {
    $inst setDoNotTouch 1
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc net_driver_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

# Nets below a root through tree buffers that clock flip-flops; the nets into
# clock gates lie higher up the tree.
proc tree_leaves {root} {
    set leaves {}
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inversions]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {__clk(buf|inv)} $cell match kind]} {
                set out [[net_driver_of $inst] getNet]
                lappend queue $out [expr {$inversions + ($kind eq "inv")}]
            } elseif {[regexp {__s?e?df} $cell] && [$iterm isClocked] && $inversions % 2 == 0 && $net ni $leaves} {
                lappend leaves $net
            }
        }
    }
    return $leaves
}

dict for {inst net} $sram_clocks {
    set pin [$inst findITerm clk0]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach leaf [tree_leaves $net] {
        set driver [net_driver $leaf]
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { set best $net }
    $pin connect $best
    puts [format "sram clock: %s on %s, %.0f um from its driver" [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# ------------------------------------------------------------------------------
# Timing against the built trees
# ------------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 3 > $report_dir/4_cts.clock.rpt
report_clock_latency -digits 3 >> $report_dir/4_cts.clock.rpt
report_stage 4_cts

run_hook cts
save_stage 4_cts
