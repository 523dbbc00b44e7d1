# ============================================================================
# signoff.mk                      Full rebuild, sign-off and own checks
# ============================================================================

OWN_DIR      := $(BUILD)/own_checks
SIGNOFF_JOBS ?= 8

# A whole run writes its main figures to runs/signoff.csv, which is
# committed with the run's record, so that later runs are compared to it
SIGNOFF_FLAGS ?= --record

# Routed tile that the tile's clock sessions read
OWN_TILE_DB   ?= $(TILE_DIR)/7_eco.odb
OWN_TILE_SPEF ?= $(TILE_DIR)/7_eco.spef

# Flat sessions run in OpenSTA, because the router drops and merges nets of
# the tile's SPEF when it reads it under each instance (read_spef -path)
FLAT_TIMER   ?= sta
FLAT_JOBS    ?= 2
FLAT_THREADS ?= 4

KIT_CORNER_slow := SS
KIT_CORNER_fast := FF

# ----------------------------------------------------------------------------
# Items in the order of the report
# ----------------------------------------------------------------------------

SIGNOFF_ITEMS := flow_ring_tile flow_ring_top signoff_ring_tile signoff_ring_top \
                 four_state power_down scan_shift_ring_tile scan_shift_ring_top scan_ring_tile scan_ring_top \
                 scan_inputs_ring_tile scan_inputs_ring_top \
                 routed_slack_ring_tile routed_slack_ring_top flat_timing clock_skew clock_slew \
                 isolation_ring_tile isolation_ring_top slvt_share floorplan_ring_tile floorplan_ring_top \
                 ir_split_ring_top

# The sign-off command exits 0 for an open verdict too, so its last line
# decides between a pass and a miss.
signoff_run = signoff run signoff/$(1).toml --out $(BUILD)/signoff/$(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); code=$$?; \
  case "$$(grep -o 'SIGNOFF [A-Z]*' $(OWN_DIR)/signoff_$(1).log | tail -1)" in \
    "SIGNOFF PASS") exit 0 ;; "SIGNOFF OPEN") exit 3 ;; *) exit $$(( code ? code : 1 )) ;; esac

