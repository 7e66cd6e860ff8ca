# Hand-off views, their checks and the sign-off run

VIEWS := $(OUT)/views
FINAL := $(OUT)/6_final.odb
VIEW_COMMON := $(COMMON) $(FLOW_LIB)/view_common.tcl
CLOCK_PORTS := clk cfg_clk

CORNER_VIEWS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LIB_SLOW := $(VIEWS)/$(DESIGN)_slow_1p08V_125C.lib
LIB_TYP := $(VIEWS)/$(DESIGN)_typ_1p20V_25C.lib
LIB_FAST := $(VIEWS)/$(DESIGN)_fast_1p32V_m40C.lib
SPEFS := $(foreach view,$(CORNER_VIEWS),$(VIEWS)/$(DESIGN)_$(view).spef)

# Timing views read the SPEF of their own corner. VIEW_PARASITICS=estimate
# times a database that is not detailed-routed yet, on estimated wires.
VIEW_PARASITICS ?= extracted
ifeq ($(VIEW_PARASITICS),estimate)
CORNER_SPEF :=
SPEF_SLOW_FAST :=
else
CORNER_SPEF := $(VIEWS)/$(DESIGN)_%.spef
SPEF_SLOW_FAST := $(filter-out %typ_1p20V_25C.spef,$(SPEFS))
endif

VIEW_SESSION = VIEWS=$(VIEWS) PARASITICS=$(VIEW_PARASITICS) CLOCK_PORTS="$(CLOCK_PORTS)" $(OPENROAD)

.PHONY: gds netlist spef sdc lef lib views check-views check-views-damaged

gds: $(VIEWS)/$(DESIGN).gds
netlist: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pg.v
spef: $(SPEFS)
sdc: $(VIEWS)/$(DESIGN).func.sdc $(VIEWS)/$(DESIGN).shift.sdc
lef: $(VIEWS)/$(DESIGN).lef
lib: $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST)
views: gds netlist spef sdc lef lib

$(VIEWS)/$(DESIGN).gds: $(OUT)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pg.v &: $(FINAL) $(VIEW_COMMON) $(FLOW_LIB)/view_netlist.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	$(VIEW_SESSION) -log $(LOGS)/view_netlist.log $(FLOW_LIB)/view_netlist.tcl

$(VIEWS)/$(DESIGN)_%.spef: $(FINAL) $(VIEW_COMMON) $(FLOW_LIB)/extract.tcl $(FLOW_LIB)/view_spef.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	SPEF=$@ $(VIEW_SESSION) -log $(LOGS)/view_spef_$*.log $(FLOW_LIB)/view_spef.tcl

$(VIEWS)/$(DESIGN).%.sdc: $(FINAL) $(SPEF_SLOW_FAST) constraints/$(DESIGN).%.sdc $(VIEW_COMMON) $(FLOW_LIB)/view_sdc.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	MODE=$* $(VIEW_SESSION) -log $(LOGS)/view_sdc_$*.log $(FLOW_LIB)/view_sdc.tcl

$(VIEWS)/$(DESIGN).lef: $(FINAL) $(VIEW_COMMON) $(FLOW_LIB)/view_lef.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	$(VIEW_SESSION) -log $(LOGS)/view_lef.log $(FLOW_LIB)/view_lef.tcl

# Each corner is modelled in a session of its own. With several corners
# loaded, the fast model gets the slow corner's clock-to-output.
$(VIEWS)/$(DESIGN)_%.lib: $(FINAL) $(CORNER_SPEF) $(SDC) $(VIEW_COMMON) $(FLOW_LIB)/view_lib.tcl $(FLOW_LIB)/port_figure.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	LIBERTY=$@ $(VIEW_SESSION) -log $(LOGS)/view_lib_$*.log $(FLOW_LIB)/view_lib.tcl

# view checks
CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py --design $(DESIGN) --setup $(BLOCK_DIR)/setup.tcl --netlist $(VIEWS)/$(DESIGN).v
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# The flat block's port timing at each corner, in an OpenSTA session of its
# own on the hand-off netlist and that corner's SPEF
PORT_TIMING := $(REPORTS)/port_timing
PORT_TABLES := $(foreach view,$(CORNER_VIEWS),$(PORT_TIMING)/$(DESIGN)_$(view).txt)
TIMING_PAIRS := $(foreach view,$(CORNER_VIEWS),--timing $(VIEWS)/$(DESIGN)_$(view).lib $(PORT_TIMING)/$(DESIGN)_$(view).txt)

