TOP := sylhet_bpu
BUILD ?= build/flow
RTL_FILES := rtl/bpu_pkg.sv rtl/bpu_clock_gate.sv rtl/bpu_sync.sv rtl/bpu_ram_128x64.sv rtl/bpu_ram_64x64.sv \
	rtl/bpu_history.sv rtl/bpu_index.sv rtl/bpu_table.sv rtl/bpu_sum.sv rtl/bpu_queue.sv rtl/bpu_train.sv \
	rtl/bpu_regs.sv rtl/$(TOP).sv
NETLIST ?= $(BUILD)/synth/$(TOP).v

include tools/tools.mk

# A speed grade reads its own settings after the base's (flow/GRADE_settings.tcl) and the updated kit.
GRADE ?=
FLOW_SDC ?= constraints/flow.sdc
GRADE_FILES := $(if $(GRADE),$(wildcard flow/$(GRADE)_*) flow/eco_settings.tcl build/kit/manifest.txt)
export GRADE

FLOW_SETUP := flow/common.tcl flow/options.tcl flow/settings.tcl flow/extract.tcl $(FLOW_SDC) constraints/common.tcl \
	$(LAYOUT_OPTIONS) $(GRADE_FILES)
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
	@new=$$@.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } > $$$$new; \
		if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) flow/settings.tcl $(FLOW_SDC) constraints/common.tcl tools/synth.tcl $(GRADE_FILES),$(SYNTHESIZE) NUM_TABLES=$(NUM_TABLES)))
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
	views-check views-bad handoff-views final-check layout-figures hold-cells-bad eco-figures correlation metal-src metal-synth signoff-metal ci-revision metal-figures FORCE

all: gds picture routing-picture check vt-mix clock-report

# SYNTHESIS
# The table count comes from flow/settings.tcl unless NUM_TABLES is given.
synth: $(NETLIST)
$(BUILD)/synth/$(TOP).v: $(STAMPS)/synth
	$(call run_stage,synth,SYNTH_DIR=$(BUILD)/synth SDC=$(FLOW_SDC) $(SYNTHESIZE))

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

# The kit's stamp lies outside every build folder, so a grade's build, which reads the kit, does not make it again.
KIT_STAMP := build/stamps/kit
$(KIT_STAMP): scripts/kit_update.py flow/settings.tcl flow/eco_settings.tcl FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(filter-out FORCE,$^); echo 'python3 $(FLOW_HOME)'; } > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
$(eval $(call stamp,10_eco,$(BUILD)/9_final.odb $(KIT)/manifest.txt flow/eco.tcl flow/eco_settings.tcl flow/options.tcl flow/extract.tcl $(LAYOUT_OPTIONS) \
	flow/settings.tcl constraints/flow.sdc constraints/common.tcl,$(LAYOUT)))
$(eval $(call stamp,eco_gds,$(ECO)/10_eco.def flow/stream_gds.py flow/settings.tcl,$(STREAM)))

kit: $(KIT)/manifest.txt
$(KIT)/manifest.txt: $(KIT_STAMP)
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
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) VIEW_SOURCE=eco || status=1; \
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

FIGURE_LABEL ?= base
layout-figures: $(BUILD)/9_final.odb
	$(LAYOUT_FIGURES) --case "$(FIGURE_LABEL)" $(BUILD)/9_final.def $(BUILD)/signoff --max-hold-cells $(MAX_HOLD_CELLS) \
		--out $(BUILD)/reports/layout_figures.rst

