# ------------------------------------------------------------------------------
# revb.mk : revision B ECO, its checks and sign-off
# ------------------------------------------------------------------------------
REVB_DIR    := $(BUILD)/revb
REVB_LOGS   := $(REVB_DIR)/logs
REVB_CHECKS := $(CHECKS_DIR)/revb
REVB_SDC    := constraints/flm.sdc constraints/flm_revb.sdc constraints/flm_revb_func.sdc

.PHONY: revb check-eco-share check-eco-share-failure check-equiv-revb check-scan-revb check-sram-read-revb signoff-revb ci-revb

# ------------------------------------------------------------------------------
# ECO on the base database
# ------------------------------------------------------------------------------
# The ECO reads the base revision's final database and SPEF files and writes
# revision B's under the same names in its own folder.
$(STAMPS)/revb: FORCE $(FLOW_COMMON) $(REVB_SDC) $(FLOW_DIR)/6_final.odb
	scripts/stamp $@ -- $(FLOW_COMMON) $(REVB_SDC) $(FLOW_DIR)/6_final.odb eco/revb.tcl flow/merge_gds.py

$(REVB_DIR)/6_final.odb: $(STAMPS)/revb
	mkdir -p $(REVB_LOGS)
	FLOW_DIR=$(abspath $(REVB_DIR)) ECO_START=$(FLOW_DIR)/6_final.odb $(PNR_RUN) eco/revb.tcl 2>&1 | tee $(REVB_LOGS)/revb.log
	$(KLAYOUT_RUN) -r flow/merge_gds.py -rd def_file=$(REVB_DIR)/6_final.def -rd out=$(REVB_DIR)/6_final.gds \
	    -rd tech=$(LAYER_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" \
	    2>&1 | tee $(REVB_LOGS)/gds.log

revb: $(REVB_DIR)/6_final.odb

# ------------------------------------------------------------------------------
# Share of changed instances and the frozen clock tree
# ------------------------------------------------------------------------------
ECO_SHARE = scripts/check_eco_share --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF)

check-eco-share: $(REVB_DIR)/6_final.odb
	mkdir -p $(REVB_CHECKS)
	$(ECO_SHARE) --start $(FLOW_DIR)/6_final.def --eco $(REVB_DIR)/6_final.def | tee $(REVB_CHECKS)/eco_share.log

# Two resized gates of 41 are over the share, and one moved clock buffer is
# under it but fails on its own.
check-eco-share-failure:
	mkdir -p $(REVB_CHECKS)
	! $(ECO_SHARE) --start tests/cases/eco_start.def --eco tests/cases/eco_over_share.def \
	    > $(REVB_CHECKS)/eco_over_share.log
	grep -q '^FAIL 4.88% of the instances changed' $(REVB_CHECKS)/eco_over_share.log
	! $(ECO_SHARE) --start tests/cases/eco_start.def --eco tests/cases/eco_clock_moved.def \
	    > $(REVB_CHECKS)/eco_clock_moved.log
	grep -q '^FAIL clock tree cell clkbuf_1_1_clk moved' $(REVB_CHECKS)/eco_clock_moved.log
	! grep -q 'of the instances changed' $(REVB_CHECKS)/eco_clock_moved.log

# ------------------------------------------------------------------------------
# Equivalence and scan shift of the ECO netlist
# ------------------------------------------------------------------------------
check-equiv-revb: $(REVB_DIR)/6_final.odb
	$(call equiv_run,$(REVB_CHECKS)/equiv,$(REVB_DIR)/6_final.v,)
	test "$$(cat $(REVB_CHECKS)/equiv/exit_code)" = 0

check-scan-revb: $(REVB_DIR)/6_final.odb
	rm -rf $(REVB_CHECKS)/scan && mkdir -p $(REVB_CHECKS)/scan
	cp $(REVB_DIR)/6_final.v $(REVB_CHECKS)/scan/flm_final.v
	$(call scan_run,$(REVB_CHECKS)/scan/flm_final.v,$(REVB_CHECKS)/scan)
	grep -q '^SCAN PASS' $(REVB_CHECKS)/scan/scan.log

# ------------------------------------------------------------------------------
# SRAM read path reserve of the ECO layout
# ------------------------------------------------------------------------------
check-sram-read-revb: $(REVB_DIR)/6_final.odb $(SRAM_LEF) $(SRAM_LIB)
	$(call sram_read_run,$(REVB_DIR),$(REVB_CHECKS)/sram_read,$(REVB_FUNC_SDC))
	! grep -q '^FAIL' $(REVB_CHECKS)/sram_read/sram_read.rpt
	grep -q '^SRAM READ PASS' $(REVB_CHECKS)/sram_read/sram_read.rpt

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------
ci-revb: revb check-eco-share check-eco-share-failure check-equiv-revb

signoff-revb: revb check-eco-share check-equiv-revb check-sram-read-revb
	$(SIGNOFF) run signoff/flm_revb.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS)