$(PORT_TIMING)/$(DESIGN)_%.txt: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_%.spef $(SDC) $(COMMON) $(FLOW_LIB)/view_port_timing.tcl $(FLOW_LIB)/port_figure.tcl
	@mkdir -p $(PORT_TIMING) $(LOGS)
	VIEWS=$(VIEWS) PORT_TIMING=$@ sta -no_init -no_splash -exit -threads $(THREADS) $(FLOW_LIB)/view_port_timing.tcl \
		> $(LOGS)/port_timing_$*.log 2>&1 || { tail -n 5 $(LOGS)/port_timing_$*.log; exit 1; }
	tail -n 1 $(LOGS)/port_timing_$*.log
	test -s $@

check-views: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).gds $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST) $(PORT_TABLES)
	@mkdir -p $(REPORTS)
	$(CHECK_VIEWS) --lef $(VIEWS)/$(DESIGN).lef --slow $(LIB_SLOW) --fast $(LIB_FAST) --liberty $(LIB_TYP) \
		--gds $(VIEWS)/$(DESIGN).gds --layer-map $(LAYER_MAP) $(TIMING_PAIRS) \
		| tee $(REPORTS)/check_views.txt; exit $${PIPESTATUS[0]}

# Each damaged copy must fail: a pin of the LEF moved into the notch, the
# L's polygon replaced by a rectangle, a Liberty view without the port
# s_axis_tvalid, the slow view given as the fast one, as a session with both
# corners loaded would write it, a slow view whose setup of s_axis_tvalid
# is 30 ps late, and a port timing table cut off in the middle of a line.
DAMAGED := $(REPORTS)/damaged_views

check-views-damaged: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lef $(LIB_SLOW) $(LIB_FAST) $(PORT_TIMING)/$(DESIGN)_slow_1p08V_125C.txt
	@mkdir -p $(DAMAGED)
	sed '/PIN s_axis_tvalid/,/END s_axis_tvalid/s/RECT [^;]*;/RECT 1300.000 900.000 1300.200 901.000 ;/' \
		$(VIEWS)/$(DESIGN).lef > $(DAMAGED)/notch.lef
	! $(CHECK_VIEWS) --lef $(DAMAGED)/notch.lef --slow $(LIB_SLOW) --fast $(LIB_FAST) > $(DAMAGED)/notch.txt
	cat $(DAMAGED)/notch.txt
	grep -q "shape of pin s_axis_tvalid on Metal2 at .* lies in the notch" $(DAMAGED)/notch.txt
	sed 's/POLYGON .*;/RECT 0.000 0.000 10.000 10.000 ;/' $(VIEWS)/$(DESIGN).lef > $(DAMAGED)/box.lef
	! $(CHECK_VIEWS) --lef $(DAMAGED)/box.lef --slow $(LIB_SLOW) --fast $(LIB_FAST) > $(DAMAGED)/box.txt
	tail -n 2 $(DAMAGED)/box.txt
	grep -q "the OVERLAP layer holds 1 shapes, not one polygon" $(DAMAGED)/box.txt
	awk '/pin\("s_axis_tvalid"\)/ { skip = 1; depth = 0 } skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) skip = 0; next } { print }' \
		$(LIB_SLOW) > $(DAMAGED)/no_port.lib
	! $(CHECK_VIEWS) --lef $(VIEWS)/$(DESIGN).lef --slow $(DAMAGED)/no_port.lib --fast $(LIB_FAST) > $(DAMAGED)/no_port.txt
	cat $(DAMAGED)/no_port.txt
	grep -q "no_port.lib: port s_axis_tvalid is missing" $(DAMAGED)/no_port.txt
	! $(CHECK_VIEWS) --lef $(VIEWS)/$(DESIGN).lef --slow $(LIB_SLOW) --fast $(LIB_SLOW) > $(DAMAGED)/slow_as_fast.txt
	tail -n 3 $(DAMAGED)/slow_as_fast.txt
	grep -q "clock-to-output of .* at fast, more than 80% of" $(DAMAGED)/slow_as_fast.txt
	awk '/ pin\("s_axis_tvalid"\)/ { inside = 1 } inside && /timing_type : setup_rising/ { armed = 1 } \
		armed && /values\(/ { match($$0, /"[^"]*"/); value = substr($$0, RSTART + 1, RLENGTH - 2) + 0.030; \
		sub(/"[^"]*"/, "\"" sprintf("%.5f", value) "\""); armed = 0; inside = 0 } { print }' \
		$(LIB_SLOW) > $(DAMAGED)/$(DESIGN)_slow_1p08V_125C.lib
	! $(CHECK_VIEWS) --lef $(VIEWS)/$(DESIGN).lef --slow $(DAMAGED)/$(DESIGN)_slow_1p08V_125C.lib --fast $(LIB_FAST) \
		--timing $(DAMAGED)/$(DESIGN)_slow_1p08V_125C.lib $(PORT_TIMING)/$(DESIGN)_slow_1p08V_125C.txt > $(DAMAGED)/late_setup.txt
	tail -n 3 $(DAMAGED)/late_setup.txt
	grep -q "setup of s_axis_tvalid (rise) is .* +30 ps" $(DAMAGED)/late_setup.txt
	head -c -20 $(PORT_TIMING)/$(DESIGN)_slow_1p08V_125C.txt > $(DAMAGED)/cut_table.txt
	! $(CHECK_VIEWS) --lef $(VIEWS)/$(DESIGN).lef --slow $(LIB_SLOW) --fast $(LIB_FAST) \
		--timing $(LIB_SLOW) $(DAMAGED)/cut_table.txt > $(DAMAGED)/cut_table_check.txt
	tail -n 2 $(DAMAGED)/cut_table_check.txt
	grep -q "cut_table.txt: unread line" $(DAMAGED)/cut_table_check.txt

