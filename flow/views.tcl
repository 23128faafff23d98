# ------------------------------------------------------------------------------
# views.tcl : hand-off views, one kind or corner a session
# ------------------------------------------------------------------------------
# VIEW is ss or ff (Liberty of that corner, from the functional SDC), lef, or
# the name of the mode whose SDC is written. VIEW_SDC names the mode's SDC.
source [file join [file dirname [info script]] setup.tcl]

set view      $::env(VIEW)
set mode_sdc  $::env(VIEW_SDC)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

read_db $build_dir/6_final.odb
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Liberty timing model
# ------------------------------------------------------------------------------
# The model is written without the port drivers, which name a library of one
# corner and would be counted into every arc. They are taken out of a copy of
# every SDC beside the mode's own, so that sourced files lose them too.
if {$view in {ss ff}} {
    read_spef $build_dir/6_final.$view.spef

    set model_dir $build_dir/views_sdc
    file delete -force $model_dir
    file mkdir $model_dir
    foreach path [glob [file dirname $mode_sdc]/*.sdc] {
        set handle [open $path]
        set text [read $handle]
        close $handle
        if {[regexp -line {^\s*set_driving_cell .*\\$} $text]} {
            error "views: a set_driving_cell line in $path continues on the next line"
        }
        regsub -all -line {^\s*set_driving_cell .*$} $text {} text
        set handle [open $model_dir/[file tail $path] w]
        puts -nonewline $handle $text
        close $handle
    }
    read_sdc $model_dir/[file tail $mode_sdc]

    set model $views_dir/flm_$view.lib
    write_timing_model -library_name flm_$view -cell_name flm $model

    # The SRAM has a typical view only, so the model is an estimate.
    set handle [open $model]
    set text [read $handle]
    close $handle
    set note "Estimate: SRAM timing from its typical view at every corner."
    if {![regsub {comment : "[^"]*";} $text "comment : \"$note\";" text]} {
        error "views: no library comment in $model"
    }
    set handle [open $model w]
    puts -nonewline $handle $text
    close $handle

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Obstructions keep their detail only within 10 um of the die edge and are
# closed inside it. Blocking the whole die would also cover the 5.52 um of
# met5 between the die edge and the supply straps, through which the parent
# joins them.
} elseif {$view eq "lef"} {
    write_abstract_lef -edge_detail 10 $views_dir/flm.lef

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------
# The SDC resolves the port budgets against this layout's mean clock arrival,
# so it is written with the slow corner's parasitics.
} else {
    read_spef $build_dir/6_final.ss.spef
    read_sdc $mode_sdc
    write_sdc $views_dir/flm_$view.sdc
}
