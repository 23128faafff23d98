# ------------------------------------------------------------------------------
# check_sram_read.tcl : reserve of the SRAM read path on the layout
# ------------------------------------------------------------------------------
set report  $::env(SRAM_READ_REPORT)
set reserve 2.0
set macro   sky130_sram_2kbyte_1rw1r_32x512_8
set width   32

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
# Views at the slow corner
# ------------------------------------------------------------------------------
foreach lef $::env(SRAM_READ_LEFS) {
    read_lef $lef
}
define_corners ss
foreach lib $::env(SRAM_READ_LIBS) {
    read_liberty $lib
}
read_def $::env(SRAM_READ_DEF)

set ::clock_tree_built 1
read_sdc $::env(SRAM_READ_SDC)
read_spef $::env(SRAM_READ_SPEF)

# ------------------------------------------------------------------------------
# Worst path from each read data pin
# ------------------------------------------------------------------------------
# The macro's Liberty launches dout0 from the falling edge of clk, and the
# read register captures it on the next rising edge. Every pin needs a path
# from clk to a register with at least the reserve; a pin without one fails.
set macros [get_cells -hierarchical -filter "ref_name == $macro" *]
if {[llength $macros] == 0} {
    fail "no instance of $macro in the layout"
}

note [format "%-40s %5s %9s  %s" macro pins worst_ns "worst path end"]

set registers [dict create]
foreach register [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $register] 1
}

set overall 1e9
set checked 0
foreach cell $macros {
    set name  [get_full_name $cell]
    set pins  [get_pins -of_objects $cell -filter "direction == output"]
    set read  {}
    foreach pin $pins {
        if {[regexp {/dout0\[\d+\]$} [get_full_name $pin]]} {
            lappend read $pin
        }
    }
    if {[llength $read] != $width} {
        fail "$name has [llength $read] dout0 pins, not $width"
    }

    set worst   1e9
    set worst_end ""
    foreach pin $read {
        set pin_name [get_full_name $pin]
        set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            fail "$pin_name has no timed path"
            continue
        }
        set path  [lindex $paths 0]
        set slack [get_property $path slack]
        set end   [get_property $path endpoint]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fail "$pin_name path to [get_full_name $end] is not timed"
            continue
        }
        set launch [get_property $path startpoint_clock]
        if {$launch eq "" || [get_full_name $launch] ne "clk"} {
            fail "$pin_name path is not launched by clk"
        }
        set end_cell [get_full_name [get_cells -of_objects $end]]
        if {![dict exists $registers $end_cell]} {
            fail "$pin_name ends at [get_full_name $end], not at a register"
        }
        incr checked
        if {$slack < $worst} {
            set worst $slack
            set worst_end [get_full_name $end]
        }
        if {$slack < $reserve} {
            fail [format "%s to %s has %.3f ns, under the %.1f ns reserve" $pin_name [get_full_name $end] $slack $reserve]
        }
    }
    if {$worst < $overall} {
        set overall $worst
    }
    note [format "%-40s %5d %9.3f  %s" $name [llength $read] $worst $worst_end]
}

# ------------------------------------------------------------------------------
# Worst path in full
# ------------------------------------------------------------------------------
if {$checked > 0} {
    set read_pins [get_pins -of_objects $macros -filter "direction == output"]
    report_checks -from $read_pins -path_delay max -format full_clock_expanded -digits 3
}

note [format "paths %d, worst %.3f ns, reserve %.1f ns" $checked $overall $reserve]
if {$failures == 0 && $checked > 0} {
    note "SRAM READ PASS"
} else {
    note "SRAM READ FAIL"
}
close $out
