# CI
# Every landing: the bench, mutants and coverage of the tile and of the
# release 1.2 top, the model's own tests, the tile through global placement
# with its checks, the early sign-off run of the tile and of the release 1.2
# top, and the floorplan target. The superseded releases 1.0 and 1.1
# (make top, make eco1, signoff/dbf_top.toml, signoff/dbf_top_eco1.toml) are
# left out: they carry the descriptor order fault that release 1.2 mends.
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-model ci-tile-function ci-fp2-function ci-tile-early ci-top-early \
  ci-floorplan
ci: ci-model ci-tile-function ci-fp2-function ci-tile-early ci-top-early ci-floorplan
	@echo "ci: $(words $^) passed, 0 failed"

ci-model:
	python3 -m pytest -q model tests
	python3 tests/cases/generate.py --check

ci-tile-function:
	signoff run signoff/dbf_tile.toml --only $(SIGNOFF_FUNCTION) --out $(CI_OUT)/dbf_tile_function \
	  | tee $(CI_OUT)/dbf_tile_function.log
	! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" $(CI_OUT)/dbf_tile_function.log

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

# The release 1.2 top is held on its synthesized netlist, with the tile read
# by views of the tile that CI has just placed.
PLACED_VIEWS := $(BUILD)/dbf_tile/views_placed
$(PLACED_VIEWS)/dbf_tile.lef: ci-place flow/stages/views_placed.tcl
	$(MAKE) LEVEL=dbf_tile views-placed

.PHONY: views-placed
views-placed:
	$(call openroad_stage,views_placed,CORNER=slow)
	$(call openroad_stage,views_placed,CORNER=typical)
	$(call openroad_stage,views_placed,CORNER=fast)

ci-top-early: $(PLACED_VIEWS)/dbf_tile.lef
	$(MAKE) fp2-synth FP2_TILE_VIEWS=$(abspath $(PLACED_VIEWS))
	signoff run signoff/dbf_top_fp2.toml --early $(BUILD)/dbf_top_fp2/1_synth.v -D tile_views=$(PLACED_VIEWS) --out $(CI_OUT)/dbf_top_early \
	  | tee $(CI_OUT)/dbf_top_early.log
	! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" $(CI_OUT)/dbf_top_early.log

ci-floorplan: ci-place
	LEVEL=dbf_tile openroad -no_init -no_splash -exit scripts/check_floorplan.tcl | grep "^floorplan\|^  "

$(shell mkdir -p $(CI_OUT))
