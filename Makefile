# ------------------------------------------------------------------------------
# Makefile : synthesis, layout, views and checks of flm
# ------------------------------------------------------------------------------
include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
LANES     ?= 8
NUM_CORES ?= 8
# 1 places each pass-through stage in a region of its own (run record R17,
# section 6); 0, the default, is the signed-off flow.
STAGE_REGIONS ?= 0
BUILD     ?= build
RTL       ?= $(sort $(wildcard rtl/*.v))

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR  := $(BUILD)/flow
MACRO_DIR := $(BUILD)/macro
STAMPS    := $(BUILD)/stamps
LOGS      := $(FLOW_DIR)/logs

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
RCX_DIR      := $(PDK_ROOT)/sky130A/libs.tech/openlane
SRAM         := sky130_sram_2kbyte_1rw1r_32x512_8

export NUM_CORES STAGE_REGIONS
export TECH_LEF      := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF      := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export CELL_GDS      := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
export SRAM_GDS      := $(SRAM_DIR)/gds/$(SRAM).gds
export LAYER_TECH    := $(PLATFORM_DIR)/sky130hd.lyt
export SLOW_LIB      := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB      := $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export RCX_MAX       := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
export RCX_MIN       := $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
export SRAM_LEF      := $(abspath $(MACRO_DIR)/$(SRAM).lef)
export SRAM_LIB      := $(abspath $(MACRO_DIR)/$(SRAM)_TT_1p8V_25C.lib)
export SRAM_LIB_FAST := $(abspath $(MACRO_DIR)/$(SRAM)_TT_1p8V_25C_fast.lib)
export FLOW_DIR      := $(abspath $(FLOW_DIR))
export SYNTH_NETLIST := $(abspath $(SYNTH_DIR)/flm.v)

FLOW_COMMON := flow/setup.tcl constraints/flm.sdc constraints/flm_func.sdc $(SRAM_LEF) $(SRAM_LIB) $(SRAM_LIB_FAST)
hook         = $(wildcard flow/hooks/$(1).tcl)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route final views early ci-flow check-floorplan clean FORCE
all: final

# ------------------------------------------------------------------------------
# Run-time copies of the SRAM views
# ------------------------------------------------------------------------------
# The LEF gets an antenna gate area on each input, so that the router
# protects the nets into the macro. The Liberty loses the 0.04 ns slew limit
# of the address and mask pins, which no cell meets; the SDC limit holds.
$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The fast corner needs the same view under a library name of its own.
$(SRAM_LIB_FAST): $(SRAM_LIB)
	sed '1,/^library/s/^library *( *\([^ )]*\) *)/library (\1_fast)/' $< > $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: $(SYNTH_DIR)/flm.v

$(STAMPS)/synth: FORCE $(SRAM_LIB)
	scripts/stamp $@ LANES=$(LANES) -- $(RTL) $(SYNTH_SCRIPT) constraints/flm.sdc constraints/flm_func.sdc $(SRAM_LIB)

$(SYNTH_DIR)/flm.v: $(STAMPS)/synth
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(LANES) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# Each stage restarts from the database that the one before saved, and runs
# again only when the content of its inputs changes.
define stage
$(STAMPS)/$(1): FORCE $(FLOW_COMMON) $(2)
	scripts/stamp $$@ $(STAGE_WORDS_$(1)) -- $(FLOW_COMMON) $(2) flow/$(1).tcl $(3) $(call hook,$(1))

$(FLOW_DIR)/$(4): $(STAMPS)/$(1)
	mkdir -p $(LOGS)
	$(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

STAGE_WORDS_place := STAGE_REGIONS=$(STAGE_REGIONS)

$(eval $(call stage,floorplan,$(SYNTH_DIR)/flm.v,flow/scan_swap.tcl,1_floorplan.odb))
$(eval $(call stage,pdn,$(FLOW_DIR)/1_floorplan.odb,,2_pdn.odb))
$(eval $(call stage,place,$(FLOW_DIR)/2_pdn.odb,flow/scan_stitch.tcl,3_place.odb))
$(eval $(call stage,cts,$(FLOW_DIR)/3_place.odb,,4_cts.odb))
$(eval $(call stage,route,$(FLOW_DIR)/4_cts.odb,,5_route.odb))
$(eval $(call stage,clock_slew,$(FLOW_DIR)/5_route.odb,,5_1_clock_slew.odb))

# ------------------------------------------------------------------------------
# Final database, GDS and picture
# ------------------------------------------------------------------------------
$(STAMPS)/finish: FORCE $(FLOW_COMMON) $(FLOW_DIR)/5_1_clock_slew.odb
	scripts/stamp $@ -- $(FLOW_COMMON) $(FLOW_DIR)/5_1_clock_slew.odb flow/finish.tcl flow/merge_gds.py flow/picture.tcl $(call hook,finish)

$(FLOW_DIR)/6_final.odb: $(STAMPS)/finish
	mkdir -p $(LOGS)
	$(PNR_RUN) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log
	$(KLAYOUT_RUN) -r flow/merge_gds.py -rd def_file=$(FLOW_DIR)/6_final.def -rd out=$(FLOW_DIR)/6_final.gds \
	    -rd tech=$(LAYER_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" \
	    2>&1 | tee $(LOGS)/gds.log
	$(OPENROAD_RUN) flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

floorplan: $(FLOW_DIR)/2_pdn.odb
place:     $(FLOW_DIR)/3_place.odb
cts:       $(FLOW_DIR)/4_cts.odb
route:     $(FLOW_DIR)/5_route.odb
final:     $(FLOW_DIR)/6_final.odb

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# One recipe serves both revisions. Each Liberty corner, the LEF and each
# mode's SDC come from a session of their own, so that no corner's figures
# leak into another's view. The LEF is then held to the DEF, and the Liberty
# ports to the layout's timer at each corner.
VIEWS_DIR      := $(BUILD)/views
REVB_FLOW_DIR  := $(BUILD)/revb
REVB_VIEWS_DIR := $(BUILD)/views-revb
REVB_FUNC_SDC  ?= constraints/flm_revb_func.sdc
REVB_SHIFT_SDC ?= constraints/flm_revb_shift.sdc

VIEW_PORTS   := rpc_data[0]:clk cb_tvalid:clk samp_in[0]:clk psel:pclk \
                chip_data[0]:clk samp_out[0]:clk cb_tready:clk prdata[0]:pclk
VIEW_SLEWS   := 0.0 0.3
VIEW_LIBS_ss := $(SLOW_LIB) $(SRAM_LIB)
VIEW_LIBS_ff := $(FAST_LIB) $(SRAM_LIB_FAST)

.PHONY: views-revb views-failure

# layout folder, views folder, view, SDC
view_run = FLOW_DIR=$(abspath $(1)) VIEWS_DIR=$(abspath $(2)) FLOW_CORNERS=$(if $(filter ff,$(3)),ff,ss) \
    VIEW=$(3) VIEW_SDC=$(abspath $(4)) $(PNR_RUN) flow/views.tcl 2>&1 | tee $(1)/logs/views_$(3).log

# layout folder, corner, source, model, report; more settings may follow
port_run = PORT_SOURCE=$(3) PORT_CORNER=$(2) PORT_LIST="$(VIEW_PORTS)" PORT_SLEWS="$(VIEW_SLEWS)" \
    PORT_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" PORT_LIBS="$(VIEW_LIBS_$(2))" PORT_DEF=$(1)/6_final.def \
    PORT_SPEF=$(1)/6_final.$(2).spef PORT_MODEL=$(4) PORT_REPORT=$(5)

# layout folder, views folder, corner
define port_check
	$(call port_run,$(1),$(3),layout,,$(1)/reports/views_ports_$(3)_layout.rpt) \
	    timeout 900 $(PNR_RUN) scripts/port_timing.tcl > $(1)/logs/views_ports_$(3)_layout.log 2>&1
	$(call port_run,$(1),$(3),model,$(2)/flm_$(3).lib,$(1)/reports/views_ports_$(3)_model.rpt) \
	    PORT_REFERENCE=$(1)/reports/views_ports_$(3)_layout.rpt \
	    timeout 900 $(PNR_RUN) scripts/port_timing.tcl 2>&1 | tee $(1)/logs/views_ports_$(3).log | grep -v '^\[\|^read '
endef

# The GDS keeps only the block's own cell tree. The merged layout also holds
# every unused cell of the library as a top cell of its own.
define view_gds
import sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
options = db.SaveLayoutOptions()
options.select_cell(layout.cell("flm").cell_index())
layout.write(sys.argv[2], options)
endef
export view_gds

# layout folder, views folder, func SDC, shift SDC
define views_recipe
	rm -rf $(2) && mkdir -p $(2) $(1)/logs $(1)/reports
	$(call view_run,$(1),$(2),ss,$(3))
	$(call view_run,$(1),$(2),ff,$(3))
	$(call view_run,$(1),$(2),lef,$(3))
	$(call view_run,$(1),$(2),func,$(3))
	$(call view_run,$(1),$(2),shift,$(4))
	python3 -c "$$view_gds" $(1)/6_final.gds $(2)/flm.gds
	cp $(1)/6_final.v $(2)/flm.v
	cp $(1)/6_final.ss.spef $(2)/flm_ss.spef
	cp $(1)/6_final.ff.spef $(2)/flm_ff.spef
	scripts/check_lef --lef $(2)/flm.lef --def $(1)/6_final.def --tech-lef $(TECH_LEF) \
	    --limits signoff/flm.limits.toml | tee $(1)/reports/views_lef.rpt
	$(call port_check,$(1),$(2),ss)
	$(call port_check,$(1),$(2),ff)
endef

views: $(FLOW_DIR)/6_final.odb constraints/flm_func.sdc constraints/flm_shift.sdc
	$(call views_recipe,$(FLOW_DIR),$(VIEWS_DIR),constraints/flm_func.sdc,constraints/flm_shift.sdc)

views-revb: $(REVB_FLOW_DIR)/6_final.odb $(REVB_FUNC_SDC) $(REVB_SHIFT_SDC)
	$(call views_recipe,$(REVB_FLOW_DIR),$(REVB_VIEWS_DIR),$(REVB_FUNC_SDC),$(REVB_SHIFT_SDC))

# An abstract with a moved pin, no met3 blockage and its supply strap closed
# in by met5, and a slow model whose first setup and hold entries of one port
# are changed.
VIEWS_FAILURE_DIR := $(BUILD)/checks/views_failure

views-failure: views
	rm -rf $(VIEWS_FAILURE_DIR) && mkdir -p $(VIEWS_FAILURE_DIR)
	! scripts/check_lef --lef tests/cases/views_abstract_bad.lef --def tests/cases/views_abstract.def \
	    --tech-lef $(TECH_LEF) --limits signoff/flm.limits.toml > $(VIEWS_FAILURE_DIR)/lef.log
	grep -q '^FAIL pin scan_in\[0\] has other shapes' $(VIEWS_FAILURE_DIR)/lef.log
	grep -q '^FAIL the LEF does not block the signal wiring on met3' $(VIEWS_FAILURE_DIR)/lef.log
	grep -q '^FAIL pin vccd1 cannot be reached from the die edge on met5' $(VIEWS_FAILURE_DIR)/lef.log
	sed -f tests/cases/views_port_edit.sed $(VIEWS_DIR)/flm_ss.lib > $(VIEWS_FAILURE_DIR)/flm_ss.lib
	! $(call port_run,$(FLOW_DIR),ss,model,$(VIEWS_FAILURE_DIR)/flm_ss.lib,$(VIEWS_FAILURE_DIR)/ports_model.rpt) \
	    PORT_REFERENCE=$(FLOW_DIR)/reports/views_ports_ss_layout.rpt \
	    timeout 900 $(PNR_RUN) scripts/port_timing.tcl > $(VIEWS_FAILURE_DIR)/ports.log 2>&1
	grep -q '^FAIL rpc_data\[0\] setup 0.0 ' $(VIEWS_FAILURE_DIR)/ports.log
	grep -q '^FAIL rpc_data\[0\] hold 0.0 ' $(VIEWS_FAILURE_DIR)/ports.log

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
FLOORPLAN_CHECK = scripts/check_floorplan --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --setup flow/setup.tcl

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(FLOORPLAN_CHECK) --def $(FLOW_DIR)/3_place.def --netlist $(SYNTH_DIR)/flm.v
	! $(FLOORPLAN_CHECK) --def tests/cases/bad_floorplan.def --netlist tests/cases/bad_floorplan.v > $(LOGS)/bad_floorplan.log
	grep -q "FAIL pin chip_strobe is on the north edge" $(LOGS)/bad_floorplan.log
	! grep -q "lane order from" $(LOGS)/bad_floorplan.log
	! $(FLOORPLAN_CHECK) --def tests/cases/chip_lane_order.def --netlist tests/cases/bad_floorplan.v > $(LOGS)/chip_lane_order.log
	grep -q "FAIL chip_data lanes are not in lane order from west to east" $(LOGS)/chip_lane_order.log

early: $(FLOW_DIR)/3_place.odb
	$(SIGNOFF) run signoff/flm.toml --early $(FLOW_DIR)/3_place.def

ci-flow: $(FLOW_DIR)/5_1_clock_slew.odb check-floorplan early
	$(PNR_RUN) flow/check.tcl 2>&1 | tee $(LOGS)/check.log

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(MACRO_DIR) $(STAMPS) $(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Project checks, protocol models, continuous integration and sign-off
# ------------------------------------------------------------------------------
include mk/checks.mk
include mk/revb.mk

SIGNOFF_JOBS ?= 8
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: model function ci signoff

# The Murphi models run outside CI, about four minutes together.
model:
	$(MAKE) -C model/murphi

function:
	$(SIGNOFF) run signoff/flm.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function -j $(SIGNOFF_JOBS)

ci: ci-flow final check-equiv check-revb-window ci-revb function

# Both revisions, the base first and revision B from its routed database
signoff: final checks ci-revb check-sram-read-revb
	$(SIGNOFF) run signoff/flm.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/flm_revb.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS)

# Setup slack of each RPC pipeline stage at the slow corner
rpc-stages: $(FLOW_DIR)/6_final.odb
	STAGE_DEF=$(FLOW_DIR)/6_final.def STAGE_SPEF=$(FLOW_DIR)/6_final.ss.spef $(OPENROAD_RUN) scripts/rpc_stages.tcl
