# Revision 1 of the 1.067 GHz product: the fix of the STATUS clear, made as a functional ECO on
# the routed database of the late kit update's ECO (build/eco). The frozen sources stay as they
# are: make copies rtl/, tb/ and model/ to build/rev1/source and applies eco/rev1/*.patch there
# in name order. The copy is synthesized with the base's script, constraints and don't-use list,
# which already keeps out every cell that the kit update bans.
REV1 := build/rev1
REV1_SOURCE := $(REV1)/source
REV1_STAMPS := $(REV1)/stamps
REV1_PATCHES := $(sort $(wildcard eco/rev1/*.patch))
REV1_RTL := $(addprefix $(REV1_SOURCE)/,$(RTL))
REV1_SYNTH := $(REV1)/synth

INPUTS_rev1_source := $(REV1_PATCHES) $(RTL) $(sort $(wildcard tb/*.sv model/*.sv))
INPUTS_rev1_synth := tools/synth.tcl $(SDC) constraints/grades.tcl $(REV1_STAMPS)/source.sha $(STAMPS)/dont_use.sha

$(REV1_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_rev1_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REV1_STAMPS)/synth.sha: | $(REV1_STAMPS)/source.sha $(STAMPS)/dont_use.sha

.PHONY: rev1-source rev1-synth rev1-equivalence
rev1-source: $(REV1_SOURCE)/applied
rev1-synth: $(REV1_SYNTH)/$(TOP).v

# A patch that does not apply stops the build.
$(REV1_SOURCE)/applied: $(REV1_STAMPS)/source.sha
	rm -rf $(REV1_SOURCE)
	mkdir -p $(REV1_SOURCE)
	cp -r rtl tb model $(REV1_SOURCE)/
	for patch in $(REV1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(REV1_SOURCE) < $$patch || exit 1; done
	printf '%s\n' $(REV1_PATCHES) > $@

$(REV1_SYNTH)/$(TOP).v: $(REV1_STAMPS)/synth.sha $(REV1_SOURCE)/applied $(SYNTH)/dont_use.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(SYNTH)/dont_use.txt $(@D)/dont_use.txt
	SYNTH_DIR=$(CURDIR)/$(@D) SYNTH_NETLIST=$(CURDIR)/$@ DONT_USE_LIST=$(CURDIR)/$(@D)/dont_use.txt \
		RTL_FILES="$(REV1_RTL)" $(call synthesize,$(@D)/synth.log)
	tclsh scripts/netlist_report.tcl $(@D)/dont_use.txt $@ > $(@D)/cells.txt || (cat $(@D)/cells.txt; false)
	cat $(@D)/cells.txt

# the patched synthesis against the patched RTL
rev1-equivalence: SYNTH = $(REV1_SYNTH)
rev1-equivalence: RTL = $(REV1_RTL)
rev1-equivalence: $(REV1_SYNTH)/$(TOP).v
	$(call write_equal_job,$(REV1)/equivalence,$(REV1_SYNTH)/$(TOP).v)
	$(call prove_equal,$(REV1)/equivalence)

# The layout: a copy of the kit update's routed database (layout run 6), the patch that
# scripts/eco_patch.py derives from the patched synthesis and the database's netlist, and the
# spare cells, placed and routed in one session; then fill, extraction and GDS.
REV1_START := $(ECO)/$(TOP).odb
REV1_FINAL := $(REV1)/final
INPUTS_rev1_patch := scripts/eco_patch.py eco/rev1/registers.txt flow/rev1_start.tcl $(REV1_STAMPS)/synth.sha $(REV1_START)
INPUTS_rev1_layout := $(GRADE_FLOW) flow/scan.tcl flow/rev1_patch.tcl $(ECO_KIT) $(REV1_STAMPS)/patch.sha
INPUTS_rev1_final := $(GRADE_FLOW) flow/rev1_finish.tcl $(REV1_STAMPS)/layout.sha
INPUTS_rev1_gds := scripts/def_to_gds.py $(REV1_STAMPS)/final.sha

$(REV1_STAMPS)/patch.sha: | $(REV1_STAMPS)/synth.sha $(REV1_START)
$(REV1_STAMPS)/layout.sha: | $(REV1_STAMPS)/patch.sha
$(REV1_STAMPS)/final.sha: | $(REV1_STAMPS)/layout.sha
$(REV1_STAMPS)/gds.sha: | $(REV1_STAMPS)/final.sha

.PHONY: rev1 rev1-patch rev1-layout
rev1: $(REV1_FINAL)/$(TOP).gds $(REV1_FINAL)/$(TOP).png
rev1-patch: $(REV1)/patch.tcl
rev1-layout: $(REV1)/2_route.odb

$(REV1)/patch.tcl: $(REV1_STAMPS)/patch.sha $(REV1_SYNTH)/$(TOP).v $(REV1_START)
	cp $(REV1_START) $(REV1)/base.odb
	REV1_DIR=$(CURDIR)/$(REV1) $(call lay_out,$(REV1)/start.log,flow/rev1_start.tcl)
	python3 scripts/eco_patch.py $(REV1_SYNTH)/$(TOP).v $(REV1)/start.v eco/rev1/registers.txt $@ $(REV1)/patch.txt

$(REV1)/2_route.odb: $(REV1_STAMPS)/layout.sha $(REV1)/patch.tcl $(ECO_KIT)
	REV1_DIR=$(CURDIR)/$(REV1) KIT_DIR=$(CURDIR)/$(KIT) $(call lay_out,$(REV1)/layout.log,flow/rev1_patch.tcl)
	grep -E '^rev1: (new register|swept|added|removed|resized|moved|functional|spare|.* takes)' $(REV1)/layout.log

$(REV1_FINAL)/$(TOP).odb: $(REV1_STAMPS)/final.sha $(REV1)/2_route.odb
	mkdir -p $(@D)
	REV1_DIR=$(CURDIR)/$(REV1) REV1_FINAL=$(CURDIR)/$(REV1_FINAL) KIT_DIR=$(CURDIR)/$(KIT) \
		$(call lay_out,$(REV1_FINAL)/$(TOP).log,flow/rev1_finish.tcl)
	grep -E '^(worst slack|tns)' $(REV1_FINAL)/$(TOP).log

$(REV1_FINAL)/$(TOP).def $(REV1_FINAL)/$(TOP).spef: $(REV1_FINAL)/$(TOP).odb

$(REV1_FINAL)/$(TOP).gds: $(REV1_STAMPS)/gds.sha $(REV1_FINAL)/$(TOP).odb
	klayout -zz -rd def_path=$(REV1_FINAL)/$(TOP).def -rd out=$@ \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)" \
		-r scripts/def_to_gds.py > $(REV1_FINAL)/$(TOP)_gds.log 2>&1

# hand-off views of the revision, committed under views/rev1, with the list of spare cells
.PHONY: rev1-handoff rev1-views checks-rev1
REV1_HANDOFF := $(REV1)/handoff
rev1_handoff_vars = HANDOFF=$(REV1_HANDOFF) HANDOFF_DB=$(REV1_FINAL)/$(TOP).odb HANDOFF_VIEWS=views/rev1 \
	HANDOFF_ORIGIN="make rev1-handoff from the revision 1 database"

rev1-handoff: $(REV1_FINAL)/$(TOP).gds
	$(MAKE) handoff $(rev1_handoff_vars)
	cp $(REV1)/spare_cells.txt $(REV1_HANDOFF)/spare_cells.txt

rev1-views: rev1-handoff
	$(MAKE) views $(rev1_handoff_vars)
	cp $(REV1)/spare_cells.txt views/rev1/spare_cells.txt

# The own checks on the revision's layout and extraction, with its patched sources and netlist,
# its pins and outline held to the kit update's database, against the kit update's banned cells.
# The stamps go to a folder of their own, so that the base's stay as they are.
checks-rev1: $(REV1_FINAL)/$(TOP).def $(REV1_SYNTH)/$(TOP).v $(REV1_SOURCE)/applied
	$(MAKE) -k checks -o $(REV1_SYNTH)/$(TOP).v -o $(REV1_FINAL)/$(TOP).def \
		FINAL_DEF=$(REV1_FINAL)/$(TOP).def SCAN_DEF=$(REV1_FINAL)/$(TOP).def BANNED_DESIGN=$(REV1_FINAL)/$(TOP).def \
		SPEF=$(REV1_FINAL)/$(TOP).spef BASE_DEF=$(ECO)/$(TOP).def BANNED_LIST=$(KIT)/banned_cells.txt \
		SYNTH=$(REV1_SYNTH) STAMPS=$(REV1)/check_stamps RTL="$(REV1_RTL)" CHECKS=$(REV1)/checks \
		BENCH_FILES="$(addprefix $(REV1_SOURCE)/,model/gather_model.sv tb/batch_check.sv tb/gather_engine_tb.sv)"

# The layout stage must stop where the functional change passes 0.1% of the instances: here with
# a list of changed registers that also names logic that the patched synthesis rebuilt.
.PHONY: check-rev1-change-fails
check-rev1-change-fails: $(REV1)/patch.tcl
	@rm -rf $(REV1)/check_change && mkdir -p $(REV1)/check_change
	@ln -s $(CURDIR)/$(REV1)/base.odb $(REV1)/check_change/base.odb
	@python3 scripts/eco_patch.py $(REV1_SYNTH)/$(TOP).v $(REV1)/start.v tests/checks/rev1_registers_bad.txt \
		$(REV1)/check_change/patch.tcl $(REV1)/check_change/patch.txt > /dev/null
	@if REV1_DIR=$(CURDIR)/$(REV1)/check_change KIT_DIR=$(CURDIR)/$(KIT) \
		$(call lay_out,$(REV1)/check_change/layout.log,flow/rev1_patch.tcl) > /dev/null 2>&1; then \
		echo "FAIL check-rev1-change-fails: the layout stage passed a functional change over 0.1%"; false; \
	elif grep -q 'functional change is .* over 0.1%' $(REV1)/check_change/layout.log; then \
		grep -h '^rev1: functional change' $(REV1)/check_change/layout.log; echo "failed as planted: rev1_change"; \
	else \
		tail -5 $(REV1)/check_change/layout.log; echo "FAIL check-rev1-change-fails: the layout stage failed for another reason"; false; \
	fi