# LEF and Liberty against an earlier release's views (OLD_VIEWS). Outline,
# pins and obstructions must be the same; what moved in Liberty is listed.
.PHONY: compare-views compare-views-damaged
OLD_VIEWS ?=
COMPARE_VIEWS = python3 scripts/compare_views.py --design $(DESIGN) --old $(OLD_VIEWS)

compare-views: $(VIEWS)/$(DESIGN).lef $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST)
	@test -n "$(OLD_VIEWS)" || { echo "compare-views: OLD_VIEWS is not set"; exit 1; }
	@mkdir -p $(REPORTS)
	$(COMPARE_VIEWS) --new $(VIEWS) --out $(REPORTS)/compare_views.txt

compare-views-damaged: $(VIEWS)/$(DESIGN).lef $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST)
	@test -n "$(OLD_VIEWS)" || { echo "compare-views-damaged: OLD_VIEWS is not set"; exit 1; }
	@mkdir -p $(DAMAGED)/moved_pin
	cp $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST) $(DAMAGED)/moved_pin/
	sed '/PIN s_axis_tvalid/,/END s_axis_tvalid/s/RECT [^;]*;/RECT 1300.000 1111.000 1300.200 1112.000 ;/' \
		$(VIEWS)/$(DESIGN).lef > $(DAMAGED)/moved_pin/$(DESIGN).lef
	! $(COMPARE_VIEWS) --new $(DAMAGED)/moved_pin > $(DAMAGED)/moved_pin.txt
	tail -n 1 $(DAMAGED)/moved_pin.txt
	grep -q "pin s_axis_tvalid differs" $(DAMAGED)/moved_pin.txt

# figures of the integration notes, from this build and its sign-off run
.PHONY: integration-figures
integration-figures: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).gds $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST) $(PORT_TABLES)
	$(PYTHON_EXE) scripts/integration_figures.py --design $(DESIGN) --setup $(BLOCK_DIR)/setup.tcl --build $(OUT) \
		--signoff $(SIGNOFF_OUT)/$(SIGNOFF_NAME) --limits signoff/$(DESIGN).limits.toml | tee $(REPORTS)/integration_figures.txt; \
		exit $${PIPESTATUS[0]}

