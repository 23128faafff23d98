# ------------------------------------------------------------------------------
# setup.tcl : libraries, corners and wire models for every stage
# ------------------------------------------------------------------------------
set flow_dir   [file dirname [file normalize [info script]]]
set build_dir  $::env(FLOW_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# ------------------------------------------------------------------------------
# Timing corners
# ------------------------------------------------------------------------------
# ss with max RC for setup, ff with min RC for hold; the SRAM has one view.
# A view of one corner is written in a session of its own (FLOW_CORNERS).
set corner_libs [dict create \
    ss [list $::env(SLOW_LIB) $::env(SRAM_LIB)] \
    ff [list $::env(FAST_LIB) $::env(SRAM_LIB_FAST)]]
set corners {ss ff}
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}

define_corners {*}$corners
foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set tie_cell    sky130_fd_sc_hd__conb_1
set tap_cell    sky130_fd_sc_hd__tapvpwrvgnd_1
set diode_cell  sky130_fd_sc_hd__diode_2
set fill_cells  {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Rows stop this far from each macro; the macro grid keeps the same halo.
set macro_halo  1.38

set_dont_use {
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__clkdlybuf4s*
}

# ------------------------------------------------------------------------------
# Layers and wire models
# ------------------------------------------------------------------------------
set signal_layers met1-met4
set clock_layers  met3-met4

# Estimates follow the max extraction rules, which the slow corner is timed with.
set_extraction_rules_file $::env(RCX_MAX)

# ------------------------------------------------------------------------------
# Common steps
# ------------------------------------------------------------------------------
# Read the functional constraints. The flow leaves scan_en free, so that the
# scan data paths get hold repair and the scan enable gets its buffer tree.
# Its paths into the pclk chain are left to the shift mode's sign-off, where
# both clocks run together at 40 ns; at the core period they would count as
# a crossing.
# The slew limit keeps a tenth in hand for sign-off's own extraction, which
# read up to 9% more on long repaired nets.
# scan_mode is left free as well, since a constant net has no slew in the
# timer and was left unbuffered, where sign-off read 1.025 ns on it (S03).
# Its paths are false: both sign-off modes hold it constant by case analysis
# (0 in func, 1 in shift; constraints/flm.sdc), so it launches no path that
# sign-off times. Timed, its 2.906 ns budget through the reset muxes became
# the worst path on R29 (-0.906 ns), where repair stalled and left real
# paths at -0.52 ns.
proc read_constraints {} {
    global flow_dir
    read_sdc $flow_dir/../constraints/flm_func.sdc
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
    set_false_path -from [get_ports scan_mode]
    set_max_transition 0.9 [current_design]
}

# Every input port meets only buffers, inverters and delay cells. A repair
# may still join logic to a port net past its buffer: on R17 the repair after
# the clock tree put the core reset synchronizer on rst_n itself, which
# sign-off's electrical check failed (S06). Such loads get a buffer of their
# own, placed at their middle, after every repair. Holding the port nets
# instead (R18, R19) kept repair from buffering long port wires, and left
# 2.6 ns of slew on samp_out.
proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk pclk}} continue
        set loads {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate[0-9a-z]+|dlymetal[0-9a-z]+)_[0-9]+$} [[$inst getMaster] getName]]} continue
            lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        if {![llength $loads]} continue
        set base [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
        puts "ports: [$bterm getName] meets [llength $loads] pins past its buffer, which get one of their own"
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $loads \
            -location [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]] \
            -buffer_name ${base}_port_buffer -net_name ${base}_port_buffered
    }
}

proc connect_supplies {} {
    add_global_connection -net vccd1 -pin_pattern {^VPWR$} -power
    add_global_connection -net vccd1 -pin_pattern {^VPB$}  -power
    add_global_connection -net vccd1 -pin_pattern {^vccd1$} -power
    add_global_connection -net vssd1 -pin_pattern {^VGND$} -ground
    add_global_connection -net vssd1 -pin_pattern {^VNB$}  -ground
    add_global_connection -net vssd1 -pin_pattern {^vssd1$} -ground
    global_connect
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

proc report_stage {name} {
    global report_dir
    report_worst_slack -max -digits 3 > $report_dir/$name.slack.rpt
    report_worst_slack -min -digits 3 >> $report_dir/$name.slack.rpt
    report_tns -digits 3 >> $report_dir/$name.slack.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/$name.hold.rpt
    report_design_area > $report_dir/$name.area.rpt
}

# An optional ECO hook for each stage, sourced after the stage's own steps.
proc run_hook {name} {
    global flow_dir
    set hook $flow_dir/hooks/$name.tcl
    if {[file exists $hook]} {
        source $hook
    }
}
