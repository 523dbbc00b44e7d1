# ============================================================================
# tile.mk                         Stages of the ring tile
# ============================================================================

TILE_DIR := $(BUILD)/ring_tile
TILE_RTL ?= rtl/ring_pkg.sv $(filter-out rtl/ring_pkg.sv rtl/ring_top.sv,$(wildcard rtl/*.sv))

SYNTH_TOP_ring_tile    := ring_tile
SYNTH_FILES_ring_tile   = $(TILE_RTL)
SYNTH_SDC_ring_tile    := constraints/ring_tile.sdc
SYNTH_PARAMS_ring_tile :=
SYNTH_KEEP_ring_tile   := me_domain
SYNTH_MODELS_ring_tile := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/AND2x2_ASAP7_75t_L.sv

TILE_VARS = TILE_DIR=$(TILE_DIR) TILE_SDC=constraints/ring_tile.sdc

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-place tile-abstract tile-equiv tile-lint tile-early

tile: $(TILE_DIR)/reports/3_place_timing.rpt
tile-synth: $(TILE_DIR)/synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pdn: $(TILE_DIR)/2_pdn.odb
tile-place: $(TILE_DIR)/3_place.odb
tile-equiv: $(TILE_DIR)/equiv_place.log
tile-abstract: $(TILE_DIR)/ring_tile.lef $(TILE_DIR)/ring_tile_fast.lib $(TILE_DIR)/ring_tile_typical.lib

tile-lint:
	$(call lint,ring_tile,$(TILE_RTL) $(SYNTH_MODELS_ring_tile))

# ----------------------------------------------------------------------------
# Floorplan: die, rows, supply regions, taps and pins
# ----------------------------------------------------------------------------

$(TILE_DIR)/2_floorplan.md5: FORCE | $(TILE_DIR)/synth.v
	$(call stamp,$@,$(TILE_DIR)/synth.v $(TILE_DIR)/ports.json flow/tile/plan.py \
	  flow/tile/floorplan.tcl flow/tile/common.tcl rtl/ring_tile.sv rtl/me_domain.sv, $(THREADS))

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/2_floorplan.md5
	$(PYTHON) flow/tile/plan.py --netlist $(TILE_DIR)/synth.v --ports $(TILE_DIR)/ports.json \
	  --lefs $(KIT_CELL_LEFS) --rtl rtl/ring_tile.sv rtl/me_domain.sv --out $(TILE_DIR)
	$(call pnr,flow/tile/floorplan.tcl,$(TILE_DIR)/logs/2_1_floorplan.log,$(TILE_VARS))

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

$(TILE_DIR)/2_pdn.md5: FORCE | $(TILE_DIR)/2_floorplan.odb
	$(call stamp,$@,$(TILE_DIR)/2_floorplan.md5 flow/tile/pdn.tcl flow/tile/common.tcl, $(THREADS))

$(TILE_DIR)/2_pdn.odb: $(TILE_DIR)/2_pdn.md5
	$(call pnr,flow/tile/pdn.tcl,$(TILE_DIR)/logs/2_2_pdn.log,$(TILE_VARS))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(TILE_DIR)/3_place.md5: FORCE | $(TILE_DIR)/2_pdn.odb
	$(call stamp,$@,$(TILE_DIR)/2_pdn.md5 flow/tile/place.tcl flow/tile/common.tcl \
	  constraints/ring_tile.sdc, $(THREADS))

$(TILE_DIR)/3_place.odb: $(TILE_DIR)/3_place.md5
	$(call pnr,flow/tile/place.tcl,$(TILE_DIR)/logs/3_place.log,$(TILE_VARS))

# ----------------------------------------------------------------------------
# Placed timing at the slow corner
# ----------------------------------------------------------------------------

$(TILE_DIR)/3_report.md5: FORCE | $(TILE_DIR)/3_place.odb
	$(call stamp,$@,$(TILE_DIR)/3_place.md5 flow/tile/report.tcl flow/tile/common.tcl, $(THREADS))

$(TILE_DIR)/reports/3_place_timing.rpt: $(TILE_DIR)/3_report.md5
	$(call pnr,flow/tile/report.tcl,$(TILE_DIR)/logs/3_report.log,$(TILE_VARS))
	@grep -E '^(wns|tns|utilization|groute_overflow)' $@ || true

# ----------------------------------------------------------------------------
# Abstract and timing view for the top, from the placed tile
# ----------------------------------------------------------------------------

$(TILE_DIR)/abstract.md5: FORCE | $(TILE_DIR)/3_place.odb
	$(call stamp,$@,$(TILE_DIR)/3_place.md5 flow/tile/abstract.tcl flow/tile/common.tcl \
	  constraints/ring_tile.sdc, $(THREADS))

$(TILE_DIR)/ring_tile.lef: $(TILE_DIR)/abstract.md5
	$(call pnr,flow/tile/abstract.tcl,$(TILE_DIR)/logs/3_abstract.log,$(TILE_VARS))

# Fast and typical views, one corner a session
$(TILE_DIR)/views.md5: FORCE | $(TILE_DIR)/3_place.odb
	$(call stamp,$@,$(TILE_DIR)/3_place.md5 flow/tile/timing_view.tcl flow/tile/common.tcl \
	  constraints/ring_tile.sdc, $(THREADS))

$(TILE_DIR)/ring_tile_fast.lib $(TILE_DIR)/ring_tile_typical.lib &: $(TILE_DIR)/views.md5
	$(call pnr,flow/tile/timing_view.tcl,$(TILE_DIR)/logs/3_view_fast.log,$(TILE_VARS) \
	  VIEW_CORNER=fast KIT_LIBS='$(call kit_libs,FF)')
	$(call pnr,flow/tile/timing_view.tcl,$(TILE_DIR)/logs/3_view_typical.log,$(TILE_VARS) \
	  VIEW_CORNER=typical KIT_LIBS='$(call kit_libs,TT)')

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps
# ----------------------------------------------------------------------------

tile-early: $(TILE_DIR)/3_place.odb
	signoff run $(TILE_EARLY_CONFIG) --early $(TILE_DIR)/3_place.def

TILE_EARLY_CONFIG ?= signoff/ring_tile.toml
