SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDEXPANSION:

NUM_CORES ?= 8
BUILD ?= build
LEVEL ?= dbf_tile
PYTHON_EXE ?= python3
export FLOW_HOME PDK_ROOT PYTHON_EXE

B := $(BUILD)/$(LEVEL)
STAMPS := $(B)/stamps
KIT := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: all tile top ci-place FORCE
all: tile fp2

tile:
	$(MAKE) LEVEL=dbf_tile views

# Release 1.0's top, superseded by release 1.2 and kept as released, outside
# make all, make signoff and CI (README, Releases). The top's sub-make also
# builds the tile's views, so the two never run side by side: make -j4 all
# once ran three tile builds in one folder.
top: tile
	$(MAKE) LEVEL=dbf_top eco gds

# Level and stage, for example dbf_tile-place
dbf_tile-% dbf_top-%: FORCE
	$(MAKE) LEVEL=$(firstword $(subst -, ,$@)) $*

# RTL
# The file lists are the design files' own. The top is synthesised with the tile
# as a black box, so the tile's RTL is left out of it.
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
dbf_tile_RTL ?= $(call design_files,dbf_tile)
dbf_top_RTL ?= $(filter-out rtl/tile/%,$(call design_files,dbf_top))

# MACROS
# The top reads the tile by its views and the SRAMs by the kit's models.
TILE_VIEWS ?= $(BUILD)/dbf_tile/views
dbf_tile_MACRO_LIBS :=
dbf_top_MACRO_LIBS := $(TILE_VIEWS)/dbf_tile_ss.lib \
  $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram_256x64.lib $(KIT)/lib/NLDM/fakeram7_256x32.lib

dbf_tile_MACRO_VIEWS :=
dbf_top_MACRO_VIEWS := $(TILE_VIEWS)/dbf_tile.lef $(TILE_VIEWS)/dbf_tile_ss.lib \
  $(TILE_VIEWS)/dbf_tile_tt.lib $(TILE_VIEWS)/dbf_tile_ff.lib $(TILE_VIEWS)/dbf_tile_early_derate.sdc

# The tile's other files wait on its abstract, so that make -j starts one
# tile build, not one a view.
ifeq ($(LEVEL),dbf_top)
$(TILE_VIEWS)/dbf_tile.lef:
	$(MAKE) LEVEL=dbf_tile views
$(filter-out %.lef,$(dbf_top_MACRO_VIEWS)) $(BUILD)/dbf_tile/7_eco.gds $(BUILD)/dbf_tile/7_eco.odb: $(TILE_VIEWS)/dbf_tile.lef ;
endif

# SYNTHESIS
PERIOD_PS := 813.8
SYNTH_VT ?= L
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

synth_INPUTS = $($(LEVEL)_RTL) $($(LEVEL)_MACRO_LIBS) flow/synth.tcl flow/abc_delay.script
synth_SETTINGS = $(SYNTH_VT) $(DONT_USE) $(PERIOD_PS)

