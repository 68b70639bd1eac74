# commands of the synthesis, layout and equivalence tools, for the top-level Makefile

# $(call synthesize,LOG)
synthesize = gatesyn tools/synth.tcl > $(1) 2>&1

# $(call lay_out,LOG,SCRIPT): the stage fails too where the constraints name an object that
# matches nothing, which the layout tool reports only as a warning
lay_out = laypnr -threads $(THREADS) -no_splash -exit -log $(1) $(2) > /dev/null && \
	if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1); then \
		echo "$(1): the constraints name objects that match nothing"; false; fi

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

# $(call prove_equal,FOLDER,REFERENCE OPTIONS): the netlist in FOLDER/net against the RTL
prove_equal = cd $(1) && gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(2) -o ref/ref.v \
		$(addprefix $(CURDIR)/,$(RTL)) > ref.log 2>&1 && \
	eqcheck --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -3 eqcheck.log; exit $$status

# $(call write_equal_job,FOLDER,NETLIST,MORE KEYS): an x of the RTL (a constant left open) may
# take any value
define write_equal_job
	rm -rf $(1)
	mkdir -p $(1)/ref $(1)/net
	cp $(2) $(1)/net/netlist.v
	cp -r $(SYNTH)/hints $(1)/hints
	printf '%s\n' \
		"input_paths:" \
		"  - ['ref/ref.v', 'ref/ref.v.boxes']" \
		"  - ['net/netlist.v', 'ref/ref.v.boxes']" \
		"verilog_design1_top: '$(TOP)'" \
		"verilog_design2_top: '$(TOP)'" \
		"liberty_files: $(call quoted_list,$(SLOW_LIBS) $(MACRO_LIBS))" \
		"mode: replace" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: ['clk', 'ctrl_clk']" \
		"control_rule: off" \
		"hints: ['hints']" \
		"budget_wall_s: 1200" "threads: $(THREADS)" $(3) > $(1)/job.yaml
endef

# the placed netlist carries the stitched chains and taps: scan_en is held low, the scan outputs
# leave both designs, and the taps, which have no function, are dropped
placed_equal_keys = "constants: {scan_en: 0}" "ignored_cells: ['TAPCELL_ASAP7_75t_R']"
placed_reference_options = --remove-port scan_out
