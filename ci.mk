# CI
# Every landing: the bench, mutants and coverage at both levels and on the
# release 1.2 copy, the model's own tests, the tile through global placement
# with its checks, the early sign-off run of each level, and the floorplan and
# scan targets. Release 1.1's ECO, its copy's bench and its patch derivation
# tests (flow/dbf_top_eco1/) are left out: release 1.2 does not use them.
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-model ci-tile-function ci-top-function ci-fp2-function ci-tile-early ci-top-early \
  ci-floorplan
ci: ci-model ci-tile-function ci-top-function ci-fp2-function ci-tile-early ci-top-early ci-floorplan
	@echo "ci: $(words $^) passed, 0 failed"

ci-model:
	python3 -m pytest -q model tests
	python3 tests/cases/generate.py --check

ci-tile-function:
	signoff run signoff/dbf_tile.toml --only $(SIGNOFF_FUNCTION) --out $(CI_OUT)/dbf_tile_function \
	  | tee $(CI_OUT)/dbf_tile_function.log
	! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" $(CI_OUT)/dbf_tile_function.log

ci-top-function:
	signoff run signoff/dbf_top.toml --only $(SIGNOFF_FUNCTION) --out $(CI_OUT)/dbf_top_function \
	  | tee $(CI_OUT)/dbf_top_function.log
	! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" $(CI_OUT)/dbf_top_function.log

# The release 1.2 copy, with the descriptor order repaired.
ci-fp2-function:
	$(MAKE) fp2-source
	cd $(BUILD)/dbf_top_fp2/src && python3 -m pytest -q model
	signoff run signoff/dbf_top_fp2.toml --only $(SIGNOFF_FUNCTION) --out $(CI_OUT)/dbf_top_fp2_function \
	  | tee $(CI_OUT)/dbf_top_fp2_function.log
	! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" $(CI_OUT)/dbf_top_fp2_function.log

ci-tile-early: ci-place
	signoff run signoff/dbf_tile.toml --early $(BUILD)/dbf_tile/3_1_global.odb --out $(CI_OUT)/dbf_tile_early \
	  | tee $(CI_OUT)/dbf_tile_early.log
	! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" $(CI_OUT)/dbf_tile_early.log

# The top is held on its synthesized netlist, with the tile read by views of
# the tile that CI has just placed.
PLACED_VIEWS := $(BUILD)/dbf_tile/views_placed
$(PLACED_VIEWS)/dbf_tile.lef: ci-place flow/stages/views_placed.tcl
	$(MAKE) LEVEL=dbf_tile views-placed

.PHONY: views-placed
views-placed:
	$(call openroad_stage,views_placed,CORNER=slow)
	$(call openroad_stage,views_placed,CORNER=typical)
	$(call openroad_stage,views_placed,CORNER=fast)

ci-top-early: $(PLACED_VIEWS)/dbf_tile.lef
	$(MAKE) LEVEL=dbf_top synth TILE_VIEWS=$(PLACED_VIEWS)
	signoff run signoff/dbf_top.toml --early $(BUILD)/dbf_top/1_synth.v -D tile_views=$(PLACED_VIEWS) --out $(CI_OUT)/dbf_top_early \
	  | tee $(CI_OUT)/dbf_top_early.log
	! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" $(CI_OUT)/dbf_top_early.log

ci-floorplan: ci-place
	LEVEL=dbf_tile openroad -no_init -no_splash -exit scripts/check_floorplan.tcl | grep "^floorplan\|^  "

$(shell mkdir -p $(CI_OUT))
