# ------------------------------------------------------------------------------
# flm.toml : sign-off configuration of flm
# ------------------------------------------------------------------------------
include = "signoff/flm.limits.toml"
design  = "design.json"
patience = 4

[vars]
synth_netlist = "build/synth/flm.v"
layout_dir    = "build/flow"

[files]
synth = "$synth_netlist"
def   = "$layout_dir/6_final.def"
gds   = "$layout_dir/6_final.gds"

# ------------------------------------------------------------------------------
# SRAM
# ------------------------------------------------------------------------------
# Run-time copies made by make: the LEF with an antenna gate area on each
# input, the Liberty without the 0.04 ns slew limit of the address and mask
# pins. The typical view serves every corner.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/macro/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib  = { slow = "build/macro/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/macro/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/macro/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
# A cycle model of the macro, since the kit's model delays every cycle and
# halves the bench's speed. Read data appears at the falling edge, in time for
# the register on the next rising edge, as in the macro.
model = ["model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "The SRAM Liberty limits these pins to 0.04 ns, the top of its own slew table, which no standard cell output meets; they are held to the SDC's limit instead."

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/flm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/flm_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The layout flow swaps every flip-flop for its scan twin and stitches the chains after placement."

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "Each reset is asserted asynchronously and released through the reset synchronizer of its own clock."

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "In shift the reset synchronizers are bypassed and the resets come from their pins, held inactive by the tester."

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_q"]
reason = "APB request into the core clock, a level held until the core answers."

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.core_up_q", "u_apb.core_state_q"]
reason = "Core state (out of reset, idle, done) into the APB clock; it changes one step at a time, each held until the other side acts."

[[crossing]]
scheme = "qualified"
from   = ["u_apb.hold_addr_q", "u_apb.hold_write_q", "u_apb.hold_wdata_q"]
reason = "Held APB address and write data, stable while the synchronized request is high."

[[crossing]]
scheme = "qualified"
from   = ["u_apb.g_result_group[*].rdata", "u_apb.result_err_q"]
reason = "Core read data and error, stable while the synchronized core state reads done."

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["penable"]
reason = "The APB slave starts a transfer on psel and ends it with pready, which a compliant APB3 master pairs with penable; the pin carries no other information."

[[allow]]
what   = "unread_input"
names  = ["pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "No register has a writable bit above bit 24 (the PN offset of LANE_CTRL), so the top seven write-data bits are unused."
