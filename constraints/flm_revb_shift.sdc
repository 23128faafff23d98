# ------------------------------------------------------------------------------
# flm_revb_shift.sdc : revision B scan shift mode constraints
# ------------------------------------------------------------------------------
set flm_mode shift
source [file join [file dirname [info script]] flm_revb.sdc]