# clock tree at each corner
# Each spread bar holds at every corner. clk gets 0.5 ns over its registers,
# since every engine path is one cycle of 7.518 ns, and its SRAM clocks are
# held by their lead instead. cfg_clk gets 0.3 ns over all its sinks, as its
# few flops sit together by the pins.
CLOCK_TREE_CORNERS := slow typ fast
CLOCK_SPREAD_MAX := clk=registers:0.5 cfg_clk=all:0.3
# The SRAM clocks are built up to 0.8 ns ahead of the gather registers at
# slow, from tree nets within 300 um, which gave leads of 0.3 to 0.8 ns on
# attempt H5's placement. The lead shrinks with the tree delay at the
# faster corners. Below each window the SRAM clocks are no longer early by
# design, and above it the write side loses more setup than the plan
# allows for.
CLOCK_SRAM_LEAD := clk=slow:0.25:1.2 clk=typ:0.15:0.75 clk=fast:0.08:0.55
CLOCK_INSERTION_MAX := clk=slow:2.30
CLOCK_TREE_BARS = $(foreach bar,$(CLOCK_SPREAD_MAX),--spread $(bar)) $(foreach window,$(CLOCK_SRAM_LEAD),--sram-lead $(window)) \
	$(foreach bar,$(CLOCK_INSERTION_MAX),--insertion $(bar))
CLOCK_TREE_REPORTS := $(REPORTS)/clock_tree

.PHONY: clock-tree clock-tree-damaged throughput throughput-damaged utilization

clock-tree: $(FINAL) $(if $(CORNER_SPEF),$(SPEFS))
	@mkdir -p $(CLOCK_TREE_REPORTS) $(LOGS)
	rm -f $(CLOCK_TREE_REPORTS)/clock_tree_*.txt
	for corner in $(CLOCK_TREE_CORNERS); do \
		CORNER=$$corner CLOCK_TREE_REPORT=$(CLOCK_TREE_REPORTS)/clock_tree_$$corner.txt \
			$(VIEW_SESSION) -log $(LOGS)/clock_tree_$$corner.log $(FLOW_LIB)/signoff_clock_tree.tcl > /dev/null \
			|| echo "clock tree at $$corner failed, see $(LOGS)/clock_tree_$$corner.log"; \
	done
	python3 scripts/clock_tree_report.py --reports $(CLOCK_TREE_REPORTS) --corners $(CLOCK_TREE_CORNERS) \
		$(CLOCK_TREE_BARS) | tee $(CLOCK_TREE_REPORTS)/summary.txt; exit $${PIPESTATUS[0]}

# Reports with the typical corner dropped, the SRAM rows cut from fast, clk
# held to 1 ps of spread and insertion and its SRAMs to a lead of 5 ns must
# fail on each.
clock-tree-damaged:
	@mkdir -p $(CLOCK_TREE_REPORTS)/damaged
	cp $(CLOCK_TREE_REPORTS)/clock_tree_slow.txt $(CLOCK_TREE_REPORTS)/damaged/
	grep -v "^clk .* macros " $(CLOCK_TREE_REPORTS)/clock_tree_fast.txt > $(CLOCK_TREE_REPORTS)/damaged/clock_tree_fast.txt
	! python3 scripts/clock_tree_report.py --reports $(CLOCK_TREE_REPORTS)/damaged --corners $(CLOCK_TREE_CORNERS) \
		--spread clk=registers:0.001 --spread cfg_clk=all:0.3 --sram-lead clk=slow:5:6 --sram-lead clk=fast:0.05:0.35 \
		--insertion clk=slow:0.001 > $(CLOCK_TREE_REPORTS)/damaged/summary.txt
	cat $(CLOCK_TREE_REPORTS)/damaged/summary.txt
	grep -q "FAIL: no report for typ" $(CLOCK_TREE_REPORTS)/damaged/summary.txt
	grep -q "FAIL: clk registers arrivals spread .* at slow, the bar is 0.001 ns" $(CLOCK_TREE_REPORTS)/damaged/summary.txt
	grep -q "FAIL: clk SRAM lead .* at slow, the window is 5.0 to 6.0 ns" $(CLOCK_TREE_REPORTS)/damaged/summary.txt
	grep -q "FAIL: clk has no register and SRAM clock pin rows at fast" $(CLOCK_TREE_REPORTS)/damaged/summary.txt
	grep -q "FAIL: clk mean register insertion .* at slow, the bar is 0.001 ns" $(CLOCK_TREE_REPORTS)/damaged/summary.txt

