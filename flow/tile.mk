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

# Scan is checked off: enable held low, chain outputs compared nowhere
EQUIV_CONSTANTS_ring_tile := w_scan_en:0
EQUIV_REMOVE_ring_tile    := e_scan_out

TILE_VARS = TILE_DIR=$(TILE_DIR) TILE_SDC=constraints/ring_tile.sdc

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-place tile-abstract tile-equiv tile-lint tile-early \
        tile-cts tile-route tile-final tile-equiv-final tile-scan tile-eco tile-equiv-eco

tile: $(TILE_DIR)/reports/3_place_timing.rpt
tile-synth: $(TILE_DIR)/synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pdn: $(TILE_DIR)/2_pdn.odb
tile-place: $(TILE_DIR)/3_place.odb
tile-cts: $(TILE_DIR)/4_cts.odb
tile-route: $(TILE_DIR)/5_route.odb
tile-final: $(TILE_DIR)/6_final.gds
tile-equiv: $(TILE_DIR)/equiv_place.log
tile-equiv-final: $(TILE_DIR)/equiv_final.log
tile-eco: $(TILE_DIR)/7_eco.gds
tile-equiv-eco: $(TILE_DIR)/equiv_eco.log
tile-abstract: $(TILE_DIR)/ring_tile.lef $(TILE_DIR)/ring_tile_fast.lib $(TILE_DIR)/ring_tile_typical.lib

tile-lint:
	$(call lint,ring_tile,$(TILE_RTL) $(SYNTH_MODELS_ring_tile))

# ----------------------------------------------------------------------------
# Floorplan: die, rows, supply regions, taps and pins
# ----------------------------------------------------------------------------

$(TILE_DIR)/2_floorplan.md5: FORCE | $(TILE_DIR)/synth.v
	$(call stamp,$@,$(TILE_DIR)/synth.v $(TILE_DIR)/ports.json flow/tile/plan.py scripts/upf_domains.py \
	  flow/tile/floorplan.tcl flow/tile/common.tcl upf/ring_tile.upf rtl/me_domain.sv, $(THREADS))

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/2_floorplan.md5
	$(PYTHON) flow/tile/plan.py --netlist $(TILE_DIR)/synth.v --ports $(TILE_DIR)/ports.json \
	  --lefs $(KIT_CELL_LEFS) --upf upf/ring_tile.upf --rtl rtl/me_domain.sv --out $(TILE_DIR)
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
# Clock tree and timing repair at the slow and fast corners
# ----------------------------------------------------------------------------

# Skew, hold margin and the setup miss that detailed routing may start
# from, in ps. Routed and extracted, setup came out 15 to 20 ps better
# than on the global routes, and the routed repair gained as much again.
CTS_MAX_SKEW     ?= 30
HOLD_MARGIN      ?= 5
ROUTE_SETUP_MISS ?= 40

TILE_CORNERS = KIT_FAST_LIBS='$(call kit_libs,FF)'
KIT_RCX     := $(KIT_DIR)/rcx_patterns.rules

$(TILE_DIR)/4_cts.md5: FORCE | $(TILE_DIR)/3_place.odb
	$(call stamp,$@,$(TILE_DIR)/3_place.md5 flow/tile/cts.tcl flow/tile/common.tcl $(PNR_STEPS) \
	  constraints/ring_tile.sdc, $(THREADS) $(CTS_MAX_SKEW) $(HOLD_MARGIN))

$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/4_cts.md5
	$(call pnr,flow/tile/cts.tcl,$(TILE_DIR)/logs/4_cts.log,$(TILE_VARS) $(TILE_CORNERS) \
	  CTS_MAX_SKEW=$(CTS_MAX_SKEW) HOLD_MARGIN=$(HOLD_MARGIN))

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------

$(TILE_DIR)/5_route.md5: FORCE | $(TILE_DIR)/4_cts.odb
	$(call stamp,$@,$(TILE_DIR)/4_cts.md5 flow/tile/route.tcl flow/tile/common.tcl $(PNR_STEPS) \
	  constraints/ring_tile.sdc, $(THREADS) $(CTS_MAX_SKEW) $(HOLD_MARGIN) $(ROUTE_SETUP_MISS))

