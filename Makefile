# Campbellite-CHN build

DESIGN ?= campbellite_chn
LANES ?= 8
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

# A functional ECO (ECO=NAME) builds on the base's final database from a
# patched copy of the sources under build/eco/NAME (flow/eco.mk).
ECO ?=
BASE_BUILD := build/flow
# RTL is exported to synthesis, so it is set here and never taken from
# the environment, where a parent make may have left the patched list.
ifeq ($(ECO),)
RTL := $(sort $(wildcard rtl/*.sv))
BUILD ?= $(BASE_BUILD)
else
ECO_ROOT := build/eco/$(ECO)
ECO_SOURCE := $(ECO_ROOT)/source
RTL := $(patsubst %,$(ECO_SOURCE)/%,$(sort $(wildcard rtl/*.sv)))
BUILD ?= $(ECO_ROOT)/flow
endif

OUT := $(BUILD)/$(DESIGN)
REPORTS := $(OUT)/reports
LOGS := $(OUT)/logs
BLOCK_DIR := flow/$(DESIGN)
FLOW_LIB := flow/lib

# ABC maps for the functional clock period
CLOCK_PS ?= 7518

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
PYTHON_EXE ?= python3

export DESIGN LANES THREADS FLOW_HOME PDK_ROOT BLOCK_DIR FLOW_LIB CLOCK_PS CELL_LIB MACRO_LIBS
export TOP := $(DESIGN)
export RTL
export RESULTS := $(OUT)
export REPORTS
export TMPDIR := /tmp

SHELL := /bin/bash

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
STAMP := python3 scripts/stamp.py
GUI := mkdir -p $(OUT)/runtime && chmod 700 $(OUT)/runtime && QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(OUT)/runtime

COMMON := $(FLOW_LIB)/common.tcl $(BLOCK_DIR)/setup.tcl
SDC := constraints/$(DESIGN).func.sdc

.PHONY: all synth floorplan place cts grt route eco finish check-floorplan check-floorplan-damaged picture clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb
cts: $(OUT)/4_cts.odb
grt: $(OUT)/5_1_grt.odb
route: $(OUT)/5_2_route.odb
eco: $(OUT)/5_3_eco.odb
finish: $(OUT)/6_final.gds $(REPORTS)/6_final.png

ifeq ($(ECO),)
# Each stage reruns when the hash of its inputs changes, not their dates.
$(OUT)/1_synth.inputs: FORCE
	@$(STAMP) $@ $(RTL) $(FLOW_LIB)/synth.tcl --setting LANES=$(LANES) --setting CLOCK_PS=$(CLOCK_PS)

$(OUT)/2_floorplan.inputs: $(OUT)/1_synth.v FORCE
	@$(STAMP) $@ $< $(COMMON) $(SDC) $(FLOW_LIB)/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl

$(OUT)/3_place.inputs: $(OUT)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(SDC) $(FLOW_LIB)/place.tcl $(FLOW_LIB)/place_ties.tcl $(FLOW_LIB)/scan_stitch.tcl $(FLOW_LIB)/timing_report.tcl

TIMING_REPORTS := $(FLOW_LIB)/timing_report.tcl $(FLOW_LIB)/clock_report.tcl $(FLOW_LIB)/stage_reports.tcl

$(OUT)/4_cts.inputs: $(OUT)/3_place.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(SDC) $(FLOW_LIB)/cts.tcl $(FLOW_LIB)/scan_order.tcl $(FLOW_LIB)/cts_repair.tcl $(FLOW_LIB)/repair.tcl $(BLOCK_DIR)/clock.tcl $(FLOW_LIB)/clock_nets.tcl $(TIMING_REPORTS)

$(OUT)/5_1_grt.inputs: $(OUT)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(SDC) $(FLOW_LIB)/grt.tcl $(FLOW_LIB)/grt_balance.tcl $(FLOW_LIB)/grt_repair.tcl $(FLOW_LIB)/repair.tcl $(FLOW_LIB)/clock_nets.tcl $(TIMING_REPORTS)

$(OUT)/5_2_route.inputs: $(OUT)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(SDC) $(FLOW_LIB)/route.tcl

$(OUT)/5_3_eco.inputs: $(OUT)/5_2_route.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(SDC) $(FLOW_LIB)/extract.tcl $(FLOW_LIB)/eco_extract.tcl $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/repair.tcl $(FLOW_LIB)/clock_nets.tcl

$(OUT)/6_final.inputs: $(OUT)/5_3_eco.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(SDC) constraints/$(DESIGN).shift.sdc $(FLOW_LIB)/extract.tcl $(FLOW_LIB)/finish.tcl $(FLOW_LIB)/shift_report.tcl $(TIMING_REPORTS)

$(OUT)/1_synth.v: $(OUT)/1_synth.inputs
	@mkdir -p $(REPORTS) $(LOGS)
	yosys -q -l $(LOGS)/1_synth.log -c $(FLOW_LIB)/synth.tcl

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.inputs
	@mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD) -log $(LOGS)/2_floorplan.log $(FLOW_LIB)/floorplan.tcl

$(OUT)/3_place.odb: $(OUT)/3_place.inputs
	@mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD) -log $(LOGS)/3_place.log $(FLOW_LIB)/place.tcl
	$(OPENROAD) -log $(LOGS)/3_place_ties.log $(FLOW_LIB)/place_ties.tcl

# The tree is built in a session of its own, since the tree builder cannot
# run with the second corner that repair needs.
$(OUT)/4_cts.odb: $(OUT)/4_cts.inputs
	@mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD) -log $(LOGS)/4_1_cts.log $(FLOW_LIB)/cts.tcl
	$(OPENROAD) -log $(LOGS)/4_2_cts.log $(FLOW_LIB)/cts_repair.tcl

# Global route runs in two sessions (flow/lib/grt.tcl), the first in the
# GUI, offscreen, for its congestion map.

$(OUT)/5_1_grt.odb: $(OUT)/5_1_grt.inputs
	@mkdir -p $(REPORTS) $(LOGS)
	$(GUI) GRT_SESSION=balance $(OPENROAD) -gui -log $(LOGS)/5_1_grt.log $(FLOW_LIB)/grt.tcl
	GRT_SESSION=repair $(OPENROAD) -log $(LOGS)/5_1_grt_repair.log $(FLOW_LIB)/grt.tcl

$(OUT)/5_2_route.odb: $(OUT)/5_2_route.inputs
	@mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD) -log $(LOGS)/5_2_route.log $(FLOW_LIB)/route.tcl

# Timing and electrical limits are repaired on extracted parasitics and the
# block routed again, in up to three rounds.
$(OUT)/5_3_eco.odb: $(OUT)/5_3_eco.inputs
	@mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD) -log $(LOGS)/5_3_eco.log $(FLOW_LIB)/eco.tcl

$(OUT)/6_final.odb: $(OUT)/6_final.inputs
	@mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD) -log $(LOGS)/6_final.log $(FLOW_LIB)/finish.tcl
	$(OPENROAD) -log $(LOGS)/6_shift.log $(FLOW_LIB)/shift_report.tcl

else
include flow/eco.mk
endif

$(OUT)/6_final.def $(OUT)/6_final.v: $(OUT)/6_final.odb

# The GDS is streamed from the DEF with the platform's layer map and every
# LEF by its full path, and the cell and SRAM layouts merged in.
NOTCH = $(shell echo 'source $(BLOCK_DIR)/setup.tcl; puts $$notch' | tclsh)

$(OUT)/6_final.gds: $(OUT)/6_final.def $(OUT)/6_final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $< --top $(DESIGN) --notch $(NOTCH) \
		--tech $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
			$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef) \
		--gds $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds) \
		--out $@ | tee $(LOGS)/6_gds.log; exit $${PIPESTATUS[0]}

$(REPORTS)/6_final.png: $(OUT)/6_final.odb $(FLOW_LIB)/picture.tcl
	$(GUI) ODB=$< IMAGE=$@ openroad -no_init -no_splash -gui -exit $(FLOW_LIB)/picture.tcl

# floorplan and scan targets on the placed design
FLOORPLAN_ODB := $(if $(ECO),$(BASE_BUILD)/$(DESIGN),$(OUT))/2_floorplan.odb
CHECK_FLOORPLAN := openroad -python -no_splash -exit scripts/check_floorplan.py --setup $(BLOCK_DIR)/setup.tcl --floorplan $(FLOORPLAN_ODB)

check-floorplan: $(OUT)/3_place.odb
	$(CHECK_FLOORPLAN) $< | tee $(REPORTS)/check_floorplan.txt; exit $${PIPESTATUS[0]}

# The check must refuse a copy with a macro turned, a cell in the notch and
# a pin moved to the west edge, and name each fault.
check-floorplan-damaged: $(OUT)/3_place.odb
	openroad -python -no_splash -exit scripts/damage_layout.py $< $(OUT)/damaged.odb
	! $(CHECK_FLOORPLAN) $(OUT)/damaged.odb > $(REPORTS)/check_floorplan_damaged.txt
	grep -q "macro u_bank0 is R0" $(REPORTS)/check_floorplan_damaged.txt
	grep -q "lies in the notch" $(REPORTS)/check_floorplan_damaged.txt
	grep -q "port s_axis_tvalid is on the west edge" $(REPORTS)/check_floorplan_damaged.txt

picture: $(REPORTS)/3_place.png

$(REPORTS)/3_place.png: $(OUT)/3_place.odb $(FLOW_LIB)/picture.tcl
	mkdir -p $(OUT)/runtime && chmod 700 $(OUT)/runtime
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(OUT)/runtime ODB=$< IMAGE=$@ openroad -no_init -no_splash -gui -exit $(FLOW_LIB)/picture.tcl

clean:
	rm -rf $(OUT)

# Repeatability: one stage REPEAT_COUNT times from the input database in
# REPEAT_FROM, each run in a folder of its own under REPEAT_OUT, with the
# output hashes in REPEAT_OUT/hashes.txt (scripts/repeat_stage.sh).
REPEAT_FROM ?= $(OUT)
REPEAT_OUT ?= build/repeat
REPEAT_COUNT ?= 6
repeat-%: FORCE
	scripts/repeat_stage.sh $* $(REPEAT_FROM) $(REPEAT_OUT)/$* $(REPEAT_COUNT)

# project test command, as CI runs it
.PHONY: test
test:
	scripts/test.sh

# scan shift and four-state simulations
SIMS := $(if $(ECO),$(ECO_ROOT)/sims,build/sims)
FOUR_STATE_SOURCE := $(if $(ECO),$(ECO_SOURCE),.)
SCAN_SIM_INPUT ?= $(OUT)/3_place.odb

.PHONY: scan-sim scan-sim-damaged four-state-sim four-state-sim-damaged

scan-sim: $(SCAN_SIM_INPUT)
	@mkdir -p $(SIMS)/scan
	python3 scripts/scan_shift_sim.py --input $< --work $(SIMS)/scan | tee $(SIMS)/scan/scan_sim.txt; exit $${PIPESTATUS[0]}

# Both damaged copies must fail. Swapping SCD between chains 2 and 5 shows in
# the trace and the shift, and an SCE tied low in chain 3 shows only in the shift.
scan-sim-damaged: $(SCAN_SIM_INPUT)
	@mkdir -p $(SIMS)/scan
	! python3 scripts/scan_shift_sim.py --input $< --work $(SIMS)/scan --damage swap > $(SIMS)/scan/damaged_swap.txt
	cat $(SIMS)/scan/damaged_swap.txt
	grep -q "scan_in\[2\] leads to scan_out\[5\]" $(SIMS)/scan/damaged_swap.txt
	grep -Eq "^2 .* FAIL \(" $(SIMS)/scan/damaged_swap.txt
	! python3 scripts/scan_shift_sim.py --input $< --work $(SIMS)/scan --damage enable > $(SIMS)/scan/damaged_enable.txt
	cat $(SIMS)/scan/damaged_enable.txt
	grep -Eq "^3 .* FAIL \(" $(SIMS)/scan/damaged_enable.txt
	! grep -q "^trace:" $(SIMS)/scan/damaged_enable.txt

four-state-sim: $(RTL)
	@mkdir -p $(SIMS)/xsim
	python3 scripts/four_state_sim.py --lanes $(LANES) --source $(FOUR_STATE_SOURCE) --work $(SIMS)/xsim | tee $(SIMS)/xsim/four_state.txt; exit $${PIPESTATUS[0]}

# Both runs must fail and name the unknown output: one without cfg_rst_n,
# one with m_axis_tready unknown after reset.
four-state-sim-damaged: $(RTL)
	@mkdir -p $(SIMS)/xsim
	! python3 scripts/four_state_sim.py --lanes $(LANES) --work $(SIMS)/xsim --fault no-cfg-reset > $(SIMS)/xsim/damaged_no_cfg_reset.txt
	cat $(SIMS)/xsim/damaged_no_cfg_reset.txt
	grep -q "UNKNOWN at .*: reg_ack = x" $(SIMS)/xsim/damaged_no_cfg_reset.txt
	! python3 scripts/four_state_sim.py --lanes $(LANES) --work $(SIMS)/xsim --fault x-tready > $(SIMS)/xsim/damaged_x_tready.txt
	cat $(SIMS)/xsim/damaged_x_tready.txt
	grep -q "UNKNOWN at .*: m_axis_tvalid = x" $(SIMS)/xsim/damaged_x_tready.txt
include flow/views.mk
