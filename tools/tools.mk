# commands of the synthesis, layout and equivalence tools, for the top-level Makefile

# $(call synthesize,LOG)
synthesize = gatesyn tools/synth.tcl > $(1) 2>&1

# $(call lay_out,LOG,SCRIPT)
lay_out = laypnr -threads $(THREADS) -no_splash -exit -log $(1) $(2) > /dev/null

# $(call prove_equal,FOLDER): the synthesized netlist against the RTL, scan_en held low
prove_equal = cd $(1) && gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) -o ref/ref.v \
		$(addprefix $(CURDIR)/,$(RTL)) > ref.log 2>&1 && \
	eqcheck --config job.yaml > eqcheck.log 2>&1

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

# $(call write_equal_job,FOLDER): an x of the RTL (a constant left open) may take any value
define write_equal_job
	mkdir -p $(1)/ref $(1)/net
	cp $(SYNTH)/$(TOP).v $(1)/net/synth.v
	cp -r $(SYNTH)/hints $(1)/hints
	printf '%s\n' \
		"input_paths:" \
		"  - ['ref/ref.v', 'ref/ref.v.boxes']" \
		"  - ['net/synth.v', 'ref/ref.v.boxes']" \
		"verilog_design1_top: '$(TOP)'" \
		"verilog_design2_top: '$(TOP)'" \
		"liberty_files: $(call quoted_list,$(SLOW_LIBS) $(MACRO_LIBS))" \
		"mode: replace" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: ['clk', 'ctrl_clk']" \
		"control_rule: off" \
		"hints: ['hints']" \
		"budget_wall_s: 1800" > $(1)/job.yaml
endef
