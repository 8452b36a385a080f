# SIGN-OFF
# Both levels from the committed files to GDS, ECO included, then the signoff
# command and the own checks at each level. A level's verdict is PASS only when
# signoff says SIGNOFF PASS and every own check passes. Runs for hours.
VERDICTS := $(BUILD)/verdicts

.PHONY: signoff signoff-dbf_tile signoff-dbf_top
signoff: signoff-dbf_tile signoff-dbf_top
	@cat $(VERDICTS)/dbf_tile.txt $(VERDICTS)/dbf_top.txt
	@! grep -q "^level .*: \(FAIL\|OPEN\)" $(VERDICTS)/dbf_tile.txt $(VERDICTS)/dbf_top.txt

# One command and its outcome a line. A check that cannot run fails.
define own_check
	@{ $(2) ; } > $(VERDICTS)/$(LEVEL_NAME)_$(1).log 2>&1 \
	  && echo "$(1): pass" >> $(VERDICTS)/$(LEVEL_NAME).txt \
	  || echo "$(1): FAIL, see $(VERDICTS)/$(LEVEL_NAME)_$(1).log" >> $(VERDICTS)/$(LEVEL_NAME).txt
endef

define signoff_level
	@mkdir -p $(VERDICTS)
	@rm -f $(VERDICTS)/$(LEVEL_NAME).txt
	signoff run signoff/$(LEVEL_NAME).toml > $(VERDICTS)/$(LEVEL_NAME)_signoff.log 2>&1 || true
	@echo "signoff: $$(tail -1 $(VERDICTS)/$(LEVEL_NAME)_signoff.log)" >> $(VERDICTS)/$(LEVEL_NAME).txt
	$(call own_check,floorplan,LEVEL=$(LEVEL_NAME) CHECK_DB=$(BUILD)/$(LEVEL_NAME)/7_eco.odb openroad -no_init -exit scripts/check_floorplan.tcl | tee /dev/stderr | ! grep -q FAIL)
	$(call own_check,vt_share,LEVEL=$(LEVEL_NAME) openroad -no_init -exit scripts/check_vt_share.tcl | tee /dev/stderr | ! grep -q FAIL)
	$(call own_check,clock,LEVEL=$(LEVEL_NAME) CHECK_DB=$(BUILD)/$(LEVEL_NAME)/7_eco.odb openroad -no_init -exit scripts/check_clock.tcl | tee /dev/stderr | ! grep -q FAIL)
	$(call own_check,scan_shift,python3 scripts/scan_shift.py $(LEVEL_NAME))
	$(call own_check,reset_xcheck,python3 scripts/reset_xcheck.py designs/$(LEVEL_NAME).json)
endef

signoff-dbf_tile: LEVEL_NAME := dbf_tile
signoff-dbf_tile:
	$(MAKE) LEVEL=dbf_tile views
	$(signoff_level)
	@{ grep -q "^signoff: SIGNOFF PASS" $(VERDICTS)/dbf_tile.txt && ! grep -q FAIL $(VERDICTS)/dbf_tile.txt \
	  && echo "level dbf_tile: PASS" || echo "level dbf_tile: OPEN"; } | tee -a $(VERDICTS)/dbf_tile.txt

signoff-dbf_top: LEVEL_NAME := dbf_top
signoff-dbf_top: signoff-dbf_tile
	$(MAKE) LEVEL=dbf_top eco gds
	$(signoff_level)
	$(call own_check,flat_timing,openroad -no_init -exit scripts/flat_timing.tcl | tee /dev/stderr | ! grep -q FAIL)
	@{ grep -q "^signoff: SIGNOFF PASS" $(VERDICTS)/dbf_top.txt && ! grep -q FAIL $(VERDICTS)/dbf_top.txt \
	  && echo "level dbf_top: PASS" || echo "level dbf_top: OPEN"; } | tee -a $(VERDICTS)/dbf_top.txt
