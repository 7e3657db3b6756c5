TOP := sylhet_bpu
BUILD ?= build/flow
RTL_FILES := rtl/bpu_pkg.sv rtl/bpu_clock_gate.sv rtl/bpu_sync.sv rtl/bpu_ram_128x64.sv rtl/bpu_ram_64x64.sv \
	rtl/bpu_history.sv rtl/bpu_index.sv rtl/bpu_table.sv rtl/bpu_sum.sv rtl/bpu_queue.sv rtl/bpu_train.sv \
	rtl/bpu_regs.sv rtl/$(TOP).sv
NETLIST ?= $(BUILD)/synth/$(TOP).v
FLOW_SETUP := flow/common.tcl flow/settings.tcl constraints/flow.sdc constraints/common.tcl

include tools/tools.mk

export TOP NETLIST THREADS RTL_FILES
export BUILD_DIR := $(BUILD)

# Each stage logs to $(BUILD)/logs and adds its run time to $(BUILD)/logs/times.txt.
define run_stage
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	$(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/logs/times.txt
	@tail -3 $(BUILD)/logs/$(1).log
endef

.PHONY: all synth floorplan grid scan gplace place ci-floorplan check check-test vt-mix picture compare-arrangements clean-flow

all: place check vt-mix picture

# SYNTHESIS
# The table count comes from flow/settings.tcl unless NUM_TABLES is given.
synth: $(NETLIST)
$(BUILD)/synth/$(TOP).v: $(RTL_FILES) $(FLOW_SETUP) tools/synth.tcl
	$(call run_stage,synth,SYNTH_DIR=$(BUILD)/synth SDC=constraints/flow.sdc $(SYNTHESIZE))

# LAYOUT
floorplan: $(BUILD)/1_floorplan.odb
$(BUILD)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/west_pins.txt $(FLOW_SETUP)
	$(call run_stage,1_floorplan,$(LAYOUT) flow/floorplan.tcl)

grid: $(BUILD)/2_grid.odb
$(BUILD)/2_grid.odb: $(BUILD)/1_floorplan.odb flow/grid.tcl $(FLOW_SETUP)
	$(call run_stage,2_grid,$(LAYOUT) flow/grid.tcl)

scan: $(BUILD)/3_scan.odb
$(BUILD)/3_scan.odb: $(BUILD)/2_grid.odb flow/scan_swap.tcl $(FLOW_SETUP)
	$(call run_stage,3_scan,$(LAYOUT) flow/scan_swap.tcl)

gplace: $(BUILD)/4_gplace.odb
$(BUILD)/4_gplace.odb: $(BUILD)/3_scan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/pins.tcl $(FLOW_SETUP)
	$(call run_stage,4_gplace,$(LAYOUT) flow/global_place.tcl)

place: $(BUILD)/5_place.odb
$(BUILD)/5_place.odb: $(BUILD)/4_gplace.odb flow/place.tcl $(FLOW_SETUP)
	$(call run_stage,5_place,$(LAYOUT) flow/place.tcl)

# CHECKS
ci-floorplan: check-test check

check-test:
	python3 tests/test_check_floorplan.py

check: $(BUILD)/4_gplace.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/4_gplace.def --floorplan $(BUILD)/3_scan.def \
		--settings flow/settings.tcl --pins flow/west_pins.txt

vt-mix: $(BUILD)/5_place.odb
	python3 scripts/vt_mix.py $(NETLIST) $(BUILD)/5_place.def

picture: $(BUILD)/5_place.png
$(BUILD)/5_place.png: $(BUILD)/5_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/5_place.def IMAGE=$@ $(VIEWER) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

# The second arrangement runs on its own smallest core, and the first again on that core as well.
compare-arrangements: $(BUILD)/5_place.odb
	$(MAKE) place BUILD=$(BUILD)/wall MACRO_ARRANGEMENT=wall NETLIST=$(NETLIST)
	$(MAKE) place BUILD=$(BUILD)/facing_wide MACRO_ARRANGEMENT=facing NETLIST=$(NETLIST) \
		CORE_WIDTH=$$(awk '/^core_um/ {print $$2}' $(BUILD)/wall/floorplan.txt)
	for run in $(BUILD) $(BUILD)/facing_wide $(BUILD)/wall; do \
		echo "$$run" $$(grep -E '^(arrangement|core_um|utilization_pct)' $$run/floorplan.txt) \
			$$(cat $$run/reports/place_timing.txt); \
	done > $(BUILD)/arrangement_figures.txt

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/logs $(BUILD)/reports
