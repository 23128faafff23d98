# ------------------------------------------------------------------------------
# flm_shift.sdc : scan shift mode constraints
# ------------------------------------------------------------------------------
set flm_mode shift
source [file join [file dirname [info script]] flm.sdc]
