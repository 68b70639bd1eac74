HANDOFF := build/handoff
HANDOFF_DB ?= build/eco/$(TOP).odb
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_RULES ?= build/kit/rcx_update.rules
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))

handoff_libs_ss := $(SLOW_LIBS) $(MACRO_LIBS)
handoff_libs_tt := $(TYPICAL_LIBS) $(MACRO_LIBS)
handoff_libs_ff := $(FAST_LIBS) $(MACRO_LIBS)
handoff_env = HANDOFF_DIR=$(CURDIR)/$(HANDOFF) HANDOFF_DB=$(CURDIR)/$(HANDOFF_DB) HANDOFF_RULES=$(abspath $(HANDOFF_RULES))

HANDOFF_FILES := $(addprefix $(HANDOFF)/$(TOP),.gds .v _pg.v .lef .sdc _shift.sdc \
	$(foreach corner,ss tt ff,_$(corner).lib _$(corner).spef))
VIEW_FILES := views/$(TOP).lef $(foreach corner,ss tt ff,views/$(TOP)_$(corner).lib)

.PHONY: handoff views
handoff: $(HANDOFF_FILES)
views: $(VIEW_FILES)

# The views follow the content and the names of their sources, so that a change of HANDOFF_DB or
# HANDOFF_RULES builds them again even where the new files are older.
$(HANDOFF)/sources.sha: FORCE | $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_RULES)
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_RULES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/$(TOP).gds: $(HANDOFF)/sources.sha $(HANDOFF_GDS)
	cp $(HANDOFF_GDS) $@

# The models leave out the board's driving cell, since a model writer can count it into every
# arc from an input, clocks included, while the chip drives these pins with its own cells.
$(HANDOFF)/views.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@
	@test $$(grep -c '^set_driving_cell ' $<) -gt 0 || (echo "$<: no driving cell to leave out"; false)
	@! grep -q 'set_driving_cell' $@ || (echo "$@: a driving cell is left"; false)

# one session a corner: parasitics and timing model
$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef: $(HANDOFF)/sources.sha $(HANDOFF)/views.sdc flow/handoff_views.tcl
	$(handoff_env) HANDOFF_CORNER=$* HANDOFF_LIBS="$(handoff_libs_$*)" HANDOFF_SDC=$(CURDIR)/$(HANDOFF)/views.sdc \
		$(call lay_out,$(HANDOFF)/views_$*.log,flow/handoff_views.tcl)
	grep '^worst slack' $(HANDOFF)/views_$*.log

# abstract and netlists
$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pg.v &: $(HANDOFF)/sources.sha flow/handoff_abstract.tcl
	$(handoff_env) $(call lay_out,$(HANDOFF)/abstract.log,flow/handoff_abstract.tcl)

# constraints of each mode as numbers, which need none of the project's scripts to be read
# $(call write_constraints,MODE,SDC)
define write_constraints
	$(handoff_env) HANDOFF_LIBS="$(handoff_libs_ss)" HANDOFF_SPEF=$(CURDIR)/$(HANDOFF)/$(TOP)_ss.spef \
		SIGNOFF_MODE=$(1) HANDOFF_MODE_SDC=$(CURDIR)/$(2) HANDOFF_WRITTEN_SDC=$(CURDIR)/$@ \
		$(call lay_out,$(HANDOFF)/sdc_$(1).log,flow/handoff_sdc.tcl)
	@! grep -n -E 'sdc\.tcl|at_mean_arrival|fabric_lag' $@ || (echo "$@ needs the project's scripts"; false)
endef

$(HANDOFF)/$(TOP).sdc: $(HANDOFF)/sources.sha $(HANDOFF)/$(TOP)_ss.spef $(SDC) flow/handoff_sdc.tcl
	$(call write_constraints,func,$(SDC))

$(HANDOFF)/$(TOP)_shift.sdc: $(HANDOFF)/sources.sha $(HANDOFF)/$(TOP)_ss.spef constraints/shift.sdc flow/handoff_sdc.tcl
	$(call write_constraints,shift,constraints/shift.sdc)

views/%: $(HANDOFF)/%
	@mkdir -p $(@D)
	cp $< $@
