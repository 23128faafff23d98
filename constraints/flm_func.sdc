# ------------------------------------------------------------------------------
# flm_func.sdc : functional mode constraints
# ------------------------------------------------------------------------------
set flm_mode func
source [file join [file dirname [info script]] flm.sdc]
