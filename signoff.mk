# SIGN-OFF
# Both levels from the committed files to GDS, ECO included, then the signoff
# command and the own checks at each level. A level's verdict is PASS only when
# signoff says SIGNOFF PASS and every own check passes. Runs for hours.
#
# Each check is a target of its own, so that `make -j4 signoff` runs the tile's
# checks while the top is built, and the top's checks side by side. The stages
# themselves are built one at a time (-j1): their thread count is NUM_CORES.
VERDICTS := $(BUILD)/verdicts
OWN_CHECKS := floorplan vt_share clock scan_shift reset_xcheck
dbf_tile_CHECKS := signoff $(OWN_CHECKS)
dbf_top_CHECKS := signoff $(OWN_CHECKS) flat_timing

# The command of each check, by level. A check passes when its command exits
# with 0 and its log has no FAIL; one that cannot run fails.
# SIGNOFF_ARGS passes options to signoff, such as --record.
check_signoff = signoff run signoff/$(1).toml $(SIGNOFF_ARGS)
check_floorplan = LEVEL=$(1) CHECK_DB=$(BUILD)/$(1)/7_eco.odb openroad -no_init -exit scripts/check_floorplan.tcl
check_vt_share = LEVEL=$(1) openroad -no_init -exit scripts/check_vt_share.tcl
check_clock = LEVEL=$(1) CHECK_DB=$(BUILD)/$(1)/7_eco.odb openroad -no_init -exit scripts/check_clock.tcl
check_scan_shift = python3 scripts/scan_shift.py $(1)
check_reset_xcheck = python3 scripts/reset_xcheck.py designs/$(1).json
check_flat_timing = openroad -no_init -exit scripts/flat_timing.tcl

.PHONY: signoff signoff-dbf_tile signoff-dbf_top signoff-dbf_top_eco1 build-dbf_tile build-dbf_top build-dbf_top_eco1
# Release 1.2: the tile and the top in outline B. The superseded tops' own
# sign-off runs, outside make signoff and CI, are make signoff-dbf_top (1.0)
# and signoff-dbf_top_eco1 (1.1).
signoff: signoff-dbf_tile signoff-dbf_top_fp2
	@cat $(VERDICTS)/dbf_tile.txt $(VERDICTS)/dbf_top_fp2.txt
	@! grep -q "^level .*: \(OPEN\|FAIL\)" $(VERDICTS)/dbf_tile.txt $(VERDICTS)/dbf_top_fp2.txt

build-dbf_tile:
	$(MAKE) -j1 LEVEL=dbf_tile views
build-dbf_top: build-dbf_tile
	$(MAKE) -j1 LEVEL=dbf_top eco gds
build-dbf_top_eco1: build-dbf_top
	$(MAKE) -j1 eco1

# The top's signoff reads the tile's run (levels), and flat timing reads both
# levels' sign-off layouts and parasitics.
check-dbf_top-signoff: check-dbf_tile-signoff
check-dbf_top-flat_timing: check-dbf_top-signoff check-dbf_tile-signoff
check-dbf_top_eco1-signoff: check-dbf_tile-signoff
check-dbf_top_eco1-flat_timing: check-dbf_top_eco1-signoff check-dbf_tile-signoff

# One check: its log and a one-line outcome in VERDICTS/LEVEL/: pass, OPEN
# where the check reports a miss that signoff/pending lists, or FAIL. The
# signoff line carries the command's own last line (SIGNOFF PASS, OPEN or FAIL).
# A level is PASS when every line passes, FAIL when any fails or signoff gave
# no verdict, and OPEN otherwise.
define level_checks
check-$(1)-%: build-$(1)
	@mkdir -p $(VERDICTS)/$(1)
	@rm -f $(VERDICTS)/$(1)/$$*.txt
	@log=$(VERDICTS)/$(1)/$$*.log; \
	  if [ "$$*" = signoff ]; then \
	    { $$(call $$(if $$(value $(1)_check_$$*),$(1)_check_$$*,check_$$*),$(1)) ; } > $$$$log 2>&1 || true; outcome=$$$$(tail -1 $$$$log); \
	  elif ! { $$(call $$(if $$(value $(1)_check_$$*),$(1)_check_$$*,check_$$*),$(1)) ; } > $$$$log 2>&1 || grep -q FAIL $$$$log; then \
	    outcome="FAIL, see $$$$log"; \
	  elif grep -q "OPEN" $$$$log; then outcome="OPEN, on the pending list, see $$$$log"; \
	  else outcome=pass; fi; \
	  echo "$$*: $$$$outcome" | tee $(VERDICTS)/$(1)/$$*.txt

signoff-$(1): $(addprefix check-$(1)-,$($(1)_CHECKS))
	@cat $(addprefix $(VERDICTS)/$(1)/,$(addsuffix .txt,$($(1)_CHECKS))) > $(VERDICTS)/$(1).txt
	@{ if grep -q ": FAIL\|: SIGNOFF FAIL\|: SIGNOFF ERROR" $(VERDICTS)/$(1).txt \
	    || ! grep -q "^signoff: SIGNOFF \(PASS\|OPEN\)" $(VERDICTS)/$(1).txt; then echo "level $(1): FAIL"; \
	  elif grep -q "^signoff: SIGNOFF OPEN\|: OPEN" $(VERDICTS)/$(1).txt; then echo "level $(1): OPEN"; \
	  else echo "level $(1): PASS"; fi; } | tee -a $(VERDICTS)/$(1).txt
endef
$(eval $(call level_checks,dbf_tile))
$(eval $(call level_checks,dbf_top))