# hold cells of the final netlist by class, and the hold requirement of every
# input in the slow and fast views
# Release 1.2 is to halve release 1.1's 1,287 hold cells and bring the hold
# requirement of every input under 0.5 ns.
HOLD_CELLS_MAX := 640
PORT_HOLD_MAX := 0.5
HOLD_CELLS = python3 scripts/hold_cells.py --bar $(HOLD_CELLS_MAX)
PORT_HOLD = python3 scripts/port_hold.py --bar $(PORT_HOLD_MAX)

.PHONY: hold-cells hold-cells-damaged port-hold port-hold-damaged

hold-cells: $(OUT)/6_final.v
	@mkdir -p $(REPORTS)
	$(HOLD_CELLS) --netlist $< | tee $(REPORTS)/hold_cells_by_class.txt; exit $${PIPESTATUS[0]}

# A netlist cut off inside an instance and one whose SRAMs are renamed must fail.
hold-cells-damaged: $(OUT)/6_final.v
	@mkdir -p $(DAMAGED)
	awk '{ print } /sg13g2_dlygate/ { exit }' $< > $(DAMAGED)/cut_netlist.v
	! $(HOLD_CELLS) --netlist $(DAMAGED)/cut_netlist.v > $(DAMAGED)/cut_netlist.txt
	tail -n 3 $(DAMAGED)/cut_netlist.txt
	grep -q "FAIL: cut_netlist.v: unread statement" $(DAMAGED)/cut_netlist.txt
	sed 's/u_macro /u_memory /' $< > $(DAMAGED)/no_sram.v
	! $(HOLD_CELLS) --netlist $(DAMAGED)/no_sram.v > $(DAMAGED)/no_sram.txt
	tail -n 2 $(DAMAGED)/no_sram.txt
	grep -q "FAIL: no_sram.v: no SRAM macro" $(DAMAGED)/no_sram.txt

port-hold: $(LIB_SLOW) $(LIB_FAST)
	@mkdir -p $(REPORTS)
	$(PORT_HOLD) --liberty $^ | tee $(REPORTS)/port_hold.txt; exit $${PIPESTATUS[0]}

# A slow view with an unreadable hold table on scan_in[6] and a fast view cut
# off in the middle must fail.
port-hold-damaged: $(LIB_SLOW) $(LIB_FAST)
	@mkdir -p $(DAMAGED)
	awk '/ pin\("scan_in\[6\]"\)/ { inside = 1 } inside && /timing_type : hold_/ { armed = 1 } \
		armed && /values\(/ { sub(/"[^"]*"/, "\"n/a\""); armed = 0; inside = 0 } { print }' \
		$(LIB_SLOW) > $(DAMAGED)/hold_table.lib
	head -c -2000 $(LIB_FAST) > $(DAMAGED)/cut_view.lib
	! $(PORT_HOLD) --liberty $(DAMAGED)/hold_table.lib $(DAMAGED)/cut_view.lib > $(DAMAGED)/port_hold.txt
	tail -n 4 $(DAMAGED)/port_hold.txt
	grep -q "FAIL: hold_table.lib: unreadable rise_constraint in hold_rising of scan_in\[6\]" $(DAMAGED)/port_hold.txt
	grep -q "FAIL: cut_view.lib: not read" $(DAMAGED)/port_hold.txt

# throughput of the workload run in the sign-off bench
SIGNOFF_OUT ?= build/signoff
SIGNOFF_NAME ?= $(DESIGN)
WORKLOAD_LOG ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/bench/run.test=workload.log
THROUGHPUT = python3 scripts/throughput.py --lanes $(LANES) --clock-ps $(CLOCK_PS)

throughput:
	@mkdir -p $(REPORTS)
	$(THROUGHPUT) --log '$(WORKLOAD_LOG)' | tee $(REPORTS)/throughput.txt; exit $${PIPESTATUS[0]}

# A log without its cycles_per_input line must fail and name the figure.
throughput-damaged:
	@mkdir -p $(REPORTS)/damaged
	grep -v "^FIGURE cycles_per_input" '$(WORKLOAD_LOG)' > '$(REPORTS)/damaged/run.test=workload.log'
	cp '$(WORKLOAD_LOG).cmd' '$(REPORTS)/damaged/run.test=workload.log.cmd'
	! $(THROUGHPUT) --log '$(REPORTS)/damaged/run.test=workload.log' > $(REPORTS)/damaged/throughput.txt
	cat $(REPORTS)/damaged/throughput.txt
	grep -q "FAIL: figure cycles_per_input is missing" $(REPORTS)/damaged/throughput.txt

