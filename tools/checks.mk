# ------------------------------------------------------------------------------
# checks.mk : tool commands of the project's own checks
# ------------------------------------------------------------------------------
CELL_VERILOG := $(CELL_DIR)/verilog

# Scan shift on the final netlist, in four states from the kit's cell models
SCAN_SIM        = $(SIM) sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads 4 --top scan_shift_tb \
                  $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v

# Four-state RTL simulation
FOUR_STATE_SIM  = $(SIM) sim --threads 4 --top four_state_tb

# Clock tree timing, one corner and mode a session
CLOCK_RUN       = $(PNR_RUN)

# SRAM read path at the slow corner
SRAM_READ_RUN   = $(PNR_RUN)

# Equivalence: the reference without the scan outputs, then the job. The
# checker refuses paths through symbolic links, so it runs in the real folder.
EQUIV_JOB       := tools/eqcheck/flm.yaml
EQUIV_REFERENCE  = $(SYNTH) ref --top flm --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out
EQUIV_RUN        = $(EQUIV) --config
