# HAND-OFF
# One folder a level under $(BUILD)/handoff, for chip integration, from the
# databases that signoff judged: release 1.2 gives the top in outline B
# (build/dbf_top_fp2) beside the released tile. The stage targets come first
# and do nothing when they are current. handoff-dbf_tile and handoff-dbf_top
# gather a folder from the build as it stands. RUN names the run that built
# the databases, for the manifest: make handoff RUN=release-1.2
HANDOFF := $(BUILD)/handoff
RUN ?=

# VIEWS
# Each view as NAME=SOURCE, from a level's folder and its last stage. The SPEF
# of every corner is one extraction, because the kit's extraction rules hold a
# single corner (scripts/handoff_spef.tcl). The SDCs are the committed ones
# with every reference pin written out (scripts/handoff_sdc.tcl).
handoff_views = $(1).gds=$(2)/$(3).gds \
  $(1).lef=$(2)/views/$(1).lef \
  $(foreach corner,ss tt ff,$(1)_$(corner).lib=$(2)/views/$(1)_$(corner).lib) \
  $(1)_pins.txt=$(2)/views/$(1)_pins.txt \
  $(1).v=$(2)/$(3).v \
  $(foreach corner,ss tt ff,$(1)_$(corner).spef=$(HANDOFF)/spef/$(1).spef) \
  $(foreach mode,func scan,$(1)_$(mode).sdc=$(HANDOFF)/sdc/$(1)_$(mode).sdc)
dbf_tile_HANDOFF_DB = $(BUILD)/dbf_tile/7_eco.odb
dbf_top_HANDOFF_DB = $(BUILD)/dbf_top_fp2/7_eco.odb
dbf_tile_HANDOFF = $(call handoff_views,dbf_tile,$(BUILD)/dbf_tile,7_eco) \
  dbf_tile_early_derate.sdc=$(BUILD)/dbf_tile/views/dbf_tile_early_derate.sdc
dbf_top_HANDOFF = $(call handoff_views,dbf_top,$(BUILD)/dbf_top_fp2,7_eco)
# Release 1.2 has its own modes.
dbf_top_HANDOFF_SDC = func constraints/dbf_top_fp2/func.sdc scan constraints/dbf_top_fp2/scan.sdc

.PHONY: handoff handoff-run handoff-dbf_tile handoff-dbf_top
handoff: handoff-run
	$(MAKE) LEVEL=dbf_tile views
	$(MAKE) fp2 fp2-views
	$(MAKE) handoff-dbf_tile handoff-dbf_top

handoff-run:
	@test -n "$(strip $(RUN))" || { echo "handoff: FAIL, no RUN given: name the run that built the databases (RUN=release-1.2)"; exit 1; }

# A level's folder is written afresh, and a missing or empty view fails it.
# The self-contained SDCs are held to the committed ones on the same
# database, one corner a session, before they are gathered.
handoff-dbf_tile handoff-dbf_top: handoff-%: handoff-run
	@mkdir -p $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/logs
	ODB=$($*_HANDOFF_DB) SPEF=$(HANDOFF)/spef/$*.spef $(OPENROAD) scripts/handoff_spef.tcl \
	  > $(HANDOFF)/logs/$*_spef.log 2>&1 || { tail -20 $(HANDOFF)/logs/$*_spef.log; exit 1; }
	@tail -1 $(HANDOFF)/logs/$*_spef.log
	LEVEL=$* COMMITTED_SDC="$($*_HANDOFF_SDC)" ODB=$($*_HANDOFF_DB) SPEF=$(HANDOFF)/spef/$*.spef OUT=$(HANDOFF)/sdc BUILD_DIR=$(HANDOFF)/work/$* \
	  TILE_VIEWS=$(TILE_VIEWS) NUM_CORES=$(NUM_CORES) $(OPENROAD) scripts/handoff_sdc.tcl \
	  > $(HANDOFF)/logs/$*_sdc.log 2>&1 || { tail -20 $(HANDOFF)/logs/$*_sdc.log; exit 1; }
	@grep "^handoff_sdc:" $(HANDOFF)/logs/$*_sdc.log
	LEVEL=$* COMMITTED_SDC="$($*_HANDOFF_SDC)" ODB=$($*_HANDOFF_DB) SPEF=$(HANDOFF)/spef/$*.spef SDC_DIR=$(HANDOFF)/sdc BUILD_DIR=$(HANDOFF)/work/$* \
	  TILE_VIEWS=$(TILE_VIEWS) NUM_CORES=$(NUM_CORES) $(OPENROAD) scripts/handoff_sdc_compare.tcl \
	  > $(HANDOFF)/logs/$*_sdc_compare.log 2>&1 || { tail -30 $(HANDOFF)/logs/$*_sdc_compare.log; exit 1; }
	@tail -1 $(HANDOFF)/logs/$*_sdc_compare.log
	python3 scripts/handoff_folder.py --level $* --run "$(RUN)" --database $($*_HANDOFF_DB) \
	  --out $(HANDOFF)/$* $($*_HANDOFF)
