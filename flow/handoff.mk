# ============================================================================
# handoff.mk                      Views of both levels for chip integration
# ============================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_FLOW    := flow/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func me_off shift
HANDOFF_LEVELS  := ring_tile ring_top

# Model check tolerance in ps (RING integration notes, section 11.3)
HANDOFF_TOLERANCE ?= 10

# Extractor of a layout without the router's parasitics
HANDOFF_EXTRACTOR ?= openroad

# Final databases of each level
HANDOFF_DB_ring_tile := $(TILE_DIR)/7_eco
HANDOFF_DB_ring_top  := $(TOP_DIR)/6_final

# Macros of the top, the tile by its hand-off views
HANDOFF_LEFS_ring_top  = $(SRAM_LEFS) $(HANDOFF_DIR)/ring_tile.lef
HANDOFF_LIBS_ring_top  = $(SRAM_LIBS) $(HANDOFF_DIR)/ring_tile_$(1).lib
HANDOFF_LIBS_ring_tile =

# Settings of a run, $(call handoff_vars,LEVEL,CORNER)
handoff_vars = HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB_$(1)).odb \
  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1).spef HANDOFF_CORNER=$(2) KIT_LIBS='$(call kit_libs,$(2))' \
  HANDOFF_LEFS='$(HANDOFF_LEFS_$(1))' HANDOFF_LIBS='$(call HANDOFF_LIBS_$(1),$(2))' \
  HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE)

HANDOFF_SCRIPTS := $(HANDOFF_FLOW)/common.tcl

# Threads of the hand-off's tool runs
$(HANDOFF_DIR)/%: private THREADS = $(TOOL_THREADS)

# ----------------------------------------------------------------------------
# Views and their read-back checks
# ----------------------------------------------------------------------------

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1),.gds .lef .v .spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
handoff_checks = $(addprefix $(HANDOFF_DIR)/checks/$(1)_,gds.rpt pins.rpt spef.rpt \
  $(foreach corner,$(HANDOFF_CORNERS),$(corner)_model.rpt) $(foreach mode,$(HANDOFF_MODES),sdc_$(mode).rpt))

# The UPF comes last, so that every other view is built and checked
# before a missing UPF stops the target
HANDOFF_UPF := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level).upf $(HANDOFF_DIR)/checks/$(level)_upf.rpt)

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)) $(call handoff_checks,$(level))) $(HANDOFF_UPF)
	@for level in $(HANDOFF_LEVELS); do \
	  for report in $(HANDOFF_DIR)/checks/$${level}_*.rpt; do tail -1 $$report; done; done
	@echo "handoff: every view of $(HANDOFF_LEVELS) written to $(HANDOFF_DIR) and read back"

# ----------------------------------------------------------------------------
# GDS, netlist, abstract and parasitics
# ----------------------------------------------------------------------------

# The flow's stream-out already merges the kit's cells, and the tile's
# layout into the top
$(HANDOFF_DIR)/ring_tile.gds: $(TILE_DIR)/7_eco.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/ring_top.gds: $(TOP_DIR)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/ring_tile.v: $(TILE_DIR)/7_eco.gds
	@mkdir -p $(dir $@)
	cp $(TILE_DIR)/7_eco.v $@

$(HANDOFF_DIR)/ring_top.v: $(TOP_DIR)/6_final.gds
	@mkdir -p $(dir $@)
	cp $(TOP_DIR)/6_final.v $@

# The top is placed with the tile's own abstract, which is handed off as is
$(HANDOFF_DIR)/ring_tile.lef: $(TILE_LEF)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/ring_top.lef: $(TOP_DIR)/6_final.gds $(HANDOFF_DIR)/ring_tile.lef $(HANDOFF_FLOW)/abstract.tcl $(HANDOFF_SCRIPTS)
	$(call pnr,$(HANDOFF_FLOW)/abstract.tcl,$(HANDOFF_DIR)/logs/ring_top_abstract.log,$(call handoff_vars,ring_top,SS))

# The kit has one set of RC rules, so one extraction serves every corner
$(HANDOFF_DIR)/ring_tile.spef: $(TILE_DIR)/7_eco.gds
	@mkdir -p $(dir $@)
	cp $(TILE_DIR)/7_eco.spef $@

