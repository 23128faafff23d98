# ------------------------------------------------------------------------------
# congestion_picture.tcl : global route overflow drawn over a placed DEF
# ------------------------------------------------------------------------------
# Run twice in openroad, with the LEF variables of the make flow. With
# PICTURE_REPORT (the router's congestion report) it copies PICTURE_DEF to
# PICTURE_MARKED with the overflow drawn in; without it, it draws PICTURE_DEF
# to PICTURE_OUT, within PICTURE_AREA (x1 y1 x2 y2 in um) if that is given.
# The viewer indexes the design as it is read and would not draw shapes added
# in the same session.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Overflowing gcells
# ------------------------------------------------------------------------------
# The overflow is summed over tiles of 5 x 5 gcells, since the viewer leaves
# out shapes of a few pixels. A tile becomes a shape of a net of its own:
# met3 where it is short of fewer than 25 tracks, met5 where it is short of
# more. The supply nets, which also use met5, are hidden.
if {[info exists ::env(PICTURE_REPORT)]} {
    set tile 34.5
    set report [open $::env(PICTURE_REPORT)]
    set tiles [dict create]
    set over 0
    set gcells 0
    while {[gets $report line] >= 0} {
        if {[regexp {congestion:(\d+)} $line -> over]} continue
        if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) -} $line -> x y]} continue
        dict incr tiles [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]] $over
        incr gcells
    }
    close $report
    if {$gcells == 0} {
        error "no gcell found in $::env(PICTURE_REPORT)"
    }

    set tech [[ord::get_db] getTech]
    set net  [odb::dbNet_create $block overflow]
    $net setSpecial
    set wire [odb::dbSWire_create $net ROUTED]
    set size [expr {round($tile * $dbu)}]
    dict for {key sum} $tiles {
        lassign $key column row
        set layer [$tech findLayer [expr {$sum < 25 ? "met3" : "met5"}]]
        odb::dbSBox_create $wire $layer [expr {$column * $size}] [expr {$row * $size}] \
            [expr {($column + 1) * $size}] [expr {($row + 1) * $size}] STRIPE
    }
    puts "congestion_picture: $gcells gcells over capacity"
    write_def $::env(PICTURE_MARKED)
    exit
}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
set options [list -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    lappend options -area $::env(PICTURE_AREA)
}
save_image {*}$options $::env(PICTURE_OUT)
