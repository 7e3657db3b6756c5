TOP := sylhet_bpu
BUILD ?= build/flow
RTL_FILES := rtl/bpu_pkg.sv rtl/bpu_clock_gate.sv rtl/bpu_sync.sv rtl/bpu_ram_128x64.sv rtl/bpu_ram_64x64.sv \
	rtl/bpu_history.sv rtl/bpu_index.sv rtl/bpu_table.sv rtl/bpu_sum.sv rtl/bpu_queue.sv rtl/bpu_train.sv \
	rtl/bpu_regs.sv rtl/$(TOP).sv
NETLIST ?= $(BUILD)/synth/$(TOP).v

include tools/tools.mk

FLOW_SETUP := flow/common.tcl flow/options.tcl flow/settings.tcl flow/extract.tcl constraints/flow.sdc constraints/common.tcl $(LAYOUT_OPTIONS)
STAMPS := $(BUILD)/stamps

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

# STAGE STAMPS
# A stage's stamp holds the sha256 of each input file and the settings it takes from make, and is
# rewritten only when that text changes. Stages depend on their stamps alone, so a stage is redone
# when the content of an input changes and never for a date alone.
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) flow/settings.tcl constraints/flow.sdc constraints/common.tcl tools/synth.tcl,$(SYNTHESIZE) NUM_TABLES=$(NUM_TABLES)))
$(eval $(call stamp,1_floorplan,$(NETLIST) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/west_pins.txt \
	$(FLOW_SETUP),$(LAYOUT) MACRO_ARRANGEMENT=$(MACRO_ARRANGEMENT)))
$(eval $(call stamp,2_grid,$(BUILD)/1_floorplan.odb flow/grid.tcl $(FLOW_SETUP),$(LAYOUT)))
$(eval $(call stamp,3_scan,$(BUILD)/2_grid.odb flow/scan_swap.tcl $(FLOW_SETUP),$(LAYOUT)))
$(eval $(call stamp,4_gplace,$(BUILD)/3_scan.odb flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/pins.tcl \
	$(FLOW_SETUP),$(LAYOUT)))
$(eval $(call stamp,5_place,$(BUILD)/4_gplace.odb flow/place.tcl $(FLOW_SETUP),$(LAYOUT)))
$(eval $(call stamp,6_cts,$(BUILD)/5_place.odb flow/cts.tcl flow/scan_order.tcl $(FLOW_SETUP),$(LAYOUT)))
$(eval $(call stamp,7_groute,$(BUILD)/6_cts.odb flow/global_route.tcl $(FLOW_SETUP),$(LAYOUT)))
$(eval $(call stamp,8_route,$(BUILD)/7_groute.odb flow/detail_route.tcl $(FLOW_SETUP),$(LAYOUT)))
$(eval $(call stamp,9_final,$(BUILD)/8_route.odb flow/final.tcl $(FLOW_SETUP),$(LAYOUT)))
$(eval $(call stamp,gds,$(BUILD)/9_final.def flow/stream_gds.py flow/settings.tcl,$(STREAM)))
$(eval $(call stamp,picture,$(BUILD)/9_final.def flow/picture.tcl flow/settings.tcl,$(VIEWER)))
$(eval $(call stamp,place_picture,$(BUILD)/5_place.def flow/picture.tcl flow/settings.tcl,$(VIEWER)))
$(eval $(call stamp,routing_picture,$(BUILD)/9_final.def flow/picture.tcl flow/settings.tcl,$(VIEWER)))

# A stage that fails leaves no result behind, so the next run does it again.
.DELETE_ON_ERROR:

.PHONY: all synth floorplan grid scan gplace place cts groute route final gds picture routing-picture place-picture \
	ci-layout ci-floorplan layout-checks check check-test vt-mix clock-report signoff signoff-early \
	compare-arrangements clean-flow views kit eco signoff-eco banned-report banned-check eco-vt-mix eco-check banned-bad eco-timing \
	views-check views-bad final-check layout-figures hold-cells-bad eco-figures correlation FORCE

all: gds picture routing-picture check vt-mix clock-report

# SYNTHESIS
# The table count comes from flow/settings.tcl unless NUM_TABLES is given.
synth: $(NETLIST)
$(BUILD)/synth/$(TOP).v: $(STAMPS)/synth
	$(call run_stage,synth,SYNTH_DIR=$(BUILD)/synth SDC=constraints/flow.sdc $(SYNTHESIZE))

