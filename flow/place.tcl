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
# Placement and scan chains
# ------------------------------------------------------------------------------
global_placement -density $place_density

source $flow_dir/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every port that switches meets a buffer. The ports under case analysis
# (scan_mode) are left out by buffer_ports and get theirs by hand.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [[[ord::get_db_block] findBTerm scan_mode] getNet] \
    -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# The nets between the ports and their buffers are held, so that no later
# repair bypasses a port buffer. On R17 the repair after the clock tree moved
# the core reset synchronizer onto the rst_n port net, which sign-off's
# electrical check failed (S06). An input that buffer_ports left without a
# buffer of its own (scan_en, whose net the scan swap made) gets one here,
# since a held net is never buffered later. The clock ports are left to the
# tree.
proc is_buffer {inst} {
    regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net  [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$name in {clk pclk}} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set drivers {}
    foreach iterm $iterms {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set buffered [expr {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]}]
    } else {
        set buffered [expr {[llength $iterms] == 1 && [llength $drivers] == 1 && [is_buffer [lindex $drivers 0]]}]
    }
    if {!$buffered} {
        set base [regsub -all {[^A-Za-z0-9]} $name _]
        puts "place: port $name gets a buffer of its own"
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net $net \
            -buffer_name ${base}_port_buffer -net_name ${base}_buffered
        set net [$bterm getNet]
    }
    if {[llength [$net getITerms]] != 1} {
        error "place: port $name meets [llength [$net getITerms]] pins, not one buffer"
    }
    $net setDoNotTouch 1
}

global_placement -density $place_density -incremental -timing_driven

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