$(B)/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(B)/reports $(B)/logs
	TMPDIR=/tmp DESIGN=$(LEVEL) OUT=$(B) FLOW_DIR=flow PERIOD_PS=$(PERIOD_PS) SYNTH_VT="$(SYNTH_VT)" \
	  DONT_USE="$(DONT_USE)" RTL_FILES="$($(LEVEL)_RTL)" MACRO_LIBS="$($(LEVEL)_MACRO_LIBS)" \
	  yosys -c flow/synth.tcl > $(B)/logs/1_synth.log 2>&1 || { tail -20 $(B)/logs/1_synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(B)/reports/synth_stat.rpt | head -3

# PHYSICAL STAGES
# Each stage reads the previous stage's database and writes its own. Its stamp
# covers every script that it sources or runs, the kit's Tcl files included.
COMMON := flow/common.tcl flow/reports.tcl flow/$(LEVEL)/setup.tcl $(wildcard constraints/$(LEVEL)/*.sdc) \
  /opt/signoff/sdc.tcl $(KIT)/liberty_suppressions.tcl $(KIT)/setRC.tcl $($(LEVEL)_MACRO_VIEWS)
STAGE_SETTINGS = $(NUM_CORES)

floorplan_INPUTS = $(B)/1_synth.v flow/stages/floorplan.tcl flow/scan/swap.tcl \
  flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/grid.tcl $(KIT)/openRoad/make_tracks.tcl
place_global_INPUTS = $(B)/2_floorplan.odb flow/stages/place_global.tcl flow/scan/stitch.tcl
place_INPUTS = $(B)/3_1_global.odb flow/stages/place.tcl
cts_INPUTS = $(B)/3_place.odb flow/stages/cts.tcl flow/$(LEVEL)/clock.tcl
route_global_INPUTS = $(B)/4_cts.odb flow/stages/route_global.tcl
route_INPUTS = $(B)/5_1_groute.odb flow/stages/route.tcl
route_repair_INPUTS = $(B)/5_2_droute.odb flow/stages/route_repair.tcl flow/$(LEVEL)/clock.tcl
finish_INPUTS = $(B)/5_route.odb flow/stages/finish.tcl flow/stages/extract.tcl scripts/flow_gds.py \
  $(if $(filter dbf_top,$(LEVEL)),$(BUILD)/dbf_tile/7_eco.gds)
eco_INPUTS = $(B)/6_final.odb flow/stages/eco.tcl flow/$(LEVEL)/eco.tcl flow/stages/extract.tcl scripts/flow_gds.py \
  $(if $(filter dbf_top,$(LEVEL)),flow/dbf_top/clock.tcl scripts/check_clock.tcl $(BUILD)/dbf_tile/7_eco.odb $(BUILD)/dbf_tile/7_eco.gds)
views_INPUTS = $(B)/7_eco.odb flow/stages/views.tcl scripts/view_tables.py
# The top's GDS is streamed again from its DEF with short end segments folded.
# The eco stamp is an input, so that a new ECO always gets a new GDS.
gds_INPUTS = $(STAMPS)/eco.hash $(B)/7_eco.def flow/stages/gds.tcl scripts/def_short_ends.py scripts/flow_gds.py \
  $(BUILD)/dbf_tile/7_eco.gds

# TWO-STAGE ECO
# A level with its own eco_final.tcl (release 1.2's top, in its tree of links)
# runs the ECO in two stages with a database each: eco_routed edits the
# finished block and routes it once (7_eco_routed), and eco makes the last edits
# on those wires and routes them (flow/stages/eco_final.tcl). A change to the
# last edits then reruns only the second. Both stamps cover the released ECO
# file whose procedures they run.
ECO_STAGE := eco
ifneq ($(wildcard flow/$(LEVEL)/eco_final.tcl),)
ECO_STAGE := eco_final
ECO_SHARED := flow/$(LEVEL)/released.tcl flow/dbf_top_released/eco.tcl
eco_routed_INPUTS = $(B)/6_final.odb flow/stages/eco_routed.tcl flow/$(LEVEL)/eco.tcl $(ECO_SHARED) \
  flow/$(LEVEL)/clock.tcl scripts/check_clock.tcl $(BUILD)/dbf_tile/7_eco.odb
eco_INPUTS = $(B)/7_eco_routed.odb flow/stages/eco_final.tcl flow/$(LEVEL)/eco_final.tcl $(ECO_SHARED) \
  flow/stages/extract.tcl scripts/flow_gds.py $(BUILD)/dbf_tile/7_eco.gds
endif

# A stage's log is named after its database, or after the third argument.
define openroad_stage
	@mkdir -p $(B)/logs $(B)/reports
	LEVEL=$(LEVEL) BUILD_DIR=$(B) NUM_CORES=$(NUM_CORES) $(2) $(OPENROAD) flow/stages/$(1).tcl \
	  > $(B)/logs/$(or $(3),$(notdir $(basename $@))).log 2>&1 || { tail -30 $(B)/logs/$(or $(3),$(notdir $(basename $@))).log; exit 1; }
	@grep -h "^stage \|^floorplan:\|^clock \|^reroute:\|^route:\|^scan: [0-9]\|^vt:" $(B)/logs/$(or $(3),$(notdir $(basename $@))).log || true
endef

$(B)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call openroad_stage,floorplan)
$(B)/3_1_global.odb: $(STAMPS)/place_global.hash
	$(call openroad_stage,place_global)
$(B)/3_place.odb: $(STAMPS)/place.hash
	$(call openroad_stage,place)
$(B)/4_cts.odb: $(STAMPS)/cts.hash
	$(call openroad_stage,cts)
$(B)/5_1_groute.odb: $(STAMPS)/route_global.hash
	$(call openroad_stage,route_global)
$(B)/5_2_droute.odb: $(STAMPS)/route.hash
	$(call openroad_stage,route)
$(B)/5_route.odb: $(STAMPS)/route_repair.hash
	$(call openroad_stage,route_repair)
$(B)/6_final.odb: $(STAMPS)/finish.hash
	$(call openroad_stage,finish)
	$(call openroad_stage,extract,STAGE=6_final,6_final_extract)
# The folder is emptied first, so that no file of an older views stage stays
# beside the new views: signoff's rebuilt check counts every views/*.lib.
$(B)/views/$(LEVEL).lef: $(STAMPS)/views.hash
	rm -rf $(B)/views
	$(call openroad_stage,views,CORNER=slow,views_ss)
	$(call openroad_stage,views,CORNER=typical,views_tt)
	$(call openroad_stage,views,CORNER=fast,views_ff)
	python3 scripts/view_tables.py --derate $(B)/views/$(LEVEL)_early_derate.sdc $(LEVEL) \
	  $(B)/views/model/$(LEVEL)_ss.ports $(B)/views/model/$(LEVEL)_tt.ports $(B)/views/model/$(LEVEL)_ff.ports
	cp $(B)/7_eco.gds $(B)/views/$(LEVEL).gds
	cp $(B)/7_eco.spef $(B)/views/$(LEVEL).spef
	cp $(B)/7_eco.sdc $(B)/views/$(LEVEL).sdc

# COMMITTED TILE VIEWS
# Sign-off reads the committed abstract, Liberty, pin order and early derate of
# the tile (views/) and holds them to a fresh build.
COMMITTED_VIEWS := dbf_tile.lef dbf_tile_ss.lib dbf_tile_tt.lib dbf_tile_ff.lib dbf_tile_pins.txt \
  dbf_tile_early_derate.sdc
.PHONY: views-commit
views-commit:
	$(MAKE) LEVEL=dbf_tile views
	mkdir -p views
	cp $(addprefix $(BUILD)/dbf_tile/views/,$(COMMITTED_VIEWS)) views/
$(B)/7_eco.odb: $(STAMPS)/eco.hash
	$(call openroad_stage,$(ECO_STAGE))
	$(call openroad_stage,extract,STAGE=7_eco,7_eco_extract)
$(B)/7_eco_routed.odb: $(STAMPS)/eco_routed.hash
	$(call openroad_stage,eco_routed)
$(B)/7_eco.def: $(B)/7_eco.odb ;
$(B)/7_eco_gds.def: $(STAMPS)/gds.hash
	$(call openroad_stage,gds,STAGE=7_eco,7_eco_gds)

# CONTENT STAMPS
# A stamp holds the hash of its stage's inputs and settings. It is rewritten only
# when that hash changes, so a stage reruns on content and never on dates.
# Synthesis reads no SDC or views but the macros' Liberty, so COMMON is neither
# hashed nor made for it (CI synthesizes the top on placed views, which have no
# early derate).
$(STAMPS)/%.hash: $$($$*_INPUTS) $$(if $$(filter synth,$$*),,$$(COMMON)) FORCE
	@mkdir -p $(@D)
	@{ echo "$(STAGE_SETTINGS) $($*_SETTINGS)"; sha256sum $($*_INPUTS) $(if $(filter synth,$*),,$(COMMON)); } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGE NAMES
.PHONY: synth floorplan place_global place cts route_global route_detail route finish views eco_routed eco gds
synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
place_global: $(B)/3_1_global.odb
place: $(B)/3_place.odb
cts: $(B)/4_cts.odb
route_global: $(B)/5_1_groute.odb
route_detail: $(B)/5_2_droute.odb
route: $(B)/5_route.odb
finish: $(B)/6_final.odb
views: $(B)/views/$(LEVEL).lef
eco_routed: $(B)/7_eco_routed.odb
eco: $(B)/7_eco.odb
gds: $(B)/7_eco_gds.def

# CI
# The tile through global placement, held to its constraints, macros and supplies.
ci-place:
	$(MAKE) LEVEL=dbf_tile place_global
	LEVEL=dbf_tile BUILD_DIR=$(BUILD)/dbf_tile NUM_CORES=$(NUM_CORES) $(OPENROAD) flow/stages/checks.tcl \
	  > $(BUILD)/dbf_tile/logs/checks.log 2>&1 || { cat $(BUILD)/dbf_tile/logs/checks.log | grep -v "^\[INFO" | tail -40; exit 1; }
	@grep "^check" $(BUILD)/dbf_tile/logs/checks.log

FORCE:
include ci.mk
include signoff.mk
include handoff.mk
include eco.mk
include fp2.mk
