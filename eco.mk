# RELEASE 1.1 ECO
# Superseded by release 1.2 and kept as released, outside make all, make
# signoff and CI (README, Releases); release 1.2 reads only ECO_TREES from
# here. The saturation count is made on the released top. The released RTL, flow
# and databases stay as they are: make applies the patch in eco/ to a copy of
# the sources, synthesizes the copy, derives the netlist patch from the two
# syntheses and edits the released top's database (flow/dbf_top_eco1/eco.tcl).
ECO := dbf_top_eco1
E := $(BUILD)/$(ECO)
ECO_PATCH := eco/saturation_count.patch
ECO_TREES := rtl tb model tests/cases designs
ECO_OPENROAD = LEVEL=dbf_top BUILD_DIR=$(E) NUM_CORES=$(NUM_CORES) $(OPENROAD)
TOP := $(BUILD)/dbf_top

.PHONY: eco1 eco1-source eco1-synth eco1-start eco1-gds eco1-views eco1-frozen
eco1: $(E)/8_eco1_gds.def $(E)/dbf_top_eco1_removed.toml
eco1-source: $(E)/dbf_top.json
eco1-synth: $(E)/1_synth.v
eco1-gds: $(E)/8_eco1_gds.def
eco1-views: $(E)/views/dbf_top.lef

