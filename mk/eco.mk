# The ECO on a grade's routed database: the late kit update on the 1.067 GHz base's, the last
# repairs on the 1.2 GHz grade's, which is built on the update from the start.
ECO := $(GRADE_BUILD)/eco
KIT := build/kit
ECO_KIT := $(KIT)/banned_cells.txt $(KIT)/rcx_update.rules $(KIT)/layer_rc_update.tcl
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco eco-new-rc check-eco-replaces check-eco-replaces-fails
eco: $(ECO)/$(TOP).gds $(ECO)/$(TOP).png

INPUTS_eco := $(GRADE_FLOW) flow/eco.tcl $(SDC) constraints/grades.tcl $(ECO_PATCHES) $(ECO_KIT) $(FINAL)/$(TOP).odb
INPUTS_eco_gds := scripts/def_to_gds.py $(STAMPS)/eco.sha

$(STAMPS)/eco.sha: | $(ECO_KIT) $(FINAL)/$(TOP).odb
$(STAMPS)/eco_gds.sha: | $(STAMPS)/eco.sha

# The frozen sources stay as they are: the patches of eco/ go on a copy, from which the stage
# takes its constraints and flow settings.
$(ECO)/$(TOP).odb: $(STAMPS)/eco.sha $(FINAL)/$(TOP).odb $(ECO_KIT)
	rm -rf $(ECO)/source
	mkdir -p $(ECO)/source
	cp -r rtl constraints flow $(ECO)/source/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO)/source < $$patch || exit 1; done
	cp $(FINAL)/$(TOP).odb $(ECO)/base.odb
	ECO_DIR=$(CURDIR)/$(ECO) KIT_DIR=$(CURDIR)/$(KIT) FLOW_DIR=$(CURDIR)/$(ECO)/source/flow \
		SDC_FILE=$(CURDIR)/$(ECO)/source/constraints/func.sdc $(call lay_out,$(ECO)/$(TOP).log,flow/eco.tcl)
	grep -E '^(eco: (banned|added|removed|resized|moved|changed|timing)|eco: .* repeater |worst slack|tns)' $(ECO)/$(TOP).log

$(ECO)/$(TOP).def $(ECO)/$(TOP).spef: $(ECO)/$(TOP).odb

$(ECO)/$(TOP).gds: $(STAMPS)/eco_gds.sha $(ECO)/$(TOP).odb
	klayout -zz -rd def_path=$(ECO)/$(TOP).def -rd out=$@ \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)" \
		-r scripts/def_to_gds.py > $(ECO)/$(TOP)_gds.log 2>&1

# the ECO's layout at SS and FF with the updated extraction rules
eco-new-rc: $(ECO)/$(TOP).odb
	RC_DB=$(CURDIR)/$(ECO)/$(TOP).odb RC_RULES=$(CURDIR)/$(KIT)/rcx_update.rules RC_SPEF=$(CURDIR)/$(ECO)/new_rc.spef \
		$(call lay_out,$(ECO)/new_rc.log,flow/rc_timing.tcl)
	@grep "^FIGURE" $(ECO)/new_rc.log

# $(call plant_and_replace,FOLDER,PLANT): the stage's replacement step alone, on a copy of the base
# with one banned instance planted by tests/checks/eco_plant.tcl; one shell command
define plant_and_replace
rm -rf $(1) && mkdir -p $(1) && \
PLANT=$(2) PLANT_FROM=$(CURDIR)/$(FINAL)/$(TOP).odb PLANT_TO=$(CURDIR)/$(1)/base.odb \
	$(call lay_out,$(1)/plant.log,tests/checks/eco_plant.tcl) && \
grep '^planted:' $(1)/plant.log && \
{ ECO_STOP=replace ECO_DIR=$(CURDIR)/$(1) KIT_DIR=$(CURDIR)/$(KIT) \
	$(call lay_out,$(1)/replace.log,flow/eco.tcl); \
status=$$?; grep -E '^(eco: (banned|replaced)|Error)' $(1)/replace.log; \
planted=$$(awk '$$1 == "planted:" {print $$2}' $(1)/plant.log); \
test $$status -eq 0 && test -n "$$planted" && \
grep -q '^eco: banned before: 1$$' $(1)/replace.log && \
grep -q "^eco: replaced $$planted " $(1)/replace.log && \
grep -q '^eco: banned after: 0$$' $(1)/replace.log; }
endef

check-eco-replaces: $(FINAL)/$(TOP).odb $(ECO_KIT)
	@$(call plant_and_replace,$(ECO)/check_flop,flop) || (echo "FAIL check-eco-replaces: the planted SLVT register was not found and replaced"; false)
	@echo "PASS check-eco-replaces"

# A five-input AOI has no allowed flavour, so the replacement must stop on it.
check-eco-replaces-fails: $(FINAL)/$(TOP).odb $(ECO_KIT)
	@mkdir -p $(ECO)
	@if ($(call plant_and_replace,$(ECO)/check_and_or,and_or)) > $(ECO)/check_and_or.log 2>&1; then \
		cat $(ECO)/check_and_or.log; echo "FAIL check-eco-replaces-fails: the replacement passed a cell without an allowed equivalent"; false; \
	elif grep -q 'no allowed equivalent of AOI221x1_ASAP7_75t_R' $(ECO)/check_and_or/replace.log; then \
		echo "failed as planted: eco_replaces"; \
	else \
		tail -20 $(ECO)/check_and_or.log; echo "FAIL check-eco-replaces-fails: the replacement failed for another reason"; false; \
	fi
