# ------------------------------------------------------------------------------
# flm_revb_func.sdc : revision B functional mode constraints
# ------------------------------------------------------------------------------
set flm_mode func
source [file join [file dirname [info script]] flm_revb.sdc]
