# Functional ECO on the base's final database. The sources are copied
# under build/eco/NAME with the patches of eco/NAME applied, the patched RTL
# is synthesised as the base is, and eco/NAME/eco.tcl edits the base's
# final database into this build's 6_final.

ECO_DIR := eco/$(ECO)
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
BASE_FINAL := $(BASE_BUILD)/$(DESIGN)/6_final.odb
include $(ECO_DIR)/settings.mk

.PHONY: source

source: $(ECO_SOURCE)/patched

# patched copy of the sources
$(ECO_ROOT)/source.inputs: FORCE
	@mkdir -p $(ECO_ROOT)
	@$(STAMP) $@ $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv)) $(shell find tests -type f | sort) design.json

$(ECO_SOURCE)/patched: $(ECO_ROOT)/source.inputs
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb tests $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

$(RTL): $(ECO_SOURCE)/patched

# synthesis of the patched RTL
$(OUT)/1_synth.inputs: $(ECO_SOURCE)/patched FORCE
	@mkdir -p $(OUT)
	@$(STAMP) $@ $(RTL) $(FLOW_LIB)/synth.tcl --setting LANES=$(LANES) --setting CLOCK_PS=$(CLOCK_PS)

$(OUT)/1_synth.v: $(OUT)/1_synth.inputs
	@mkdir -p $(REPORTS) $(LOGS)
	yosys -q -l $(LOGS)/1_synth.log -c $(FLOW_LIB)/synth.tcl

# the new registers' fan-in cones
$(OUT)/eco_cones.json: $(OUT)/1_synth.v scripts/eco_cones.py $(ECO_DIR)/settings.mk
	python3 scripts/eco_cones.py --netlist $< --liberty $(CELL_LIB) $(foreach lib,$(MACRO_LIBS),--macro-liberty $(lib)) \
		$(foreach register,$(ECO_REGISTERS),--register '$(register)') --prefix $(ECO_PREFIX) --out $@

# the base, built or checked by its own stamps
$(BASE_FINAL): FORCE
	$(MAKE) ECO= finish

# the ECO on the base's final database
$(OUT)/6_final.inputs: $(BASE_FINAL) $(OUT)/eco_cones.json FORCE
	@$(STAMP) $@ $(BASE_FINAL) $(OUT)/eco_cones.json $(COMMON) $(SDC) $(FLOW_LIB)/extract.tcl $(FLOW_LIB)/eco_patch.tcl $(ECO_DIR)/eco.tcl $(TIMING_REPORTS)

$(OUT)/6_final.odb: $(OUT)/6_final.inputs
	@mkdir -p $(REPORTS) $(LOGS)
	BASE_ODB=$(BASE_FINAL) PATCH=$(OUT)/eco_cones.json $(OPENROAD) -log $(LOGS)/6_eco.log $(ECO_DIR)/eco.tcl
