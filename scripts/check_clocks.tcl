# ------------------------------------------------------------------------------
# check_clocks.tcl : clock insertion delay, skew and slew on the layout
# ------------------------------------------------------------------------------
set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)
set report $::env(CLOCK_REPORT)

set insertion_limit  4.5
set insertion_budget 4.0
set skew_limit       0.6
set clocks           {clk pclk}

set failures 0
set out [open $report w]

proc note {text} {
    global out
    puts $out $text
    puts $text
}

proc fail {text} {
    global failures
    incr failures
    note "FAIL $text"
}

# ------------------------------------------------------------------------------
# Views, one corner a session
# ------------------------------------------------------------------------------
foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
define_corners $corner
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# set_max_transition is wrapped while the SDC is read, so that its clock-path
# limits are known here; the timer still gets every call unchanged.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                lappend ::clock_path_limits $word
                break
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

read_spef $::env(CLOCK_SPEF)

# ------------------------------------------------------------------------------
# Clock pins of registers and SRAMs
# ------------------------------------------------------------------------------
# Insertion delay is the latest arrival at a register clock pin, with the
# SDC's late derate. Skew is the spread of those late arrivals; the spread
# from the earliest early arrival, which adds the derates, is printed too.
proc arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

note [format "%-6s %-6s %-6s %-9s %5s %9s %9s %9s %9s" \
    corner mode clock sinks count latest earliest skew ocv_skew]

foreach clock $clocks {
    set registers {}
    set srams     {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock]] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sky130_sram_* $cell]} {
            lappend srams $pin
        } else {
            lappend registers $pin
        }
    }

    # The SRAM's Liberty times it from the falling edge; it is reported by the
    # arrival of the rising edge like the registers.
    foreach pin [all_registers -clock_pins -edge_triggered -fall_clock [get_clocks $clock]] {
        if {![string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            fail "[get_full_name $pin] is clocked on the falling edge, which this check does not time"
        }
    }
    if {[llength $registers] == 0} {
        fail "$clock reaches no register"
        continue
    }

    foreach {sinks pins} [list registers $registers srams $srams] {
        if {[llength $pins] == 0} {
            continue
        }
        set late_max  -1e9
        set late_min   1e9
        set early_min  1e9
        set untimed    {}
        foreach pin $pins {
            set late  [arrival $pin max]
            set early [arrival $pin min]
            if {$late eq "" || $early eq ""} {
                lappend untimed [get_full_name $pin]
                continue
            }
            if {$late > $late_max} { set late_max $late; set latest_pin [get_full_name $pin] }
            if {$late < $late_min} { set late_min $late }
            if {$early < $early_min} { set early_min $early; set earliest_pin [get_full_name $pin] }
        }
        set skew     [expr {$late_max - $late_min}]
        set ocv_skew [expr {$late_max - $early_min}]
        note [format "%-6s %-6s %-6s %-9s %5d %9.3f %9.3f %9.3f %9.3f" \
            $corner $mode $clock $sinks [llength $pins] $late_max $early_min $skew $ocv_skew]
        note "       latest   $latest_pin"
        note "       earliest $earliest_pin"
        if {[llength $untimed] > 0} {
            set text "$corner $mode $clock: [llength $untimed] clock pins of $sinks have no rising arrival, such as [lindex $untimed 0]"
            if {$sinks eq "registers"} {
                fail $text
            } else {
                note "NOTE $text"
            }
        }
        if {$sinks eq "registers"} {
            if {$late_max > $insertion_limit} {
                fail [format "%s %s %s insertion delay %.3f ns over %.1f ns" $corner $mode $clock $late_max $insertion_limit]
            } elseif {$late_max > $insertion_budget} {
                note [format "NOTE %s %s %s insertion delay %.3f ns over the %.1f ns budget" $corner $mode $clock $late_max $insertion_budget]
            }
            if {$skew > $skew_limit} {
                fail [format "%s %s %s skew %.3f ns over %.1f ns" $corner $mode $clock $skew $skew_limit]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Clock tree pins
# ------------------------------------------------------------------------------
# The walk goes from each clock port through buffers, inverters, muxes and
# other gates, and through a clock gate's CLK pin only, to register and SRAM
# clock pins.
proc tree_pins {clock} {
    set tree  [list [get_ports $clock]]
    set queue [get_nets -of_objects [get_ports $clock]]
    set seen  [dict create]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set name  [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin is_port]} {
                continue
            }
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            lappend tree $pin
            set instance [get_cells -of_objects $pin]
            set cell [get_property $instance ref_name]
            if {[get_property $pin is_register_clock] || [string match sky130_sram_* $cell]} {
                continue
            }
            if {[string match *__sdlclkp_* $cell] && ![string match */CLK [get_full_name $pin]]} {
                continue
            }
            if {[regexp {__(sdf|sedf|df|dl|edf)} $cell]} {
                note "NOTE $clock reaches data pin [get_full_name $pin]"
                continue
            }
            foreach driven [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                lappend tree $driven
                set next [get_nets -quiet -of_objects $driven]
                if {$next ne "" && $next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
    return $tree
}

if {[llength $clock_path_limits] > 0} {
    set slew_limit [tcl::mathfunc::min {*}$clock_path_limits]
    note "clock-path slew limit $slew_limit ns"
} else {
    set slew_limit ""
    note "no clock-path slew limit in the SDC; slews are printed only"
}

foreach clock $clocks {
    set worst     0.0
    set worst_pin ""
    set over      0
    set pins      [tree_pins $clock]
    foreach pin $pins {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
            set worst     $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew_limit ne "" && $slew > $slew_limit} {
            incr over
            if {$over <= 10} {
                fail [format "%s %s %s slew %.3f ns at %s" $corner $mode $clock $slew [get_full_name $pin]]
            }
        }
    }
    note [format "%-6s %-6s %-6s tree pins %6d  worst slew %.3f ns at %s" $corner $mode $clock [llength $pins] $worst $worst_pin]
    if {$over > 10} {
        fail "$corner $mode $clock: [expr {$over - 10}] more pins over the slew limit"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures > 0} {
    note "CLOCKS FAIL $corner $mode"
    close $out
    exit 1
}
note "CLOCKS PASS $corner $mode"
close $out
exit 0
