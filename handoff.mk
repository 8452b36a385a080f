# HAND-OFF
# One folder a level under $(BUILD)/handoff, for chip integration, from the
# databases that signoff judged. The stage targets come first and do nothing
# when they are current. handoff-dbf_tile and handoff-dbf_top gather a folder
# from the build as it stands. RUN names the run that built the databases, for
# the manifest: make handoff RUN=top-9
HANDOFF := $(BUILD)/handoff
RUN ?=

# VIEWS
# Each view as NAME=SOURCE. The SPEF of every corner is one extraction, because
# the kit's extraction rules hold a single corner (scripts/handoff_spef.tcl).
handoff_views = $(1).gds=$(BUILD)/$(1)/7_eco.gds \
  $(1).lef=$(BUILD)/$(1)/views/$(1).lef \
  $(foreach corner,ss tt ff,$(1)_$(corner).lib=$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
  $(1)_pins.txt=$(BUILD)/$(1)/views/$(1)_pins.txt \
  $(1).v=$(BUILD)/$(1)/7_eco.v \
  $(foreach corner,ss tt ff,$(1)_$(corner).spef=$(HANDOFF)/spef/$(1).spef) \
  $(1)_func.sdc=constraints/$(1)/func.sdc \
  $(1)_scan.sdc=constraints/$(1)/scan.sdc
dbf_tile_HANDOFF = $(call handoff_views,dbf_tile) \
  dbf_tile_early_derate.sdc=$(BUILD)/dbf_tile/views/dbf_tile_early_derate.sdc
dbf_top_HANDOFF = $(call handoff_views,dbf_top)

.PHONY: handoff handoff-run handoff-dbf_tile handoff-dbf_top
handoff: handoff-run
	$(MAKE) LEVEL=dbf_tile views
	$(MAKE) LEVEL=dbf_top gds views
	$(MAKE) handoff-dbf_tile handoff-dbf_top

handoff-run:
	@test -n "$(strip $(RUN))" || { echo "handoff: FAIL, no RUN given: name the run that built the databases (RUN=top-9)"; exit 1; }

# A level's folder is written afresh, and a missing or empty view fails it.
handoff-dbf_tile handoff-dbf_top: handoff-%: handoff-run
	@mkdir -p $(HANDOFF)/spef $(HANDOFF)/logs
	ODB=$(BUILD)/$*/7_eco.odb SPEF=$(HANDOFF)/spef/$*.spef $(OPENROAD) scripts/handoff_spef.tcl \
	  > $(HANDOFF)/logs/$*_spef.log 2>&1 || { tail -20 $(HANDOFF)/logs/$*_spef.log; exit 1; }
	@tail -1 $(HANDOFF)/logs/$*_spef.log
	python3 scripts/handoff_folder.py --level $* --run "$(RUN)" --database $(BUILD)/$*/7_eco.odb \
	  --out $(HANDOFF)/$* $($*_HANDOFF)
