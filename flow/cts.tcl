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
set gate_root_cell sky130_fd_sc_hd__clkbuf_8
set cluster_size 30
set gate_cluster_size 40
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

# ------------------------------------------------------------------------------
# Clock gates beside their registers
# ------------------------------------------------------------------------------
# Each gate of the RTL drives one group of at most nine flip-flops. The gate
# moves to the middle of its group, and the group closes up round it to a
# tenth of its spread, so that the gate drives the group without a buffer and
# takes about as long as a leaf buffer with its cluster. The gates stay as
# they are, without copies.
set group_limit  9
set group_shrink 0.1
set group_reach  80

proc gate_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [lmap load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set load
            }]
        }
    }
}

proc load_middle {inst} {
    set loads [gate_loads $inst]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

set clock_gates {}
set large_gates {}
set small_gates {}
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    lappend clock_gates $inst
    $inst setDoNotTouch 0
    set loads [gate_loads $inst]
    if {[llength $loads] > $group_limit} {
        lappend large_gates $inst
        continue
    }
    lappend small_gates $inst
    lassign [load_middle $inst] middle_x middle_y
    $inst setLocation $middle_x $middle_y
    foreach iterm $loads {
        set register [$iterm getInst]
        lassign [$register getLocation] x y
        $register setLocation [expr {round($middle_x + $group_shrink * ($x - $middle_x))}] \
                              [expr {round($middle_y + $group_shrink * ($y - $middle_y))}]
    }
}
detailed_placement

# Where the rows are full, legalisation can move a group some way from its
# gate, so each gate moves once more to the middle of its legal group.
foreach inst $small_gates {
    $inst setLocation {*}[load_middle $inst]
}
detailed_placement

# A gate still far from its group gets a buffer from the tree builder. At
# 80 um from its farthest register the gate drives about 40 fF, 0.24 ns of
# slew at ss_100C_1v60 and about 0.15 ns at the typical corner.
set far_gates 0
foreach inst $small_gates {
    lassign [$inst getLocation] gate_x gate_y
    foreach iterm [gate_loads $inst] {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $group_reach * 1000} {
            lappend large_gates $inst
            incr far_gates
            break
        }
    }
}
puts "clock gates: [llength $small_gates] drive their groups, $far_gates of them from over $group_reach um away"

# ------------------------------------------------------------------------------
# Clock trunk
# ------------------------------------------------------------------------------
# An H-tree of the strongest clock buffer runs from the clk pin down the middle
# channel to the centre of the spine and splits along the spine in three
# levels to the middles of eight columns. There each column feeds a tap in the
# north and one in the south half of the spine through one buffer, and a tap in
# each strip through one buffer each. Every tap is reached through the same
# five buffers, and every spine tap through the same wire lengths. Each buffer
# drives one wire of at most 1,000 um, so that a stage takes about 0.4 ns at
# ss_100C_1v60 (see the specification's clocking section). The tree builder
# then grows a tree below each tap from the clock pins nearest to it.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set columns    8
set least_sinks 40

set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top    [expr {[$core yMax] / 1000.0}]
set core_width  [expr {([$core xMax] - [$core xMin]) / 1000.0}]

# The spine lies between the north and south macro rows, the strips between
# the rows and the core edges.
set middle_y   [expr {($core_bottom + $core_top) / 2}]
set spine_low  $core_bottom
set spine_high $core_top
set south_row  $middle_y
set north_row  $middle_y
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    if {[$box yMax] / 1000.0 < $middle_y} {
        set spine_low [expr {max($spine_low, [$box yMax] / 1000.0)}]
        set south_row [expr {min($south_row, [$box yMin] / 1000.0)}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin] / 1000.0)}]
        set north_row  [expr {max($north_row, [$box yMax] / 1000.0)}]
    }
}
set spine_y     [expr {($spine_low + $spine_high) / 2}]
set tap_offset  [expr {($spine_high - $spine_low) / 4}]
set column_step [expr {$core_width / $columns}]
set tap_rows [dict create \
    south_strip [expr {($core_bottom + $south_row) / 2}] \
    south       [expr {$spine_y - $tap_offset}] \
    north       [expr {$spine_y + $tap_offset}] \
    north_strip [expr {($north_row + $core_top) / 2}]]
puts [format "clock trunk: spine %.1f to %.1f um, tap rows %s" $spine_low $spine_high $tap_rows]

set clock_net [$block findNet clk]
set clock_pin [$block findBTerm clk]
set pin_box   [$clock_pin getBBox]
set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
set pin_y     [expr {$core_top - 5.0}]