$(TILE_DIR)/5_route.odb: $(TILE_DIR)/5_route.md5
	$(call pnr,flow/tile/route.tcl,$(TILE_DIR)/logs/5_route.log,$(TILE_VARS) $(TILE_CORNERS) \
	  CTS_MAX_SKEW=$(CTS_MAX_SKEW) HOLD_MARGIN=$(HOLD_MARGIN) ROUTE_SETUP_MISS=$(ROUTE_SETUP_MISS) \
	  KIT_RCX=$(KIT_RCX))

# ----------------------------------------------------------------------------
# Fill, extraction, routed results and GDS
# ----------------------------------------------------------------------------

KIT_LYT := $(KIT_DIR)/KLayout/asap7.lyt
KIT_GDS := $(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)

$(TILE_DIR)/6_final.md5: FORCE | $(TILE_DIR)/5_route.odb
	$(call stamp,$@,$(TILE_DIR)/5_route.md5 flow/tile/final.tcl flow/tile/common.tcl $(PNR_STEPS) \
	  constraints/ring_tile.sdc, $(THREADS))

$(TILE_DIR)/6_final.odb: $(TILE_DIR)/6_final.md5
	$(call pnr,flow/tile/final.tcl,$(TILE_DIR)/logs/6_final.log,$(TILE_VARS) $(TILE_CORNERS) \
	  KIT_RCX=$(KIT_RCX))

# The platform's technology file names its LEF relative to the flow, so
# a copy with the full paths is made for the stream-out. The stream's dates
# are fixed, so that one layout always streams to the same bytes and the
# top's sign-off finds the GDS that the tile's sign-off judged.
$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_LYT) \
	  --output $(TILE_DIR)/klayout.lyt --lef-files $(KIT_TECH_LEF) $(KIT_CELL_LEFS) \
	  --reference-dir $(abspath $(TILE_DIR)) > $(TILE_DIR)/logs/6_gds.log 2>&1
	klayout -zz -rd design_name=ring_tile -rd in_def=$(TILE_DIR)/6_final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TILE_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(TILE_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/6_gds.log; exit 1; }
	$(PYTHON) scripts/gds_dates.py $@ >> $(TILE_DIR)/logs/6_gds.log 2>&1 || { tail -5 $(TILE_DIR)/logs/6_gds.log; rm -f $@; exit 1; }
	@grep -i 'error' $(TILE_DIR)/logs/6_gds.log || true

# ----------------------------------------------------------------------------
# Threshold swaps on the routed tile
# ----------------------------------------------------------------------------

# Setup target of the swaps in ps, the ceiling of the SLVT share in
# percent of the cells, and the margin below the slew limit, in percent,
# at which a net's driver is swapped
ECO_SETUP_MARGIN ?= 3
ECO_SLVT_LIMIT   ?= 25
ECO_SLEW_MARGIN  ?= 5

# The stage starts from the routed tile as it stands and builds it only
# when it is missing, so that a dry run shows the earlier stages untouched
$(TILE_DIR)/7_eco.md5: FORCE | $(TILE_DIR)/6_final.gds
	$(call stamp,$@,$(TILE_DIR)/6_final.md5 flow/tile/eco.tcl flow/tile/slew.tcl flow/tile/common.tcl $(PNR_STEPS) \
	  constraints/ring_tile.sdc, $(THREADS) $(HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_SLVT_LIMIT) $(ECO_SLEW_MARGIN))

$(TILE_DIR)/7_eco.odb: $(TILE_DIR)/7_eco.md5
	TILE_DIR=$(TILE_DIR) TILE_SDC=constraints/ring_tile.sdc SLEW_LIBS='$(KIT_SLOW_LIBS)' SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  sta -no_init -no_splash -exit flow/tile/slew.tcl > $(TILE_DIR)/logs/7_slew.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/7_slew.log; exit 1; }
	@grep -h '^slew:' $(TILE_DIR)/logs/7_slew.log
	$(call pnr,flow/tile/eco.tcl,$(TILE_DIR)/logs/7_eco.log,$(TILE_VARS) $(TILE_CORNERS) \
	  KIT_RCX=$(KIT_RCX) HOLD_MARGIN=$(HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SLVT_LIMIT=$(ECO_SLVT_LIMIT))
	@cat $(TILE_DIR)/reports/7_eco.rpt

$(TILE_DIR)/7_eco.gds: $(TILE_DIR)/7_eco.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_LYT) \
	  --output $(TILE_DIR)/klayout.lyt --lef-files $(KIT_TECH_LEF) $(KIT_CELL_LEFS) \
	  --reference-dir $(abspath $(TILE_DIR)) > $(TILE_DIR)/logs/7_gds.log 2>&1
	klayout -zz -rd design_name=ring_tile -rd in_def=$(TILE_DIR)/7_eco.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TILE_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(TILE_DIR)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/7_gds.log; exit 1; }
	$(PYTHON) scripts/gds_dates.py $@ >> $(TILE_DIR)/logs/7_gds.log 2>&1 || { tail -5 $(TILE_DIR)/logs/7_gds.log; rm -f $@; exit 1; }
	@grep -i 'error' $(TILE_DIR)/logs/7_gds.log || true

