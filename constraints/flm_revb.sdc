# ------------------------------------------------------------------------------
# flm_revb.sdc : revision B budgets over the base constraints
# ------------------------------------------------------------------------------
# The mode file sets flm_mode to func or shift before it sources this file.
source [file join [file dirname [info script]] flm.sdc]

# ------------------------------------------------------------------------------
# Port budgets, against the mean clock arrival at the registers
# ------------------------------------------------------------------------------
# Revision B gives the chip output 55% and the pass-through 50% of the core
# period. Both are rounded up to 5.33 and 4.85 ns, which leaves the block less
# time than 5.328 and 4.844 ns would. Each line replaces the base budget of the
# same ports and reference, and the minimum delays stay at 0. Shift mode keeps
# its 30% on every port.
if {$flm_mode eq "func"} {
    set chip_budget 5.33
    set samp_budget 4.85

    # chip output
    set_output_delay {*}$core_ref -max $chip_budget $chip_out

    # pass-through
    set_input_delay  {*}$core_ref -max $samp_budget $samp_in
    set_output_delay {*}$core_ref -max $samp_budget $samp_out
}
