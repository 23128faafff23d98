# ------------------------------------------------------------------------------
# clocks_tight.sdc : functional mode with limits the tree cannot meet
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. constraints flm_func.sdc]

# Clock-path slew limit below the leaf buffers' slew
set_max_transition -clock_path 0.10 [all_clocks]

# Late clock derate that pushes the insertion delay over its limit
set_timing_derate -late 1.20 -clock -cell_delay
