# RELEASE 1.2 TOP
# Release 1.1's function with the descriptor order repaired, in outline B
# (plan, Outline and utilization), built afresh. make applies the release 1.1
# patch and the repair to a copy of the sources, as the ECO does, and
# implements the top from it with the released stages.
#
# The released stage scripts read flow/dbf_top/NAME.tcl. Release 1.2 runs them
# from a tree of links in its build folder, in which flow/dbf_top/ holds
# flow/dbf_top_fp2/NAME.tcl where release 1.2 has its own file and the released
# file otherwise, and release 1.2's files that release 1.0 lacks (its second
# ECO stage), and flow/dbf_top_released/ holds the released files for a
# release 1.2 file that reads one of them. The released files stay as they
# are, so releases 1.0 and 1.1 still build from them, and the stamps hash the
# release 1.2 file in their place.
FP2 := dbf_top_fp2
F := $(BUILD)/$(FP2)
FP2_TREE := $(F)/tree
FP2_LINKED := Makefile ci.mk eco.mk fp2.mk handoff.mk signoff.mk constraints designs eco model rtl \
  scripts signoff tb tests views
# The top is the longer build, so its stages take 14 threads, beside the
# tile's 8 until the tile is built. The count is fixed, so that a run repeats.
FP2_CORES := 14
# CI synthesizes the top on views of the tile that it has just placed.
FP2_TILE_VIEWS ?= views
FP2_MAKE = $(MAKE) -C $(FP2_TREE) LEVEL=dbf_top B=build/$(FP2) NUM_CORES=$(FP2_CORES) TILE_VIEWS=$(FP2_TILE_VIEWS) \
  dbf_top_RTL="$(fp2_RTL)"

.PHONY: fp2 fp2-tree fp2-source fp2-synth fp2-floorplan fp2-place_global fp2-place fp2-cts fp2-route_global \
  fp2-route_detail fp2-route fp2-finish fp2-eco_routed fp2-eco fp2-gds fp2-views
fp2: fp2-gds