# Taps, each with the clock pins of the registers nearest to it, and beside
# each a tap for the clock gates. The gates' trees come out one level shallower
# than the registers', which makes up for the gate. A tap with too few pins
# near it is left out, and its pins go to the next tap of their kind.
set sink_points {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set kind [expr {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
    lappend sink_points [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] $kind]
}

proc assign_sinks {taps sink_points} {
    set tap_sinks {}
    foreach sink $sink_points {
        lassign $sink pin x y kind
        set best ""
        dict for {name point} $taps {
            lassign $point tap_x tap_y tap_kind
            if {$tap_kind ne $kind} continue
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        dict lappend tap_sinks $best $pin
    }
    return $tap_sinks
}

set least_sinks [dict create registers 40 gates 4]
set taps {}
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $column_step}]
    dict for {row y} $tap_rows {
        dict set taps ${column}_$row [list $x $y registers]
        dict set taps ${column}_${row}_gates [list $x $y gates]
    }
}
set tap_sinks [assign_sinks $taps $sink_points]
dict for {name point} $taps {
    set least [dict get $least_sinks [lindex $point 2]]
    if {![dict exists $tap_sinks $name] || [llength [dict get $tap_sinks $name]] < $least} {
        dict unset taps $name
    }
}
set tap_sinks [assign_sinks $taps $sink_points]

proc trunk_buffer {name point loads {cell ""}} {
    global trunk_cell block
    if {$cell eq ""} {
        set cell $trunk_cell
    }
    insert_buffer -buffer_cell $cell -load_pins $loads -load_pins_on_diff_nets \
        -location $point -buffer_name $name -net_name ${name}_net
    foreach inst [$block getInsts] {
        if {[regexp "^${name}\\d*\$" [$inst getName]]} {
            return $inst
        }
    }
    error "clock trunk: buffer $name was not inserted"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc input_pin {inst} {
    return "[$inst getName]/A"
}

set tap_nets  {}
set tap_cells {}
dict for {name point} $taps {
    lassign $point x y kind
    set inst [trunk_buffer clk_tap_$name [list $x $y] [dict get $tap_sinks $name]]
    dict lappend tap_nets $kind [[output_net $inst] getName]
    dict set tap_cells $name $inst
    puts [format "clock trunk: tap %s at %.0f %.0f um, %d %s" $name $x $y [llength [dict get $tap_sinks $name]] $kind]
}

# Column buffers in the middle of each pair of columns, one for the two spine
# taps and one for each strip tap of a column
set trunk_cells {}
set level_cells {}
for {set pair 0} {$pair < $columns / 2} {incr pair} {
    set node_x [expr {$core_left + (2 * $pair + 1) * $column_step}]
    set cells {}
    foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        set feeds [list spine [list ${column}_south ${column}_north ${column}_south_gates ${column}_north_gates] \
                        south_strip [list ${column}_south_strip ${column}_south_strip_gates] \
                        north_strip [list ${column}_north_strip ${column}_north_strip_gates]]
        foreach {feed names} $feeds {
            set loads {}
            foreach name $names {
                if {[dict exists $tap_cells $name]} {
                    lappend loads [input_pin [dict get $tap_cells $name]]
                }
            }
            if {[llength $loads] == 0} continue
            set inst [trunk_buffer clk_column_${column}_$feed [list $node_x $spine_y] $loads]
            lappend cells $inst
            lappend trunk_cells $inst
        }
    }
    lappend level_cells $cells
}

# Spine levels, from the pairs of columns up to the centre. Each node drives
# its two children through one buffer per branch.
set level 2
while {[llength $level_cells] > 1} {
    set parents {}
    set span [expr {$core_width / ([llength $level_cells] / 2)}]
    foreach {left right} $level_cells {
        set node_x [expr {$core_left + ([llength $parents] + 0.5) * $span}]
        set pair {}
        foreach children [list $left $right] branch {west east} {
            set loads [lmap child $children {input_pin $child}]
            set inst [trunk_buffer clk_spine_${level}_[llength $parents]_$branch [list $node_x $spine_y] $loads]
            lappend pair $inst
            lappend trunk_cells $inst
        }
        lappend parents $pair
    }
    set level_cells $parents
    incr level -1
}
set centre [lindex $level_cells 0]

# From the pin down the middle channel to the centre
lappend trunk_cells [trunk_buffer clk_root [list $pin_x $pin_y] [lmap child $centre {input_pin $child}]]
detailed_placement

