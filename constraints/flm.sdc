# ------------------------------------------------------------------------------
# flm.sdc : constraints shared by the functional and shift modes
# ------------------------------------------------------------------------------
# The mode file sets flm_mode to func or shift before it sources this file.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
if {$flm_mode eq "func"} {
    set core_period 9.688
    set apb_period  20.0
} else {
    set core_period 40.0
    set apb_period  40.0
}

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# scan_en selects the scan data of every flip-flop and enables every clock
# gate through its test input; scan_mode bypasses the reset synchronizers.
if {$flm_mode eq "func"} {
    # functional data into every flip-flop, clock gates on their enables
    set_case_analysis 0 [get_ports scan_en]
    # reset synchronizers in use
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # scan data into every flip-flop, clock gates open
    set_case_analysis 1 [get_ports scan_en]
    # resets from their pins
    set_case_analysis 1 [get_ports scan_mode]
}

# ------------------------------------------------------------------------------
# Drivers, loads and limits
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM Liberty limits its address and mask pins to 0.04 ns, which no cell
# meets. The flow uses a copy without that limit, and this limit holds there.
set_max_transition 1.0 [current_design]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ------------------------------------------------------------------------------
# Port budgets, against the mean clock arrival at the registers
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_ref [at_mean_arrival clk]
set apb_ref  [at_mean_arrival pclk]

set coded_in    [get_ports {cb_tvalid cb_tdata[*] cb_tlast cb_tdest[*] cb_tid[*] cb_tuser[*] cb_sync}]
set coded_out   [get_ports {cb_tready cb_credit_valid cb_credit_lane[*] cb_credit_pages[*]}]
set rpc_in      [get_ports {rpc_valid rpc_lane[*] rpc_data[*]}]
set chip_out    [get_ports {chip_data[*] chip_strobe}]
set samp_in     [get_ports {samp_in[*]}]
set samp_out    [get_ports {samp_out[*]}]
set apb_in      [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out     [get_ports {prdata[*] pready pslverr}]
# Scan chain 7 holds the pclk domain, the other chains the clk domain.
set core_scan_in  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_scan_in  [get_ports {scan_in[7]}]
set apb_scan_out [get_ports {scan_out[7]}]

if {$flm_mode eq "func"} {
    # coded bits, scheduler side band and RPC
    set_input_delay  {*}$core_ref -max 4.4 $coded_in
    set_input_delay  {*}$core_ref -min 0.0 $coded_in
    set_output_delay {*}$core_ref -max 4.4 $coded_out
    set_output_delay {*}$core_ref -min 0.0 $coded_out
    set_input_delay  {*}$core_ref -max 4.4 $rpc_in
    set_input_delay  {*}$core_ref -min 0.0 $rpc_in

    # chip output
    set_output_delay {*}$core_ref -max 3.9 $chip_out
    set_output_delay {*}$core_ref -min 0.0 $chip_out

    # pass-through
    set_input_delay  {*}$core_ref -max 3.9 $samp_in
    set_input_delay  {*}$core_ref -min 0.0 $samp_in
    set_output_delay {*}$core_ref -max 3.9 $samp_out
    set_output_delay {*}$core_ref -min 0.0 $samp_out

    # APB3
    set_input_delay  {*}$apb_ref -max 8.0 $apb_in
    set_input_delay  {*}$apb_ref -min 0.0 $apb_in
    set_output_delay {*}$apb_ref -max 8.0 $apb_out
    set_output_delay {*}$apb_ref -min 0.0 $apb_out

    # scan, 30% of the period
    set_input_delay  {*}$core_ref -max [expr {0.3 * $core_period}] $core_scan_in
    set_input_delay  {*}$core_ref -min 0.0 $core_scan_in
    set_output_delay {*}$core_ref -max [expr {0.3 * $core_period}] $core_scan_out
    set_output_delay {*}$core_ref -min 0.0 $core_scan_out
    set_input_delay  {*}$apb_ref  -max [expr {0.3 * $apb_period}] $apb_scan_in
    set_input_delay  {*}$apb_ref  -min 0.0 $apb_scan_in
    set_output_delay {*}$apb_ref  -max [expr {0.3 * $apb_period}] $apb_scan_out
    set_output_delay {*}$apb_ref  -min 0.0 $apb_scan_out
} else {
    # every port, 30% of the shift period
    set shift_budget [expr {0.3 * $core_period}]
    set core_in  [concat $coded_in $rpc_in $samp_in $core_scan_in]
    set core_out [concat $coded_out $chip_out $samp_out $core_scan_out]
    set_input_delay  {*}$core_ref -max $shift_budget $core_in
    set_input_delay  {*}$core_ref -min 0.0           $core_in
    set_output_delay {*}$core_ref -max $shift_budget $core_out
    set_output_delay {*}$core_ref -min 0.0           $core_out
    set apb_all_in  [concat $apb_in $apb_scan_in]
    set apb_all_out [concat $apb_out $apb_scan_out]
    set_input_delay  {*}$apb_ref  -max $shift_budget $apb_all_in
    set_input_delay  {*}$apb_ref  -min 0.0           $apb_all_in
    set_output_delay {*}$apb_ref  -max $shift_budget $apb_all_out
    set_output_delay {*}$apb_ref  -min 0.0           $apb_all_out
}

# ------------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ------------------------------------------------------------------------------
# clk and pclk are asynchronous, in shift too. Their only paths are the APB
# request and acknowledge synchronizers and the held address and data words,
# which are stable while the synchronized request is in flight. One core
# period bounds each path, so held words settle before the request is seen,
# and hold is not checked between the clocks.
set_max_delay 9.688 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk] ;# acknowledge, read data
set_max_delay 9.688 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]  ;# request, held words
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]                      ;# asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]                       ;# asynchronous clocks

# rst_n and presetn are asserted asynchronously and released through reset
# synchronizers, or from their pins in shift. One core period bounds their
# spread, and they have no hold check.
set_max_delay 9.688 -ignore_clock_latency -from [get_ports {rst_n presetn}] ;# asynchronous assertion
set_false_path -hold -from [get_ports {rst_n presetn}]                      ;# no clock at the pin
