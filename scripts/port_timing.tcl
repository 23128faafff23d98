# ------------------------------------------------------------------------------
# port_timing.tcl : port timing of the Liberty view against the layout
# ------------------------------------------------------------------------------
# PORT_SOURCE is layout (DEF and SPEF of one corner) or model (the Liberty
# view in a wrapper). Given PORT_REFERENCE, the layout's report, the model
# session compares and exits 1 on any difference over the tolerance.
set source    $::env(PORT_SOURCE)
set corner    $::env(PORT_CORNER)
set report    $::env(PORT_REPORT)
set port_list $::env(PORT_LIST)
set slews     $::env(PORT_SLEWS)

set periods   {clk 9.688 pclk 20.0}
set load      0.020
set tolerance 0.020

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
define_corners $corner
if {$source eq "layout"} {
    foreach lef $::env(PORT_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(PORT_LIBS) {
        read_liberty $lib
    }
    read_def $::env(PORT_DEF)
    read_spef $::env(PORT_SPEF)
} else {
    read_liberty $::env(PORT_MODEL)
    set cell [get_lib_cells -quiet */flm]
    if {[llength $cell] != 1} {
        error "port_timing: no single cell flm in $::env(PORT_MODEL)"
    }

    # Wrapper whose ports carry the names of the cell's pins
    set widths {}
    set directions {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_property $pin name]
        set bus $name
        set index -1
        regexp {^(.*)\[(\d+)\]$} $name -> bus index
        dict set directions $bus [get_property $pin direction]
        if {![dict exists $widths $bus] || [dict get $widths $bus] < $index + 1} {
            dict set widths $bus [expr {$index + 1}]
        }
    }
    set wrapper [file rootname $report].v
    set handle [open $wrapper w]
    puts $handle "module flm_wrapper ([join [dict keys $widths] {, }]);"
    dict for {bus width} $widths {
        set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
        set direction [expr {[dict get $directions $bus] eq "output" ? "output" : "input"}]
        puts $handle "  $direction $range$bus;"
    }
    set connections [lmap bus [dict keys $widths] { format ".%s(%s)" $bus $bus }]
    puts $handle "  flm u_block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design flm_wrapper
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Both sides get the block's 5% OCV on delays, as the chip times the model.
# The model's setup and hold arcs already hold it, and take no check derate.
# Its clock tree delays hold none, so latency is compared without derates.
proc derate {early late} {
    set_timing_derate -early $early -cell_delay
    set_timing_derate -late  $late  -cell_delay
    set_timing_derate -early $early -net_delay
    set_timing_derate -late  $late  -net_delay
}

dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
derate 0.95 1.05
if {$source eq "layout"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}
set_load $load [all_outputs]

set ports {}
foreach entry $port_list {
    lassign [split $entry :] name clock
    set port [get_ports -quiet $name]
    if {[llength $port] != 1 || ![dict exists $periods $clock]} {
        error "port_timing: no port $name or clock $clock"
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set_input_delay 0.0 -clock $clock $port
    } else {
        set_output_delay 0.0 -clock $clock $port
    }
    lappend ports $name $clock $direction
}

# ------------------------------------------------------------------------------
# Measure
# ------------------------------------------------------------------------------
# Inputs give the setup and hold times at the port against the clock pin,
# outputs the late and early clock-to-output, clocks the earliest and latest
# latency to a register.
proc worst_path {args} {
    set path [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $path] != 1} {
        error "port_timing: no path $args"
    }
    return $path
}

proc latency {clock source} {
    set options [list -clock $clock -digits 4]
    if {$source eq "model"} {
        lappend options -include_internal_latency
    }
    with_output_to_variable text { report_clock_latency {*}$options }
    set rising [string first "rise -> rise" $text]
    if {$rising < 0 || ![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} \
            [string range $text $rising end] -> early late]} {
        error "port_timing: no rising latency of $clock in\n$text"
    }
    return [list $early $late]
}

set values {}
foreach slew $slews {
    set_input_transition $slew [all_inputs]
    foreach {name clock direction} $ports {
        set port [get_ports $name]
        set period [dict get $periods $clock]
        if {$direction eq "input"} {
            set late [worst_path -from $port -path_delay max]
            set early [worst_path -from $port -path_delay min]
            dict set values "$name setup $slew" [expr {$period - [get_property $late slack]}]
            dict set values "$name hold $slew" [expr {-[get_property $early slack]}]
        } else {
            set late [worst_path -to $port -path_delay max]
            set early [worst_path -to $port -path_delay min]
            dict set values "$name late $slew" [get_property $late arrival]
            dict set values "$name early $slew" [get_property $early arrival]
        }
    }
}

derate 1.0 1.0
foreach slew $slews {
    set_input_transition $slew [all_inputs]
    foreach clock [dict keys $periods] {
        lassign [latency $clock $source] early late
        dict set values "$clock latency_early $slew" $early
        dict set values "$clock latency_late $slew" $late
    }
}

set handle [open $report w]
dict for {key value} $values {
    puts $handle [format "%-36s %9.4f" $key $value]
}
close $handle

# ------------------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------------------
if {![info exists ::env(PORT_REFERENCE)]} {
    exit 0
}
set reference {}
set handle [open $::env(PORT_REFERENCE)]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+ \S+ \S+)\s+(-?[\d.]+)$} $line -> key value]} {
        error "port_timing: unreadable line in $::env(PORT_REFERENCE): $line"
    }
    dict set reference $key $value
}
close $handle

set failures 0
puts [format "%-36s %9s %9s %9s" "port quantity slew" layout model difference]
foreach key [lsort -unique [concat [dict keys $values] [dict keys $reference]]] {
    if {![dict exists $values $key] || ![dict exists $reference $key]} {
        puts "FAIL $key is measured on one side only"
        incr failures
        continue
    }
    set layout [dict get $reference $key]
    set model [dict get $values $key]
    set difference [expr {$model - $layout}]
    set verdict [expr {abs($difference) <= $tolerance ? "" : "FAIL "}]
    puts [format "%s%-36s %9.4f %9.4f %9.4f" $verdict $key $layout $model $difference]
    if {$verdict ne ""} {
        incr failures
    }
}
if {$failures} {
    puts "PORTS FAIL $failures over $tolerance ns"
    exit 1
}
puts "PORTS PASS [dict size $values] within $tolerance ns"
