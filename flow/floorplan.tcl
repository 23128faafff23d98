# ------------------------------------------------------------------------------
# floorplan.tcl : outline, macro rows, keep-outs, pins, taps, scan swap
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design flm
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set utilization     0.55 ;# planned starting utilization, checked below
set margin_x        5.52
set margin_y        5.44
set site_width      0.46
set row_height      2.72
set north_strip     150.0
set south_strip     240.0
set end_gap         16.1
set macro_grid      6.9
set macro_grid_lift 0.8
set mouth_inside    25.0
set mouth_outside   10.0
set revb_window     500.0

# ------------------------------------------------------------------------------
# Cell area and the frozen outline
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline is frozen since RTL freeze (specification, floorplan section):
# a core of 640 rows by 7,569 sites inside the margins, a die of
# 3,492.78 x 1,751.68 um. The cell area only reports the starting utilization.
set core_rows   640
set core_sites  7569
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$start_utilization > $utilization + 0.02} {
    error [format "floorplan: starting utilization %.3f is over %.2f + 0.02 in the frozen outline" \
        $start_utilization $utilization]
}

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.3f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height $start_utilization]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site unithd

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------
make_tracks li1  -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------
# Column c holds lane 2c in the north row and lane 2c+1 in the south row, so
# that the chip pins below the columns come out in lane order.
proc lane_of {inst} {
    if {![regexp {lane\D*(\d+)} [$inst getName] -> lane]} {
        error "no lane number in macro [$inst getName]"
    }
    return [scan $lane %d]
}

set macros [lsort -command {apply {{a b} {expr {[lane_of $a] - [lane_of $b]}}}} $macros]
set lanes       [llength $macros]
set per_row     [expr {($lanes + 1) / 2}]
set macro_width  [um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]

set channel [expr {($core_width - 2 * $end_gap - $per_row * $macro_width) / ($per_row - 1)}]
if {$channel < 30.0} {
    error [format "macro channels of %.1f um are too narrow for %d lanes" $channel $lanes]
}

# Each row's top edge sits 0.8 um above a 6.9 um grid line, where the router
# reaches the macro pins cleanly.
set north_top    [expr {[snap_down [expr {$core_ury - $north_strip - $macro_grid_lift}] $macro_grid] + $macro_grid_lift}]
set north_bottom [expr {$north_top - $macro_height}]
set south_top    [expr {[snap [expr {$core_lly + $south_strip + $macro_height - $macro_grid_lift}] $macro_grid] + $macro_grid_lift}]
set south_bottom [expr {$south_top - $macro_height}]

# Port 0's short-edge pins lie on the macro's west edge in R0. Neighbours face
# each other in pairs so that these pins open on a channel; with an odd count
# the last macro faces west too, keeping port 1's edge on the core edge.
proc faces_east {column count} {
    if {$column == $count - 1 && $count % 2 == 1} { return 0 }
    expr {$column % 2 == 0}
}

set columns {}
for {set column 0} {$column < $per_row} {incr column} {
    set x [snap [expr {$core_llx + $end_gap + $column * ($macro_width + $channel)}] $site_width]
    lappend columns $x
}