# Trunk wires at twice the width and spacing on met3 and met4
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
foreach inst $trunk_cells {
    set net [output_net $inst]
    $net setDoNotTouch 1
    assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst [concat $trunk_cells [dict values $tap_cells]] {
    $inst setDoNotTouch 1
}

# Trees behind the large gates first, then those of the gates' taps with
# larger clusters, then those of the registers' taps and the APB clock.
# An empty list would have the builder grow a tree on every clock, so the
# call is left out when no gate needs one.
set gate_nets [lmap inst $large_gates {[output_net $inst] getName}]
if {[llength $gate_nets] > 0} {
    clock_tree_synthesis -clk_nets $gate_nets -root_buf $gate_root_cell -buf_list $tree_cells \
        -sink_clustering_size $cluster_size -max_sink_slew $sink_slew -no_gate_clones
}
clock_tree_synthesis -clk_nets [dict get $tap_nets gates] -root_buf $root_cell -buf_list $tree_cells \
    -sink_clustering_size $gate_cluster_size -max_sink_slew $sink_slew -no_gate_clones
clock_tree_synthesis -clk_nets [concat [dict get $tap_nets registers] pclk] -root_buf $root_cell -buf_list $tree_cells \
    -sink_clustering_size $cluster_size -max_sink_slew $sink_slew -max_skew $max_skew -no_gate_clones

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
# Tap trim
# ------------------------------------------------------------------------------
# The taps' trees differ in depth with their pin counts and spans, and the strip
# taps sit at the end of longer wires. Each round times the registers below
# every tap and takes the middle of their earliest and latest arrival. The
# target is the latest middle of the first round. A tap whose middle lies a
# whole trim buffer (about 0.16 ns at ss_100C_1v60) or more below the target
# gets one more buffer ahead of it; one that lies less, but more than the fine
# step below, has its last trim buffer made one size weaker. No tap is pushed
# past the target, so the target holds from round to round.
set trim_sizes  {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set trim_step   0.16
set fine_step   0.05
set trim_rounds 10

proc tap_registers {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {__clkbuf|__buf|__sdlclkp} $cell]} {
                if {[string match *__sdlclkp_* $cell] && [[$iterm getMTerm] getName] ne "CLK"} continue
                lappend queue [output_net $inst]
            } elseif {[$iterm isClocked]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

proc tap_middles {tap_pins} {
    set middles {}
    dict for {name pins} $tap_pins {
        set early 1e9
        set late  -1e9
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && $arrival < 1e6} {
                set early [expr {min($early, $arrival)}]
                set late  [expr {max($late, $arrival)}]
            }
        }
        dict set middles $name [expr {($early + $late) / 2}]
    }
    return $middles
}

set ::clock_tree_built 1
read_constraints
set tap_pins {}
dict for {name inst} $tap_cells {
    dict set tap_pins $name [get_pins [tap_registers [output_net $inst]]]
}
set trims {}
for {set round 1} {$round <= $trim_rounds} {incr round} {
    estimate_parasitics -placement
    set middles [tap_middles $tap_pins]
    if {$round == 1} {
        set target [tcl::mathfunc::max {*}[dict values $middles]]
    }
    set changes 0
    dict for {name middle} $middles {
        set gap  [expr {$target - $middle}]
        set tap  [dict get $tap_cells $name]
        if {$gap >= $trim_step} {
            set feed [[$tap findITerm A] getNet]
            $tap setDoNotTouch 0
            $feed setDoNotTouch 0
            set buffer [trunk_buffer clk_trim_${name}_$round [lmap value [$tap getLocation] {expr {$value / 1000.0}}] \
                [list [input_pin $tap]] [lindex $trim_sizes 0]]
            $feed setDoNotTouch 1
            $tap setDoNotTouch 1
            $buffer setDoNotTouch 1
            [output_net $buffer] setDoNotTouch 1
            dict set trims $name $buffer
            incr changes
        } elseif {$gap >= $fine_step && [dict exists $trims $name]} {
            set buffer [dict get $trims $name]
            set size [lsearch $trim_sizes [[$buffer getMaster] getName]]
            if {$size < [llength $trim_sizes] - 1} {
                $buffer setDoNotTouch 0
                $buffer swapMaster [[ord::get_db] findMaster [lindex $trim_sizes [expr {$size + 1}]]]
                $buffer setDoNotTouch 1
                incr changes
            }
        }
    }
    puts [format "tap trim: round %d, target %.3f ns, middles %.3f to %.3f ns, %d changes" $round $target \
        [tcl::mathfunc::min {*}[dict values $middles]] [tcl::mathfunc::max {*}[dict values $middles]] $changes]
    if {$changes == 0} break
    detailed_placement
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
buffer_bare_ports
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 3 > $report_dir/4_cts.clock.rpt
report_clock_latency -digits 3 >> $report_dir/4_cts.clock.rpt
report_stage 4_cts

run_hook cts
save_stage 4_cts