# utilization by the plan's definition, with the rest of the floorplan check
utilization: $(FINAL) $(FLOORPLAN_ODB)
	@mkdir -p $(REPORTS)
	$(CHECK_FLOORPLAN) $(FINAL) | tee $(REPORTS)/check_floorplan_final.txt; exit $${PIPESTATUS[0]}

# whole sign-off
# The base and then the SATURATED ECO (ECO=saturation_flag), each
# with its own configuration and our own scripts.
ECO_FINAL := build/eco/saturation_flag/flow/$(DESIGN)/6_final.odb
# Every item runs even when an earlier one fails, and the views are built as
# far as they can be. signoff exits 0 on an OPEN verdict, so its verdict line
# decides its item, not its exit code.
SIGNOFF_ITEMS := $(SIGNOFF_OUT)/items
signoff_item = @echo "=== $(1)"; set -o pipefail; $(2) 2>&1 | tee $(SIGNOFF_ITEMS)/$(1).log; echo $$? > $(SIGNOFF_ITEMS)/$(1).status

.PHONY: signoff

signoff:
	rm -rf $(SIGNOFF_ITEMS)
	mkdir -p $(SIGNOFF_ITEMS)
	$(call signoff_item,flow,$(MAKE) -k finish)
	$(call signoff_item,views,$(MAKE) -k views)
	$(call signoff_item,check-views,$(MAKE) check-views)
	$(call signoff_item,signoff,signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_OUT)/$(DESIGN))
	$(call signoff_item,clock-tree,$(MAKE) clock-tree)
	$(call signoff_item,hold-cells,$(MAKE) hold-cells)
	$(call signoff_item,port-hold,$(MAKE) port-hold)
	$(call signoff_item,throughput,$(MAKE) throughput)
	$(call signoff_item,utilization,$(MAKE) utilization)
	$(call signoff_item,scan-sim,$(MAKE) scan-sim SCAN_SIM_INPUT=$(FINAL))
	$(call signoff_item,four-state-sim,$(MAKE) four-state-sim)
	$(call signoff_item,sat-flow,$(MAKE) -k ECO=saturation_flag finish)
	$(call signoff_item,sat-views,$(MAKE) -k ECO=saturation_flag views)
	$(call signoff_item,sat-check-views,$(MAKE) ECO=saturation_flag check-views)
	$(call signoff_item,sat-signoff,signoff run signoff/$(DESIGN)_sat.toml -j $(THREADS) --out $(SIGNOFF_OUT)/$(DESIGN)_sat)
	$(call signoff_item,sat-clock-tree,$(MAKE) ECO=saturation_flag clock-tree)
	$(call signoff_item,sat-hold-cells,$(MAKE) ECO=saturation_flag hold-cells)
	$(call signoff_item,sat-port-hold,$(MAKE) ECO=saturation_flag port-hold)
	$(call signoff_item,sat-throughput,$(MAKE) ECO=saturation_flag throughput)
	$(call signoff_item,sat-utilization,$(MAKE) ECO=saturation_flag utilization)
	$(call signoff_item,sat-scan-sim,$(MAKE) ECO=saturation_flag scan-sim SCAN_SIM_INPUT=$(ECO_FINAL))
	$(call signoff_item,sat-four-state-sim,$(MAKE) ECO=saturation_flag four-state-sim)
	python3 scripts/signoff_summary.py --items $(SIGNOFF_ITEMS) --pending signoff/pending \
		--out $(SIGNOFF_OUT)/summary.txt flow views check-views signoff clock-tree hold-cells port-hold throughput utilization \
		scan-sim four-state-sim sat-flow sat-views sat-check-views sat-signoff sat-clock-tree sat-hold-cells sat-port-hold \
		sat-throughput sat-utilization sat-scan-sim sat-four-state-sim

# short excerpts of the last sign-off run for the run record
.PHONY: excerpts
excerpts:
	python3 scripts/report_excerpts.py --signoff $(SIGNOFF_OUT)/$(DESIGN) --flow-reports $(REPORTS) --out runs/excerpts