# LAYOUT
floorplan: $(BUILD)/1_floorplan.odb
$(BUILD)/1_floorplan.odb: $(STAMPS)/1_floorplan
	$(call run_stage,1_floorplan,$(LAYOUT) flow/floorplan.tcl)

grid: $(BUILD)/2_grid.odb
$(BUILD)/2_grid.odb: $(STAMPS)/2_grid
	$(call run_stage,2_grid,$(LAYOUT) flow/grid.tcl)

scan: $(BUILD)/3_scan.odb
$(BUILD)/3_scan.odb: $(STAMPS)/3_scan
	$(call run_stage,3_scan,$(LAYOUT) flow/scan_swap.tcl)

gplace: $(BUILD)/4_gplace.odb
$(BUILD)/4_gplace.odb: $(STAMPS)/4_gplace
	$(call run_stage,4_gplace,$(LAYOUT) flow/global_place.tcl)

place: $(BUILD)/5_place.odb
$(BUILD)/5_place.odb: $(STAMPS)/5_place
	$(call run_stage,5_place,$(LAYOUT) flow/place.tcl)

cts: $(BUILD)/6_cts.odb
$(BUILD)/6_cts.odb: $(STAMPS)/6_cts
	$(call run_stage,6_cts,$(LAYOUT) flow/cts.tcl)

groute: $(BUILD)/7_groute.odb
$(BUILD)/7_groute.odb: $(STAMPS)/7_groute
	$(call run_stage,7_groute,$(LAYOUT) flow/global_route.tcl)

route: $(BUILD)/8_route.odb
$(BUILD)/8_route.odb: $(STAMPS)/8_route
	$(call run_stage,8_route,$(LAYOUT) flow/detail_route.tcl)

final: $(BUILD)/9_final.odb
$(BUILD)/9_final.odb: $(STAMPS)/9_final
	$(call run_stage,9_final,$(LAYOUT) flow/final.tcl)

# Every stage writes its DEF beside its database.
$(BUILD)/%.def: $(BUILD)/%.odb ;

# GDS AND PICTURES
gds: $(BUILD)/9_final.gds
$(BUILD)/9_final.gds: $(STAMPS)/gds
	$(call run_stage,gds,$(STREAM) flow/stream_gds.py -rd def=$(BUILD)/9_final.def -rd gds=$@)

picture: $(BUILD)/9_final.png
$(BUILD)/9_final.png: $(STAMPS)/picture
	$(call run_stage,picture,QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/9_final.def IMAGE=$@ $(VIEWER) flow/picture.tcl)

# The same view with the signal wires.
routing-picture: $(BUILD)/9_final_routing.png
$(BUILD)/9_final_routing.png: $(STAMPS)/routing_picture
	$(call run_stage,routing_picture,QT_QPA_PLATFORM=offscreen ROUTING=1 DEF=$(BUILD)/9_final.def IMAGE=$@ $(VIEWER) flow/picture.tcl)

place-picture: $(BUILD)/5_place.png
$(BUILD)/5_place.png: $(STAMPS)/place_picture
	$(call run_stage,place_picture,QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/5_place.def IMAGE=$@ $(VIEWER) flow/picture.tcl)

# ECO
# The late kit update on the routed database. The updated kit is made from the installed one, and the
# ECO reads it in place of the stock kit.
KIT := build/kit
ECO := build/eco
ECO_SIGNOFF := build/signoff/eco
export ECO_DIR := $(ECO)

$(eval $(call stamp,kit,scripts/kit_update.py flow/settings.tcl flow/eco_settings.tcl,python3 $(FLOW_HOME)))
$(eval $(call stamp,10_eco,$(BUILD)/9_final.odb $(KIT)/manifest.txt flow/eco.tcl flow/eco_settings.tcl flow/options.tcl flow/extract.tcl $(LAYOUT_OPTIONS) \
	flow/settings.tcl constraints/flow.sdc constraints/common.tcl,$(LAYOUT)))
$(eval $(call stamp,eco_gds,$(ECO)/10_eco.def flow/stream_gds.py flow/settings.tcl,$(STREAM)))

kit: $(KIT)/manifest.txt
$(KIT)/manifest.txt: $(STAMPS)/kit
	$(call run_stage,kit,python3 scripts/kit_update.py --threads $(THREADS))

eco: $(ECO)/10_eco.gds
$(ECO)/10_eco.odb: $(STAMPS)/10_eco
	$(call run_stage,10_eco,$(LAYOUT) flow/eco.tcl)

