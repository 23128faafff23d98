# ------------------------------------------------------------------------------
# checks.mk : scan, clock, reset, equivalence and pin checks
# ------------------------------------------------------------------------------
include tools/checks.mk

CHECKS_DIR  := $(BUILD)/checks
SRAM_MODEL  := model/sram/$(SRAM).v
GATE_MODEL  := tb/cells/sky130_fd_sc_hd__sdlclkp.v

.PHONY: checks check-scan check-clocks check-four-state check-equiv check-revb-window check-mcon
.PHONY: check-scan-failure check-clocks-failure check-four-state-failure check-equiv-failure check-revb-window-failure
.PHONY: check-mcon-failure check-sram-read check-sram-read-failure

checks: check-scan check-clocks check-four-state check-equiv check-revb-window check-mcon check-sram-read

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# The layout is rewritten while the flow runs, so each check works on a copy.
SCAN_DIR := $(CHECKS_DIR)/scan

# netlist, folder
define scan_run
	timeout 900 $(SCAN_SIM) $(SRAM_MODEL) $(1) scripts/scan_shift_tb.sv +flush=4000 > $(2)/scan.log 2>&1 || true
	grep -v 'warning' $(2)/scan.log
endef

check-scan: $(FLOW_DIR)/6_final.v
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	cp $< $(SCAN_DIR)/flm_final.v
	$(call scan_run,$(SCAN_DIR)/flm_final.v,$(SCAN_DIR))
	grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log

check-scan-failure: $(FLOW_DIR)/6_final.v
	rm -rf $(SCAN_DIR)_failure && mkdir -p $(SCAN_DIR)_failure
	scripts/edit_netlist $< $(SCAN_DIR)_failure/flm_cut.v $$(cat tests/cases/scan_cut_chain.edit)
	$(call scan_run,$(SCAN_DIR)_failure/flm_cut.v,$(SCAN_DIR)_failure)
	grep -q '^FAIL chain' $(SCAN_DIR)_failure/scan.log
	! grep -q '^SCAN PASS' $(SCAN_DIR)_failure/scan.log

# ------------------------------------------------------------------------------
# Clock insertion delay, skew and slew
# ------------------------------------------------------------------------------
CLOCK_DIR  := $(CHECKS_DIR)/clocks
CLOCK_LEFS  = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
CLOCK_SS    = CLOCK_CORNER=ss CLOCK_LIBS="$(SLOW_LIB) $(SRAM_LIB)"      CLOCK_SPEF=$(1)/6_final.ss.spef
CLOCK_FF    = CLOCK_CORNER=ff CLOCK_LIBS="$(FAST_LIB) $(SRAM_LIB_FAST)" CLOCK_SPEF=$(1)/6_final.ff.spef

# folder
define clock_copy
	rm -rf $(1) && mkdir -p $(1)
	cp $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.ss.spef $(FLOW_DIR)/6_final.ff.spef $(1)/
endef

# folder, corner, mode, SDC
define clock_run
	CLOCK_LEFS="$(CLOCK_LEFS)" CLOCK_DEF=$(1)/6_final.def $(call CLOCK_$(2),$(1)) CLOCK_MODE=$(3) CLOCK_SDC=$(4) \
	    CLOCK_REPORT=$(1)/$(2)_$(3).rpt timeout 900 $(CLOCK_RUN) scripts/check_clocks.tcl > $(1)/$(2)_$(3).log 2>&1 || true
	grep -q '^CLOCKS \(PASS\|FAIL\)' $(1)/$(2)_$(3).rpt || echo "FAIL $(2) $(3) did not finish" >> $(1)/$(2)_$(3).rpt
	cat $(1)/$(2)_$(3).rpt
endef

