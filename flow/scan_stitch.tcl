# ------------------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains by location, one clock domain each
# ------------------------------------------------------------------------------
# Chains 0 to 6 hold the clk domain and chain 7 the pclk domain. Falling-edge
# flip-flops lead their chain. A flip-flop whose output feeds only the data
# pin of another (a synchronizer's first stage, a shift register) stays just
# ahead of it, so no chain ends on a synchronizer's first stage.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count 8
set clock_chains {clk {0 1 2 3 4 5 6} pclk {7}}
set stripe_height 40.0

# ------------------------------------------------------------------------------
# Clock domain and edge of each flip-flop
# ------------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Source port of a clock net and the number of inversions on the way.
proc clock_source {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {__(clk)?inv} $cell]} {
            incr inversions
            set input A
        } elseif {[regexp {__(clk)?buf} $cell]} {
            set input A
        } elseif {[regexp {__s?dlclkp} $cell]} {
            set input CLK
        } else {
            break
        }
        set net [[$inst findITerm $input] getNet]
    }
    return {}
}

proc scan_flop {inst} {
    regexp {__s(e)?df} [[$inst getMaster] getName]
}

set domain_of {}
set falling   {}
set flops     {}
foreach inst [$block getInsts] {
    if {![scan_flop $inst]} continue
    set clock_pin [$inst findITerm CLK]
    set inverted 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set inverted 1
    }
    set source [clock_source [$clock_pin getNet]]
    if {![llength $source]} {
        error "scan stitch: no clock port found for [$inst getName]"
    }
    lassign $source port inversions
    if {![dict exists $clock_chains $port]} {
        error "scan stitch: [$inst getName] is clocked from $port"
    }
    dict set domain_of $inst $port
    dict set falling $inst [expr {($inverted + $inversions) % 2}]
    lappend flops $inst
}

# ------------------------------------------------------------------------------
# Units that must stay together
# ------------------------------------------------------------------------------
# next: a flip-flop whose Q feeds only the D pin of one flip-flop of its domain.
set next {}
set has_prev {}
foreach inst $flops {
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL" || [llength [$q_net getBTerms]]} continue
    set loads {}
    foreach iterm [$q_net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set follower [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain_of $follower]} continue
    if {[dict get $domain_of $follower] ne [dict get $domain_of $inst] || $follower eq $inst} continue
    if {[dict exists $has_prev $follower]} continue
    dict set next $inst $follower
    dict set has_prev $follower 1
}

# A unit starts at a flip-flop that follows no other; a loop of followers
# starts anywhere.
set starts {}
foreach inst $flops {
    if {![dict exists $has_prev $inst]} { lappend starts $inst }
}
set units {}
set taken {}
foreach start [concat $starts $flops] {
    if {[dict exists $taken $start]} continue
    set unit {}
    set inst $start
    while {$inst ne "" && ![dict exists $taken $inst]} {
        dict set taken $inst 1
        lappend unit $inst
        set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
    }
    lappend units $unit
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# Units run in horizontal stripes, alternately west to east and back, and
# each domain's sequence is cut into chains of equal length.
proc unit_key {unit} {
    global dbu stripe_height
    lassign [[lindex $unit 0] getLocation] x y
    set stripe [expr {int($y / ($stripe_height * $dbu))}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    list $stripe $along
}

proc chain_order {a b} {
    lassign [unit_key $a] stripe_a along_a
    lassign [unit_key $b] stripe_b along_b
    if {$stripe_a != $stripe_b} { return [expr {$stripe_a - $stripe_b}] }
    expr {$along_a < $along_b ? -1 : ($along_a > $along_b)}
}

proc net_of {iterm} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A tie whose outputs drive nothing any more goes, with its nets.
proc remove_unused_tie {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isSpecial] || $net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
        lappend nets $net
    }
    odb::dbInst_destroy $inst
    foreach net $nets { odb::dbNet_destroy $net }
}

# Drive the port from this net, in place of the tie that held it low.
proc drive_port {name net} {
    global block
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set driver [net_driver $old]
        if {$driver ne ""} { remove_unused_tie [$driver getInst] }
    }

    # A tie net that still holds other constant loads keeps the port's name,
    # which a written netlist would take for the port itself.
    set held [$block findNet $name]
    if {$held ne "NULL" && ![llength [$held getBTerms]]} {
        $held rename [string map {"\\[" _ "\\]" "" "[" _ "]" ""} $name]_held
    }
    $bterm connect $net
}

set lengths {}
dict for {clock chains} $clock_chains {
    set domain_units {}
    foreach unit $units {
        if {[dict get $domain_of [lindex $unit 0]] eq $clock} { lappend domain_units $unit }
    }
    set domain_units [lsort -command chain_order $domain_units]
    set total 0
    foreach unit $domain_units { incr total [llength $unit] }
    set share [expr {double($total) / [llength $chains]}]

    set index 0
    set count 0
    set members [dict create]
    foreach unit $domain_units {
        set chain [lindex $chains [expr {min($index, [llength $chains] - 1)}]]
        dict lappend members $chain $unit
        incr count [llength $unit]
        if {$count >= ($index + 1) * $share} { incr index }
    }

    dict for {chain chain_units} $members {
        set rising  {}
        set falls   {}
        foreach unit $chain_units {
            foreach inst $unit {
                if {[dict get $falling $inst]} { lappend falls $inst } else { lappend rising $inst }
            }
        }
        set previous [port_net "scan_in\[$chain\]"]
        foreach inst [concat $falls $rising] {
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $previous
            set previous [net_of [$inst findITerm Q]]
        }
        drive_port "scan_out\[$chain\]" $previous
        dict set lengths $chain [expr {[llength $falls] + [llength $rising]}]
    }
}

# ------------------------------------------------------------------------------
# Clean up and report
# ------------------------------------------------------------------------------
remove_unused_tie [$block findInst scan_tie]

set report [open $report_dir/scan_chains.rpt w]
dict for {clock chains} $clock_chains {
    foreach chain $chains {
        puts $report [format "chain %d  clock %-4s  length %5d" $chain $clock [dict get $lengths $chain]]
    }
}
close $report
puts "scan stitch: [llength $flops] flip-flops in [dict size $lengths] chains"