# CONTENT STAMPS
# As for the released stages: a stamp changes only with its inputs' content.
$(E)/stamps/%.hash: $$(eco1_$$*_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ echo "$(NUM_CORES) $(eco1_$*_SETTINGS)"; sha256sum $(eco1_$*_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED COPY
eco1_source_INPUTS = $(ECO_PATCH) scripts/eco_design.py $(shell find $(ECO_TREES) -type f -not -path "*/__pycache__/*" | sort)
$(E)/dbf_top.json: $(E)/stamps/source.hash
	rm -rf $(E)/src
	mkdir -p $(E)/src
	tar cf - --exclude=__pycache__ $(ECO_TREES) | tar xf - -C $(E)/src
	patch -p1 -s -d $(E)/src --no-backup-if-mismatch < $(ECO_PATCH)
	python3 scripts/eco_design.py $(E)/src/designs/dbf_top.json $(E)/src $@

# SYNTHESIS
# The patched top, with the released settings.
eco1_RTL = $(filter-out $(E)/src/rtl/tile/%,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(E)/dbf_top.json 2>/dev/null))
eco1_synth_INPUTS = $(E)/dbf_top.json $(eco1_RTL) $(dbf_top_MACRO_LIBS) flow/synth.tcl flow/abc_delay.script
eco1_synth_SETTINGS = $(SYNTH_VT) $(DONT_USE) $(PERIOD_PS)
$(E)/1_synth.v: $(E)/stamps/synth.hash
	@mkdir -p $(E)/reports $(E)/logs
	TMPDIR=/tmp DESIGN=dbf_top OUT=$(E) FLOW_DIR=flow PERIOD_PS=$(PERIOD_PS) SYNTH_VT="$(SYNTH_VT)" \
	  DONT_USE="$(DONT_USE)" RTL_FILES="$(eco1_RTL)" MACRO_LIBS="$(dbf_top_MACRO_LIBS)" \
	  yosys -c flow/synth.tcl > $(E)/logs/1_synth.log 2>&1 || { tail -20 $(E)/logs/1_synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(E)/reports/synth_stat.rpt | head -3

# START
# The released top as make builds it, held to the released netlist's SHA-256.
# The released stages run first whenever the ECO is asked for, and do nothing
# when they are current.
.PHONY: eco1-released
eco1-released:
	$(MAKE) LEVEL=dbf_top eco gds

$(E)/start.txt: eco1-released
	@mkdir -p $(E)
	@expected=$$(awk '$$1 == "dbf_top.v" {print $$3}' runs/handoff/dbf_top_manifest.txt); \
	  built=$$(sha256sum $(TOP)/7_eco.v | cut -d' ' -f1); \
	  if [ -z "$$expected" ] || [ "$$expected" != "$$built" ]; then \
	    echo "eco start: FAIL, $(TOP)/7_eco.v is $$built, release 1.0 is $$expected"; exit 1; fi; \
	  echo "eco start: $(TOP)/7_eco.v equals release 1.0 ($$built)" > $@.new; \
	  cat $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ifneq ($(LEVEL),dbf_top)
$(TOP)/7_eco.odb $(TOP)/7_eco.v $(TOP)/7_eco.spef $(TOP)/scan_chains.json $(TOP)/1_synth.v &: eco1-released ;
$(filter-out %.lef,$(dbf_top_MACRO_VIEWS)) $(BUILD)/dbf_tile/7_eco.gds &: eco1-released ;
endif

# NETLIST PATCH
eco1_patch_INPUTS = $(E)/start.txt $(TOP)/1_synth.v $(E)/1_synth.v $(TOP)/7_eco.odb \
  flow/dbf_top_eco1/instances.tcl flow/dbf_top_eco1/netlist_json.tcl flow/dbf_top_eco1/changed_registers.tcl \
  flow/dbf_top_eco1/derive_patch.py $(dbf_top_MACRO_LIBS)
$(E)/patch.json: $(E)/stamps/patch.hash
	@mkdir -p $(E)/logs
	START_DB=$(TOP)/7_eco.odb OUT=$(E)/start_instances.txt $(OPENROAD) flow/dbf_top_eco1/instances.tcl > $(E)/logs/patch_instances.log 2>&1
	MACRO_LIBS="$(dbf_top_MACRO_LIBS)" NETLIST=$(TOP)/1_synth.v JSON=$(E)/released.json \
	  yosys -q -c flow/dbf_top_eco1/netlist_json.tcl > $(E)/logs/patch_json.log 2>&1
	MACRO_LIBS="$(dbf_top_MACRO_LIBS)" NETLIST=$(E)/1_synth.v JSON=$(E)/patched.json \
	  yosys -q -c flow/dbf_top_eco1/netlist_json.tcl >> $(E)/logs/patch_json.log 2>&1
	python3 flow/dbf_top_eco1/derive_patch.py --gold $(E)/released.json --gate $(E)/patched.json \
	  --instances $(E)/start_instances.txt --rename-script $(E)/renames.ys
	TMPDIR=/tmp MACRO_LIBS="$(dbf_top_MACRO_LIBS)" RELEASED=$(TOP)/1_synth.v PATCHED=$(E)/1_synth.v \
	  RENAMES=$(E)/renames.ys STATUS=$(E)/changed.txt yosys -c flow/dbf_top_eco1/changed_registers.tcl \
	  > $(E)/logs/patch_equiv.log 2>&1 || { tail -20 $(E)/logs/patch_equiv.log; exit 1; }
	python3 flow/dbf_top_eco1/derive_patch.py --gold $(E)/released.json --gate $(E)/patched.json \
	  --instances $(E)/start_instances.txt --changed $(E)/changed.txt --out $@ \
	  > $(E)/logs/patch.log || { cat $(E)/logs/patch.log; exit 1; }
	head -1 $(E)/logs/patch.log

# ECO STAGE
# The edit, then the released extraction stage on the result.
eco1_eco_INPUTS = $(E)/patch.json $(TOP)/7_eco.odb $(TOP)/7_eco.spef $(TOP)/scan_chains.json \
  flow/dbf_top_eco1/eco.tcl flow/dbf_top_eco1/session_timing.tcl flow/stages/extract.tcl scripts/flow_gds.py \
  flow/common.tcl flow/reports.tcl flow/dbf_top/setup.tcl $(wildcard constraints/dbf_top/*.sdc) \
  /opt/signoff/sdc.tcl $(KIT)/liberty_suppressions.tcl $(KIT)/setRC.tcl $(dbf_top_MACRO_VIEWS) $(BUILD)/dbf_tile/7_eco.gds
$(E)/8_eco1.odb: $(E)/stamps/eco.hash
	@mkdir -p $(E)/logs $(E)/reports
	START_DB=$(TOP)/7_eco.odb START_SPEF=$(TOP)/7_eco.spef PATCH=$(E)/patch.json \
	  CHAINS_IN=$(TOP)/scan_chains.json CHAINS_OUT=$(E)/scan_chains.json \
	  $(ECO_OPENROAD) flow/dbf_top_eco1/eco.tcl > $(E)/logs/8_eco1.log 2>&1 || { tail -30 $(E)/logs/8_eco1.log; exit 1; }
	@grep -h "^stage \|^eco: [0-9]\|^eco: 8_eco1\|^route:" $(E)/logs/8_eco1.log || true
	STAGE=8_eco1 $(ECO_OPENROAD) flow/stages/extract.tcl > $(E)/logs/8_eco1_extract.log 2>&1 \
	  || { tail -30 $(E)/logs/8_eco1_extract.log; exit 1; }
	@grep -h "^stage \|^clock " $(E)/logs/8_eco1_extract.log || true

# FROZEN EXCEPTIONS
# The sign-off configuration's [frozen] exceptions, from the ECO stage's list
# of removed cells, copied into signoff/ like the tile's views.
eco1_frozen_INPUTS = $(E)/stamps/eco.hash $(E)/8_eco1.odb scripts/eco_frozen.py
$(E)/dbf_top_eco1_removed.toml: $(E)/stamps/frozen.hash
	python3 scripts/eco_frozen.py $(E)/8_eco1_removed.txt $@
eco1-frozen: $(E)/dbf_top_eco1_removed.toml
	cp $< signoff/dbf_top_eco1_removed.toml

# GDS
# Streamed again from the DEF with short end segments folded, as the
# released top's GDS stage does.
eco1_gds_INPUTS = $(E)/stamps/eco.hash $(E)/8_eco1.odb flow/stages/gds.tcl scripts/def_short_ends.py scripts/flow_gds.py \
  $(BUILD)/dbf_tile/7_eco.gds
$(E)/8_eco1_gds.def: $(E)/stamps/gds.hash
	STAGE=8_eco1 $(ECO_OPENROAD) flow/stages/gds.tcl > $(E)/logs/8_eco1_gds.log 2>&1 \
	  || { tail -30 $(E)/logs/8_eco1_gds.log; exit 1; }
	@tail -1 $(E)/logs/8_eco1_gds.log

# VIEWS
# The released views stage reads a database named 7_eco, so the ECO's
# database and SPEF are linked under that name in a folder of their own.
eco1_views_INPUTS = $(E)/stamps/eco.hash $(E)/8_eco1.odb flow/stages/views.tcl scripts/view_tables.py
$(E)/views/dbf_top.lef: $(E)/stamps/views.hash
	rm -rf $(E)/views $(E)/views_stage
	mkdir -p $(E)/views_stage/logs $(E)/views_stage/reports
	ln -s ../8_eco1.odb $(E)/views_stage/7_eco.odb
	ln -s ../8_eco1.spef $(E)/views_stage/7_eco.spef
	$(foreach corner,slow:ss typical:tt fast:ff,CORNER=$(firstword $(subst :, ,$(corner))) LEVEL=dbf_top \
	  BUILD_DIR=$(E)/views_stage NUM_CORES=$(NUM_CORES) $(OPENROAD) flow/stages/views.tcl \
	  > $(E)/views_stage/logs/views_$(lastword $(subst :, ,$(corner))).log 2>&1 \
	  || { tail -30 $(E)/views_stage/logs/views_$(lastword $(subst :, ,$(corner))).log; exit 1; } ;)
	python3 scripts/view_tables.py --derate $(E)/views_stage/views/dbf_top_early_derate.sdc dbf_top \
	  $(E)/views_stage/views/model/dbf_top_ss.ports $(E)/views_stage/views/model/dbf_top_tt.ports \
	  $(E)/views_stage/views/model/dbf_top_ff.ports
	mv $(E)/views_stage/views $(E)/views

# SIGN-OFF OF THE ECO TOP
# The own checks read the ECO's database, netlist, chains and design file.
dbf_top_eco1_CHECKS := signoff $(OWN_CHECKS) flat_timing
dbf_top_eco1_check_signoff = signoff run signoff/dbf_top_eco1.toml $(SIGNOFF_ARGS)
dbf_top_eco1_check_floorplan = LEVEL=dbf_top CHECK_DB=$(E)/8_eco1.odb CHECK_CHAINS=$(E)/scan_chains.json \
  openroad -no_init -exit scripts/check_floorplan.tcl
dbf_top_eco1_check_vt_share = LEVEL=dbf_top CHECK_DB=$(E)/8_eco1.odb openroad -no_init -exit scripts/check_vt_share.tcl
dbf_top_eco1_check_clock = LEVEL=dbf_top BUILD_DIR=$(E) CHECK_DB=$(E)/8_eco1.odb openroad -no_init -exit scripts/check_clock.tcl
dbf_top_eco1_check_scan_shift = python3 scripts/scan_shift.py $(E)/dbf_top.json --netlist $(E)/8_eco1.v \
  --chains $(E)/scan_chains.json
dbf_top_eco1_check_reset_xcheck = python3 scripts/reset_xcheck.py $(E)/dbf_top.json
dbf_top_eco1_check_flat_timing = FLAT_TOP_DIR=build/signoff/dbf_top_eco1 openroad -no_init -exit scripts/flat_timing.tcl
$(eval $(call level_checks,dbf_top_eco1))