# ----------------------------------------------------------------------------
# Scan shift simulation of the stitched netlist
# ----------------------------------------------------------------------------

# The kit has cell models of RVT only: copies with the names of the other
# flavours, without the shared primitives, go into the run folder.
SCAN_NETLIST ?= $(TILE_DIR)/7_eco.v
SCAN_CHAINS  ?= $(TILE_DIR)/scan_chains.txt
SCAN_DIR     := $(TILE_DIR)/scan_sim
KIT_MODELS   := $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
                $(KIT_DIR)/verilog/stdcell/empty.v

.PHONY: tile-scan
tile-scan: $(SCAN_NETLIST) $(SCAN_CHAINS) tb/scan_tb.sv
	@mkdir -p $(SCAN_DIR)
	cat $(KIT_MODELS) > $(SCAN_DIR)/cells_R.v
	for flavour in L SL; do \
	  sed -E -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	    $(KIT_MODELS) > $(SCAN_DIR)/cells_$$flavour.v; done
	awk '$$1 == "chain" { length_[$$2] = $$4; invert[$$2] = $$6 % 2 } \
	  END { printf "localparam int CHAIN_LENGTH [4] = '"'"'{%d, %d, %d, %d};\n", \
	          length_[0], length_[1], length_[2], length_[3]; \
	        printf "localparam bit CHAIN_INVERTS [4] = '"'"'{%d, %d, %d, %d};\n", \
	          invert[0], invert[1], invert[2], invert[3] }' $(SCAN_CHAINS) > $(SCAN_DIR)/scan_chains.svh
	printf '%s\n' -nospecify +incdir+$(SCAN_DIR) $(SCAN_DIR)/cells_R.v $(SCAN_DIR)/cells_L.v \
	  $(SCAN_DIR)/cells_SL.v $(SCAN_NETLIST) tb/scan_tb.sv > $(SCAN_DIR)/scan.f
	$(call simulate,scan_tb,$(SCAN_DIR)/scan.f,1,$(SCAN_DIR)/scan.log)
	@grep '^scan:' $(SCAN_DIR)/scan.log

# ----------------------------------------------------------------------------
# Placed timing at the slow corner
# ----------------------------------------------------------------------------

$(TILE_DIR)/3_report.md5: FORCE | $(TILE_DIR)/3_place.odb
	$(call stamp,$@,$(TILE_DIR)/3_place.md5 flow/tile/report.tcl flow/tile/common.tcl, $(THREADS))

$(TILE_DIR)/reports/3_place_timing.rpt: $(TILE_DIR)/3_report.md5
	$(call pnr,flow/tile/report.tcl,$(TILE_DIR)/logs/3_report.log,$(TILE_VARS))
	@grep -E '^(wns|tns|utilization|groute_overflow)' $@ || true

# ----------------------------------------------------------------------------
# Abstract and timing views for the top, from the routed tile
# ----------------------------------------------------------------------------

$(TILE_DIR)/abstract.md5: FORCE | $(TILE_DIR)/7_eco.gds
	$(call stamp,$@,$(TILE_DIR)/7_eco.md5 flow/tile/abstract.tcl flow/tile/insertion.tcl flow/tile/common.tcl \
	  constraints/ring_tile.sdc, $(THREADS))

$(TILE_DIR)/ring_tile.lef: $(TILE_DIR)/abstract.md5
	$(call pnr,flow/tile/abstract.tcl,$(TILE_DIR)/logs/3_abstract.log,$(TILE_VARS))

# Fast and typical views, one corner a session
$(TILE_DIR)/views.md5: FORCE | $(TILE_DIR)/7_eco.gds
	$(call stamp,$@,$(TILE_DIR)/7_eco.md5 flow/tile/timing_view.tcl flow/tile/insertion.tcl flow/tile/common.tcl \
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
