# ------------------------------------------------------------------------------
# views.tcl : hand-off views, one kind or corner a session
# ------------------------------------------------------------------------------
# VIEW is ss or ff (Liberty of that corner), lef, func or shift (SDC).
source [file join [file dirname [info script]] setup.tcl]

set view      $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

read_db $build_dir/6_final.odb
set ::clock_tree_built 1

if {$view in {ss ff}} {
    read_spef $build_dir/6_final.$view.spef

    # The timing model is written without the port drivers, which name a
    # library of one corner and would be counted into every arc.
    set handle [open $flow_dir/../constraints/flm.sdc]
    set text [read $handle]
    close $handle
    regsub -all -line {^set_driving_cell .*$} $text {} text
    set handle [open $views_dir/flm_model.sdc w]
    puts $handle "set flm_mode func"
    puts $handle $text
    close $handle
    read_sdc $views_dir/flm_model.sdc

    write_timing_model -library_name flm_$view $views_dir/flm_$view.lib
} elseif {$view eq "lef"} {
    write_abstract_lef $views_dir/flm.lef
} else {
    read_spef $build_dir/6_final.ss.spef
    read_sdc $flow_dir/../constraints/flm_$view.sdc
    write_sdc $views_dir/flm_$view.sdc
}
