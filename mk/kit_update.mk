KIT := build/kit
KIT_LIBERTY := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*.lib*))
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KIT_LAYER_RC := $(PLATFORM_DIR)/setRC.tcl
KIT_UPDATE := $(KIT)/banned_cells.txt $(KIT)/rcx_update.rules $(KIT)/layer_rc_update.tcl

# wire capacitance per unit length in the late kit update, resistance and vias unchanged
KIT_CAPACITANCE := M1-M4=1.12 M5-M7=1.06

.PHONY: kit-update base-old-rc base-new-rc check-kit-update-fails

kit-update: $(KIT_UPDATE)

# Each derivation writes a new copy and keeps the old file, date included, where the content is
# the same, so that a fresh checkout of an existing build folder redoes no stage that reads it.
$(KIT)/banned_cells.txt: scripts/kit_update/banned_cells.py $(KIT_LIBERTY)
	@mkdir -p $(@D)
	@echo "python3 $< $@ ($(words $(KIT_LIBERTY)) Liberty files of $(PLATFORM_DIR)/lib/NLDM)"
	@python3 $< $@.new $(KIT_LIBERTY)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the set_wire_rc factors follow the routing layers that the flow's setup gives each net class
$(KIT)/rcx_update.rules $(KIT)/layer_rc_update.tcl &: scripts/kit_update/scale_rc.py $(KIT_RULES) $(KIT_LAYER_RC) \
		$(KIT_TECH_LEF) flow/setup.tcl
	@mkdir -p $(@D)
	python3 $< --lef $(KIT_TECH_LEF) --rules $(KIT_RULES) --layer-rc $(KIT_LAYER_RC) \
		$(addprefix --scale ,$(KIT_CAPACITANCE)) --routing flow/setup.tcl \
		--rules-out $(KIT)/rcx_update.rules.new --layer-rc-out $(KIT)/layer_rc_update.tcl.new
	@for f in $(KIT)/rcx_update.rules $(KIT)/layer_rc_update.tcl; do \
		if cmp -s $$f.new $$f; then rm $$f.new; else mv $$f.new $$f; fi; done

# $(call time_with_rules,DATABASE,RULES,NAME): extraction and timing of a routed database,
# run each time, so that a report never rests on an older layout than the one named
define time_with_rules
	@test -f $(1) || (echo "rc_timing: no database $(1)"; false)
	@mkdir -p $(KIT)
	RC_DB=$(CURDIR)/$(1) RC_RULES=$(abspath $(2)) RC_SPEF=$(CURDIR)/$(KIT)/$(3).spef \
		$(call lay_out,$(KIT)/$(3).log,flow/rc_timing.tcl)
	@grep -E '^(FIGURE|endpoint)' $(KIT)/$(3).log
endef

base-old-rc:
	$(call time_with_rules,$(FINAL)/$(TOP).odb,$(KIT_RULES),base_old_rc)

base-new-rc: $(KIT)/rcx_update.rules
	$(call time_with_rules,$(FINAL)/$(TOP).odb,$(KIT)/rcx_update.rules,base_new_rc)

# each derivation must fail, for the reason planted, on its bad input under tests/checks
# $(call kit_expect_failure,NAME,EXPECTED TEXT,COMMAND)
kit_expect_failure = mkdir -p $(KIT) && ( $(3) ) > $(KIT)/bad_$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(2)' $(KIT)/bad_$(1).log; then \
		echo "failed as planted: $(1)"; \
	else \
		tail -20 $(KIT)/bad_$(1).log; echo "FAIL check-kit-update-fails: $(1) did not fail on its bad input"; exit 1; \
	fi

kit_scale_bad = python3 scripts/kit_update/scale_rc.py --lef $(KIT_TECH_LEF) --rules $(1) --layer-rc $(KIT_LAYER_RC) \
	$(addprefix --scale ,$(KIT_CAPACITANCE)) --routing flow/setup.tcl \
	--rules-out $(KIT)/bad.rules --layer-rc-out $(KIT)/bad_layer_rc.tcl

check-kit-update-fails:
	@$(call kit_expect_failure,kit_no_aoi,no AOI cell,python3 scripts/kit_update/banned_cells.py $(KIT)/bad_banned.txt tests/checks/kit_no_aoi.lib)
	@$(call kit_expect_failure,kit_no_slvt,no SLVT sequential cell,python3 scripts/kit_update/banned_cells.py $(KIT)/bad_banned.txt tests/checks/kit_no_slvt.lib)
	@$(call kit_expect_failure,kit_bad_row,unparsed row,$(call kit_scale_bad,tests/checks/kit_bad_row.rules))
	@$(call kit_expect_failure,kit_no_metal5,layer M5 (Metal 5) not found,$(call kit_scale_bad,tests/checks/kit_no_metal5.rules))