$(ECO)/10_eco.def $(ECO)/10_eco.v: $(ECO)/10_eco.odb ;

$(ECO)/10_eco.gds: $(STAMPS)/eco_gds
	$(call run_stage,eco_gds,$(STREAM) flow/stream_gds.py -rd def=$(ECO)/10_eco.def -rd gds=$@)

# The ECO's own checks: no banned instance left, the Vt mix and the floorplan rules on its layout,
# the scan and four-state runs of tools/equiv.mk on its netlist, and the hand-off views with their
# checks.
ECO_CHECKS += banned-check banned-bad eco-vt-mix eco-check eco-figures views-check views-bad
BANNED_CHECK = python3 scripts/banned_cells.py --kit $(KIT)

banned-report: $(BUILD)/9_final.odb $(KIT)/manifest.txt
	$(BANNED_CHECK) $(BUILD)/9_final.def

banned-check: $(ECO)/10_eco.odb
	$(BANNED_CHECK) --none $(ECO)/10_eco.def

eco-vt-mix: $(ECO)/10_eco.odb
	python3 scripts/vt_mix.py $(NETLIST) $(ECO)/10_eco.def

eco-check: $(ECO)/10_eco.odb
	python3 scripts/check_floorplan.py --def $(ECO)/10_eco.def --floorplan $(BUILD)/3_scan.def \
		--settings flow/settings.tcl --pins flow/west_pins.txt --pending signoff/pending

signoff-eco: eco
	@status=0; \
	signoff run -j $(THREADS) --release --out $(ECO_SIGNOFF) signoff/$(TOP)_eco.toml || status=1; \
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) || status=1; \
	exit $$status

# Timing of the base and the ECO's layout with the installed or updated cells and wires.
ECO_TIMING := build/eco_timing
ECO_TIMING_RUNS := 9_final:installed:installed 9_final:installed:updated 10_eco:installed:installed \
	10_eco:updated:updated
eco-timing: $(ECO)/10_eco.odb
	@mkdir -p $(ECO_TIMING)
	@for run in $(ECO_TIMING_RUNS); do \
		set -- $$(echo $$run | tr : ' '); \
		database=$$([ $$1 = 10_eco ] && echo $(ECO) || echo $(BUILD))/$$1.odb; \
		CELLS=$$2 WIRES=$$3 LAYOUT_DB=$$database REPORT=$(ECO_TIMING)/$$1_$$2_$$3.txt \
			$(LAYOUT) scripts/eco_timing.tcl > $(ECO_TIMING)/$$1_$$2_$$3.log 2>&1 || exit 1; \
		head -3 $(ECO_TIMING)/$$1_$$2_$$3.txt | tr '\n' ' '; echo; \
	done

# A layout with one banned cell planted must fail the check.
banned-bad:
	$(call expect_failure,banned_planted,python3 scripts/banned_cells.py --none --kit $(CASES)/banned_planted/kit \
		$(CASES)/banned_planted/placed.def,build/bad_inputs/banned_planted.txt)

# CHECKS
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --def $(BUILD)/4_gplace.def --floorplan $(BUILD)/3_scan.def \
	--settings flow/settings.tcl --pins flow/west_pins.txt --pending signoff/pending

ci-floorplan: check-test check

check-test:
	python3 tests/test_check_floorplan.py

check: $(BUILD)/4_gplace.odb
	$(FLOORPLAN_CHECK)

# The routed layout, whose chains were put in order again after the clock tree.
final-check: $(BUILD)/9_final.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/9_final.def --floorplan $(BUILD)/3_scan.def \
		--settings flow/settings.tcl --pins flow/west_pins.txt --pending signoff/pending

# Unconstrained endpoints, names that match nothing, illegal cells or macros and open supplies, in every mode.
LAYOUT_CHECK_SDC := constraints/flow.sdc constraints/func.sdc constraints/shift.sdc
layout-checks: $(BUILD)/4_gplace.odb
	@mkdir -p $(BUILD)/logs; status=0; \
	for sdc in $(LAYOUT_CHECK_SDC); do \
		log=$(BUILD)/logs/check_layout_$$(basename $$sdc .sdc).log; \
		CHECK_SDC=$$sdc $(LAYOUT) flow/check_layout.tcl > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL) ' $$log || { tail -5 $$log; status=1; }; \
	done; exit $$status

ci-layout: layout-checks check-test check