# The router keeps no parasitics of a layout with shorts (run top-22), and
# the open extractor then reads the routed DEF with the same rules
$(HANDOFF_DIR)/ring_top.spef: $(TOP_DIR)/6_final.gds $(HANDOFF_DIR)/ring_tile.lef $(HANDOFF_FLOW)/extract.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	if [ -f $(TOP_DIR)/6_final.spef ]; then cp $(TOP_DIR)/6_final.spef $@; else \
	  echo "handoff: $(TOP_DIR) has no extraction; $(HANDOFF_EXTRACTOR) extracts $(TOP_DIR)/6_final.def"; \
	  KIT_TECH_LEF='$(KIT_TECH_LEF)' KIT_CELL_LEFS='$(KIT_CELL_LEFS)' KIT_RCX=$(KIT_RCX) \
	  HANDOFF_LEFS='$(HANDOFF_LEFS_ring_top)' HANDOFF_DEF=$(TOP_DIR)/6_final.def HANDOFF_SPEF=$@ \
	  HANDOFF_THREADS=$(TOOL_THREADS) $(HANDOFF_EXTRACTOR) -exit -no_init $(HANDOFF_FLOW)/extract.tcl \
	    > $(HANDOFF_DIR)/logs/ring_top_extract.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/ring_top_extract.log; rm -f $@; exit 1; }; fi

# ----------------------------------------------------------------------------
# Constraints of each mode, resolved on the routed level
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/ring_tile_%.sdc: $(TILE_DIR)/7_eco.gds $(HANDOFF_DIR)/ring_tile.spef constraints/ring_tile.sdc \
                                $(HANDOFF_FLOW)/sdc.tcl $(HANDOFF_SCRIPTS)
	$(call pnr,$(HANDOFF_FLOW)/sdc.tcl,$(HANDOFF_DIR)/logs/ring_tile_sdc_$*.log, \
	  $(call handoff_vars,ring_tile,SS) HANDOFF_MODE=$* HANDOFF_SDC=constraints/ring_tile.sdc)

$(HANDOFF_DIR)/ring_top_%.sdc: $(TOP_DIR)/6_final.gds $(HANDOFF_DIR)/ring_top.spef $(HANDOFF_DIR)/ring_tile_SS.lib \
                               $(TOP_SDC) $(HANDOFF_FLOW)/sdc.tcl $(HANDOFF_SCRIPTS)
	$(call pnr,$(HANDOFF_FLOW)/sdc.tcl,$(HANDOFF_DIR)/logs/ring_top_sdc_$*.log, \
	  $(call handoff_vars,ring_top,SS) HANDOFF_MODE=$* HANDOFF_SDC=$(TOP_SDC))

# ----------------------------------------------------------------------------
# Liberty models, one corner a run, the top's with the tile's models
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/ring_tile_%.lib: $(HANDOFF_DIR)/ring_tile_func.sdc $(HANDOFF_DIR)/ring_tile.spef \
                                $(HANDOFF_FLOW)/model.tcl $(HANDOFF_SCRIPTS)
	$(call pnr,$(HANDOFF_FLOW)/model.tcl,$(HANDOFF_DIR)/logs/ring_tile_model_$*.log,$(call handoff_vars,ring_tile,$*))

$(HANDOFF_DIR)/ring_top_%.lib: $(HANDOFF_DIR)/ring_top_func.sdc $(HANDOFF_DIR)/ring_top.spef \
                               $(HANDOFF_DIR)/ring_tile_%.lib $(HANDOFF_DIR)/ring_tile.lef \
                               $(HANDOFF_FLOW)/model.tcl $(HANDOFF_SCRIPTS)
	$(call pnr,$(HANDOFF_FLOW)/model.tcl,$(HANDOFF_DIR)/logs/ring_top_model_$*.log,$(call handoff_vars,ring_top,$*))

# ----------------------------------------------------------------------------
# UPF, written beside the RTL
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/%.upf: FORCE
	@test -f upf/$*.upf || { echo "handoff: upf/$*.upf is missing; the hand-off needs the UPF of $*"; exit 1; }
	@mkdir -p $(dir $@)
	cp -p upf/$*.upf $@

# ----------------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/checks/%_gds.rpt: $(HANDOFF_DIR)/%.gds $(HANDOFF_DIR)/%.lef $(HANDOFF_FLOW)/gds_check.py
	@mkdir -p $(dir $@)
	$(PYTHON) $(HANDOFF_FLOW)/gds_check.py --gds $(HANDOFF_DIR)/$*.gds --lef $(HANDOFF_DIR)/$*.lef --top $* \
	  --allow-empty 'fakeram*' > $@.run 2>&1 || { cat $@.run; exit 1; }
	@mv $@.run $@

$(HANDOFF_DIR)/checks/%_pins.rpt: $(HANDOFF_DIR)/%.lef $(HANDOFF_DIR)/%.v $(HANDOFF_FLOW)/pins.tcl $(HANDOFF_SCRIPTS)
	$(call pnr,$(HANDOFF_FLOW)/pins.tcl,$(HANDOFF_DIR)/logs/$*_pins.log,$(call handoff_vars,$*,SS))

