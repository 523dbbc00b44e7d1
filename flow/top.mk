# ============================================================================
# top.mk                          Stages of the ring top
# ============================================================================

TOP_DIR     := $(BUILD)/ring_top
TOP_FLOW    := flow/top
TOP_SDC     := constraints/ring_top.sdc
TOP_THREADS := 4
TOP_RTL     := rtl/ring_pkg.sv $(filter-out rtl/ring_pkg.sv,$(wildcard rtl/*.sv))
SRAM_LIBS   := $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram7_256x32.lib
SRAM_LEFS   := $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_256x32.lef

# Modules that synthesis optimizes apart: each payload pair's read select
# stays beside its SRAMs
TOP_SYNTH_KEEP := pair_select

# Tile views, written by the tile flow's abstract stage
TILE_LEF      := $(TILE_DIR)/ring_tile.lef
TILE_LIB      := $(TILE_DIR)/ring_tile.lib
TILE_FAST_LIB := $(TILE_DIR)/ring_tile_fast.lib

# Tile's own clock insertion delay at each corner, written with its timing
# views: the clock pin driven by an input slew, as the views count it
TILE_REPORT   := $(TILE_DIR)/reports/3_insertion_slow.rpt $(TILE_DIR)/reports/3_insertion_fast.rpt

TOP_VARS = TOP_BUILD=$(TOP_DIR) TOP_FLOW=$(TOP_FLOW) TOP_SDC=$(TOP_SDC) \
           TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) SRAM_LEFS='$(SRAM_LEFS)' SRAM_LIBS='$(SRAM_LIBS)'

# The top's own stages run on TOP_THREADS. The setting is private, so the
# tile stages that they wait for keep THREADS and their stamps.
$(TOP_DIR)/%: private THREADS = $(TOP_THREADS)

.PHONY: top top-synth top-floorplan top-pdn top-place top-west-route top-cts top-route top-eco top-final top-sdc

top: top-place top-west-route top-route top-eco top-final
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb $(TOP_DIR)/reports/3_place_timing.rpt
top-west-route: $(TOP_DIR)/reports/3_west_sram_pins.rpt
top-cts: $(TOP_DIR)/4_cts.odb $(TOP_DIR)/reports/4_cts_timing.rpt
top-route: $(TOP_DIR)/5_route.odb
top-eco: $(TOP_DIR)/5_eco.odb
top-final: $(TOP_DIR)/6_final.gds
top-sdc: $(foreach mode,func me_off shift,$(TOP_DIR)/logs/sdc_$(mode).log)

.PRECIOUS: $(TOP_DIR)/sdc_%.md5

# The Liberty view is written with the abstract, the insertion delays with
# the views
$(TILE_LIB): $(TILE_LEF) ;
$(TILE_DIR)/reports/3_insertion_slow.rpt: $(TILE_LEF) ;
$(TILE_DIR)/reports/3_insertion_fast.rpt: $(TILE_FAST_LIB) ;

# ----------------------------------------------------------------------------
# Synthesis, tiles and SRAMs as macros
# ----------------------------------------------------------------------------

# The tile's Liberty cell takes the place of its RTL, so the tile stays an
# instance and is not built into the top.
$(TOP_DIR)/synth.md5: FORCE | $(TILE_LEF)
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) $(TILE_LIB) $(SRAM_LIBS) tools/synth.tcl tools/tools.mk, \
	  ring_top $(TOP_SYNTH_KEEP) $(KIT_DONT_USE) $(TOP_THREADS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.md5
	@mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	SIGNOFF_MODE=func SYNTH_TOP=ring_top SYNTH_FILES='$(TOP_RTL)' \
	SYNTH_SDC=$(TOP_SDC) SYNTH_PARAMS= SYNTH_KEEP='$(TOP_SYNTH_KEEP)' \
	SYNTH_OUT=$(TOP_DIR) SYNTH_LIBS='$(KIT_SLOW_LIBS) $(SRAM_LIBS) $(TILE_LIB)' \
	SYNTH_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' SYNTH_DONT_USE='$(KIT_DONT_USE)' \
	SYNTH_THREADS=$(TOP_THREADS) \
	  $(SYNTHESIS) tools/synth.tcl > $(TOP_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/logs/1_synth.log; exit 1; }
	@grep -h 'FLOW-040' $(TOP_DIR)/logs/1_synth.log || true

# ----------------------------------------------------------------------------
# Floorplan: sizes, SRAM places, pins, clock plan, bumps, then the die
# ----------------------------------------------------------------------------

# The top grid's pass: 4, the grid of release 1.0, or 5, the trial of M9
# width, M8 fill straps over the tile row and the west region's M8 (record
# "Top power grid, fifth pass")
TOP_GRID_PASS ?= 4

$(TOP_DIR)/2_floorplan.md5: FORCE | $(TOP_DIR)/synth.v
	$(call stamp,$@,$(TOP_DIR)/synth.v $(TILE_LEF) $(TILE_LIB) \
	  $(TOP_FLOW)/floorplan.py $(TOP_FLOW)/ports.py $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/read.tcl \
	  $(TOP_FLOW)/scan.tcl rtl/ring_top.sv rtl/ring_pkg.sv upf/ring_top.upf upf/ring_tile.upf \
	  scripts/upf_domains.py, $(THREADS) $(TOP_GRID_PASS))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.md5
	$(PYTHON) $(TOP_FLOW)/floorplan.py --tile-lef $(TILE_LEF) --stat $(TOP_DIR)/reports/synth_cells.txt \
	  --rtl rtl --upf upf/ring_top.upf --tile-upf upf/ring_tile.upf --out $(TOP_DIR) --grid-pass $(TOP_GRID_PASS)
	@cmp -s $(TOP_DIR)/power_sources.toml signoff/ring_top.power.toml || { echo "floorplan: \
	  signoff/ring_top.power.toml differs from $(TOP_DIR)/power_sources.toml; copy it over"; exit 1; }
	$(call pnr,$(TOP_FLOW)/floorplan.tcl,$(TOP_DIR)/logs/2_1_floorplan.log,$(TOP_VARS) SIGNOFF_MODE=func)

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

$(TOP_DIR)/2_pdn.md5: FORCE | $(TOP_DIR)/2_floorplan.odb
	$(call stamp,$@,$(TOP_DIR)/2_floorplan.md5 $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/read.tcl, $(THREADS))

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/2_pdn.md5
	$(call pnr,$(TOP_FLOW)/pdn.tcl,$(TOP_DIR)/logs/2_2_pdn.log,$(TOP_VARS) SIGNOFF_MODE=func)
	@grep -h '^tile supply pins' $(TOP_DIR)/logs/2_2_pdn.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(TOP_DIR)/3_place.md5: FORCE | $(TOP_DIR)/2_pdn.odb
	$(call stamp,$@,$(TOP_DIR)/2_pdn.md5 $(TOP_FLOW)/place.tcl $(TOP_FLOW)/read.tcl $(TOP_FLOW)/scan.tcl \
	  $(TOP_SDC), $(THREADS))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.md5
	$(call pnr,$(TOP_FLOW)/place.tcl,$(TOP_DIR)/logs/3_place.log,$(TOP_VARS) SIGNOFF_MODE=func)

# ----------------------------------------------------------------------------
# Placed timing at the slow corner
# ----------------------------------------------------------------------------

$(TOP_DIR)/3_report.md5: FORCE | $(TOP_DIR)/3_place.odb
	$(call stamp,$@,$(TOP_DIR)/3_place.md5 $(TOP_FLOW)/report.tcl $(TOP_FLOW)/read.tcl, $(THREADS))

$(TOP_DIR)/reports/3_place_timing.rpt: $(TOP_DIR)/3_report.md5
	$(call pnr,$(TOP_FLOW)/report.tcl,$(TOP_DIR)/logs/3_report.log,$(TOP_VARS) SIGNOFF_MODE=func)
	@grep -E '^(wns|tns|utilization|groute_overflow)' $@ || true

# ----------------------------------------------------------------------------
# Early global route of the west region alone
# ----------------------------------------------------------------------------

$(TOP_DIR)/3_west_route.md5: FORCE | $(TOP_DIR)/3_place.odb
	$(call stamp,$@,$(TOP_DIR)/3_place.md5 $(TOP_FLOW)/west_route.tcl $(TOP_FLOW)/route_layers.tcl \
	  $(TOP_FLOW)/read.tcl, $(THREADS))

$(TOP_DIR)/reports/3_west_sram_pins.rpt: $(TOP_DIR)/3_west_route.md5
	$(call pnr,$(TOP_FLOW)/west_route.tcl,$(TOP_DIR)/logs/3_west_route.log,$(TOP_VARS) SIGNOFF_MODE=func)
	@grep -h '^SRAM signal pins' $@

# ----------------------------------------------------------------------------
# Clock trees and repair at the slow and fast corners
# ----------------------------------------------------------------------------

# Skew bound of the register tree and hold margin, in ps, and the common
# delay stages by which the tiles' registers lead the top's
TOP_MAX_SKEW    ?= 30
TOP_HOLD_MARGIN ?= 5
TOP_TILE_LEAD   ?= 0

TOP_CORNERS = KIT_FAST_LIBS='$(call kit_libs,FF)' TILE_FAST_LIB=$(TILE_FAST_LIB) TILE_REPORT='$(TILE_REPORT)'

$(TOP_DIR)/4_cts.md5: FORCE $(TILE_FAST_LIB) | $(TOP_DIR)/3_place.odb
	$(call stamp,$@,$(TOP_DIR)/3_place.md5 $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/timing.tcl $(TOP_FLOW)/scan.tcl \
	  $(TOP_FLOW)/read.tcl $(TOP_SDC) $(TILE_FAST_LIB) $(TILE_REPORT) $(PNR_HOOKS), \
	  $(THREADS) $(TOP_MAX_SKEW) $(TOP_HOLD_MARGIN) $(TOP_TILE_LEAD))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.md5
	$(call pnr,$(TOP_FLOW)/cts.tcl,$(TOP_DIR)/logs/4_cts.log,$(TOP_VARS) $(TOP_CORNERS) \
	  SIGNOFF_MODE=func CTS_MAX_SKEW=$(TOP_MAX_SKEW) HOLD_MARGIN=$(TOP_HOLD_MARGIN) TILE_LEAD_STAGES=$(TOP_TILE_LEAD))
	$(PYTHON) scripts/check_isolation.py ring_top --def $(TOP_DIR)/4_cts.def

$(TOP_DIR)/4_report.md5: FORCE | $(TOP_DIR)/4_cts.odb
	$(call stamp,$@,$(TOP_DIR)/4_cts.md5 $(TOP_FLOW)/cts_timing.tcl $(TOP_FLOW)/timing.tcl \
	  $(TOP_FLOW)/read.tcl $(TOP_SDC), $(THREADS))

$(TOP_DIR)/reports/4_cts_timing.rpt: $(TOP_DIR)/4_report.md5
	$(call pnr,$(TOP_FLOW)/cts_timing.tcl,$(TOP_DIR)/logs/4_report.log,$(TOP_VARS) $(TOP_CORNERS) \
	  SIGNOFF_MODE=func)

# ----------------------------------------------------------------------------
# Global and detailed route, fill and extraction
# ----------------------------------------------------------------------------

# Setup miss of the top's own paths that detailed routing may start from,
# in ps (7% of the period), and the router's thread count
TOP_ROUTE_MISS    ?= 50
TOP_ROUTE_THREADS := 8
TOP_ROUTE_SECONDS ?= 1200
KIT_RCX           := $(KIT_DIR)/rcx_patterns.rules

$(TOP_DIR)/5_route.md5: FORCE | $(TOP_DIR)/4_cts.odb
	$(call stamp,$@,$(TOP_DIR)/4_cts.md5 $(TOP_FLOW)/route.tcl $(TOP_FLOW)/route_layers.tcl $(TOP_FLOW)/scan.tcl \
	  $(TOP_FLOW)/timing.tcl $(TOP_FLOW)/read.tcl $(TOP_SDC) $(TILE_REPORT) $(PNR_HOOKS) $(PNR_STEPS), \
	  $(THREADS) $(TOP_ROUTE_THREADS) $(TOP_ROUTE_MISS) $(TOP_ROUTE_SECONDS) $(TOP_HOLD_MARGIN))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.md5
	$(call pnr,$(TOP_FLOW)/route.tcl,$(TOP_DIR)/logs/5_route.log,$(TOP_VARS) $(TOP_CORNERS) \
	  SIGNOFF_MODE=func ROUTE_SETUP_MISS=$(TOP_ROUTE_MISS) ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
	  HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  ROUTE_SECONDS=$(TOP_ROUTE_SECONDS) \
	  KIT_RCX=$(KIT_RCX))
	$(PYTHON) scripts/check_isolation.py ring_top --def $(TOP_DIR)/5_route.def

# ----------------------------------------------------------------------------
# Hold buffers off setup paths, one corner a session
# ----------------------------------------------------------------------------

# Setup margin of the paths whose hold buffers are looked at, the hold
# slack above HOLD_MARGIN that each removal must leave, and the setup slack
# that threshold swaps aim at on the top's own paths, in ps. The flow's view
# of the mailbox's read into the AXI read data was 12 ps below sign-off's
# (runs top-39 and signoff-top-10).
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_HOLD_GUARD   ?= 10
TOP_ECO_SWAP_TARGET  ?= 0
# Setup slack that the size step aims at, in ps. The hold step then
# legalizes and routes the sized cells, which cost an AXI read-data end
# 7.7 ps in the flow's view with an aim of 0 (run top-71, -0.3 ps at
# sign-off) and 19.2 ps with an aim of 8 (run top-72, +6.1 ps at sign-off).
# Tile 0's through-bus inputs, whose budget counts from one register's
# clock pin, get a margin above it: there the flow's figures and sign-off's
# were 6.2 ps apart on run top-63 (bit 302) and 25.5 ps on run top-70
# (bit 354, +24.3 ps in the flow, -1.2 ps at sign-off), so the margin
# narrows the gap and does not close it.
TOP_ECO_SIZE_TARGET  ?= 8
TOP_ECO_SIZE_PORT_MARGIN ?= 8
# Cell and most buffers an end of the hold step
TOP_ECO_HOLD_CELL    ?= BUFx2_ASAP7_75t_L
TOP_ECO_HOLD_MAX     ?= 4

# The fast corner's views alone, in place of the slow ones
TOP_FAST_VIEW = KIT_LIBS='$(call kit_libs,FF)' TILE_LIB=$(TILE_FAST_LIB)

$(TOP_DIR)/5_eco.md5: FORCE $(TILE_FAST_LIB) | $(TOP_DIR)/5_route.odb
	$(call stamp,$@,$(TOP_DIR)/5_route.md5 $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/route_layers.tcl $(TOP_FLOW)/scan.tcl \
	  $(TOP_FLOW)/read.tcl $(TOP_SDC) $(TILE_FAST_LIB) $(PNR_HOOKS) $(PNR_STEPS), \
	  $(THREADS) $(TOP_ROUTE_THREADS) $(TOP_ROUTE_SECONDS) $(TOP_HOLD_MARGIN) $(TOP_ECO_SETUP_MARGIN) \
	  $(TOP_ECO_HOLD_GUARD) $(TOP_ECO_SWAP_TARGET) $(TOP_ECO_SIZE_TARGET) $(TOP_ECO_SIZE_PORT_MARGIN) $(TOP_ECO_HOLD_CELL) $(TOP_ECO_HOLD_MAX))

$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/5_eco.md5
	$(call pnr,$(TOP_FLOW)/eco.tcl,$(TOP_DIR)/logs/5_eco_select.log,$(TOP_VARS) SIGNOFF_MODE=func \
	  ECO_STEP=select ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN))
	@grep -h '^eco:' $(TOP_DIR)/logs/5_eco_select.log | grep -v ' removed, ' || true
	$(call pnr,$(TOP_FLOW)/eco.tcl,$(TOP_DIR)/logs/5_eco_guard_shift.log,$(TOP_VARS) $(TOP_FAST_VIEW) \
	  SIGNOFF_MODE=shift ECO_STEP=guard)
	@grep -h '^eco:' $(TOP_DIR)/logs/5_eco_guard_shift.log
	$(call pnr,$(TOP_FLOW)/eco.tcl,$(TOP_DIR)/logs/5_eco_guard_me_off.log,$(TOP_VARS) $(TOP_FAST_VIEW) \
	  SIGNOFF_MODE=me_off ECO_STEP=guard)
	@grep -h '^eco:' $(TOP_DIR)/logs/5_eco_guard_me_off.log
	$(call pnr,$(TOP_FLOW)/eco.tcl,$(TOP_DIR)/logs/5_eco_apply.log,$(TOP_VARS) $(TOP_FAST_VIEW) \
	  SIGNOFF_MODE=func ECO_STEP=apply ECO_GUARD_MODES="shift me_off" HOLD_MARGIN=$(TOP_HOLD_MARGIN) ECO_HOLD_GUARD=$(TOP_ECO_HOLD_GUARD) \
	  ROUTE_THREADS=$(TOP_ROUTE_THREADS) ROUTE_SECONDS=$(TOP_ROUTE_SECONDS) KIT_RCX=$(KIT_RCX))
	@grep -h '^eco:' $(TOP_DIR)/logs/5_eco_apply.log | grep -v ' removed, ' || true
	$(call pnr,$(TOP_FLOW)/eco.tcl,$(TOP_DIR)/logs/5_eco_swap.log,$(TOP_VARS) SIGNOFF_MODE=func \
	  ECO_STEP=swap ECO_SWAP_TARGET=$(TOP_ECO_SWAP_TARGET))
	@grep -h '^eco:' $(TOP_DIR)/logs/5_eco_swap.log | tail -1 || true
	$(call pnr,$(TOP_FLOW)/eco.tcl,$(TOP_DIR)/logs/5_eco_check.log,$(TOP_VARS) $(TOP_FAST_VIEW) \
	  SIGNOFF_MODE=func ECO_STEP=check HOLD_MARGIN=$(TOP_HOLD_MARGIN))
	@grep -h '^eco:' $(TOP_DIR)/logs/5_eco_check.log
	$(call pnr,$(TOP_FLOW)/eco.tcl,$(TOP_DIR)/logs/5_eco_size.log,$(TOP_VARS) SIGNOFF_MODE=func \
	  ECO_STEP=size ECO_SIZE_TARGET=$(TOP_ECO_SIZE_TARGET) ECO_SIZE_PORT_MARGIN=$(TOP_ECO_SIZE_PORT_MARGIN))
	@grep -h '^eco:' $(TOP_DIR)/logs/5_eco_size.log
	$(call pnr,$(TOP_FLOW)/eco.tcl,$(TOP_DIR)/logs/5_eco_hold.log,$(TOP_VARS) $(TOP_FAST_VIEW) \
	  SIGNOFF_MODE=func ECO_STEP=hold ROUTE_THREADS=$(TOP_ROUTE_THREADS) ROUTE_SECONDS=$(TOP_ROUTE_SECONDS) \
	  KIT_RCX=$(KIT_RCX) ECO_HOLD_CELL=$(TOP_ECO_HOLD_CELL) ECO_HOLD_MAX=$(TOP_ECO_HOLD_MAX))
	@grep -h '^eco:' $(TOP_DIR)/logs/5_eco_hold.log
	$(call pnr,$(TOP_FLOW)/eco.tcl,$(TOP_DIR)/logs/5_eco_report.log,$(TOP_VARS) SIGNOFF_MODE=func \
	  ECO_STEP=report)
	cat $(TOP_DIR)/reports/5_eco_slow.rpt $(TOP_DIR)/reports/5_eco_fast.rpt > $(TOP_DIR)/reports/5_eco.rpt
	@cat $(TOP_DIR)/reports/5_eco.rpt
	$(PYTHON) scripts/check_isolation.py ring_top --def $(TOP_DIR)/5_eco.def

# ----------------------------------------------------------------------------
# Routed results and GDS
# ----------------------------------------------------------------------------

# The SRAMs have no layout of their own, so their cells stay empty in the
# stream-out, and sign-off reads them by their LEF.
TILE_GDS := $(TILE_DIR)/7_eco.gds

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/5_eco.odb $(TILE_GDS)
	for view in odb def v spef; do cp $(TOP_DIR)/5_eco.$$view $(TOP_DIR)/6_final.$$view; done
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_LYT) \
	  --output $(TOP_DIR)/klayout.lyt --lef-files $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF) \
	  --reference-dir $(abspath $(TOP_DIR)) > $(TOP_DIR)/logs/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ring_top -rd in_def=$(TOP_DIR)/6_final.def \
	  -rd in_files="$(KIT_GDS) $(TILE_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(TOP_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/6_gds.log; exit 1; }
	$(PYTHON) scripts/gds_dates.py $@ >> $(TOP_DIR)/logs/6_gds.log 2>&1 || { tail -5 $(TOP_DIR)/logs/6_gds.log; rm -f $@; exit 1; }
	@grep -i 'error' $(TOP_DIR)/logs/6_gds.log || true

# ----------------------------------------------------------------------------
# Constraints in every mode
# ----------------------------------------------------------------------------

$(TOP_DIR)/sdc_%.md5: FORCE | $(TOP_DIR)/synth.v
	$(call stamp,$@,$(TOP_DIR)/synth.v $(TOP_FLOW)/sdc_check.tcl $(TOP_FLOW)/read.tcl $(TOP_SDC), $* $(THREADS))

$(TOP_DIR)/logs/sdc_%.log: $(TOP_DIR)/sdc_%.md5
	$(call pnr,$(TOP_FLOW)/sdc_check.tcl,$@,$(TOP_VARS) SIGNOFF_MODE=$*)
	@grep '^sdc check' $@

# ============================================================================
# Equivalence of the placed netlist, tiles and SRAMs as black boxes
# ============================================================================

SYNTH_TOP_ring_top   := ring_top
SYNTH_FILES_ring_top  = $(TOP_RTL) $(TOP_FLOW)/macro_stubs.v
SYNTH_PARAMS_ring_top :=
EQUIV_BOXES_ring_top := ring_tile fakeram_256x128 fakeram7_256x32

# Scan is checked off: enable held low, chain outputs compared nowhere
EQUIV_CONSTANTS_ring_top := scan_en:0
EQUIV_REMOVE_ring_top    := scan_out

.PHONY: top-equiv top-equiv-final
top-equiv: $(TOP_DIR)/equiv_place.log
top-equiv-final: $(TOP_DIR)/equiv_final.log