vt-mix: $(BUILD)/9_final.odb
	python3 scripts/vt_mix.py $(NETLIST) $(BUILD)/9_final.def

clock-report: $(BUILD)/9_final.odb
	@mkdir -p $(BUILD)/reports
	STAGE=9_final $(LAYOUT) scripts/clock_report.tcl > $(BUILD)/logs/clock_report.log 2>&1; status=$$?; \
		cat $(BUILD)/reports/clock.txt; exit $$status

# HOLD CELLS, CLOCK TREE, POWER AND AREA
# Figures of a routed layout and of its sign-off run, with the bound on hold cells. The bad input is
# the same layout against a bound it cannot meet.
FIGURE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)
MAX_HOLD_CELLS := 2600
LAYOUT_FIGURES = python3 scripts/layout_figures.py --lef $(FIGURE_LEFS)

layout-figures: $(BUILD)/9_final.odb
	$(LAYOUT_FIGURES) --case base $(BUILD)/9_final.def $(BUILD)/signoff --max-hold-cells $(MAX_HOLD_CELLS) \
		--out $(BUILD)/reports/layout_figures.rst

hold-cells-bad: $(BUILD)/9_final.odb
	$(call expect_failure,hold_cells_bound,$(LAYOUT_FIGURES) --case base $(BUILD)/9_final.def $(BUILD)/signoff \
		--max-hold-cells 10,build/bad_inputs/hold_cells_bound.txt)

eco-figures: $(ECO)/10_eco.odb
	$(LAYOUT_FIGURES) --case base $(BUILD)/9_final.def $(BUILD)/signoff --case eco $(ECO)/10_eco.def $(ECO_SIGNOFF) \
		--out $(ECO)/reports/layout_figures.rst

# CORRELATION
# Endpoint slacks of the routed layout as the flow times it, and of the clock tree's and global
# route's estimates, against sign-off's run on the same layout.
CORRELATION := $(BUILD)/correlation
correlation: $(BUILD)/9_final.odb
	@mkdir -p $(CORRELATION)
	STAGE=9_final PARASITICS=$(BUILD)/9_final.spef OUT=$(CORRELATION)/final.tsv $(LAYOUT) scripts/timing_ends.tcl \
		> $(CORRELATION)/final.log 2>&1
	STAGE=6_cts PARASITICS=placement OUT=$(CORRELATION)/cts.tsv $(LAYOUT) scripts/timing_ends.tcl \
		> $(CORRELATION)/cts.log 2>&1
	STAGE=7_groute PARASITICS=global_routing OUT=$(CORRELATION)/groute.tsv $(LAYOUT) scripts/timing_ends.tcl \
		> $(CORRELATION)/groute.log 2>&1
	python3 scripts/correlate_timing.py --out $(CORRELATION)/signoff.rst signoff $(CORRELATION)/final.tsv $(BUILD)/signoff
	python3 scripts/correlate_timing.py --out $(CORRELATION)/cts.rst stages $(CORRELATION)/cts.tsv $(CORRELATION)/final.tsv
	python3 scripts/correlate_timing.py --out $(CORRELATION)/groute.rst stages $(CORRELATION)/groute.tsv \
		$(CORRELATION)/final.tsv

# SIGN-OFF
# The project's own checks run after the sign-off command, each to the end whatever the others gave.
# Equivalence and simulation checks join through SIGNOFF_CHECKS from their own make include. The ECO
# and its own sign-off follow.
SIGNOFF_CHECKS += vt-mix check final-check check-test clock-report layout-figures hold-cells-bad correlation bad-inputs
-include tools/equiv.mk
bad-inputs: banned-bad

# Both sign-off runs are release runs, which run every check and allow nothing open.
signoff: gds picture routing-picture
	@status=0; \
	signoff run -j $(THREADS) --release --out $(BUILD)/signoff signoff/$(TOP).toml || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

# Constraints and taps of the placed layout, as CI judges them.
signoff-early: $(BUILD)/4_gplace.odb
	signoff run -j $(THREADS) --out $(BUILD)/signoff_early --early $(BUILD)/4_gplace.def signoff/$(TOP).toml

