# FOLDERS AND STAGES
# The equivalence checker refuses a path through a symbolic link, and build/ is one in some checkouts.
CHECK_BUILD = $(shell realpath -m build)
EQUIV_DIR = $(CHECK_BUILD)/equiv
SCAN_DIR = $(CHECK_BUILD)/scan
EQUIV_STAGE ?= 4_gplace
SCAN_STAGE ?= 5_place
CASES = tests/cases

# TOOLS
REFERENCE = gatesyn tools/equiv_ref.tcl
EQUIVALENCE = tools/equiv.sh
SIMULATE = poppy sim --threads $(THREADS) -nospecify

SIGNOFF_CHECKS += equiv scan-shift final-scan-shift four-state
ECO_CHECKS += eco-scan-shift eco-four-state

.PHONY: equiv scan-shift final-scan-shift four-state bad-inputs equiv-bad scan-shift-bad four-state-bad eco-scan-shift eco-four-state

# A bad input passes only if its check fails with the line that the case expects.
define expect_failure
	@mkdir -p $(dir $(3))
	@$(2) > $(3) 2>&1; status=$$?; cat $(3); \
	if [ $$status -ne 0 ] && grep -q -F -f $(CASES)/$(1)/expect.txt $(3); then \
		echo "PASS $(1): the bad input failed as expected"; \
	else \
		echo "FAIL $(1): exit $$status without the line of $(CASES)/$(1)/expect.txt"; exit 1; \
	fi
endef

# NETLISTS FROM THE LAYOUT
EQUIV_RUN = $(EQUIV_DIR)/$(EQUIV_STAGE)

$(EQUIV_RUN)/layout.v: $(BUILD)/$(EQUIV_STAGE).odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	STAGE=$(EQUIV_STAGE) NETLIST_OUT=$@ $(LAYOUT) flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

$(SCAN_DIR)/$(SCAN_STAGE).v: $(BUILD)/$(SCAN_STAGE).odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	STAGE=$(SCAN_STAGE) NETLIST_OUT=$@ $(LAYOUT) flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

# EQUIVALENCE
$(EQUIV_RUN)/job.yaml: $(RTL_FILES) flow/settings.tcl $(GRADE_FILES) tools/equiv_ref.tcl tools/eqcheck_job.yaml
	@mkdir -p $(@D)
	EQUIV_RUN=$(EQUIV_RUN) $(REFERENCE) > $(EQUIV_RUN)/reference.log 2>&1

# The netlist copy drops scan_out from its ports, as the reference does. It also leaves out the spare
# cells: their gates drive nothing, and a spare flop drives only the next scan input, which scan_en = 0
# leaves unread, so that input is tied low. With the spare flops in, the checker found no partner for
# them and gave no answer in two runs of three.
$(EQUIV_RUN)/in/net.v: $(EQUIV_RUN)/layout.v tools/equiv.mk
	@mkdir -p $(@D)
	perl -0777 -pe 's/^(module\s+\w+\s*\()(.*?)\);/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . ");"/mse; \
		s/^(\s*)output(\s+\[\d+:0\])\s+scan_out;/$${1}wire$${2} scan_out;/m; \
		s/^\s*\w+\s+spare_\d+_\w+\s*\(.*?\);\n//mgs; \
		s/^\s*wire\s+spare_\w+;\n//mg; \
		s/\((spare_\d+_flop_\d+_qn)\)/(1\x27b0)/g' $< > $@
	@! grep -q 'spare_' $@ || { echo "FAIL spare cells left in $@"; exit 1; }

equiv: $(EQUIV_RUN)/job.yaml $(EQUIV_RUN)/in/net.v
	@$(EQUIVALENCE) $(EQUIV_RUN)

# SCAN SHIFT
# The kit has models of its RVT cells only. The LVT and SLVT cells share their logic, so renamed
# copies stand in for them.
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

