include tools/checks_tools.mk

CHECKS := $(GRADE_BUILD)/checks
CELL_MODELS := $(CHECKS)/cells
MACRO_MODELS := sim/fakeram_256x128.v sim/fakeram7_64x256.v
PLACED_DEF := $(LAYOUT)/2_place.def
FINAL_NETLIST := $(CHECKS)/$(TOP)_final.v
BANNED_DESIGN ?= $(FINAL_DEF)
SCAN_DEF ?= $(FINAL_DEF)

# Revision 2, on the late kit update, is checked with its own extraction, which the flow makes with
# the update's rules, against the update's list of banned cells, and with its outline and pins
# held to the base's.
ifeq ($(REVISION),0)
FINAL_DEF := $(FINAL)/$(TOP).def
SPEF ?=
BANNED_LIST ?=
BASE_DEF ?=
DESIGN_FILE := design.json
BENCH_FILES := model/gather_model.sv tb/batch_check.sv tb/gather_engine_tb.sv
else
FINAL_DEF := $(GRADE_BUILD)/eco/$(TOP).def
SPEF ?= $(GRADE_BUILD)/eco/$(TOP).spef
BANNED_LIST ?= build/kit/banned_cells.txt
BASE_DEF ?= build/final/$(TOP).def
DESIGN_FILE := designs/$(TOP)_$(LEVEL).json
BENCH_FILES := $(addprefix $(REV2_SOURCE)/,model/gather_model.sv tb/batch_check.sv tb/gather_engine_tb.sv)
endif

# the bench's clk period, from the grade's design file
BENCH_PERIOD_NS = $(shell python3 -c 'import json, sys; print(*[c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"])' $(DESIGN_FILE))
bench_period = period=$(BENCH_PERIOD_NS); \
	echo "$$period" | grep -Eqx '[0-9]+(\.[0-9]+)?' || { echo "FAIL: no clk period_ns in $(DESIGN_FILE)"; exit 1; }

# $(call check,SCRIPT,LOG,SETTINGS): an openroad check, its figures and verdict printed
check = mkdir -p $(CHECKS) && \
	PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(TOP) $(3) openroad -no_splash -threads 4 -exit checks/$(1).tcl > $(2) 2>&1; \
	status=$$?; grep -E '^(FIGURE|PASS|FAIL|problem|note|error|chain|banned)' $(2); exit $$status

.PHONY: checks checks-eco check-floorplan check-floorplan-final check-clock-tree check-clock-tree-func check-clock-tree-shift \
	check-vt-share check-gated-flops check-banned-cells check-idle-power check-scan-shift check-reset check-scripts-fail

checks: check-floorplan-final check-clock-tree check-vt-share check-gated-flops check-banned-cells \
	check-idle-power check-scan-shift check-reset

# the same checks on the ECO's layout, with its own parasitics, its macros compared with the base's
ECO_DEF := build/eco/$(TOP).def
checks-eco: $(ECO_DEF)
	$(MAKE) -k checks FINAL_DEF=$(ECO_DEF) SCAN_DEF=$(ECO_DEF) BANNED_DESIGN=$(ECO_DEF) \
		SPEF=build/eco/$(TOP).spef BASE_DEF=$(FINAL)/$(TOP).def CHECKS=build/checks_eco

check-floorplan: $(PLACED_DEF) $(SYNTH)/$(TOP).v
	@$(call check,floorplan,$(CHECKS)/floorplan.log,PLACED_DEF=$(PLACED_DEF) SYNTH_NETLIST=$(SYNTH)/$(TOP).v FLOW_DIR=flow)

check-floorplan-final: $(FINAL_DEF) $(SYNTH)/$(TOP).v
	@$(call check,floorplan,$(CHECKS)/floorplan_final.log,PLACED_DEF=$(FINAL_DEF) ROUTED_DEF=$(FINAL_DEF) SYNTH_NETLIST=$(SYNTH)/$(TOP).v FLOW_DIR=flow BASE_DEF=$(BASE_DEF))

check-clock-tree: check-clock-tree-func check-clock-tree-shift

check-clock-tree-func: $(FINAL_DEF)
	@$(call check,clock_tree,$(CHECKS)/clock_tree_func.log,ROUTED_DEF=$(FINAL_DEF) CHECK_MODE=func SDC=constraints/func.sdc SPEF=$(SPEF))

check-clock-tree-shift: $(FINAL_DEF)
	@$(call check,clock_tree,$(CHECKS)/clock_tree_shift.log,ROUTED_DEF=$(FINAL_DEF) CHECK_MODE=shift SDC=constraints/shift.sdc SPEF=$(SPEF))