foreach inst $macros {
    set lane [lane_of $inst]
    set row    [expr {$lane % 2 == 0 ? "north" : "south"}]
    set column [expr {$lane / 2}]
    set east   [faces_east $column $per_row]
    if {$row eq "north"} {
        set orient [expr {$east ? "MY" : "R0"}]
        set y $north_bottom
    } else {
        set orient [expr {$east ? "R180" : "MX"}]
        set y $south_bottom
    }
    place_macro -macro_name [$inst getName] -location [list [lindex $columns $column] $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro lane %2d: %-5s row, column %d, %-4s at (%.2f, %.2f)" $lane $row $column $orient [lindex $columns $column] $y]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# Soft blockages over the mouths of each channel keep the global placer's
# logic out of the channel ends, where the crossing nets turn; the middle of
# a channel takes the logic at the macros' port 0 short-edge pins.
proc soft_blockage {x1 y1 x2 y2} {
    global dbu block
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

for {set column 0} {$column < $per_row - 1} {incr column} {
    set x1 [expr {[lindex $columns $column] + $macro_width}]
    set x2 [lindex $columns [expr {$column + 1}]]
    foreach {bottom top} [list $north_bottom $north_top $south_bottom $south_top] {
        soft_blockage $x1 [expr {$bottom - $mouth_outside}] $x2 [expr {$bottom + $mouth_inside}]
        soft_blockage $x1 [expr {$top - $mouth_inside}] $x2 [expr {$top + $mouth_outside}]
    }
}

# A north-row channel between two macros that both face away from it holds no
# port 0 pins and needs no store logic, so the whole channel is kept for the
# crossings of the north strip's buses. On R36 the placer put 862 cells of
# lane 3, whose macro lies in the south row, into the middle channel, and
# global routing there fell 276 tracks short.
for {set column 1} {$column < $per_row - 1} {incr column 2} {
    set x1 [expr {[lindex $columns $column] + $macro_width}]
    set x2 [lindex $columns [expr {$column + 1}]]
    soft_blockage $x1 [expr {$north_bottom - $mouth_outside}] $x2 [expr {$north_top + $mouth_outside}]
}

# The end gaps between the first and last macros and the core edges hold no
# logic: the macros' edges there carry only port 1's tied pins. Soft blockages
# keep them for the vertical routes at the die ends. On R47 the placer put a
# clock gate of lane 7's mapper and its eight registers into the east gap of
# the south row, and their routes through the crowded gap cost 0.5 ns.
set west_gap_high [lindex $columns 0]
set east_gap_low  [expr {[lindex $columns end] + $macro_width}]
foreach {bottom top} [list $north_bottom $north_top $south_bottom $south_top] {
    soft_blockage $core_llx $bottom $west_gap_high $top
    soft_blockage $east_gap_low $bottom $core_urx $top
}

# A soft blockage keeps lane logic out of the south strip above a band along
# the core edge, which is left to the output and pass-through registers and
# the port buffers. Without it the placer moved two lanes' MAC combiners
# into the strip, whose horizontal tracks then overflowed (run R20).
set strip_band 60.0
soft_blockage $core_llx [expr {$core_lly + $strip_band}] $core_urx [expr {$south_bottom - $mouth_outside}]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Rows beside the end macros stay over 14 um wide, so they keep their taps.
tapcell -distance 14 -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

connect_supplies

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

proc edge_range {edge from to} { format "%s:%.2f-%.2f" $edge $from $to }

set middle [expr {$die_width / 2}]

# North: RPC west of the clock, coded bits and APB east of it.
place_pin -pin_name clk   -layer met2 -location [list $middle $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer met2 -location [list [expr {$middle + 4.6}] $die_height] -force_to_die_boundary

set_io_pin_constraint -pin_names [port_names {rpc_*}] \
    -region [edge_range top [expr {$middle - 620}] [expr {$middle - 20}]]
set_io_pin_constraint -pin_names [port_names {cb_*}] \
    -region [edge_range top [expr {$middle + 20}] [expr {$middle + 320}]]
set_io_pin_constraint -pin_names [port_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}] \
    -region [edge_range top [expr {$middle + 340}] [expr {$middle + 800}]]

# West and east: the pass-through within the south strip, scan within the spine.
set strip_top  [expr {$core_lly + $south_strip}]
set spine_low  [expr {$south_top + 10}]
set spine_high [expr {$north_bottom - 10}]
set_io_pin_constraint -pin_names [port_names {samp_in*}]  -region [edge_range left  [expr {$core_lly + 5}] [expr {$strip_top - 5}]]
set_io_pin_constraint -pin_names [port_names {samp_out*}] -region [edge_range right [expr {$core_lly + 5}] [expr {$strip_top - 5}]]
set_io_pin_constraint -pin_names [port_names {scan_in* scan_en scan_mode}] -region [edge_range left  $spine_low $spine_high]
set_io_pin_constraint -pin_names [port_names {scan_out*}] -region [edge_range right $spine_low $spine_high]

# South: each lane's chip bits below its macro column, north lane then south
# lane. The revision B window in the east third stays free.
set window_low  [expr {$die_width * 2.0 / 3.0 + 10}]
set window_high [expr {$window_low + $revb_window}]
set lane_band   70.0
for {set column 0} {$column < $per_row} {incr column} {
    set low [expr {[lindex $columns $column] + 20}]
    set high [expr {$low + 2 * $lane_band + 10}]
    if {$high > $window_low && $low < $window_high} {
        set low  [expr {$window_high + 10}]
        set high [expr {$low + 2 * $lane_band + 10}]
    }
    foreach lane [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
        if {$lane >= $lanes} continue
        set names {}
        for {set bit 0} {$bit < 24} {incr bit} { lappend names "chip_data\[[expr {24 * $lane + $bit}]\]" }
        set_io_pin_constraint -pin_names $names -region [edge_range bottom $low [expr {$low + $lane_band}]]
        set_io_pin_constraint -pin_names $names -group -order
        set low [expr {$low + $lane_band + 10}]
    }
    if {$column == $per_row - 1} {
        set_io_pin_constraint -pin_names chip_strobe -region [edge_range bottom $low [expr {$low + 20}]]
    }
}

place_pins -hor_layers met3 -ver_layers met2 \
    -exclude [edge_range bottom $window_low $window_high]

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# The RTL's clock gates are kept as written, unsized and uncopied.
foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# ------------------------------------------------------------------------------
# Scan flip-flops
# ------------------------------------------------------------------------------
source $flow_dir/scan_swap.tcl

run_hook floorplan
report_design_area
save_stage 1_floorplan