ITEM_flow_ring_tile         = $(MAKE) --no-print-directory tile tile-final tile-eco tile-abstract
ITEM_flow_ring_top          = $(MAKE) --no-print-directory top top-final
ITEM_signoff_ring_tile      = $(call signoff_run,ring_tile)
ITEM_signoff_ring_top       = $(call signoff_run,ring_top)
ITEM_four_state             = $(MAKE) --no-print-directory four-state
ITEM_power_down             = $(MAKE) --no-print-directory power-down
ITEM_scan_shift_ring_tile   = $(MAKE) --no-print-directory tile-scan
ITEM_scan_shift_ring_top    = $(MAKE) --no-print-directory top-scan
ITEM_scan_ring_tile         = $(PYTHON) scripts/check_scan.py ring_tile --def $(TILE_DIR)/7_eco.def
ITEM_scan_ring_top          = $(PYTHON) scripts/check_scan.py ring_top --def $(TOP_DIR)/6_final.def
ITEM_scan_inputs_ring_tile  = $(PYTHON) scripts/check_scan_inputs.py ring_tile
ITEM_scan_inputs_ring_top   = $(PYTHON) scripts/check_scan_inputs.py ring_top --netlist $(TOP_DIR)/6_final.v
ITEM_routed_slack_ring_tile = $(PYTHON) scripts/check_slack.py ring_tile eco
ITEM_routed_slack_ring_top  = $(PYTHON) scripts/check_slack.py ring_top eco
ITEM_flat_timing            = $(flat_timing)
ITEM_clock_skew             = rm -f $(OWN_DIR)/tile_clock/*/summary.txt && $(MAKE) --no-print-directory own-tile-clock && $(PYTHON) scripts/check_clock.py
ITEM_clock_slew             = $(PYTHON) scripts/check_clock_slew.py
ITEM_isolation_ring_tile    = $(PYTHON) scripts/check_isolation.py ring_tile --def $(TILE_DIR)/7_eco.def
ITEM_isolation_ring_top     = $(PYTHON) scripts/check_isolation.py ring_top --def $(TOP_DIR)/6_final.def
ITEM_slvt_share             = $(PYTHON) scripts/check_slvt.py
ITEM_floorplan_ring_tile    = $(PYTHON) scripts/check_floorplan.py ring_tile
ITEM_floorplan_ring_top     = $(PYTHON) scripts/check_floorplan.py ring_top --def $(TOP_DIR)/6_final.def
ITEM_ir_split_ring_top      = $(ir_split)

define newline


endef

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Each item runs in a shell of its own and leaves its exit code, so that a
# failure stops nothing after it: 0 passes, 3 is a measured miss, anything
# else fails.
signoff:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/items.txt
	$(foreach item,$(SIGNOFF_ITEMS),@echo "signoff: running $(item)"; \
	  ( $(ITEM_$(item)) ) > $(OWN_DIR)/$(item).log 2>&1; echo "$(item) $$?" >> $(OWN_DIR)/items.txt$(newline))
	@status=0; while read -r item code; do \
	  case $$code in 0) verdict=pass ;; 3) verdict=miss; status=1 ;; \
	    4) verdict="not applicable, nothing to measure" ;; *) verdict="fail (exit $$code)"; status=1 ;; esac; \
	  if [ $$code -eq 3 ] && grep -q "^$$item\b" signoff/pending; then verdict="$$verdict, listed in signoff/pending"; fi; \
	  printf 'signoff: %-24s %-40s %s\n' $$item "$$verdict" $(OWN_DIR)/$$item.log; \
	done < $(OWN_DIR)/items.txt; exit $$status

# ----------------------------------------------------------------------------
# Flat timing of the top, every mode at both corners
# ----------------------------------------------------------------------------

.PHONY: own-flat own-tile-clock

# The wrapper is called directly, not through make, so that a miss keeps
# its exit code 3
# The top's parasitics come from the sign-off run's own extraction, which
# make signoff has just made, since the flow keeps none when the router
# leaves a short (run top-22). One set of RC rules serves both corners.
FLAT_TOP_SPEF ?= $(BUILD)/signoff/ring_top/parasitics/SS.spef

flat_timing = FLAT_LIBS_SLOW='$(call kit_libs,SS) $(SRAM_LIBS)' FLAT_LIBS_FAST='$(call kit_libs,FF) $(SRAM_LIBS)' \
  $(PYTHON) scripts/flat_timing.py --timer '$(FLAT_TIMER)' --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS) \
  --top-spef $(FLAT_TOP_SPEF) --out $(OWN_DIR)/flat

own-flat:
	$(flat_timing) $(FLAT_OPTIONS)

# ----------------------------------------------------------------------------
# Static IR drop of the top, the tile's power split by supply
# ----------------------------------------------------------------------------

# Sign-off's ir check gives each tile instance the tile's whole power on
# every supply net it has. This item gives it each net's share from the
# tile's own sign-off run, two nets at a time on TOOL_THREADS each.
IR_SPLIT_JOBS ?= 2

ir_split = $(PYTHON) scripts/check_ir_split.py --router '$(ROUTER)' --kit-rc $(KIT_RC) --unjoined '$(PNR_UNJOINED)' \
  --db $(TOP_DIR)/6_final.odb --power $(BUILD)/signoff/ring_top/power/instances.tsv \
  --tile-ir $(BUILD)/signoff/ring_tile/ir --jobs $(IR_SPLIT_JOBS) --threads $(TOOL_THREADS) \
  --out $(OWN_DIR)/ir_split

.PHONY: own-ir-split

own-ir-split:
	$(ir_split) $(IR_SPLIT_OPTIONS)

# ----------------------------------------------------------------------------
# Clock arrivals in the routed tile, one mode and corner a session
# ----------------------------------------------------------------------------

TILE_CLOCK_RUNS := $(foreach mode,func me_off shift,$(foreach corner,slow fast,$(OWN_DIR)/tile_clock/$(mode)_$(corner)/summary.txt))

own-tile-clock: $(TILE_CLOCK_RUNS)

$(OWN_DIR)/tile_clock/%/summary.txt: FORCE
	@rm -f $@
	$(call pnr,scripts/tile_clock.tcl,$(dir $@)session.log, \
	  CLOCK_OUT=$(dir $@) CLOCK_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) \
	  CLOCK_CORNER=$(lastword $(subst _, ,$*)) CLOCK_DB=$(OWN_TILE_DB) CLOCK_SPEF=$(OWN_TILE_SPEF) \
	  CLOCK_SDC=constraints/ring_tile.sdc KIT_LIBS='$(call kit_libs,$(KIT_CORNER_$(lastword $(subst _, ,$*))))')