check-vt-share: $(FINAL_DEF)
	@$(call check,vt_share,$(CHECKS)/vt_share.log,DESIGN=$(FINAL_DEF))

check-gated-flops: $(FINAL_DEF)
	@$(call check,gated_flops,$(CHECKS)/gated_flops.log,DESIGN=$(FINAL_DEF))
	@grep -c '^gate ' $(CHECKS)/gated_flops.log | sed 's/^/clock gates listed in $(subst /,\/,$(CHECKS))\/gated_flops.log: /'

check-banned-cells: $(BANNED_DESIGN)
	@$(call check,banned_cells,$(CHECKS)/banned_cells.log,DESIGN=$(BANNED_DESIGN) BANNED_LIST=$(BANNED_LIST))

# kit cell models for every flavour, renamed copies of the RVT ones
$(CELL_MODELS)/cells.f:
	mkdir -p $(@D)
	for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v; do \
		cp $$model $(@D)/; \
		for flavour in L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$${flavour}_$$(basename $$model); \
		done; \
	done
	ls $(CURDIR)/$(@D)/*.v > $@

$(FINAL_NETLIST): $(SCAN_DEF)
	@$(call check,write_netlist,$(CHECKS)/final_netlist.log,LAYOUT_DEF=$(SCAN_DEF) NETLIST_OUT=$@)

# chain lengths and polarity as the layout traces them, then a pattern through every chain
check-scan-shift: $(FINAL_NETLIST) $(CELL_MODELS)/cells.f
	@$(call check,floorplan,$(CHECKS)/scan_chains.log,PLACED_DEF=$(SCAN_DEF) SYNTH_NETLIST=$(SYNTH)/$(TOP).v FLOW_DIR=flow) > /dev/null || true
	@awk '/^chain /{printf "+length%d=%d +invert%d=%d\n", $$2, $$4, $$2, ($$6 == "inverting")}' $(CHECKS)/scan_chains.log > $(CHECKS)/scan_chains.args
	@test $$(wc -l < $(CHECKS)/scan_chains.args) -eq 24 || (echo "FAIL scan_shift: 24 chains not traced in $(SCAN_DEF)"; false)
	@$(call simulate,$(CHECKS)/scan_shift.log,scan_shift_tb,$(FINAL_NETLIST) -f $(CELL_MODELS)/cells.f $(MACRO_MODELS) tests/scan_shift_tb.sv $$(cat $(CHECKS)/scan_chains.args)); \
	status=$$?; grep -E '^(chain|SCAN)' $(CHECKS)/scan_shift.log; grep -q '^SCAN PASS' $(CHECKS)/scan_shift.log && test $$status -eq 0

# the RTL, and the synthesized netlist where it exists, from an unknown state, with each
# domain's reset first in turn
check-reset: $(CELL_MODELS)/cells.f
	@mkdir -p $(CHECKS)
	@$(bench_period); \
	failed=0; \
	for first in both core ctrl; do \
		for design in rtl netlist; do \
			if [ $$design = rtl ]; then \
				files="$(RTL) sim/*.v"; \
			elif [ -f $(SYNTH)/$(TOP).v ]; then \
				files="$(SYNTH)/$(TOP).v -f $(CELL_MODELS)/cells.f $(MACRO_MODELS)"; \
			else \
				continue; \
			fi; \
			log=$(CHECKS)/reset_$${design}_$$first.log; \
			$(call simulate,$$log,reset_x_tb,$$files tests/reset_x_tb.sv +first=$$first +period_ns=$$period); \
			status=$$?; grep -H '^RESET' $$log; \
			grep -q '^RESET PASS' $$log && test $$status -eq 0 || { echo "FAIL reset: $$log"; failed=1; }; \
		done; \
	done; \
	[ -f $(SYNTH)/$(TOP).v ] || echo "note: no synthesized netlist yet, so the reset check ran on the RTL alone"; \
	test $$failed -eq 0

# the bench's idle and workload runs on the final netlist, each dumping its own window
POWER_SPEF := $(or $(SPEF),$(FINAL)/$(TOP).spef)

# The simulator ends the dump with every net unknown and a last stamp at the end of the run,
# which would stretch the window, so the dump is cut where the window closed.
$(CHECKS)/power_%.vcd: $(FINAL_NETLIST) $(CELL_MODELS)/cells.f tests/power_dump_tb.sv $(BENCH_FILES)
	@rm -f $@
	@$(bench_period); \
	$(call simulate,$(CHECKS)/power_$*.log,power_dump_tb,$(FINAL_NETLIST) -f $(CELL_MODELS)/cells.f $(MACRO_MODELS) $(BENCH_FILES) \
		tests/power_dump_tb.sv +test=$* +dump=$@ +period_ns=$$period) || true
	@grep -E '^(FIGURE dump_|POWER DUMP|BENCH)' $(CHECKS)/power_$*.log
	@test -s $@ || (echo "FAIL idle_power: the $* run left no activity dump"; false)
	@end=$$(grep -a -b -m 1 '^\$$dumpoff' $@ | cut -d: -f1); \
	test -n "$$end" || (echo "FAIL idle_power: the $* dump was never closed"; false) && truncate -s $$end $@

check-idle-power: $(CHECKS)/power_idle.vcd $(CHECKS)/power_workload.vcd
	@$(call check,idle_power,$(CHECKS)/idle_power.log,FINAL_DEF=$(FINAL_DEF) SDC_FUNC=constraints/func.sdc SPEF=$(POWER_SPEF) \
		VCD_IDLE=$(CHECKS)/power_idle.vcd VCD_WORKLOAD=$(CHECKS)/power_workload.vcd \
		LOG_IDLE=$(CHECKS)/power_idle.log LOG_WORKLOAD=$(CHECKS)/power_workload.log)

# Each check runs on the bad input planted for it under tests/checks and must fail for the
# reason planted, so that a check which can't fail is noticed.
# $(call expect_failure,NAME,EXPECTED TEXT,COMMAND)
expect_failure = mkdir -p $(CHECKS) && ( $(3) ) > $(CHECKS)/bad_$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(2)' $(CHECKS)/bad_$(1).log; then \
		echo "failed as planted: $(1)"; \
	else \
		tail -20 $(CHECKS)/bad_$(1).log; echo "FAIL check-scripts-fail: $(1) did not fail on its bad input"; exit 1; \
	fi

# $(call expect_pass,NAME,EXPECTED TEXT,COMMAND): a planted input that the check must accept
expect_pass = mkdir -p $(CHECKS) && ( $(3) ) > $(CHECKS)/good_$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '$(2)' $(CHECKS)/good_$(1).log; then \
		echo "passed as planted: $(1)"; \
	else \
		tail -20 $(CHECKS)/good_$(1).log; echo "FAIL check-scripts-fail: $(1) did not pass on its good input"; exit 1; \
	fi

BAD := tests/checks
bad_check = PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(TOP) $(2) openroad -no_splash -threads 4 -exit checks/$(1).tcl

check-scripts-fail: $(CELL_MODELS)/cells.f
	@$(call expect_failure,floorplan,die aspect,$(call bad_check,floorplan,PLACED_DEF=$(BAD)/floorplan_bad.def SYNTH_NETLIST=$(BAD)/floorplan_bad.v FLOW_DIR=flow))
	@$(call expect_failure,floorplan_missing,no file,$(call bad_check,floorplan,PLACED_DEF=$(BAD)/missing.def SYNTH_NETLIST=$(BAD)/floorplan_bad.v FLOW_DIR=flow))
	@$(call expect_failure,floorplan_base,the base at,$(call bad_check,floorplan,PLACED_DEF=$(BAD)/floorplan_bad.def SYNTH_NETLIST=$(BAD)/floorplan_bad.v FLOW_DIR=flow BASE_DEF=$(BAD)/floorplan_base.def))
	@$(call expect_failure,floorplan_base_pin,pin rd_rvalid differs from the base,$(call bad_check,floorplan,PLACED_DEF=$(BAD)/floorplan_bad.def SYNTH_NETLIST=$(BAD)/floorplan_bad.v FLOW_DIR=flow BASE_DEF=$(BAD)/floorplan_pin_moved.def))
	@$(call expect_failure,floorplan_base_die,die area,$(call bad_check,floorplan,PLACED_DEF=$(BAD)/floorplan_bad.def SYNTH_NETLIST=$(BAD)/floorplan_bad.v FLOW_DIR=flow BASE_DEF=$(BAD)/floorplan_die_changed.def))
	@$(call expect_failure,scan_balance,over the mean,$(call bad_check,floorplan,PLACED_DEF=$(BAD)/scan_balance_bad.v SYNTH_NETLIST=$(BAD)/floorplan_bad.v FLOW_DIR=flow CHECK_PARTS=scan))
	@$(call expect_failure,scan_spare_name,1 scan flops lie on no chain,$(call bad_check,floorplan,PLACED_DEF=$(BAD)/spare_off_chain_bad.v SYNTH_NETLIST=$(BAD)/floorplan_bad.v FLOW_DIR=flow CHECK_PARTS=scan))
	@mkdir -p $(CHECKS)/bad && sed 's/c03_spare_flop0/spare_c03_flop0/' $(BAD)/spare_off_chain_bad.v > $(CHECKS)/bad/spare_off_chain.v
	@$(call expect_pass,scan_spare,FIGURE spare_flops 1,$(call bad_check,floorplan,PLACED_DEF=$(CHECKS)/bad/spare_off_chain.v SYNTH_NETLIST=$(BAD)/floorplan_bad.v FLOW_DIR=flow CHECK_PARTS=scan))
	@$(call expect_failure,clock_tree,no routed wires,$(call bad_check,clock_tree,ROUTED_DEF=$(BAD)/floorplan_bad.def CHECK_MODE=func SDC=constraints/func.sdc))
	@$(call expect_failure,clock_tree_skew,clk in func at SS: skew,$(call bad_check,clock_tree,ROUTED_DEF=$(BAD)/clock_tree_bad.def SPEF=$(BAD)/clock_tree_bad.spef CHECK_MODE=func SDC=$(BAD)/clock_tree_bad.sdc))
	@$(call expect_failure,vt_share,SLVT share,$(call bad_check,vt_share,DESIGN=$(BAD)/slvt_ungated.v))
	@$(call expect_failure,gated_flops,behind a clock gate,$(call bad_check,gated_flops,DESIGN=$(BAD)/slvt_ungated.v))
	@$(call expect_failure,gated_flops_spare_name,c03_spare_flop0 has no clock,$(call bad_check,gated_flops,DESIGN=$(BAD)/spare_unclocked_bad.v))
	@mkdir -p $(CHECKS)/bad && sed 's/c03_spare_flop0/spare_c03_flop0/' $(BAD)/spare_unclocked_bad.v > $(CHECKS)/bad/spare_unclocked.v
	@$(call expect_pass,gated_flops_spare,FIGURE spare_flops 1,$(call bad_check,gated_flops,DESIGN=$(CHECKS)/bad/spare_unclocked.v))
	@$(call expect_failure,banned_cells,instances of banned cells,$(call bad_check,banned_cells,DESIGN=$(BAD)/slvt_ungated.v))
	@$(call expect_failure,banned_cells_list,listed in banned_list_bad.txt,$(call bad_check,banned_cells,DESIGN=$(BAD)/floorplan_bad.v BANNED_LIST=$(BAD)/banned_list_bad.txt))
	@$(call expect_failure,idle_power,VCD_IDLE: no file,$(call bad_check,idle_power,FINAL_DEF=$(BAD)/floorplan_bad.def SDC_FUNC=constraints/func.sdc VCD_IDLE=$(BAD)/missing.vcd VCD_WORKLOAD=$(BAD)/missing.vcd))
	@mkdir -p $(CHECKS)/bad && printf 'POWER DUMP FAIL: gate enables sort 1 engine 0 (1200.000 ns)\nPOWER DUMP FAIL: 1 problems\nBENCH PASS\n' > $(CHECKS)/bad/power_idle.log
	@$(call expect_failure,idle_power_gates,gate enables sort 1,$(call bad_check,idle_power,FINAL_DEF=$(BAD)/floorplan_bad.def VCD_IDLE=$(BAD)/floorplan_bad.def VCD_WORKLOAD=$(BAD)/floorplan_bad.def LOG_IDLE=$(CHECKS)/bad/power_idle.log LOG_WORKLOAD=$(CHECKS)/bad/power_idle.log))
	@printf 'FIGURE dump_cycles 2000\nFIGURE dump_period_ps 833.0\nPOWER DUMP PASS\nBENCH PASS\n' > $(CHECKS)/bad/power_period.log
	@$(call expect_failure,idle_power_period,clk period 833.0 ps is not the SDC,$(call bad_check,idle_power,FINAL_DEF=$(BAD)/clock_tree_bad.def SDC_FUNC=$(BAD)/clock_tree_bad.sdc VCD_IDLE=$(BAD)/clock_tree_bad.def VCD_WORKLOAD=$(BAD)/clock_tree_bad.def LOG_IDLE=$(CHECKS)/bad/power_period.log LOG_WORKLOAD=$(CHECKS)/bad/power_period.log))
	@$(call expect_failure,scan_shift,SCAN FAIL: chain 5,$(call simulate,/dev/stdout,scan_shift_tb,$(BAD)/scan_shift_bad.v -f $(CELL_MODELS)/cells.f tests/scan_shift_tb.sv $$(cat $(BAD)/scan_shift_bad.args)))
	@$(call expect_failure,reset,csr_bvalid is x,$(call simulate,/dev/stdout,reset_x_tb,$(BAD)/reset_x_bad.sv tests/reset_x_tb.sv))