$(SCAN_DIR)/models.f: tools/equiv.mk
	@mkdir -p $(SCAN_DIR)/cells
	for file in $(CELL_MODELS)/asap7sc7p5t_*.v; do \
		for vt in L SL; do \
			sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$file > $(SCAN_DIR)/cells/$$(basename $$file .v)_$$vt.v || exit 1; \
		done; \
	done
	ls $(CELL_MODELS)/asap7sc7p5t_*.v $(SCAN_DIR)/cells/*.v tb/models/fakeregfile_*.sv > $@

SCAN_SHIFT = python3 scripts/scan_shift.py --models $(SCAN_DIR)/models.f --bench tb/scan_shift_tb.sv \
	--simulator "$(SIMULATE) --top scan_shift_tb"

scan-shift: $(SCAN_DIR)/$(SCAN_STAGE).v $(SCAN_DIR)/models.f
	@$(SCAN_SHIFT) --netlist $< --out $(SCAN_DIR)/shift

# The routed netlist, whose chains the clock tree stage put in order again.
$(SCAN_DIR)/9_final.v: $(BUILD)/9_final.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	STAGE=9_final NETLIST_OUT=$@ $(LAYOUT) flow/write_netlist.tcl > $(@D)/write_netlist_final.log 2>&1

final-scan-shift: $(SCAN_DIR)/9_final.v $(SCAN_DIR)/models.f
	@$(SCAN_SHIFT) --netlist $< --out $(SCAN_DIR)/final_shift

# FOUR-STATE RUN
$(SCAN_DIR)/four_state/rtl.f: $(RTL_FILES) tools/equiv.mk
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) tb/models/*.sv tb/four_state_tb.sv > $@

$(SCAN_DIR)/four_state/netlist.f: $(SCAN_DIR)/models.f $(NETLIST)
	@mkdir -p $(@D)
	{ cat $<; echo $(NETLIST); echo tb/four_state_tb.sv; } > $@

FOUR_STATE = python3 scripts/four_state.py --simulator "$(SIMULATE) --top four_state_tb"

four-state: $(SCAN_DIR)/four_state/rtl.f $(SCAN_DIR)/four_state/netlist.f
	@$(FOUR_STATE) --out $(SCAN_DIR)/four_state --run rtl=$(SCAN_DIR)/four_state/rtl.f \
		--run netlist=$(SCAN_DIR)/four_state/netlist.f

# ECO NETLIST
eco-scan-shift: $(ECO)/10_eco.odb $(SCAN_DIR)/models.f
	@$(SCAN_SHIFT) --netlist $(ECO)/10_eco.v --out $(SCAN_DIR)/eco_shift

$(SCAN_DIR)/eco_four_state/netlist.f: $(SCAN_DIR)/models.f $(ECO)/10_eco.odb
	@mkdir -p $(@D)
	{ cat $<; echo $(ECO)/10_eco.v; echo tb/four_state_tb.sv; } > $@

eco-four-state: $(SCAN_DIR)/eco_four_state/netlist.f
	@$(FOUR_STATE) --out $(SCAN_DIR)/eco_four_state --run netlist=$<

# BAD INPUTS
bad-inputs: equiv-bad scan-shift-bad four-state-bad

equiv-bad: $(EQUIV_RUN)/job.yaml $(EQUIV_RUN)/in/net.v
	@rm -rf $(EQUIV_DIR)/gate_changed
	@mkdir -p $(EQUIV_DIR)/gate_changed/in
	@cp $(EQUIV_RUN)/job.yaml $(EQUIV_DIR)/gate_changed
	@cp $(EQUIV_RUN)/in/ref.v $(EQUIV_RUN)/in/ref.v.boxes $(EQUIV_DIR)/gate_changed/in
	@sed -f $(CASES)/equiv_gate_changed/edit.sed $(EQUIV_RUN)/in/net.v > $(EQUIV_DIR)/gate_changed/in/net.v
	@! cmp -s $(EQUIV_RUN)/in/net.v $(EQUIV_DIR)/gate_changed/in/net.v \
		|| { echo "FAIL equiv_gate_changed: the edit changed nothing"; exit 1; }
	$(call expect_failure,equiv_gate_changed,$(EQUIVALENCE) $(EQUIV_DIR)/gate_changed,$(EQUIV_DIR)/gate_changed/result.txt)

scan-shift-bad: $(SCAN_DIR)/$(SCAN_STAGE).v $(SCAN_DIR)/models.f
	@for case in scan_chain_broken scan_enable_stuck; do \
		mkdir -p $(SCAN_DIR)/$$case; \
		sed -f $(CASES)/$$case/edit.sed $< > $(SCAN_DIR)/$$case/netlist.v; \
		! cmp -s $< $(SCAN_DIR)/$$case/netlist.v || { echo "FAIL $$case: the edit changed nothing"; exit 1; }; \
	done
	$(call expect_failure,scan_chain_broken,$(SCAN_SHIFT) --netlist $(SCAN_DIR)/scan_chain_broken/netlist.v \
		--out $(SCAN_DIR)/scan_chain_broken,$(SCAN_DIR)/scan_chain_broken/result.txt)
	$(call expect_failure,scan_enable_stuck,$(SCAN_SHIFT) --netlist $(SCAN_DIR)/scan_enable_stuck/netlist.v \
		--out $(SCAN_DIR)/scan_enable_stuck,$(SCAN_DIR)/scan_enable_stuck/result.txt)

four-state-bad: $(SCAN_DIR)/four_state/rtl.f
	@rm -rf $(SCAN_DIR)/four_state_unreset
	@mkdir -p $(SCAN_DIR)/four_state_unreset
	@cp --parents $(RTL_FILES) $(SCAN_DIR)/four_state_unreset
	@patch -s -d $(SCAN_DIR)/four_state_unreset -p1 < $(CASES)/four_state_unreset/rtl.patch
	@sed 's|^rtl/|$(SCAN_DIR)/four_state_unreset/rtl/|' $< > $(SCAN_DIR)/four_state_unreset/rtl.f
	$(call expect_failure,four_state_unreset,$(FOUR_STATE) --out $(SCAN_DIR)/four_state_unreset \
		--run rtl=$(SCAN_DIR)/four_state_unreset/rtl.f,$(SCAN_DIR)/four_state_unreset/result.txt)

# REVISION 2
# The revision's routed netlist against its own RTL. Only the spare cells that drive nothing are left
# out, and a spare flop that feeds only the next scan input counts as such. Every spare in use stays.
METAL_EQUIV = $(EQUIV_DIR)/metal
METAL_EQUIV_BAD = $(EQUIV_DIR)/metal_spare_moved
METAL_CHECKS += metal-equiv metal-equiv-bad metal-scan-shift metal-four-state

.PHONY: metal-equiv metal-equiv-bad metal-scan-shift metal-four-state

$(METAL_EQUIV)/job.yaml: $(METAL_SRC)/applied flow/settings.tcl tools/equiv_ref.tcl tools/eqcheck_job.yaml
	@mkdir -p $(@D)
	RTL_FILES="$(METAL_RTL)" EQUIV_RUN=$(METAL_EQUIV) $(REFERENCE) > $(METAL_EQUIV)/reference.log 2>&1

# The scan outputs come off the ports as in the base run.
define metal_equiv_netlist
	@python3 scripts/spare_record.py netlist $(1) --out $(2)/spares_out.v > $(2)/spares.txt \
		|| { cat $(2)/spares.txt; exit 1; }
	@head -1 $(2)/spares.txt
	@mkdir -p $(2)/in
	@perl -0777 -pe 's/^(module\s+\w+\s*\()(.*?)\);/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . ");"/mse; \
		s/^(\s*)output(\s+\[\d+:0\])\s+scan_out;/$${1}wire$${2} scan_out;/m' $(2)/spares_out.v > $(2)/in/net.v
endef

metal-equiv: $(METAL_EQUIV)/job.yaml
	$(call metal_require,$(METAL_LAYOUT).v)
	$(call metal_equiv_netlist,$(METAL_LAYOUT).v,$(METAL_EQUIV))
	@$(EQUIVALENCE) $(METAL_EQUIV)

# The revision's netlist with the mode input of the slot 0 hold gate moved to its cluster's low tie
# must fail.
metal-equiv-bad: $(METAL_EQUIV)/job.yaml
	$(call metal_require,$(METAL_LAYOUT).v $(METAL_EQUIV)/in/ref.v)
	@rm -rf $(METAL_EQUIV_BAD) && mkdir -p $(METAL_EQUIV_BAD)/in
	@cp $(METAL_EQUIV)/job.yaml $(METAL_EQUIV_BAD)
	@cp $(METAL_EQUIV)/in/ref.v $(METAL_EQUIV)/in/ref.v.boxes $(METAL_EQUIV_BAD)/in
	@sed -f $(CASES)/metal_equiv_spare_moved/edit.sed $(METAL_LAYOUT).v > $(METAL_EQUIV_BAD)/layout.v
	@! cmp -s $(METAL_LAYOUT).v $(METAL_EQUIV_BAD)/layout.v \
		|| { echo "FAIL metal_equiv_spare_moved: the edit changed nothing"; exit 1; }
	$(call metal_equiv_netlist,$(METAL_EQUIV_BAD)/layout.v,$(METAL_EQUIV_BAD))
	$(call expect_failure,metal_equiv_spare_moved,$(EQUIVALENCE) $(METAL_EQUIV_BAD),$(METAL_EQUIV_BAD)/result.txt)

# Scan shift and the four-state run on the revision's netlist with the revision's testbenches.
METAL_SCAN_SHIFT = python3 scripts/scan_shift.py --models $(SCAN_DIR)/models.f --bench $(METAL_SRC)/tb/scan_shift_tb.sv \
	--simulator "$(SIMULATE) --top scan_shift_tb"
METAL_FOUR_STATE = $(SCAN_DIR)/metal_four_state

metal-scan-shift: $(SCAN_DIR)/models.f $(METAL_SRC)/applied
	$(call metal_require,$(METAL_LAYOUT).v)
	@$(METAL_SCAN_SHIFT) --netlist $(METAL_LAYOUT).v --out $(SCAN_DIR)/metal_shift

metal-four-state: $(SCAN_DIR)/models.f $(METAL_SRC)/applied
	$(call metal_require,$(METAL_LAYOUT).v)
	@mkdir -p $(METAL_FOUR_STATE)
	@printf '%s\n' $(METAL_RTL) $(METAL_SRC)/tb/models/*.sv $(METAL_SRC)/tb/four_state_tb.sv > $(METAL_FOUR_STATE)/rtl.f
	@{ cat $(SCAN_DIR)/models.f; echo $(METAL_LAYOUT).v; echo $(METAL_SRC)/tb/four_state_tb.sv; } \
		> $(METAL_FOUR_STATE)/netlist.f
	@$(FOUR_STATE) --out $(METAL_FOUR_STATE) --run rtl=$(METAL_FOUR_STATE)/rtl.f --run netlist=$(METAL_FOUR_STATE)/netlist.f

# FAULTS OF REVISION 2'S BENCH CHECKS
# The patched bench stops a run at 20 errors, which other checks, the model's above all, can use up
# before the slot matrix and the mode 3 clear window of mode or the mode 0 against mode 3 replay of
# random report. Each fault of eco/faults goes, on the RTL alone, into a copy of revision 2's sources
# in build/metal/faults/NAME and must fail the runs of tests/cases/metal_fault_NAME/run.txt with the
# line of its expect.txt. An unpatched copy must first pass the same runs, so a broken build cannot pass.
METAL_FAULTS := slot1_not_taken_never_held mode3_lost_at_core_reset held_miss_not_counted
METAL_FAULT_DIR = $(METAL)/faults
METAL_FAULT_RUNS = $(foreach fault,$(METAL_FAULTS),$(CASES)/metal_fault_$(fault)/run.txt) \
	$(foreach fault,$(METAL_BENCH_FAULTS),$(CASES)/metal_bench_$(fault)/run.txt)
METAL_CHECKS += metal-faults

.PHONY: metal-faults metal-faults-unpatched $(addprefix metal-fault-,$(METAL_FAULTS))

# The runs listed in $(2), one line of plusargs each and each a run of eco/design.json, on the source
# copy $(1), with their logs in $(3). As in sign-off's bench check, a run starts from the project root
# with the first clock's period added last, and passes on BENCH PASS with no error line. Each run
# prints its error and verdict lines, and the command fails if any run does not pass.
metal_bench_runs = ( \
	set -- $$(python3 -c 'import json; d = json.load(open("eco/design.json")); \
		print(d["clocks"][0]["period_ns"], d["bench"]["timescale"])') && period=$$1 && timescale=$$2 || exit 1; \
	failed=0; \
	while read -r args || [ -n "$$args" ]; do \
		[ -n "$$args" ] || continue; \
		python3 -c 'import json, sys; sys.exit(sys.argv[1] not in json.load(open("eco/design.json"))["bench"]["plusargs"])' \
			"$$args" || { echo "FAIL $$args is no run of eco/design.json"; exit 1; }; \
		log=$(3)/$$(echo "$$args" | tr -d + | tr ' ' ,).log; \
		$(SIMULATE) --timescale $$timescale --top sylhet_bpu_tb $(patsubst $(METAL_SRC)/%,$(1)/%,$(METAL_RTL)) \
			$(1)/tb/models/*.sv $(1)/model/bpu_model.sv $(1)/tb/sylhet_bpu_tb.sv $$args +period_ns=$$period \
			> $$log 2>&1 || failed=1; \
		echo "run $$args:"; grep -E '^(ERROR|BENCH )' $$log; \
		grep -qx 'BENCH PASS' $$log && ! grep -qE '^(ERROR|BENCH FAIL)' $$log || failed=1; \
	done < $(2); \
	exit $$failed )

define metal_fault_copy
	@rm -rf $(1) && mkdir -p $(1)/src
	@cp -r $(METAL_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb $(1)/src/
endef

metal-faults: metal-faults-unpatched $(addprefix metal-fault-,$(METAL_FAULTS))

metal-faults-unpatched: $(METAL_SRC)/applied $(METAL_FAULT_RUNS)
	$(call metal_fault_copy,$(METAL_FAULT_DIR)/unpatched)
	@sort -u $(METAL_FAULT_RUNS) > $(METAL_FAULT_DIR)/unpatched/run.txt
	@$(call metal_bench_runs,$(METAL_FAULT_DIR)/unpatched/src,$(METAL_FAULT_DIR)/unpatched/run.txt,$(METAL_FAULT_DIR)/unpatched) \
		> $(METAL_FAULT_DIR)/unpatched/result.txt 2>&1; status=$$?; cat $(METAL_FAULT_DIR)/unpatched/result.txt; \
	if [ $$status -eq 0 ]; then echo "PASS metal_fault_unpatched: revision 2 passes the runs of the faults"; \
	else echo "FAIL metal_fault_unpatched: revision 2 does not pass the runs of the faults"; exit 1; fi

define metal_fault_rule
metal-fault-$(1): metal-faults-unpatched eco/faults/$(1).patch $(CASES)/metal_fault_$(1)/expect.txt $(CASES)/metal_fault_$(1)/run.txt
	$$(call metal_fault_copy,$(METAL_FAULT_DIR)/$(1))
	@! grep '^+++ ' eco/faults/$(1).patch | grep -v '^+++ b/rtl/' || { echo "FAIL metal_fault_$(1): the fault is not on the RTL alone"; exit 1; }
	@patch -s -p1 -d $(METAL_FAULT_DIR)/$(1)/src < eco/faults/$(1).patch || { echo "FAIL metal_fault_$(1): the fault does not apply"; exit 1; }
	@! diff -rq $(METAL_SRC)/rtl $(METAL_FAULT_DIR)/$(1)/src/rtl > /dev/null || { echo "FAIL metal_fault_$(1): the fault changed nothing"; exit 1; }
	$$(call expect_failure,metal_fault_$(1),$$(call metal_bench_runs,$(METAL_FAULT_DIR)/$(1)/src,$(CASES)/metal_fault_$(1)/run.txt,$(METAL_FAULT_DIR)/$(1)),$(METAL_FAULT_DIR)/$(1)/result.txt)
endef
$(foreach fault,$(METAL_FAULTS),$(eval $(call metal_fault_rule,$(fault))))

# The replay's own premise: each fault of eco/faults named here goes, on the testbench alone, into a
# copy of revision 2's sources in build/metal/faults/NAME and must fail the runs of
# tests/cases/metal_bench_NAME/run.txt with the line of its expect.txt.
METAL_BENCH_FAULTS := replay_shifted replay_old_start
METAL_CHECKS += metal-bench-faults

.PHONY: metal-bench-faults $(addprefix metal-bench-fault-,$(METAL_BENCH_FAULTS))

metal-bench-faults: $(addprefix metal-bench-fault-,$(METAL_BENCH_FAULTS))

define metal_bench_fault_rule
metal-bench-fault-$(1): metal-faults-unpatched eco/faults/$(1).patch $(CASES)/metal_bench_$(1)/expect.txt $(CASES)/metal_bench_$(1)/run.txt
	$$(call metal_fault_copy,$(METAL_FAULT_DIR)/$(1))
	@! grep '^+++ ' eco/faults/$(1).patch | grep -v '^+++ b/tb/' || { echo "FAIL metal_bench_$(1): the fault is not on the testbench alone"; exit 1; }
	@patch -s -p1 -d $(METAL_FAULT_DIR)/$(1)/src < eco/faults/$(1).patch || { echo "FAIL metal_bench_$(1): the fault does not apply"; exit 1; }
	@! diff -rq $(METAL_SRC)/tb $(METAL_FAULT_DIR)/$(1)/src/tb > /dev/null || { echo "FAIL metal_bench_$(1): the fault changed nothing"; exit 1; }
	$$(call expect_failure,metal_bench_$(1),$$(call metal_bench_runs,$(METAL_FAULT_DIR)/$(1)/src,$(CASES)/metal_bench_$(1)/run.txt,$(METAL_FAULT_DIR)/$(1)),$(METAL_FAULT_DIR)/$(1)/result.txt)
endef
$(foreach fault,$(METAL_BENCH_FAULTS),$(eval $(call metal_bench_fault_rule,$(fault))))

# CROSSING TESTBENCH
# Revision 2's register port with the testbench's synchronizer model, which delays the request crossing
# or resolves its first stage a cycle late, at every clk phase. It must pass on revision 2's sources and
# fail with eco/faults/request_taken_after_reset.patch, which takes the request as soon as the
# configuration reset ends. A run passes on exit 0 with BENCH PASS as its last verdict.
CROSSING_DIR = $(METAL)/crossing
CROSSING_FILES := rtl/bpu_pkg.sv tb/crossing/bpu_sync.sv rtl/bpu_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv \
	rtl/bpu_regs.sv tb/crossing/crossing_tb.sv
METAL_CHECKS += crossing crossing-bad

.PHONY: crossing crossing-bad

crossing_run = ( $(SIMULATE) --timescale 1ns/1ps --top crossing_tb $(addprefix $(1)/,$(CROSSING_FILES)) > $(2) 2>&1; \
	status=$$?; grep -E '^RESULT|BENCH (PASS|FAIL)' $(2); grep -m 5 '^ERROR' $(2); \
	verdict=$$(grep -E 'BENCH (PASS|FAIL)' $(2) | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$${verdict%BENCH PASS}" != "$$verdict" ]; then echo "PASS crossing: $$verdict"; \
	else echo "FAIL crossing: exit $$status, $${verdict:-no verdict}, see $(2)"; exit 1; fi )

crossing: $(METAL_SRC)/applied
	@mkdir -p $(CROSSING_DIR)
	@$(call crossing_run,$(METAL_SRC),$(CROSSING_DIR)/crossing.log)

crossing-bad: $(METAL_SRC)/applied eco/faults/request_taken_after_reset.patch $(CASES)/crossing_cut_write/expect.txt
	@rm -rf $(CROSSING_DIR)/fault && mkdir -p $(CROSSING_DIR)/fault
	@cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(CROSSING_DIR)/fault/
	@patch -s -p1 -d $(CROSSING_DIR)/fault < eco/faults/request_taken_after_reset.patch \
		|| { echo "FAIL crossing_cut_write: the fault does not apply"; exit 1; }
	@! diff -rq $(METAL_SRC)/rtl $(CROSSING_DIR)/fault/rtl > /dev/null \
		|| { echo "FAIL crossing_cut_write: the fault changed nothing"; exit 1; }
	$(call expect_failure,crossing_cut_write,$(call crossing_run,$(CROSSING_DIR)/fault,$(CROSSING_DIR)/fault/crossing.log),$(CROSSING_DIR)/fault/result.txt)
