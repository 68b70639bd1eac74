TOP := gather_engine
THREADS ?= 8

# The grade: 1067, the 1.067 GHz grade (clk 0.937 ns), or 9600, the 1.2 GHz grade for LPDDR5X-9600
# (clk 0.833 ns). The revision: 0 is the frozen design, the 1.067 GHz base in build/, from which the
# late kit update's ECO was taken; 2 is the current design, built from a copy of the sources with
# the revisions' patches (make rev2-source) and laid out on the kit update from the start, the
# 1.067 GHz grade in build/rev2 and the 1.2 GHz grade in build/9600. Targets of the current design
# carry -rev2 or -9600 (make gds-rev2, make gds-9600).
GRADE ?= 1067
ifeq ($(GRADE),1067)
REVISION ?= 0
else
override REVISION := 2
endif
ifeq ($(REVISION),0)
GRADE_BUILD := build
LEVEL :=
else ifeq ($(GRADE),1067)
GRADE_BUILD := build/rev2
LEVEL := rev2
else
GRADE_BUILD := build/$(GRADE)
LEVEL := $(GRADE)
endif
SYNTH := $(GRADE_BUILD)/synth
LAYOUT := $(GRADE_BUILD)/layout
FINAL := $(GRADE_BUILD)/final
STAMPS := $(GRADE_BUILD)/stamps

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# kit views: LVT, RVT and SLVT cells at SS and FF, macros on their typical-only view
flavour_libs = $(foreach vt,LVT RVT SLVT, \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(strip $(call flavour_libs,SS))
FAST_LIBS := $(strip $(call flavour_libs,FF))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

RTL_NAMES := rtl/gather_pkg.sv $(filter-out rtl/gather_pkg.sv,$(sort $(wildcard rtl/*.sv)))
REV2_SOURCE := build/source_rev2
ifeq ($(REVISION),0)
RTL := $(RTL_NAMES)
else
RTL := $(addprefix $(REV2_SOURCE)/,$(RTL_NAMES))
endif
SDC := constraints/func.sdc

export TOP THREADS GRADE REVISION PLATFORM_DIR SLOW_LIBS FAST_LIBS MACRO_LIBS
export KIT_DIR = $(CURDIR)/build/kit
export RTL_FILES = $(RTL)
export SDC_FILE = $(CURDIR)/$(SDC)
export FLOW_DIR = $(CURDIR)/flow
export SYNTH_DIR = $(CURDIR)/$(SYNTH)
export SYNTH_NETLIST = $(CURDIR)/$(SYNTH)/$(TOP).v
export DONT_USE_LIST = $(CURDIR)/$(SYNTH)/dont_use.txt
export LAYOUT_DIR = $(CURDIR)/$(LAYOUT)
export FINAL_DIR = $(CURDIR)/$(FINAL)

include tools/tools.mk
-include checks/checks.mk
-include models/models.mk
include $(sort $(wildcard mk/*.mk))

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route gds shift-timing feed-points equivalence equivalence-placed ci signoff release clean FORCE
all: gds
synth: $(SYNTH)/$(TOP).v
floorplan: $(LAYOUT)/1_floorplan.odb
place: $(LAYOUT)/2_place.odb $(LAYOUT)/2_place.png
cts: $(LAYOUT)/3_cts.odb
route: $(LAYOUT)/4_route.odb
gds: $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).png $(FINAL)/shift.log
shift-timing: $(FINAL)/shift.log

# A stage runs again when the content of its inputs changes, not their dates: each stamp holds
# a hash of the stage's files and of the stamp before it, and is rewritten only when that differs.
# Every layout stage reads the grade's settings and, for a grade on the kit update, its files.
GRADE_FLOW := flow/setup.tcl flow/grade_$(GRADE).tcl
ifeq ($(REVISION),0)
GRADE_KIT :=
else
GRADE_KIT := build/kit/banned_cells.txt build/kit/layer_rc_update.tcl build/kit/rcx_update.rules
endif
INPUTS_dont_use := scripts/dont_use.tcl $(SLOW_LIBS) $(filter %banned_cells.txt,$(GRADE_KIT))
INPUTS_synth := tools/synth.tcl $(RTL) $(SDC) constraints/grades.tcl $(STAMPS)/dont_use.sha
INPUTS_floorplan := $(GRADE_FLOW) $(GRADE_KIT) flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl $(STAMPS)/synth.sha
INPUTS_place := $(GRADE_FLOW) flow/place.tcl flow/scan.tcl $(STAMPS)/floorplan.sha
INPUTS_cts := $(GRADE_FLOW) flow/cts.tcl $(STAMPS)/place.sha
INPUTS_route := $(GRADE_FLOW) flow/route.tcl $(STAMPS)/cts.sha
INPUTS_final := $(GRADE_FLOW) flow/finish.tcl $(STAMPS)/route.sha
INPUTS_gds := scripts/def_to_gds.py $(STAMPS)/final.sha

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(INPUTS_$*) | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(STAMPS)/dont_use.sha: | $(GRADE_KIT)
$(STAMPS)/synth.sha: | $(STAMPS)/dont_use.sha $(if $(LEVEL),$(REV2_SOURCE)/applied)
$(STAMPS)/floorplan.sha: | $(STAMPS)/synth.sha
$(STAMPS)/place.sha: | $(STAMPS)/floorplan.sha
$(STAMPS)/cts.sha: | $(STAMPS)/place.sha
$(STAMPS)/route.sha: | $(STAMPS)/cts.sha
$(STAMPS)/final.sha: | $(STAMPS)/route.sha
$(STAMPS)/gds.sha: | $(STAMPS)/final.sha

# A grade on the kit update also keeps every cell that the update bans out of its first synthesis.
$(SYNTH)/dont_use.txt: $(STAMPS)/dont_use.sha $(filter %banned_cells.txt,$(GRADE_KIT))
	@mkdir -p $(@D)
	tclsh scripts/dont_use.tcl $@ $(SLOW_LIBS)
ifneq ($(GRADE_KIT),)
	zcat -f $(SLOW_LIBS) | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\).*/\1/p' > $@.cells
	awk 'FILENAME == ARGV[1] {known[$$1] = 1; next} FILENAME == ARGV[2] {listed[$$1] = 1; next} \
		known[$$1] && !listed[$$1] {print $$1 " # banned by the kit update"}' $@.cells $@ build/kit/banned_cells.txt > $@.kit
	cat $@.kit >> $@ && rm $@.kit $@.cells
endif

# synthesis, with cell counts by unit and a count of the banned cell classes, which must be 0
$(SYNTH)/$(TOP).v: $(STAMPS)/synth.sha $(SYNTH)/dont_use.txt
	rm -rf $(@D)/stages $(@D)/hints
	$(call synthesize,$(@D)/synth.log)
	tclsh scripts/netlist_report.tcl $(SYNTH)/dont_use.txt $@ > $(@D)/cells.txt || (cat $(@D)/cells.txt; false)
	cat $(@D)/cells.txt

$(LAYOUT)/1_floorplan.odb: $(STAMPS)/floorplan.sha $(SYNTH)/$(TOP).v
	@mkdir -p $(@D)
	$(call lay_out,$(LAYOUT)/1_floorplan.log,flow/floorplan.tcl)

$(LAYOUT)/2_place.odb: $(STAMPS)/place.sha $(LAYOUT)/1_floorplan.odb
	$(call lay_out,$(LAYOUT)/2_place.log,flow/place.tcl)

$(LAYOUT)/3_cts.odb: $(STAMPS)/cts.sha $(LAYOUT)/2_place.odb
	$(call lay_out,$(LAYOUT)/3_cts.log,flow/cts.tcl)

# detailed routing starts only from a global route without overflow
$(LAYOUT)/4_route.odb: $(STAMPS)/route.sha $(LAYOUT)/3_cts.odb
	$(call lay_out,$(LAYOUT)/4_route.log,flow/route.tcl)

$(FINAL)/$(TOP).odb: $(STAMPS)/final.sha $(LAYOUT)/4_route.odb
	@mkdir -p $(@D)
	$(call lay_out,$(FINAL)/$(TOP).log,flow/finish.tcl)

# GDS by KLayout: the platform's layer map, cells kept as instances, pin shapes copied to the
# pin datatype
$(FINAL)/$(TOP).gds: $(STAMPS)/gds.sha $(FINAL)/$(TOP).odb
	klayout -zz -rd def_path=$(FINAL)/$(TOP).def -rd out=$@ \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)" \
		-r scripts/def_to_gds.py > $(FINAL)/$(TOP)_gds.log 2>&1

%.png: %.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$< PICTURE=$@ \
		openroad -no_splash -exit flow/picture.tcl > $*_png.log 2>&1

# the shift mode on the final layout, in a session of its own
$(FINAL)/shift.log: $(FINAL)/$(TOP).odb flow/shift_timing.tcl constraints/shift.sdc constraints/grades.tcl
	SDC_FILE=$(CURDIR)/constraints/shift.sdc $(call lay_out,$@,flow/shift_timing.tcl)
	grep -E '^(worst slack|tns|shift:)' $@

# bump feed points on the M9 straps, for the IR analysis of sign-off
feed-points: $(FINAL)/$(TOP).odb
	$(call lay_out,$(FINAL)/feed_points.log,flow/feed_points.tcl)
	grep -v '^\[\|^read \|^generated-by' $(FINAL)/feed_points.log

$(LAYOUT)/2_place.def $(LAYOUT)/2_place.v: $(LAYOUT)/2_place.odb
$(LAYOUT)/fabric_lag.tcl: $(LAYOUT)/3_cts.odb
$(FINAL)/$(TOP).def: $(FINAL)/$(TOP).odb

equivalence: $(SYNTH)/$(TOP).v
	$(call write_equal_job,$(GRADE_BUILD)/equivalence,$(SYNTH)/$(TOP).v)
	$(call prove_equal,$(GRADE_BUILD)/equivalence)

# the placed netlist, chains stitched and buffers in, without the scan outputs
equivalence-placed: $(LAYOUT)/2_place.v $(SYNTH)/$(TOP).v
	$(call write_equal_job,$(GRADE_BUILD)/equivalence_placed,$(LAYOUT)/2_place.v,$(placed_equal_keys))
	tclsh scripts/remove_port.tcl scan_out $(GRADE_BUILD)/equivalence_placed/net/netlist.v
	$(call prove_equal,$(GRADE_BUILD)/equivalence_placed,$(placed_reference_options))

# the README's picture, reduced from the final layout's
doc/layout.png: $(FINAL)/$(TOP).png
	convert $< -resize 50% -colors 64 $@

# revision 2's, from the ECO databases of its two grades
doc/layout_rev2.png: build/rev2/eco/$(TOP).png
	convert $< -resize 50% -colors 64 $@

doc/layout_9600.png: build/9600/eco/$(TOP).png
	convert $< -resize 50% -colors 64 $@

# the current design's targets: make gds-rev2 is make REVISION=2 gds, make gds-9600 is
# make GRADE=9600 gds
%-rev2:
	$(MAKE) REVISION=2 $*

%-9600:
	$(MAKE) GRADE=9600 $*

# what CI runs on every landing
ci:
	THREADS=2 scripts/ci.sh

# All four levels from the committed files: the 1.067 GHz base and the late kit update's ECO on a
# copy of it (revision 0), and revision 2 in both grades. Each is built, signed off with its
# figures recorded and checked by the project's own checks, and the levels run side by side once
# the kit update's files and revision 2's sources exist. SIGNOFF_JOBS sets each sign-off run's
# parallel jobs. At most SIGNOFF_SLOTS sign-off runs go at once (scripts/signoff_slot.sh): each
# run's controller holds up to 9 GB, and three runs of five jobs each with their tools reached
# 45 GB and lost one run to the out-of-memory killer on a 47 GB machine. The third and fourth
# levels' sign-off runs wait for a slot.
SIGNOFF_JOBS ?= 6
SIGNOFF_SLOTS ?= 2
SIGNOFF_RUN = SIGNOFF_SLOTS=$(SIGNOFF_SLOTS) scripts/signoff_slot.sh build/signoff/slots signoff run
LEVELS := level-base level-eco level-rev2 level-9600
.PHONY: $(LEVELS)

signoff:
	@start=$$(date +%s); \
	$(MAKE) kit-update rev2-source && $(MAKE) -k -j 4 $(LEVELS); status=$$?; \
	echo "make signoff: all levels in $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

level-base: gds
	status=0; \
	$(SIGNOFF_RUN) signoff/gather_engine.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/gather_engine || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

level-eco: level-eco-build
	status=0; \
	$(SIGNOFF_RUN) signoff/gather_engine_eco.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/gather_engine_eco || status=1; \
	$(MAKE) -k checks-eco || status=1; \
	exit $$status

.PHONY: level-eco-build
level-eco-build: gds
	$(MAKE) eco handoff

# The current design's levels hold their pins and outline to the base's, so they wait for it.
level-rev2: gds
	status=0; \
	$(MAKE) REVISION=2 gds eco handoff || exit 1; \
	$(SIGNOFF_RUN) signoff/gather_engine_rev2.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/gather_engine_rev2 || status=1; \
	$(MAKE) -k REVISION=2 checks || status=1; \
	exit $$status

level-9600: gds
	status=0; \
	$(MAKE) GRADE=9600 gds eco handoff || exit 1; \
	$(SIGNOFF_RUN) signoff/gather_engine_9600.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/gather_engine_9600 || status=1; \
	$(MAKE) -k GRADE=9600 checks || status=1; \
	exit $$status

# the release runs of the four configurations, side by side (at most SIGNOFF_SLOTS at once),
# once make signoff has passed
RELEASES := release-base release-eco release-rev2 release-9600
.PHONY: $(RELEASES)

release:
	$(MAKE) -k -j 4 $(RELEASES)

release-base:
	$(SIGNOFF_RUN) signoff/gather_engine.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/gather_engine_release

release-eco:
	$(SIGNOFF_RUN) signoff/gather_engine_eco.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/gather_engine_eco_release

release-rev2:
	$(SIGNOFF_RUN) signoff/gather_engine_rev2.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/gather_engine_rev2_release

release-9600:
	$(SIGNOFF_RUN) signoff/gather_engine_9600.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/gather_engine_9600_release

clean:
	rm -rf $(SYNTH) $(LAYOUT) $(FINAL) $(STAMPS) $(GRADE_BUILD)/equivalence $(GRADE_BUILD)/equivalence_placed