check-clocks: $(FLOW_DIR)/6_final.def $(SRAM_LEF) $(SRAM_LIB) $(SRAM_LIB_FAST)
	$(call clock_copy,$(CLOCK_DIR))
	$(call clock_run,$(CLOCK_DIR),SS,func,constraints/flm_func.sdc)
	$(call clock_run,$(CLOCK_DIR),SS,shift,constraints/flm_shift.sdc)
	$(call clock_run,$(CLOCK_DIR),FF,func,constraints/flm_func.sdc)
	$(call clock_run,$(CLOCK_DIR),FF,shift,constraints/flm_shift.sdc)
	cat $(CLOCK_DIR)/*.rpt > $(CLOCK_DIR)/clocks.rpt
	! grep '^FAIL' $(CLOCK_DIR)/clocks.rpt
	test $$(grep -c '^CLOCKS PASS' $(CLOCK_DIR)/clocks.rpt) -eq 4

# Functional mode with a clock-path slew limit and a late clock derate that
# the tree cannot meet.
check-clocks-failure: $(FLOW_DIR)/6_final.def $(SRAM_LEF) $(SRAM_LIB) $(SRAM_LIB_FAST)
	$(call clock_copy,$(CLOCK_DIR)_failure)
	$(call clock_run,$(CLOCK_DIR)_failure,SS,func,tests/cases/clocks_tight.sdc)
	grep -q '^FAIL ss func clk slew' $(CLOCK_DIR)_failure/SS_func.rpt
	grep -q '^FAIL ss func clk insertion delay' $(CLOCK_DIR)_failure/SS_func.rpt

# ------------------------------------------------------------------------------
# Four-state simulation of the RTL
# ------------------------------------------------------------------------------
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state

define four_state_run
	mkdir -p $(2)
	timeout 300 $(FOUR_STATE_SIM) $(1) $(SRAM_MODEL) $(GATE_MODEL) scripts/four_state_tb.sv > $(2)/four_state.log 2>&1 || true
	grep -v 'warning' $(2)/four_state.log
endef

check-four-state:
	rm -rf $(FOUR_STATE_DIR)
	$(call four_state_run,$(RTL),$(FOUR_STATE_DIR))
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/four_state.log

# A copy of the RTL in which the time base's aligned flag has no reset.
check-four-state-failure:
	rm -rf $(FOUR_STATE_DIR)_failure && mkdir -p $(FOUR_STATE_DIR)_failure/rtl
	cp $(RTL) $(FOUR_STATE_DIR)_failure/rtl/
	patch -s -d $(FOUR_STATE_DIR)_failure/rtl < tests/cases/four_state_unreset.patch
	$(call four_state_run,$(FOUR_STATE_DIR)_failure/rtl/*.v,$(FOUR_STATE_DIR)_failure)
	grep -q '^FAIL .* cb_tready is x' $(FOUR_STATE_DIR)_failure/four_state.log
	! grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)_failure/four_state.log

# ------------------------------------------------------------------------------
# Equivalence of the final netlist with the RTL
# ------------------------------------------------------------------------------
# Inputs lie one folder below the run folder, as the checker requires. The
# scan outputs are taken off both sides and scan_en is held at 0.
EQUIV_DIR := $(CHECKS_DIR)/equiv

define equiv_run
	rm -rf $(1) && mkdir -p $(1)/in
	scripts/edit_netlist $(2) $(1)/in/netlist.v --remove-port scan_out $(3)
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	cp $(SLOW_LIB) $(1)/in/cells.lib
	cp $(SRAM_LIB) $(1)/in/sram.lib
	cp $(EQUIV_JOB) $(1)/job.yaml
	$(EQUIV_REFERENCE) --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(RTL) > $(1)/reference.log 2>&1
	cd $$(realpath $(1)) && { $(EQUIV_RUN) job.yaml > run.log 2>&1 && echo 0 > exit_code || echo $$? > exit_code; }
	tail -3 $(1)/run.log
endef

check-equiv: $(FLOW_DIR)/6_final.v
	$(call equiv_run,$(EQUIV_DIR),$(FLOW_DIR)/6_final.v,)
	test "$$(cat $(EQUIV_DIR)/exit_code)" = 0

check-equiv-failure: $(FLOW_DIR)/6_final.v
	$(call equiv_run,$(EQUIV_DIR)_failure,$(FLOW_DIR)/6_final.v,$$(cat tests/cases/equiv_tied_pin.edit))
	test "$$(cat $(EQUIV_DIR)_failure/exit_code)" = 1

# ------------------------------------------------------------------------------
# Revision B window on the south edge
# ------------------------------------------------------------------------------
WINDOW_DIR := $(CHECKS_DIR)/revb_window

check-revb-window: $(FLOW_DIR)/6_final.def
	rm -rf $(WINDOW_DIR) && mkdir -p $(WINDOW_DIR)
	cp $< $(WINDOW_DIR)/6_final.def
	scripts/check_revb_window --def $(WINDOW_DIR)/6_final.def --floorplan flow/floorplan.tcl | tee $(WINDOW_DIR)/revb_window.log

check-revb-window-failure:
	! scripts/check_revb_window --def tests/cases/revb_window_pin.def --floorplan flow/floorplan.tcl | tee $(CHECKS_DIR)/revb_window_failure.log
	grep -q '^FAIL pin chip_data\[191\]' $(CHECKS_DIR)/revb_window_failure.log

# ------------------------------------------------------------------------------
# mcon cuts of the final layout
# ------------------------------------------------------------------------------
# The router cannot see the cell cuts that the cell LEF leaves out, so a via
# merged with one (ct.1_b) is looked for in the GDS.
MCON_DIR := $(CHECKS_DIR)/mcon

check-mcon: $(FLOW_DIR)/6_final.odb
	mkdir -p $(MCON_DIR)
	scripts/check_mcon --layout $(FLOW_DIR)/6_final.gds --top flm --report $(MCON_DIR)/mcon.rpt

# A clean cut beside a router cut that overlaps a cell cut by 0.045 um.
check-mcon-failure:
	mkdir -p $(MCON_DIR)
	rm -f $(MCON_DIR)/failure.rpt
	! scripts/check_mcon --layout tests/cases/mcon_merged.txt --report $(MCON_DIR)/failure.rpt
	grep -q '^FAIL mcon 0.295 x 0.170 um' $(MCON_DIR)/failure.rpt

# ------------------------------------------------------------------------------
# SRAM read path reserve
# ------------------------------------------------------------------------------
# Every path from a dout0 pin to its read register keeps 2 ns of the half
# period at ss_100C_1v60, in the functional mode.
SRAM_READ_DIR := $(CHECKS_DIR)/sram_read

# layout folder, report folder, SDC
define sram_read_run
	rm -rf $(2) && mkdir -p $(2)
	cp $(1)/6_final.def $(1)/6_final.ss.spef $(2)/
	SRAM_READ_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" SRAM_READ_LIBS="$(SLOW_LIB) $(SRAM_LIB)" \
	    SRAM_READ_DEF=$(2)/6_final.def SRAM_READ_SPEF=$(2)/6_final.ss.spef SRAM_READ_SDC=$(3) \
	    SRAM_READ_REPORT=$(2)/sram_read.rpt timeout 900 $(SRAM_READ_RUN) scripts/check_sram_read.tcl > $(2)/sram_read.log 2>&1 || true
	grep -q '^SRAM READ \(PASS\|FAIL\)' $(2)/sram_read.rpt || echo "FAIL the check did not finish" >> $(2)/sram_read.rpt
	cat $(2)/sram_read.rpt
endef

check-sram-read: $(FLOW_DIR)/6_final.odb $(SRAM_LEF) $(SRAM_LIB)
	$(call sram_read_run,$(FLOW_DIR),$(SRAM_READ_DIR),constraints/flm_func.sdc)
	! grep -q '^FAIL' $(SRAM_READ_DIR)/sram_read.rpt
	grep -q '^SRAM READ PASS' $(SRAM_READ_DIR)/sram_read.rpt

# The read four times slower than its typical view, and one read data pin
# false.
check-sram-read-failure: $(FLOW_DIR)/6_final.odb $(SRAM_LEF) $(SRAM_LIB)
	$(call sram_read_run,$(FLOW_DIR),$(SRAM_READ_DIR)_failure,tests/cases/sram_read_slow.sdc)
	grep -q '^FAIL g_lane\[0\].u_lane.u_store.u_sram.u_macro/dout0\[5\] has no timed path' $(SRAM_READ_DIR)_failure/sram_read.rpt
	grep -q '^FAIL .*under the 2.0 ns reserve' $(SRAM_READ_DIR)_failure/sram_read.rpt
	grep -q '^SRAM READ FAIL' $(SRAM_READ_DIR)_failure/sram_read.rpt