hold-cells-bad: $(BUILD)/9_final.odb
	$(call expect_failure,hold_cells_bound,$(LAYOUT_FIGURES) --case "$(FIGURE_LABEL)" $(BUILD)/9_final.def $(BUILD)/signoff \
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

# REVISION 2
# The metal-only revision starts from copies of the RTL, model and testbench with the patches of eco/
# applied, so the released sources stay as they are. Its synthesis is the equivalence reference.
METAL := build/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
METAL_RTL := $(patsubst %,$(METAL_SRC)/%,$(RTL_FILES))
METAL_NETLIST := $(METAL)/synth/$(TOP).v

$(eval $(call stamp,metal_src,$(RTL_FILES) model/bpu_model.sv $(wildcard tb/*.sv tb/models/*) $(METAL_PATCHES),patch -p1))

metal-src: $(METAL_SRC)/applied
$(METAL_SRC)/applied: $(STAMPS)/metal_src
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	@cp -r rtl model tb $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch || exit 1; done
	@touch $@

metal-synth: $(METAL_SRC)/applied
	@$(MAKE) --no-print-directory synth BUILD=$(METAL) NETLIST=$(METAL_NETLIST) RTL_FILES="$(METAL_RTL)"

# METAL ECO
# Revision 2 on the released kit-update database: the pin moves of flow/metal_edits.txt on spare cells,
# the changed nets routed on M2 to M5 in a scratch session that holds every other net, and their wires
# spliced back into the edited DEF. The released database is hashed into the first stamp but is no
# prerequisite, because its stamp names another THREADS and would redo the ECO. Run make eco first.
export METAL_DIR := $(METAL)
METAL_STAMPS := $(METAL)/stamps
METAL_TIMING := $(METAL)/timing
METAL_LAYERS := M1 M2 M3 M4 M5
METAL_VIAS := VIA12 VIA23 VIA34 VIA45
HELD_NETS = python3 scripts/held_nets.py

define metal_stamp
$(METAL_STAMPS)/$(1): $(2) FORCE
	@mkdir -p $(METAL_STAMPS)
	@new=$$@.$$$$$$$$; { sha256sum $(2) $(3); echo '$(4)'; } > $$$$new; \
		if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

define run_metal
	@mkdir -p $(METAL)/logs
	@start=$$(date +%s); \
	$(2) > $(METAL)/logs/$(1).log 2>&1 || { tail -20 $(METAL)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(METAL)/logs/times.txt
	@tail -3 $(METAL)/logs/$(1).log
endef

$(eval $(call metal_stamp,11_edit,flow/metal.tcl flow/metal_edits.txt flow/settings.tcl flow/eco_settings.tcl,\
	$(ECO)/10_eco.odb,$(LAYOUT)))
$(eval $(call metal_stamp,11_route,$(METAL)/11_edit.def $(METAL)/changed_nets.txt flow/metal_route.tcl \
	flow/settings.tcl scripts/held_nets.py,,$(LAYOUT)))
$(eval $(call metal_stamp,11_metal,$(METAL)/11_spliced.def flow/metal_final.tcl flow/settings.tcl,,$(LAYOUT)))
$(eval $(call metal_stamp,metal_gds,$(METAL)/11_metal.def flow/stream_gds.py flow/settings.tcl,,$(STREAM)))

metal: $(METAL)/11_metal.gds

$(METAL)/11_edit.odb $(METAL)/11_edit.def $(METAL)/changed_nets.txt &: $(METAL_STAMPS)/11_edit
	$(call run_metal,11_edit,$(LAYOUT) flow/metal.tcl)

$(METAL)/11_spliced.def: $(METAL_STAMPS)/11_route
	$(call run_metal,11_route,$(LAYOUT) flow/metal_route.tcl)
	$(HELD_NETS) splice --edited $(METAL)/11_edit.def --routed $(METAL)/11_route.def --nets $(METAL)/changed_nets.txt \
		--out $@

$(METAL)/11_metal.odb $(METAL)/11_metal.def $(METAL)/11_metal.v &: $(METAL_STAMPS)/11_metal
	$(call run_metal,11_metal,$(LAYOUT) flow/metal_final.tcl)

$(METAL)/11_metal.gds: $(METAL_STAMPS)/metal_gds
	$(call run_metal,metal_gds,$(STREAM) flow/stream_gds.py -rd def=$(METAL)/11_metal.def -rd gds=$@)

# Every net but the changed ones must be as released, and the changed ones must stay below M6.
METAL_CHECK = $(HELD_NETS) check --start $(ECO)/10_eco.def --nets $(METAL)/changed_nets.txt --layers $(METAL_LAYERS) \
	--vias $(METAL_VIAS)
metal-check: $(METAL)/11_metal.def
	$(METAL_CHECK) --result $(METAL)/11_metal.def

# The revision's layout with one M2 wire of a held net moved up 36 nm must fail the check.
METAL_BAD := build/bad_inputs/metal_held_moved
metal-held-bad: $(METAL)/11_metal.def
	@mkdir -p $(METAL_BAD)
	@sed -f $(CASES)/metal_held_moved/edit.sed $(METAL)/11_metal.def > $(METAL_BAD)/11_metal.def
	@! cmp -s $(METAL)/11_metal.def $(METAL_BAD)/11_metal.def || { echo "FAIL metal_held_moved: the edit changed nothing"; exit 1; }
	$(call expect_failure,metal_held_moved,$(METAL_CHECK) --result $(METAL_BAD)/11_metal.def,$(METAL_BAD)/result.txt)

# Both layouts extracted with the updated rules and timed in each sign-off mode and corner, one session
# each, with the worst slack of the paths that the change touches.
METAL_MODES := func shift
METAL_CORNERS := SS TT FF
metal-timing: $(METAL)/11_metal.def
	@mkdir -p $(METAL_TIMING)
	@for layout in $(ECO)/10_eco.def $(METAL)/11_metal.def; do \
		name=$$(basename $$layout .def); \
		DEF=$$layout SPEF=$(METAL_TIMING)/$$name.spef RULES=$(KIT)/rcx_patterns.rules $(EXTRACTOR) flow/extract.tcl \
			> $(METAL_TIMING)/$${name}_extract.log 2>&1 || exit 1; \
		for mode in $(METAL_MODES); do for corner in $(METAL_CORNERS); do \
			LAYOUT_DEF=$$layout SPEF=$(METAL_TIMING)/$$name.spef MODE=$$mode CORNER=$$corner \
				REPORT=$(METAL_TIMING)/$${name}_$${mode}_$$corner.txt $(LAYOUT) scripts/metal_timing.tcl \
				> $(METAL_TIMING)/$${name}_$${mode}_$$corner.log 2>&1 || exit 1; \
		done; done; \
	done
	@for mode in $(METAL_MODES); do for corner in $(METAL_CORNERS); do \
		echo "$$mode $$corner: released, revision 2"; \
		paste $(METAL_TIMING)/10_eco_$${mode}_$$corner.txt $(METAL_TIMING)/11_metal_$${mode}_$$corner.txt \
			| awk '{ printf "  %-24s %10s %10s\n", $$1, $$2, $$4 }'; \
	done; done | tee $(METAL_TIMING)/summary.txt

# The revision's changed nets and spare cells on the whole die.
metal-picture: $(METAL)/11_metal.def
	QT_QPA_PLATFORM=offscreen DEF=$(METAL)/11_metal.def CHANGED_NETS=$(METAL)/changed_nets.txt IMAGE=$(METAL)/11_metal.png \
		$(VIEWER) flow/metal_picture.tcl > $(METAL)/logs/metal_picture.log 2>&1

.PHONY: metal metal-check metal-held-bad metal-timing metal-picture

# REVISION CHECKS
# Revision 2 against release 1.2's ECO: the masks, the spare cells, banned cells, the Vt mix and the clock
# tree. The databases are no prerequisites, because their stamps name the THREADS that built them, so
# each check first fails on a missing file. The equivalence and simulation runs of the revision join
# from tools/equiv.mk. METAL_LAYOUT and METAL_RELEASED name other databases for a trial.
METAL_LAYOUT ?= $(METAL)/11_metal
METAL_RELEASED ?= $(ECO)/10_eco
METAL_REPORTS := $(METAL)/reports
METAL_CHECKS += metal-masks metal-masks-bad metal-spares metal-spares-bad metal-banned metal-vt-mix \
	metal-clock-report metal-clock-bad

define metal_require
	@for file in $(1); do \
		test -f $$file || { echo "FAIL $@: $$file is missing"; exit 1; }; \
	done
endef

# A Python with the klayout module.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
COMPARE_MASKS = $(GDS_PYTHON) scripts/compare_gds_layers.py --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
MASKS_BAD := build/bad_inputs/metal_masks

metal-masks:
	$(call metal_require,$(METAL_RELEASED).gds $(METAL_LAYOUT).gds)
	@$(COMPARE_MASKS) --out $(METAL_REPORTS)/masks.txt $(METAL_RELEASED).gds $(METAL_LAYOUT).gds

# The released GDS with one M7 wire moved by 144 nm must fail. The same move on M3 must pass.
metal-masks-bad:
	$(call metal_require,$(METAL_RELEASED).gds)
	@mkdir -p $(MASKS_BAD)
	@$(GDS_PYTHON) $(CASES)/metal_masks_m7/move_shape.py $(METAL_RELEASED).gds $(MASKS_BAD)/m7.gds 70/0 0.144
	$(call expect_failure,metal_masks_m7,$(COMPARE_MASKS) $(METAL_RELEASED).gds $(MASKS_BAD)/m7.gds,$(MASKS_BAD)/m7.txt)
	@$(GDS_PYTHON) $(CASES)/metal_masks_m7/move_shape.py $(METAL_RELEASED).gds $(MASKS_BAD)/m3.gds 30/0 0.144
	@$(COMPARE_MASKS) $(METAL_RELEASED).gds $(MASKS_BAD)/m3.gds > $(MASKS_BAD)/m3.txt 2>&1 \
		&& grep -q '^ *30/0 .* differs$$' $(MASKS_BAD)/m3.txt \
		&& echo "PASS metal_masks_m3: a moved M3 wire is allowed" \
		|| { cat $(MASKS_BAD)/m3.txt; echo "FAIL metal_masks_m3: a moved M3 wire was not allowed"; exit 1; }

# Spare cells by cluster, and every cell with the master and place that it has in the released layout.
SPARE_RECORD = python3 scripts/spare_record.py record --settings flow/settings.tcl
SPARES_BAD := build/bad_inputs/metal_spares

metal-spares:
	$(call metal_require,$(METAL_RELEASED).def $(METAL_LAYOUT).def)
	@$(SPARE_RECORD) --reference $(METAL_RELEASED).def --out $(METAL_REPORTS)/spares.rst $(METAL_LAYOUT).def

# The released layout with one spare's placement unreadable, and with cluster 10 renamed away.
metal-spares-bad:
	$(call metal_require,$(METAL_RELEASED).def)
	@mkdir -p $(SPARES_BAD)
	@for case in metal_spares_unparsed metal_spares_cluster; do \
		sed -f $(CASES)/$$case/edit.sed $(METAL_RELEASED).def > $(SPARES_BAD)/$$case.def; \
		! cmp -s $(METAL_RELEASED).def $(SPARES_BAD)/$$case.def || { echo "FAIL $$case: the edit changed nothing"; exit 1; }; \
	done
	$(call expect_failure,metal_spares_unparsed,$(SPARE_RECORD) --reference $(METAL_RELEASED).def \
		$(SPARES_BAD)/metal_spares_unparsed.def,$(SPARES_BAD)/metal_spares_unparsed.txt)
	$(call expect_failure,metal_spares_cluster,$(SPARE_RECORD) --reference $(METAL_RELEASED).def \
		$(SPARES_BAD)/metal_spares_cluster.def,$(SPARES_BAD)/metal_spares_cluster.txt)

# Every spare cell of the revision and its tie nets must carry dont_touch, in
# as many clusters as the base flow placed.
SPARE_REPORT := $(BUILD)/reports/spares.txt
DONT_TOUCH_CHECK = SPARE_REPORT=$(SPARE_REPORT) $(LAYOUT) scripts/check_dont_touch.tcl
DONT_TOUCH_BAD := build/bad_inputs/metal_dont_touch
METAL_CHECKS += metal-dont-touch metal-dont-touch-bad

metal-dont-touch:
	$(call metal_require,$(METAL_LAYOUT).odb $(SPARE_REPORT))
	@mkdir -p $(METAL_REPORTS)
	@DATABASE=$(METAL_LAYOUT).odb $(DONT_TOUCH_CHECK) > $(METAL_REPORTS)/dont_touch.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|Error)' $(METAL_REPORTS)/dont_touch.log; exit $$status

# The revision's database with the flag cleared on one used and one unused spare.
metal-dont-touch-bad:
	$(call metal_require,$(METAL_LAYOUT).odb $(SPARE_REPORT))
	@rm -rf $(DONT_TOUCH_BAD) && mkdir -p $(DONT_TOUCH_BAD)
	@SOURCE=$(METAL_LAYOUT).odb RESULT=$(DONT_TOUCH_BAD)/11_metal.odb $(LAYOUT) $(CASES)/metal_dont_touch_missing/clear.tcl \
		> $(DONT_TOUCH_BAD)/clear.log 2>&1 || { tail -3 $(DONT_TOUCH_BAD)/clear.log; exit 1; }
	$(call expect_failure,metal_dont_touch_missing,DATABASE=$(DONT_TOUCH_BAD)/11_metal.odb \
		$(DONT_TOUCH_CHECK),$(DONT_TOUCH_BAD)/result.txt)

.PHONY: metal-dont-touch metal-dont-touch-bad

metal-banned:
	$(call metal_require,$(METAL_LAYOUT).def)
	$(BANNED_CHECK) --none $(METAL_LAYOUT).def

metal-vt-mix:
	$(call metal_require,$(METAL_RELEASED).def $(METAL_LAYOUT).def)
	python3 scripts/vt_mix.py $(METAL_RELEASED).def $(METAL_LAYOUT).def

# The clock report of both databases, each in a folder of its own, and the arrival of every clock pin. The report extracts only stages
# named 8_* or 9_*, so each database is linked there under such a name. Every clock cell and wire is as
# released, but the extraction couples the clock nets to the revision's new wires: on the first revision
# database this raised the capacitance of one leaf net by 0.36 fF and moved single sinks by up to 0.36 ps
# at SS, which the report's figures showed as 0.1 ps at most. A figure that moves by more than 0.4 ps fails.
METAL_CLOCKS := $(METAL_REPORTS)/clock
METAL_CLOCK_TOLERANCE_PS := 0.4
COMPARE_CLOCKS = awk -v tolerance=$(METAL_CLOCK_TOLERANCE_PS) -v number='[-+]?[0-9]+(\\.[0-9]+)?' ' \
	FNR == NR { released[FNR] = $$0; released_lines = FNR; next } \
	{ revision_lines = FNR } \
	FNR == 1 { next } \
	{ old = released[FNR]; new = $$0; old_shape = old; new_shape = new; \
	  gsub(number, "\#", old_shape); gsub(number, "\#", new_shape); \
	  gsub(/[ \t]+/, " ", old_shape); gsub(/[ \t]+/, " ", new_shape); \
	  if (old_shape != new_shape) { print "FAIL clock report line " FNR " changed: " new; failed++; next } \
	  while (match(old, number)) { \
	    first = substr(old, RSTART, RLENGTH) + 0; old = substr(old, RSTART + RLENGTH); \
	    match(new, number); second = substr(new, RSTART, RLENGTH) + 0; new = substr(new, RSTART + RLENGTH); \
	    moved = second > first ? second - first : first - second; compared++; \
	    if (moved > largest) largest = moved; \
	    if (moved > tolerance + 1e-6) { print "FAIL clock figure moved by " moved " ps: " $$0; failed++; break } } } \
	END { if (released_lines != revision_lines) { print "FAIL the clock reports have " released_lines \
	        " and " revision_lines " lines"; failed++ } \
	      if (failed) { print "FAIL " failed " clock report lines differ beyond " tolerance " ps"; exit 1 } \
	      printf "PASS the clock report as released, %d numbers compared, largest difference %.2f ps (tolerance %.1f ps)\n", \
	        compared, largest, tolerance }'

metal-clock-report:
	$(call metal_require,$(METAL_RELEASED).odb $(METAL_RELEASED).def $(METAL_LAYOUT).odb $(METAL_LAYOUT).def)
	@status=0; \
	for run in released:$(METAL_RELEASED) revision:$(METAL_LAYOUT); do \
		name=$${run%%:*}; database=$$(realpath $${run#*:}); folder=$(METAL_CLOCKS)/$$name; \
		rm -rf $$folder && mkdir -p $$folder/logs; \
		ln -s $$database.odb $$folder/9_$$name.odb && ln -s $$database.def $$folder/9_$$name.def || exit 1; \
		BUILD_DIR=$$folder STAGE=9_$$name $(LAYOUT) scripts/clock_report.tcl > $$folder/logs/clock_report.log 2>&1 \
			|| { tail -3 $$folder/logs/clock_report.log; status=1; }; \
		test -s $$folder/reports/clock.txt || { echo "FAIL no clock report of $$database"; exit 1; }; \
	done; \
	cat $(METAL_CLOCKS)/revision/reports/clock.txt; \
	$(COMPARE_CLOCKS) $(METAL_CLOCKS)/released/reports/clock.txt $(METAL_CLOCKS)/revision/reports/clock.txt \
		> $(METAL_CLOCKS)/comparison.txt || status=1; \
	$(COMPARE_CLOCKS) $(METAL_CLOCKS)/released/reports/clock_sinks.txt $(METAL_CLOCKS)/revision/reports/clock_sinks.txt \
		> $(METAL_CLOCKS)/sink_comparison.txt || status=1; \
	cat $(METAL_CLOCKS)/comparison.txt; sed 's/clock report/clock sinks/' $(METAL_CLOCKS)/sink_comparison.txt; exit $$status

# The revision's report with the first macro's clock lead 1 ps larger at SS must fail the comparison.
CLOCK_BAD := build/bad_inputs/metal_clock_moved
metal-clock-bad:
	$(call metal_require,$(METAL_CLOCKS)/released/reports/clock.txt $(METAL_CLOCKS)/revision/reports/clock.txt)
	@mkdir -p $(CLOCK_BAD)
	@perl -p $(CASES)/metal_clock_moved/edit.pl $(METAL_CLOCKS)/revision/reports/clock.txt > $(CLOCK_BAD)/clock.txt
	@! cmp -s $(METAL_CLOCKS)/revision/reports/clock.txt $(CLOCK_BAD)/clock.txt \
		|| { echo "FAIL metal_clock_moved: the edit changed nothing"; exit 1; }
	$(call expect_failure,metal_clock_moved,$(COMPARE_CLOCKS) $(METAL_CLOCKS)/released/reports/clock.txt \
		$(CLOCK_BAD)/clock.txt,$(CLOCK_BAD)/result.txt)

.PHONY: metal-masks metal-masks-bad metal-spares metal-spares-bad metal-banned metal-vt-mix metal-clock-report \
	metal-clock-bad

# 1 GHZ GRADE
# Revision 2's RTL from synthesis on, on the updated kit, at a 1.0 ns clk in release 1.3's outline. The
# grade runs the base's stages in its own build folder with flow/fast_settings.tcl after the base's.
FAST := build/fast
FAST_THREADS := $(THREADS)
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST) GRADE=fast FLOW_SDC=constraints/fast_flow.sdc \
	NETLIST=$(FAST)/synth/$(TOP).v RTL_FILES="$(METAL_RTL)" THREADS=$(FAST_THREADS)

fast-synth: $(METAL_SRC)/applied $(KIT)/manifest.txt
	@$(FAST_MAKE) synth

fast-groute: fast-synth
	@$(FAST_MAKE) groute

fast: fast-synth
	@$(FAST_MAKE) gds picture routing-picture

# Release 1.3's south pins, which the grade's floorplan places where they are. Make the revision first.
fast-pin-file:
	$(call metal_require,$(METAL)/11_metal.def)
	python3 scripts/compare_pins.py positions --layer $(SOUTH_PIN_LAYER) $(METAL)/11_metal.def > flow/fast_south_pins.txt
SOUTH_PIN_LAYER := M5

# FAST CHECKS
# The base's own checks run in the grade's folder on its layout, and its equivalence and scan runs on its
# routed netlist. The grade is also checked for banned cells and against release 1.3's pins and figures.
FAST_SIGNOFF := $(FAST)/signoff
FAST_CHECK_DIRS = EQUIV_DIR=$(CHECK_BUILD)/fast/equiv SCAN_DIR=$(CHECK_BUILD)/fast/scan EQUIV_STAGE=9_final
FAST_LAYOUT_CHECKS := vt-mix check final-check clock-report layout-figures hold-cells-bad correlation
FAST_EQUIV_CHECKS := equiv equiv-bad scan-shift final-scan-shift scan-shift-bad four-state
FAST_CHECKS := fast-layout-checks fast-equiv-checks fast-banned fast-pins fast-pins-bad fast-figures views-check views-bad
MAX_FAST_HOLD_CELLS := 1000

fast-layout-checks: fast
	@$(FAST_MAKE) -k $(FAST_LAYOUT_CHECKS) MAX_HOLD_CELLS=$(MAX_FAST_HOLD_CELLS) FIGURE_LABEL="1 GHz"

fast-equiv-checks: fast
	@$(FAST_MAKE) -k $(FAST_CHECK_DIRS) $(FAST_EQUIV_CHECKS)

fast-banned: fast
	$(BANNED_CHECK) --none $(FAST)/9_final.def

fast-pins: fast
	$(call metal_require,$(METAL)/11_metal.def)
	python3 scripts/compare_pins.py check $(METAL)/11_metal.def $(FAST)/9_final.def

# The grade's layout with one south pin moved by one M5 track must fail.
FAST_PINS_BAD := build/bad_inputs/fast_pin_moved
fast-pins-bad: fast
	$(call metal_require,$(METAL)/11_metal.def)
	@mkdir -p $(FAST_PINS_BAD)
	@sed -f $(CASES)/fast_pin_moved/edit.sed $(FAST)/9_final.def > $(FAST_PINS_BAD)/9_final.def
	@! cmp -s $(FAST)/9_final.def $(FAST_PINS_BAD)/9_final.def || { echo "FAIL fast_pin_moved: the edit changed nothing"; exit 1; }
	$(call expect_failure,fast_pin_moved,python3 scripts/compare_pins.py check $(METAL)/11_metal.def \
		$(FAST_PINS_BAD)/9_final.def,$(FAST_PINS_BAD)/result.txt)

# Hold cells by class, the clock tree, power and area of the grade beside release 1.3's base and revision 2.
fast-figures: fast
	$(call metal_require,$(BUILD)/9_final.def $(METAL)/11_metal.def $(BUILD)/signoff/report.json \
		$(METAL_SIGNOFF)/report.json $(FAST_SIGNOFF)/report.json)
	$(LAYOUT_FIGURES) --case base $(BUILD)/9_final.def $(BUILD)/signoff --case "revision 2" $(METAL)/11_metal.def \
		$(METAL_SIGNOFF) --case "1 GHz" $(FAST)/9_final.def $(FAST_SIGNOFF) --out $(FAST)/reports/layout_figures.rst
	python3 scripts/signoff_figures.py --column "release 1.3 base" $(BUILD)/signoff --column "revision 2" $(METAL_SIGNOFF) \
		--column "1 GHz" $(FAST_SIGNOFF) --out $(FAST)/reports/figures.rst

# The grade's own checks compare it with the other levels, so they run once those are signed off. Its
# views are built first, for sign-off to compare with the committed ones.
FAST_SIGNOFF_JOBS := 6
signoff-fast-run: fast
	@$(MAKE) --no-print-directory views VIEW_SOURCE=fast
	signoff run -j $(FAST_SIGNOFF_JOBS) --release --out $(FAST_SIGNOFF) signoff/$(TOP)_fast.toml

signoff-fast: signoff-fast-run
	@$(MAKE) --no-print-directory fast-checks

fast-checks:
	@$(MAKE) --no-print-directory -k $(FAST_CHECKS) VIEW_SOURCE=fast

.PHONY: fast-synth fast-groute fast fast-pin-file fast-layout-checks fast-equiv-checks fast-banned fast-pins fast-pins-bad \
	fast-figures signoff-fast signoff-fast-run fast-checks

# NORTH-EDGE DERIVATIVE
# Revision 2's RTL from synthesis on, on the updated kit, at 1.176 ns in an outline with the long side and
# the core-side pins north. It runs the base's stages in its own build folder with flow/north_settings.tcl.
NORTH := build/north
NORTH_THREADS := $(THREADS)
NORTH_BUILD ?= $(NORTH)
NORTH_MAKE = $(MAKE) --no-print-directory BUILD=$(NORTH_BUILD) GRADE=north FLOW_SDC=constraints/north_flow.sdc \
	NETLIST=$(NORTH)/synth/$(TOP).v RTL_FILES="$(METAL_RTL)" THREADS=$(NORTH_THREADS)

north-synth: $(METAL_SRC)/applied $(KIT)/manifest.txt
	@$(NORTH_MAKE) synth

north-groute: north-synth
	@$(NORTH_MAKE) groute

north: north-synth
	@$(NORTH_MAKE) gds picture routing-picture

# One stage of the derivative and those before it, for a trial: make north-stage STAGE=floorplan, with
# NORTH_BUILD for another folder.
north-stage: north-synth
	@$(NORTH_MAKE) $(STAGE)

# ARRANGEMENTS OF THE DERIVATIVE
# Each runs to global route on the derivative's netlist in a folder of its own, with its picture and
# the cell area of each region, and the figures of all of them are gathered in one file.
NORTH_ARRANGEMENTS := even split checkpoints_up fields_centre by_unit fields_centre_up fields_east_channel
north-arrangement-%: north-synth
	@$(MAKE) --no-print-directory north-stage STAGE=groute NORTH_BUILD=$(NORTH)/arrangement_$* MACRO_ARRANGEMENT=$*
	@run=$(NORTH)/arrangement_$*; \
	QT_QPA_PLATFORM=offscreen DEF=$$run/7_groute.def IMAGE=$$run/7_groute.png $(VIEWER) flow/picture.tcl \
		> $$run/logs/picture.log 2>&1 || exit 1; \
	python3 scripts/region_area.py $$run/7_groute.def > $$run/reports/regions.txt

north-arrangements: $(addprefix north-arrangement-,$(NORTH_ARRANGEMENTS))
	@for arrangement in $(NORTH_ARRANGEMENTS); do \
		run=$(NORTH)/arrangement_$$arrangement; \
		echo "$$arrangement" $$(grep -E '^(core_um|utilization_pct)' $$run/floorplan.txt) \
			$$(cat $$run/reports/groute_timing.txt) \
			$$(grep -m1 -o 'Total wirelength: .*' $$run/logs/7_groute.log) \
			$$(grep 'GRT-9010' $$run/logs/7_groute.log | tail -1 | awk '{print "overflow_edges", $$3}' | grep . \
				|| echo "overflow_edges unreported"); \
	done > $(NORTH)/arrangement_figures.txt
	cat $(NORTH)/arrangement_figures.txt

.PHONY: north-synth north-groute north north-stage north-arrangements

# NORTH CHECKS
# The base's own checks run in the derivative's folder on its layout, and its equivalence and scan runs on
# its routed netlist. With the derivative's settings the floorplan check judges the north pins and the
# fixed outline. The derivative is also checked for banned cells, for its pin order and for a netlist
# outside its outline, and its figures are put beside revision 2's and the grade's.
NORTH_SIGNOFF := $(NORTH)/signoff
NORTH_CHECK_DIRS = EQUIV_DIR=$(CHECK_BUILD)/north/equiv SCAN_DIR=$(CHECK_BUILD)/north/scan EQUIV_STAGE=9_final
NORTH_LAYOUT_CHECKS := vt-mix check final-check clock-report layout-figures hold-cells-bad correlation
NORTH_EQUIV_CHECKS := equiv equiv-bad scan-shift final-scan-shift scan-shift-bad four-state
NORTH_CHECKS := north-layout-checks north-equiv-checks north-banned north-pins north-pins-bad north-floorplan-bad \
	north-outline-bad north-figures views-check views-bad
MAX_NORTH_HOLD_CELLS := 1000

north-layout-checks: north
	@$(NORTH_MAKE) -k $(NORTH_LAYOUT_CHECKS) MAX_HOLD_CELLS=$(MAX_NORTH_HOLD_CELLS) FIGURE_LABEL=north

north-equiv-checks: north
	@$(NORTH_MAKE) -k $(NORTH_CHECK_DIRS) $(NORTH_EQUIV_CHECKS)

north-banned: north
	$(BANNED_CHECK) --none $(NORTH)/9_final.def

# PIN ORDER
# The core-side pins on the north edge, west to east in the order of the pin file, on M5 and clear of the
# straps. Edits of the routed layout must fail this check and the floorplan check: req_pc[46] and
# req_pc[47] swapped, req_valid on M3, and req_pc[46] moved east onto a VSS strap, still between its
# neighbours.
NORTH_PIN_CHECK = python3 scripts/compare_pins.py order --edge north --layer M5 --pins flow/west_pins.txt
north_floorplan_check = GRADE=north python3 scripts/check_floorplan.py --def $(1) --floorplan $(NORTH)/3_scan.def \
	--settings $(2) --pins flow/west_pins.txt
NORTH_BAD := build/bad_inputs
NORTH_PIN_CASES := north_pin_swapped north_pin_layer north_pin_on_strap

north-pins: north
	$(NORTH_PIN_CHECK) $(NORTH)/9_final.def

north-bad-layouts: north
	@for case in $(NORTH_PIN_CASES); do \
		mkdir -p $(NORTH_BAD)/$$case; \
		sed -f $(CASES)/$$case/edit.sed $(NORTH)/9_final.def > $(NORTH_BAD)/$$case/9_final.def || exit 1; \
		! cmp -s $(NORTH)/9_final.def $(NORTH_BAD)/$$case/9_final.def || { echo "FAIL $$case: the edit changed nothing"; exit 1; }; \
	done

north-pins-bad: north-bad-layouts
	$(call expect_failure,north_pin_swapped,$(NORTH_PIN_CHECK) $(NORTH_BAD)/north_pin_swapped/9_final.def,$(NORTH_BAD)/north_pin_swapped/pins.txt)
	$(call expect_failure,north_pin_layer,$(NORTH_PIN_CHECK) $(NORTH_BAD)/north_pin_layer/9_final.def,$(NORTH_BAD)/north_pin_layer/pins.txt)
	$(call expect_failure,north_pin_on_strap,$(NORTH_PIN_CHECK) $(NORTH_BAD)/north_pin_on_strap/9_final.def,$(NORTH_BAD)/north_pin_on_strap/pins.txt)

# The same layouts in the floorplan check, and the settings with the outline one row taller.
NORTH_OUTLINE_BAD := $(NORTH_BAD)/north_outline
north-floorplan-bad: north-bad-layouts
	$(call expect_failure,north_pin_swapped,$(call north_floorplan_check,$(NORTH_BAD)/north_pin_swapped/9_final.def,flow/settings.tcl),$(NORTH_BAD)/north_pin_swapped/floorplan.txt)
	$(call expect_failure,north_pin_layer,$(call north_floorplan_check,$(NORTH_BAD)/north_pin_layer/9_final.def,flow/settings.tcl),$(NORTH_BAD)/north_pin_layer/floorplan.txt)
	$(call expect_failure,north_pin_on_strap,$(call north_floorplan_check,$(NORTH_BAD)/north_pin_on_strap/9_final.def,flow/settings.tcl),$(NORTH_BAD)/north_pin_on_strap/floorplan.txt)
	@mkdir -p $(NORTH_OUTLINE_BAD)
	@{ echo 'source flow/settings.tcl'; cat $(CASES)/north_outline/edit.tcl; } > $(NORTH_OUTLINE_BAD)/settings.tcl
	@good=$$(echo 'source flow/settings.tcl; puts $$core_outline' | GRADE=north tclsh 2>&1); \
	bad=$$(echo 'source $(NORTH_OUTLINE_BAD)/settings.tcl; puts $$core_outline' | GRADE=north tclsh 2>&1); \
	[ -n "$$good" ] && [ "$$good" != "$$bad" ] || { echo "FAIL north_outline: core_outline is unset or the edit changed nothing"; exit 1; }
	$(call expect_failure,north_outline,$(call north_floorplan_check,$(NORTH)/9_final.def,$(NORTH_OUTLINE_BAD)/settings.tcl),$(NORTH_OUTLINE_BAD)/result.txt)

# The floorplan must stop on a netlist whose cells fall outside 45% to 47% of the fixed outline: the
# derivative's netlist with 200 unconnected x24 buffers added.
NORTH_NETLIST_BAD := $(NORTH_BAD)/north_netlist_outside
north-outline-bad: north-synth
	@mkdir -p $(NORTH_NETLIST_BAD)/logs
	@python3 $(CASES)/north_netlist_outside/grow.py $(NORTH)/synth/$(TOP).v $(NORTH_NETLIST_BAD)/$(TOP).v
	$(call expect_failure,north_netlist_outside,env GRADE=north BUILD_DIR=$(NORTH_NETLIST_BAD) \
		NETLIST=$(NORTH_NETLIST_BAD)/$(TOP).v $(LAYOUT) flow/floorplan.tcl,$(NORTH_NETLIST_BAD)/result.txt)

# Hold cells by class, the clock tree, power and area of the derivative beside revision 2 and the grade.
north-figures: north
	$(call metal_require,$(METAL)/11_metal.def $(FAST)/9_final.def $(METAL_SIGNOFF)/report.json \
		$(FAST_SIGNOFF)/report.json $(NORTH_SIGNOFF)/report.json)
	$(LAYOUT_FIGURES) --case "revision 2" $(METAL)/11_metal.def $(METAL_SIGNOFF) --case "1 GHz" $(FAST)/9_final.def \
		$(FAST_SIGNOFF) --case north $(NORTH)/9_final.def $(NORTH_SIGNOFF) --out $(NORTH)/reports/layout_figures.rst
	python3 scripts/signoff_figures.py --column "revision 2" $(METAL_SIGNOFF) --column "1 GHz" $(FAST_SIGNOFF) \
		--column north $(NORTH_SIGNOFF) --out $(NORTH)/reports/figures.rst

# Its views are built first, for sign-off to compare with the committed ones.
NORTH_SIGNOFF_JOBS := 6
signoff-north-run: north
	@$(MAKE) --no-print-directory views VIEW_SOURCE=north
	signoff run -j $(NORTH_SIGNOFF_JOBS) --release --out $(NORTH_SIGNOFF) signoff/$(TOP)_north.toml

signoff-north: signoff-north-run
	@$(MAKE) --no-print-directory north-checks

north-checks:
	@$(MAKE) --no-print-directory -k $(NORTH_CHECKS) VIEW_SOURCE=north

.PHONY: north-layout-checks north-equiv-checks north-banned north-pins north-bad-layouts north-pins-bad \
	north-floorplan-bad north-outline-bad north-figures signoff-north-run signoff-north north-checks

# SIGN-OFF
# The project's own checks run after the sign-off command, each to the end whatever the others gave.
# Equivalence and simulation checks join through SIGNOFF_CHECKS from their own make include. The ECO
# and its own sign-off follow.
SIGNOFF_CHECKS += vt-mix check final-check check-test clock-report layout-figures hold-cells-bad correlation bad-inputs
-include tools/equiv.mk
bad-inputs: banned-bad

# The five sign-off runs are release runs, which run every check and allow nothing open.
# The grade's layout and sign-off run beside the base, its ECO and revision 2, on sources and a kit made
# first, and the derivative's after the grade's. The own checks of both follow all of them.
signoff: gds picture routing-picture $(KIT)/manifest.txt $(METAL_SRC)/applied
	@status=0; mkdir -p $(FAST) $(NORTH); rm -f $(FAST)/signoff_run.failed $(NORTH)/signoff_run.failed; \
	{ $(MAKE) --no-print-directory signoff-fast-run > $(FAST)/signoff_run.log 2>&1 || touch $(FAST)/signoff_run.failed; \
	  $(MAKE) --no-print-directory signoff-north-run > $(NORTH)/signoff_run.log 2>&1 || touch $(NORTH)/signoff_run.failed; } & \
	signoff run -j $(THREADS) --release --out $(BUILD)/signoff signoff/$(TOP).toml || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-metal || status=1; \
	wait; cat $(FAST)/signoff_run.log $(NORTH)/signoff_run.log; \
	test ! -f $(FAST)/signoff_run.failed || status=1; test ! -f $(NORTH)/signoff_run.failed || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	$(MAKE) --no-print-directory north-checks || status=1; \
	exit $$status

# Revision 2 with its own checks, the hand-off views of its database and its sign-off figures beside
# those of release 1.2's ECO.
METAL_CHECKS += metal-check metal-held-bad views-check views-bad metal-figures

metal-figures:
	python3 scripts/signoff_figures.py --column "release 1.2 ECO" $(ECO_SIGNOFF) --column "revision 2" $(METAL_SIGNOFF) \
		--out $(METAL)/reports/figures.rst
METAL_SIGNOFF := build/signoff/metal
signoff-metal: metal metal-synth
	@$(MAKE) --no-print-directory views VIEW_SOURCE=metal
	@status=0; \
	signoff run -j $(THREADS) --release --out $(METAL_SIGNOFF) signoff/$(TOP)_metal.toml || status=1; \
	$(MAKE) --no-print-directory -k $(METAL_CHECKS) || status=1; \
	exit $$status

# EARLY RUNS
# Constraints and taps of the placed layout, as CI judges them, and the constraints of every other level
# on the synthesized netlist that its configuration names as [files] synth, which needs the updated kit
# of its corners. A run fails CI when sign-off exits other than 0. Each level NAME has
# signoff/$(TOP)_NAME.toml and its netlist from make NAME-synth (EARLY_SYNTH_NAME names another target),
# and joins CI by its name in EARLY_LEVELS alone, as the 1 GHz grade did as fast and the derivative as north. EARLY_CONFIG_NAME (base
# for the placed layout) runs a level on another configuration, for a trial.
EARLY_JOBS := 4
EARLY_LEVELS := eco metal fast north
EARLY_SYNTH_eco := synth
early_config = $(or $(EARLY_CONFIG_$(1)),signoff/$(TOP)_$(1).toml)
early_netlist = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["synth"])' $(1))

# The early run of LEVEL into FOLDER on INPUT with CONFIGURATION, as one shell command that fails unless
# the run passes. Its output goes to FOLDER.log beside the folder, which sign-off empties first.
early_run = ( test -n "$(3)" || { echo "FAIL early run of $(1): $(4) names no [files] synth"; exit 1; }; \
	echo "signoff run -j $(EARLY_JOBS) --out $(2) --early $(3) $(4)"; \
	signoff run -j $(EARLY_JOBS) --out $(2) --early $(3) $(4) > $(2).log 2>&1; status=$$?; cat $(2).log; \
	if [ $$status -eq 0 ]; then echo "PASS early run of $(1)"; \
	else echo "FAIL early run of $(1): exit $$status"; exit 1; fi )

signoff-early: $(BUILD)/4_gplace.odb
	@$(call early_run,base,$(BUILD)/signoff_early,$(BUILD)/4_gplace.def,$(or $(EARLY_CONFIG_base),signoff/$(TOP).toml))

define early_level
signoff-early-$(1): $(or $(EARLY_SYNTH_$(1)),$(1)-synth) $(KIT)/manifest.txt
	@mkdir -p build/signoff
	@$$(call early_run,$(1),build/signoff/early_$(1),$$(call early_netlist,$$(call early_config,$(1))),$$(call early_config,$(1)))
endef
$(foreach level,$(EARLY_LEVELS),$(eval $(call early_level,$(level))))
.PHONY: $(addprefix signoff-early-,$(EARLY_LEVELS))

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
# Each step runs to its end whatever the others gave, and the last line counts them. The steps run side
# by side, with pinned thread counts that add up to 14 of the machine's 15 cores, whatever the machine:
# - ci-function alone in a make of its own, sign-off at CI_FUNCTION_JOBS; it builds nothing.
# - every other step in one make at CI_JOBS recipes of CI_THREADS threads each, so what several steps
#   read is made once. It first makes CI_PREPARE: the updated kit, revision 2's sources and both
#   syntheses, and the base's placement. Then the revision's run, the longest, starts at once in one
#   slot, and the other steps follow one another in the second.
# A step's output shows when it ends, and ci-function's after the others.
CI_STEPS := ci-function ci-revision ci-crossing ci-layout equiv signoff-early $(addprefix signoff-early-,$(EARLY_LEVELS)) \
	signoff-early-bad bad-inputs
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_FUNCTION_JOBS := 6
CI_JOBS := 2
CI_THREADS := 4
CI_PREPARE := $(KIT)/manifest.txt metal-src $(NETLIST) metal-synth $(BUILD)/4_gplace.odb
CI_RESULTS := build/signoff/ci_steps

ci-function:
	signoff run -j $(CI_FUNCTION_JOBS) --out build/signoff/ci_function --only $(CI_FUNCTION_CHECKS) signoff/$(TOP).toml

# The revision's sources are the released ones with the patches of eco/ applied, and its corners are
# those of the updated kit.
ci-revision: metal-src $(KIT)/manifest.txt
	signoff run -j $(THREADS) --out build/signoff/ci_revision --only design,bench signoff/$(TOP)_metal.toml

# Revision 2's crossing testbench and its fault.
ci-crossing: crossing crossing-bad

# The ECO's early run on a copy of its constraints in which the request ports have no setup budget must fail.
EARLY_BAD := build/signoff/early_bad
EARLY_BAD_CONFIG := $(EARLY_BAD)/$(notdir $(call early_config,eco))
EARLY_BAD_NETLIST = $(call early_netlist,$(call early_config,eco))
signoff-early-bad: $(NETLIST) $(KIT)/manifest.txt
	@rm -rf $(EARLY_BAD) && mkdir -p $(EARLY_BAD)/constraints
	@cp constraints/func.sdc constraints/shift.sdc $(EARLY_BAD)/constraints/
	@sed -f $(CASES)/early_port_delay/edit.sed constraints/common.tcl > $(EARLY_BAD)/constraints/common.tcl
	@! cmp -s constraints/common.tcl $(EARLY_BAD)/constraints/common.tcl \
		|| { echo "FAIL early_port_delay: the edit changed nothing"; exit 1; }
	@sed 's|"constraints/|"$(EARLY_BAD)/constraints/|' $(call early_config,eco) > $(EARLY_BAD_CONFIG)
	$(call expect_failure,early_port_delay,$(call early_run,eco,$(EARLY_BAD)/run,$(EARLY_BAD_NETLIST),$(EARLY_BAD_CONFIG)),$(EARLY_BAD)/result.txt)

# Each step that passes leaves a mark. After .WAIT, every prerequisite of the revision's run is made, so
# make starts it first.
CI_MADE := $(filter-out ci-function,$(CI_STEPS))
CI_MARKS := $(addprefix ci-step-,ci-revision $(filter-out ci-revision,$(CI_MADE)))
$(CI_MARKS): ci-step-%: %
	@touch $(CI_RESULTS)/$*.passed

ci-steps: $(CI_PREPARE) .WAIT $(CI_MARKS)

ci:
	@rm -rf $(CI_RESULTS) && mkdir -p $(CI_RESULTS); start=$$(date +%s); \
	{ $(MAKE) --no-print-directory ci-function > $(CI_RESULTS)/ci-function.log 2>&1 \
		&& touch $(CI_RESULTS)/ci-function.passed; } & \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target THREADS=$(CI_THREADS) ci-steps; \
	wait; cat $(CI_RESULTS)/ci-function.log; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if [ -f $(CI_RESULTS)/$$step.passed ]; then passed=$$((passed + 1)); echo "CI step $$step passed"; \
		else failed=$$((failed + 1)); echo "CI step $$step FAILED"; fi; \
	done; \
	echo "CI took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci ci-steps ci-function ci-revision ci-crossing signoff-early-bad $(CI_MARKS)

# VIEWS
# Hand-off views on the updated kit, for chip integration. By default they are revision 2's, from the
# metal-only database build/metal/11_metal, in build/views, checked against build/signoff/metal.
# VIEW_SOURCE=eco makes release 1.2's from the ECO's database build/eco/10_eco in build/views_eco,
# checked against build/signoff/eco. VIEW_SOURCE=fast and north make the 1 GHz grade's and the
# north-edge derivative's from their final databases. The database, GDS and kit are hashed into the
# stamps but are no prerequisites, because a THREADS other than the layout's changes every stage's stamp
# and would redo the layout. Make the database first.
VIEW_SOURCE ?= metal
ifeq ($(VIEW_SOURCE),metal)
VIEW_DATABASE := build/metal/11_metal
VIEWS := build/views
VIEW_SIGNOFF ?= build/signoff/metal
else ifeq ($(VIEW_SOURCE),eco)
VIEW_DATABASE := $(ECO)/10_eco
VIEWS := build/views_eco
VIEW_SIGNOFF ?= $(ECO_SIGNOFF)
else ifeq ($(VIEW_SOURCE),fast)
VIEW_DATABASE := $(FAST)/9_final
VIEWS := build/views_fast
VIEW_SIGNOFF ?= $(FAST_SIGNOFF)
VIEW_GRADE := fast
VIEW_PREFIX := fast_
else ifeq ($(VIEW_SOURCE),north)
VIEW_DATABASE := $(NORTH)/9_final
VIEWS := build/views_north
VIEW_SIGNOFF ?= $(NORTH_SIGNOFF)
VIEW_GRADE := north
VIEW_PIN_EDGE := north
else
$(error VIEW_SOURCE is metal, eco, fast or north, not $(VIEW_SOURCE))
endif
# A grade's views read its settings and sign-off corners. The derivative is signed off in revision 2's
# modes, so its models take the base's views.sdc and no constraints of its own.
ifneq ($(VIEW_GRADE),)
GRADE := $(VIEW_GRADE)
SIGNOFF_CORNER_SUFFIX := _update
endif
VIEW_PIN_EDGE ?= west
VIEW_CORNERS := ss tt ff
VIEW_SDC := constraints/$(VIEW_PREFIX)views.sdc $(if $(VIEW_PREFIX),,constraints/flow.sdc) constraints/common.tcl \
	$(if $(VIEW_GRADE),flow/$(VIEW_GRADE)_settings.tcl)
SIGNOFF_SDC := constraints/$(VIEW_PREFIX)func.sdc constraints/shift.sdc constraints/common.tcl

define view_stamp
$(VIEWS)/stamps/$(1): $(2) FORCE
	@mkdir -p $(VIEWS)/stamps
	@for file in $(3); do [ -f $$$$file ] || { echo "$$$$file is missing"; exit 1; }; done
	@new=$$@.$$$$$$$$; { sha256sum $(2) $(3); echo '$(4)'; } > $$$$new; \
		if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

define run_view
	@mkdir -p $(VIEWS)/logs
	@start=$$(date +%s); \
	$(2) > $(VIEWS)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(VIEWS)/logs/times.txt
endef

VIEW_SETTINGS := flow/views.tcl flow/settings.tcl flow/eco_settings.tcl flow/options.tcl $(LAYOUT_OPTIONS)
$(eval $(call view_stamp,gds,,$(VIEW_DATABASE).gds,cp))
$(eval $(call view_stamp,abstract,$(VIEW_SETTINGS),$(VIEW_DATABASE).odb,$(LAYOUT)))
$(eval $(call view_stamp,extracted,flow/extract.tcl flow/settings.tcl,\
	$(VIEW_DATABASE).def $(KIT)/manifest.txt,$(EXTRACTOR)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_stamp,$(corner),$(VIEW_SETTINGS) \
	$(VIEW_SDC) $(VIEWS)/$(TOP)_extracted.spef,$(VIEW_DATABASE).odb $(KIT)/manifest.txt,$(LAYOUT))))

views: $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_power.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef \
	$(VIEWS)/reports/figures_$(corner).txt) $(addprefix $(VIEWS)/sdc/,$(notdir $(SIGNOFF_SDC))) $(VIEWS)/west_pins.txt

$(VIEWS)/$(TOP).gds: $(VIEWS)/stamps/gds
	cp $(VIEW_DATABASE).gds $@

$(VIEWS)/west_pins.txt: flow/west_pins.txt
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_power.v &: $(VIEWS)/stamps/abstract
	$(call run_view,abstract,VIEW=abstract VIEWS_DIR=$(VIEWS) LAYOUT_DB=$(VIEW_DATABASE).odb $(LAYOUT) flow/views.tcl)
	$(DROP_WRITER_NOTE) $(VIEWS)/$(TOP).lef

# One extraction of the layout serves every corner.
$(VIEWS)/$(TOP)_extracted.spef: $(VIEWS)/stamps/extracted
	$(call run_view,extracted,DEF=$(VIEW_DATABASE).def SPEF=$(VIEWS)/$(TOP)_extracted.spef RULES=$(KIT)/rcx_patterns.rules \
		$(EXTRACTOR) flow/extract.tcl)

# Each corner's session writes its timing model and the block's own figures that the model is checked
# against, and the extraction becomes the corner's SPEF.
$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef $(VIEWS)/reports/figures_%.txt: $(VIEWS)/stamps/%
	$(call run_view,$*,VIEW=$* VIEWS_DIR=$(VIEWS) LAYOUT_DB=$(VIEW_DATABASE).odb $(LAYOUT) flow/views.tcl)
	$(DROP_WRITER_NOTE) $(VIEWS)/$(TOP)_$*.lib
	cp $(VIEWS)/$(TOP)_extracted.spef $(VIEWS)/$(TOP)_$*.spef

# HAND-OFF COPIES
# The LEF and the Liberty models of revision 2 (views/metal) and of the 1 GHz grade (views/fast) are
# committed, and the [[rebuilt]] entries of their sign-off configurations compare them with the views
# just built. make handoff-views, with VIEW_SOURCE=fast for the grade, writes them.
HANDOFF := views/$(VIEW_SOURCE)
handoff-views: views
	@mkdir -p $(HANDOFF)
	cp $(VIEWS)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) $(HANDOFF)/

# The sign-off modes, copied as they are, so func.sdc and shift.sdc still find common.tcl beside them.
$(VIEWS)/sdc/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# VIEW CHECK
# Each view against its DEF, the core-side pin order on the west edge (north edge for VIEW_SOURCE=north),
# the block's own timing in each corner and the timing of the sign-off run VIEW_SIGNOFF of the same layout.
view_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
VIEW_ARCS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/reports/signoff_arcs_$(corner).tsv)
VIEW_CHECK = python3 scripts/check_views.py --top $(TOP) --def $(VIEW_DATABASE).def --west-pins flow/west_pins.txt \
	--pin-edge $(VIEW_PIN_EDGE) \
	--netlist $(VIEWS)/$(TOP).v --power-netlist $(VIEWS)/$(TOP)_power.v --settings flow/settings.tcl \
	--kit-lib $(KIT)/lib $(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(VIEWS)/$(TOP)_$(corner).lib \
	--figures $(corner)=$(VIEWS)/reports/figures_$(corner).txt \
	--signoff-arcs $(corner)=$(VIEWS)/reports/signoff_arcs_$(corner).tsv) --signoff-corner-suffix "$(SIGNOFF_CORNER_SUFFIX)"

# Sign-off reports each endpoint's worst path alone, so some ports have no path there to the endpoint of
# the model's figure. Each port is timed to those endpoints on the sign-off run's SPEF of the corner, in
# a session of that corner alone for each sign-off mode.
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_stamp,signoff_arcs_$(corner),scripts/arc_timing.tcl \
	flow/settings.tcl flow/eco_settings.tcl $(SIGNOFF_SDC) $(VIEWS)/reports/figures_$(corner).txt,\
	$(VIEW_DATABASE).def $(KIT)/manifest.txt $(VIEW_SIGNOFF)/parasitics/$(call view_upper,$(corner))$(SIGNOFF_CORNER_SUFFIX).spef,\
	$(ARC_TIMER) $(VIEW_SIGNOFF))))

define arc_timing
	$(call run_view,signoff_arcs_$(1)_$(2),VIEW=$(1) MODE=$(2) SDC=constraints/$(if $(filter func,$(2)),$(VIEW_PREFIX))$(2).sdc \
		DEF=$(VIEW_DATABASE).def PARASITICS=$(VIEW_SIGNOFF)/parasitics/$(call view_upper,$(1))$(SIGNOFF_CORNER_SUFFIX).spef \
		FIGURES=$(VIEWS)/reports/figures_$(1).txt \
		OUT=$(VIEWS)/reports/signoff_arcs_$(1)_$(2).tsv $(ARC_TIMER) scripts/arc_timing.tcl)
endef

$(VIEWS)/reports/signoff_arcs_%.tsv: $(VIEWS)/stamps/signoff_arcs_%
	$(call arc_timing,$*,func)
	$(call arc_timing,$*,shift)
	cat $(VIEWS)/reports/signoff_arcs_$*_func.tsv $(VIEWS)/reports/signoff_arcs_$*_shift.tsv > $@

views-check: views $(VIEW_ARCS)
	@$(VIEW_CHECK) --lef $(VIEWS)/$(TOP).lef --signoff $(VIEW_SIGNOFF)

# Each must fail the check: the abstract with the two northmost west pins swapped (the two westmost north
# pins for VIEW_SOURCE=north), the ss model with the setup arc of req_valid 20 ps short, the sign-off run
# with its SS timing in place of FF, the ss timing on sign-off's extraction with the setup of reg_wdata[0]
# 20 ps short or left out, and the block's ss figures with no drive at any input port.
VIEWS_BAD := build/bad_inputs/$(notdir $(VIEWS))_bad
VIEWS_BAD_CASE := $(if $(filter north,$(VIEW_PIN_EDGE)),views_north_bad,views_bad)
VIEWS_BAD_ARC := $(VIEWS_BAD)_arc
VIEWS_BAD_CORNER := $(VIEWS_BAD)_corner
VIEWS_BAD_TIMED := $(VIEWS_BAD)_timed
VIEWS_BAD_UNTIMED := $(VIEWS_BAD)_untimed
VIEWS_BAD_DRIVE := $(VIEWS_BAD)_drive
views-bad: views $(VIEW_ARCS)
	@mkdir -p $(VIEWS_BAD)
	@sed -f $(CASES)/$(VIEWS_BAD_CASE)/edit.sed $(VIEWS)/$(TOP).lef > $(VIEWS_BAD)/$(TOP).lef
	@! cmp -s $(VIEWS)/$(TOP).lef $(VIEWS_BAD)/$(TOP).lef || { echo "FAIL $(VIEWS_BAD_CASE): the edit changed nothing"; exit 1; }
	$(call expect_failure,$(VIEWS_BAD_CASE),$(VIEW_CHECK) --lef $(VIEWS_BAD)/$(TOP).lef --signoff $(VIEW_SIGNOFF),$(VIEWS_BAD)/result.txt)
	@mkdir -p $(VIEWS_BAD_ARC)
	@perl -p $(CASES)/views_bad_arc/edit.pl $(VIEWS)/$(TOP)_ss.lib > $(VIEWS_BAD_ARC)/$(TOP)_ss.lib
	@! cmp -s $(VIEWS)/$(TOP)_ss.lib $(VIEWS_BAD_ARC)/$(TOP)_ss.lib || { echo "FAIL views_bad_arc: the edit changed nothing"; exit 1; }
	$(call expect_failure,views_bad_arc,$(VIEW_CHECK) --lef $(VIEWS)/$(TOP).lef --liberty ss=$(VIEWS_BAD_ARC)/$(TOP)_ss.lib --signoff $(VIEW_SIGNOFF),$(VIEWS_BAD_ARC)/result.txt)
	@rm -rf $(VIEWS_BAD_CORNER)/run && mkdir -p $(VIEWS_BAD_CORNER)/run/timing
	@ln -s $(abspath $(VIEW_SIGNOFF))/layout $(VIEWS_BAD_CORNER)/run/layout
	@ln -s $(abspath $(VIEW_SIGNOFF))/parasitics $(VIEWS_BAD_CORNER)/run/parasitics
	@while read mode corner taken; do mkdir -p $(VIEWS_BAD_CORNER)/run/timing/$$mode && \
		ln -s $(abspath $(VIEW_SIGNOFF))/timing/$$mode/$${taken}$(SIGNOFF_CORNER_SUFFIX) \
			$(VIEWS_BAD_CORNER)/run/timing/$$mode/$${corner}$(SIGNOFF_CORNER_SUFFIX) || exit 1; \
	done < $(CASES)/views_bad_corner/corners.txt
	$(call expect_failure,views_bad_corner,$(VIEW_CHECK) --lef $(VIEWS)/$(TOP).lef --signoff $(VIEWS_BAD_CORNER)/run,$(VIEWS_BAD_CORNER)/result.txt)
	@for case in timed untimed; do mkdir -p $(VIEWS_BAD)_$$case && \
		perl -p $(CASES)/views_bad_$$case/edit.pl $(VIEWS)/reports/signoff_arcs_ss.tsv > $(VIEWS_BAD)_$$case/signoff_arcs_ss.tsv && \
		! cmp -s $(VIEWS)/reports/signoff_arcs_ss.tsv $(VIEWS_BAD)_$$case/signoff_arcs_ss.tsv || \
		{ echo "FAIL views_bad_$$case: the edit changed nothing"; exit 1; }; done
	$(call expect_failure,views_bad_timed,$(VIEW_CHECK) --lef $(VIEWS)/$(TOP).lef \
		--signoff-arcs ss=$(VIEWS_BAD_TIMED)/signoff_arcs_ss.tsv --signoff $(VIEW_SIGNOFF),$(VIEWS_BAD_TIMED)/result.txt)
	$(call expect_failure,views_bad_untimed,$(VIEW_CHECK) --lef $(VIEWS)/$(TOP).lef \
		--signoff-arcs ss=$(VIEWS_BAD_UNTIMED)/signoff_arcs_ss.tsv --signoff $(VIEW_SIGNOFF),$(VIEWS_BAD_UNTIMED)/result.txt)
	@mkdir -p $(VIEWS_BAD_DRIVE)
	@perl -p $(CASES)/views_bad_drive/edit.pl $(VIEWS)/reports/figures_ss.txt > $(VIEWS_BAD_DRIVE)/figures_ss.txt
	@! cmp -s $(VIEWS)/reports/figures_ss.txt $(VIEWS_BAD_DRIVE)/figures_ss.txt || { echo "FAIL views_bad_drive: the edit changed nothing"; exit 1; }
	$(call expect_failure,views_bad_drive,$(VIEW_CHECK) --lef $(VIEWS)/$(TOP).lef \
		--figures ss=$(VIEWS_BAD_DRIVE)/figures_ss.txt --signoff $(VIEW_SIGNOFF),$(VIEWS_BAD_DRIVE)/result.txt)