# ARRANGEMENTS
# Each arrangement runs to global route on the same core, with its picture and the cell area of each
# region between the columns.
ARRANGEMENTS := six_north six_band six_open_band
compare-arrangements: $(NETLIST)
	for arrangement in $(ARRANGEMENTS); do \
		run=$(BUILD)/arrangement_$$arrangement; \
		$(MAKE) groute BUILD=$$run MACRO_ARRANGEMENT=$$arrangement NETLIST=$(NETLIST) || exit 1; \
		QT_QPA_PLATFORM=offscreen DEF=$$run/7_groute.def IMAGE=$$run/7_groute.png $(VIEWER) flow/picture.tcl \
			> $$run/logs/picture.log 2>&1 || exit 1; \
		python3 scripts/region_area.py $$run/7_groute.def > $$run/reports/regions.txt || exit 1; \
	done
	for arrangement in $(ARRANGEMENTS); do \
		run=$(BUILD)/arrangement_$$arrangement; \
		echo "$$run" $$(grep -E '^(arrangement|core_um|utilization_pct)' $$run/floorplan.txt) \
			$$(cat $$run/reports/groute_timing.txt) \
			$$(grep -m1 -o 'first routes: .* gcell edges' $$run/logs/7_groute.log) \
			$$(grep -m1 -o 'Total wirelength: .*' $$run/logs/7_groute.log) \
			$$(grep -m1 '^Total ' $$run/logs/7_groute.log | awk '{print "final_overflow", $$NF}'); \
	done > $(BUILD)/arrangement_figures.txt
	cat $(BUILD)/arrangement_figures.txt

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.gds $(BUILD)/*.png $(BUILD)/logs \
		$(BUILD)/reports $(STAMPS)

# CONTINUOUS INTEGRATION
# Each step runs to its end whatever the others gave, and the last line counts them.
CI_STEPS := ci-function ci-layout equiv signoff-early bad-inputs
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci-function:
	signoff run -j $(THREADS) --out build/signoff/ci_function --only $(CI_FUNCTION_CHECKS) signoff/$(TOP).toml

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "CI step $$step passed"; \
		else failed=$$((failed + 1)); echo "CI step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# VIEWS
# Hand-off views of the ECO's database on the updated kit, for chip integration. The database, GDS and
# kit are hashed into the stamps but are no prerequisites, because a THREADS other than the layout's
# changes every stage's stamp and would redo the layout. Run make eco first.
VIEWS := build/views
VIEW_CORNERS := ss tt ff
VIEW_SDC := constraints/views.sdc constraints/flow.sdc constraints/common.tcl
SIGNOFF_SDC := constraints/func.sdc constraints/shift.sdc constraints/common.tcl

define view_stamp
$(VIEWS)/stamps/$(1): $(2) FORCE
	@mkdir -p $(VIEWS)/stamps
	@{ sha256sum $(2) $(3); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define run_view
	@mkdir -p $(VIEWS)/logs
	@start=$$(date +%s); \
	$(2) > $(VIEWS)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(VIEWS)/logs/times.txt
endef

VIEW_SETTINGS := flow/views.tcl flow/settings.tcl flow/eco_settings.tcl
$(eval $(call view_stamp,gds,,$(ECO)/10_eco.gds,cp))
$(eval $(call view_stamp,abstract,$(VIEW_SETTINGS),$(ECO)/10_eco.odb,$(LAYOUT)))
$(eval $(call view_stamp,extracted,flow/extract.tcl flow/settings.tcl,\
	$(ECO)/10_eco.def $(KIT)/manifest.txt,$(EXTRACTOR)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_stamp,$(corner),$(VIEW_SETTINGS) \
	$(VIEW_SDC) $(VIEWS)/$(TOP)_extracted.spef,$(ECO)/10_eco.odb $(KIT)/manifest.txt,$(LAYOUT))))

views: $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_power.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef \
	$(VIEWS)/reports/figures_$(corner).txt) $(addprefix $(VIEWS)/sdc/,$(notdir $(SIGNOFF_SDC))) $(VIEWS)/west_pins.txt

$(VIEWS)/$(TOP).gds: $(VIEWS)/stamps/gds
	cp $(ECO)/10_eco.gds $@

$(VIEWS)/west_pins.txt: flow/west_pins.txt
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_power.v &: $(VIEWS)/stamps/abstract
	$(call run_view,abstract,VIEW=abstract VIEWS_DIR=$(VIEWS) $(LAYOUT) flow/views.tcl)

# One extraction of the ECO's layout serves every corner.
$(VIEWS)/$(TOP)_extracted.spef: $(VIEWS)/stamps/extracted
	$(call run_view,extracted,DEF=$(ECO)/10_eco.def SPEF=$(VIEWS)/$(TOP)_extracted.spef RULES=$(KIT)/rcx_patterns.rules \
		$(EXTRACTOR) flow/extract.tcl)

# Each corner's session writes its timing model and the block's own figures that the model is checked
# against, and the extraction becomes the corner's SPEF.
$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef $(VIEWS)/reports/figures_%.txt: $(VIEWS)/stamps/%
	$(call run_view,$*,VIEW=$* VIEWS_DIR=$(VIEWS) $(LAYOUT) flow/views.tcl)
	cp $(VIEWS)/$(TOP)_extracted.spef $(VIEWS)/$(TOP)_$*.spef

# The sign-off modes, copied as they are, so func.sdc and shift.sdc still find common.tcl beside them.
$(VIEWS)/sdc/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# VIEW CHECK
# Each view against the ECO's DEF, the west pin order, the block's own timing in each corner and the timing
# of a sign-off run of the same layout, by default the ECO's own.
VIEW_SIGNOFF ?= $(ECO_SIGNOFF)
VIEW_CHECK = python3 scripts/check_views.py --top $(TOP) --def $(ECO)/10_eco.def --west-pins flow/west_pins.txt \
	--netlist $(VIEWS)/$(TOP).v --power-netlist $(VIEWS)/$(TOP)_power.v --settings flow/settings.tcl \
	--kit-lib $(KIT)/lib $(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(VIEWS)/$(TOP)_$(corner).lib \
	--figures $(corner)=$(VIEWS)/reports/figures_$(corner).txt)

views-check: views
	@$(VIEW_CHECK) --lef $(VIEWS)/$(TOP).lef --signoff $(VIEW_SIGNOFF)

# Each must fail the check: the abstract with the two northmost west pins swapped, the ss model with the
# setup arc of req_valid 20 ps short, and the sign-off run with its SS timing in place of FF.
VIEWS_BAD := build/bad_inputs/views_bad
VIEWS_BAD_ARC := build/bad_inputs/views_bad_arc
VIEWS_BAD_CORNER := build/bad_inputs/views_bad_corner
views-bad: views
	@mkdir -p $(VIEWS_BAD)
	@sed -f $(CASES)/views_bad/edit.sed $(VIEWS)/$(TOP).lef > $(VIEWS_BAD)/$(TOP).lef
	@! cmp -s $(VIEWS)/$(TOP).lef $(VIEWS_BAD)/$(TOP).lef || { echo "FAIL views_bad: the edit changed nothing"; exit 1; }
	$(call expect_failure,views_bad,$(VIEW_CHECK) --lef $(VIEWS_BAD)/$(TOP).lef --signoff $(VIEW_SIGNOFF),$(VIEWS_BAD)/result.txt)
	@mkdir -p $(VIEWS_BAD_ARC)
	@perl -p $(CASES)/views_bad_arc/edit.pl $(VIEWS)/$(TOP)_ss.lib > $(VIEWS_BAD_ARC)/$(TOP)_ss.lib
	@! cmp -s $(VIEWS)/$(TOP)_ss.lib $(VIEWS_BAD_ARC)/$(TOP)_ss.lib || { echo "FAIL views_bad_arc: the edit changed nothing"; exit 1; }
	$(call expect_failure,views_bad_arc,$(VIEW_CHECK) --lef $(VIEWS)/$(TOP).lef --liberty ss=$(VIEWS_BAD_ARC)/$(TOP)_ss.lib --signoff $(VIEW_SIGNOFF),$(VIEWS_BAD_ARC)/result.txt)
	@rm -rf $(VIEWS_BAD_CORNER)/run && mkdir -p $(VIEWS_BAD_CORNER)/run/timing
	@ln -s $(abspath $(VIEW_SIGNOFF))/layout $(VIEWS_BAD_CORNER)/run/layout
	@while read mode corner taken; do mkdir -p $(VIEWS_BAD_CORNER)/run/timing/$$mode && \
		ln -s $(abspath $(VIEW_SIGNOFF))/timing/$$mode/$$taken $(VIEWS_BAD_CORNER)/run/timing/$$mode/$$corner || exit 1; \
	done < $(CASES)/views_bad_corner/corners.txt
	$(call expect_failure,views_bad_corner,$(VIEW_CHECK) --lef $(VIEWS)/$(TOP).lef --signoff $(VIEWS_BAD_CORNER)/run,$(VIEWS_BAD_CORNER)/result.txt)