# The tree is made again on every call, from links only.
fp2-tree:
	rm -rf $(FP2_TREE)
	mkdir -p $(FP2_TREE)/flow/dbf_top
	ln -s $(abspath $(BUILD)) $(FP2_TREE)/build
	for entry in $(FP2_LINKED); do ln -s $(CURDIR)/$$entry $(FP2_TREE)/$$entry; done
	for entry in flow/*; do \
	  [ $$entry = flow/dbf_top ] || ln -s $(CURDIR)/$$entry $(FP2_TREE)/$$entry; done
	ln -s $(CURDIR)/flow/dbf_top $(FP2_TREE)/flow/dbf_top_released
	for file in flow/dbf_top/*; do \
	  own=flow/$(FP2)/$$(basename $$file); \
	  if [ -e $$own ]; then ln -s $(CURDIR)/$$own $(FP2_TREE)/$$file; else ln -s $(CURDIR)/$$file $(FP2_TREE)/$$file; fi; done
	for own in flow/$(FP2)/*; do \
	  [ -e $(FP2_TREE)/flow/dbf_top/$$(basename $$own) ] || ln -s $(CURDIR)/$$own $(FP2_TREE)/flow/dbf_top/$$(basename $$own); done

# PATCHED COPY
# The patches apply in this order, each to the result of the one before.
FP2_PATCHES := eco/saturation_count.patch eco/descriptor_order.patch eco/write_select.patch
# The copy's design file names release 1.2's own flow setup and SDC.
FP2_DESIGN_FLOW := --flow-config flow/$(FP2)/setup.tcl --flow-sdc constraints/$(FP2)/func.sdc
fp2_source_INPUTS = $(FP2_PATCHES) scripts/eco_design.py \
  $(shell find $(ECO_TREES) -type f -not -path "*/__pycache__/*" | sort)
$(F)/stamps/fp2_source.hash: $(fp2_source_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ echo "$(FP2_DESIGN_FLOW)"; sha256sum $(fp2_source_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(F)/dbf_top.json: $(F)/stamps/fp2_source.hash
	rm -rf $(F)/src
	mkdir -p $(F)/src
	tar cf - --exclude=__pycache__ $(ECO_TREES) | tar xf - -C $(F)/src
	for patch in $(FP2_PATCHES); do patch -p1 -s -d $(F)/src --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_design.py $(F)/src/designs/dbf_top.json $(F)/src $@ $(FP2_DESIGN_FLOW)
fp2-source: $(F)/dbf_top.json
fp2_RTL = $(filter-out $(F)/src/rtl/tile/%,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(F)/dbf_top.json 2>/dev/null))

# STAGES
# The top reads the tile's committed views, which sign-off holds to a fresh
# build of the tile (its rebuilt check), so the stages up to routing run beside
# the tile's build. Finishing merges the tile's GDS and the ECO reads its
# database, so those stages wait for the tile. Each stage target builds every
# earlier stage that is not current, as the released levels do.
fp2-synth fp2-floorplan fp2-place_global fp2-place fp2-cts fp2-route_global fp2-route_detail \
fp2-route: fp2-%: fp2-tree fp2-source
	$(FP2_MAKE) $*

fp2-finish fp2-eco_routed fp2-eco fp2-gds fp2-views: fp2-%: fp2-tree fp2-source
	$(MAKE) LEVEL=dbf_tile views
	$(FP2_MAKE) $*

# SIGN-OFF
# As for release 1.1's top, on the release 1.2 database, netlist and chains
# and the patched design file. The floorplan check reads the setup of the
# level, so it runs in the tree.
dbf_top_fp2_CHECKS := signoff $(OWN_CHECKS) flat_timing
dbf_top_fp2_check_signoff = signoff run signoff/dbf_top_fp2.toml $(SIGNOFF_ARGS)
dbf_top_fp2_check_floorplan = cd $(FP2_TREE) && LEVEL=dbf_top CHECK_DB=build/$(FP2)/7_eco.odb \
  CHECK_CHAINS=build/$(FP2)/scan_chains.json openroad -no_init -exit scripts/check_floorplan.tcl
dbf_top_fp2_check_vt_share = LEVEL=dbf_top CHECK_DB=$(F)/7_eco.odb openroad -no_init -exit scripts/check_vt_share.tcl
dbf_top_fp2_check_clock = LEVEL=dbf_top BUILD_DIR=$(F) CHECK_DB=$(F)/7_eco.odb openroad -no_init -exit scripts/check_clock.tcl
dbf_top_fp2_check_scan_shift = python3 scripts/scan_shift.py $(F)/dbf_top.json --netlist $(F)/7_eco.v \
  --chains $(F)/scan_chains.json
dbf_top_fp2_check_reset_xcheck = python3 scripts/reset_xcheck.py $(F)/dbf_top.json
dbf_top_fp2_check_flat_timing = FLAT_TOP_DIR=build/signoff/dbf_top_fp2 FLAT_FUNC_SDC=constraints/dbf_top_fp2/func.sdc \
  FLAT_SCAN_SDC=constraints/dbf_top_fp2/scan.sdc \
  openroad -no_init -exit scripts/flat_timing.tcl

.PHONY: build-dbf_top_fp2 build-dbf_top_fp2-route signoff-dbf_top_fp2
build-dbf_top_fp2: build-dbf_tile build-dbf_top_fp2-route
	$(MAKE) -j1 fp2
build-dbf_top_fp2-route:
	$(MAKE) -j1 fp2-route
check-dbf_top_fp2-signoff: check-dbf_tile-signoff
check-dbf_top_fp2-flat_timing: check-dbf_top_fp2-signoff check-dbf_tile-signoff
$(eval $(call level_checks,dbf_top_fp2))