$(HANDOFF_DIR)/checks/ring_top_pins.rpt: $(HANDOFF_DIR)/ring_tile.lef $(HANDOFF_DIR)/ring_tile_SS.lib

$(HANDOFF_DIR)/checks/%_spef.rpt: $(HANDOFF_DIR)/%.spef $(HANDOFF_FLOW)/spef_check.tcl $(HANDOFF_SCRIPTS)
	$(call pnr,$(HANDOFF_FLOW)/spef_check.tcl,$(HANDOFF_DIR)/logs/$*_spef.log,$(call handoff_vars,$*,SS))

$(HANDOFF_DIR)/checks/ring_top_spef.rpt: $(HANDOFF_DIR)/ring_tile.lef $(HANDOFF_DIR)/ring_tile_SS.lib

$(HANDOFF_DIR)/checks/ring_tile_%_model.rpt: $(HANDOFF_DIR)/ring_tile_%.lib $(HANDOFF_FLOW)/model_check.tcl $(HANDOFF_SCRIPTS)
	$(call pnr,$(HANDOFF_FLOW)/model_check.tcl,$(HANDOFF_DIR)/logs/ring_tile_model_check_$*.log, \
	  $(call handoff_vars,ring_tile,$*))

$(HANDOFF_DIR)/checks/ring_top_%_model.rpt: $(HANDOFF_DIR)/ring_top_%.lib $(HANDOFF_FLOW)/model_check.tcl $(HANDOFF_SCRIPTS)
	$(call pnr,$(HANDOFF_FLOW)/model_check.tcl,$(HANDOFF_DIR)/logs/ring_top_model_check_$*.log, \
	  $(call handoff_vars,ring_top,$*))

# A run that stops early leaves no closing line, and fails too
$(HANDOFF_DIR)/checks/ring_tile_sdc_%.rpt: $(HANDOFF_DIR)/ring_tile_%.sdc $(HANDOFF_DIR)/ring_tile.v \
                                           $(HANDOFF_FLOW)/sdc_check.tcl $(HANDOFF_SCRIPTS)
	$(call pnr,$(HANDOFF_FLOW)/sdc_check.tcl,$(HANDOFF_DIR)/logs/ring_tile_sdc_check_$*.log, \
	  $(call handoff_vars,ring_tile,SS) HANDOFF_MODE=$*)
	$(call handoff_unmatched,$(HANDOFF_DIR)/logs/ring_tile_sdc_check_$*.log,$@)

$(HANDOFF_DIR)/checks/ring_top_sdc_%.rpt: $(HANDOFF_DIR)/ring_top_%.sdc $(HANDOFF_DIR)/ring_top.v \
                                          $(HANDOFF_DIR)/ring_tile_SS.lib $(HANDOFF_FLOW)/sdc_check.tcl $(HANDOFF_SCRIPTS)
	$(call pnr,$(HANDOFF_FLOW)/sdc_check.tcl,$(HANDOFF_DIR)/logs/ring_top_sdc_check_$*.log, \
	  $(call handoff_vars,ring_top,SS) HANDOFF_MODE=$*)
	$(call handoff_unmatched,$(HANDOFF_DIR)/logs/ring_top_sdc_check_$*.log,$@)

# Unmatched objects, $(call handoff_unmatched,LOG,REPORT)
define handoff_unmatched
	@if grep -E '$(PNR_UNMATCHED)' $(1); then echo "handoff: objects of the SDC not found ($(1))"; exit 1; fi
	@line=$$(grep '^sdc read-back' $(1)) || { echo "handoff: the run stopped early ($(1))"; exit 1; }; \
	  echo "$$line, every object found" > $(2)
endef

# The place-and-route tool's read_upf refuses the UPF's find_objects, so
# the intent is read by the project's own UPF reader and checked against
# the routed layout: supplies, domain elements and port patterns.
$(HANDOFF_DIR)/checks/%_upf.rpt: $(HANDOFF_DIR)/%.upf $(HANDOFF_FLOW)/upf_check.py scripts/upf_domains.py
	@mkdir -p $(dir $@)
	$(PYTHON) $(HANDOFF_FLOW)/upf_check.py --level $* --upf $< --def $(HANDOFF_DB_$*).def --out $@

$(HANDOFF_DIR)/checks/ring_top_upf.rpt: $(TOP_DIR)/6_final.gds $(HANDOFF_DIR)/ring_tile.lef $(HANDOFF_DIR)/ring_tile_SS.lib
$(HANDOFF_DIR)/checks/ring_tile_upf.rpt: $(TILE_DIR)/7_eco.gds
