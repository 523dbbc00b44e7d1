# ============================================================================
# tools.mk                        Tool commands and the rules that run them
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SYNTHESIS   := gatesyn
ROUTER      := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck
LINTER      := verilator
PYTHON      := python3

# Place and route takes THREADS; every other step takes TOOL_THREADS.
THREADS      ?= 8
TOOL_THREADS ?= 4

# ----------------------------------------------------------------------------
# Kit (ASAP7, slow corner, LVT first)
# ----------------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
KIT_DIR     := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_VTS     := LVT RVT SLVT

kit_libs = $(foreach vt,$(KIT_VTS), \
             $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
             $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

KIT_SLOW_LIBS := $(call kit_libs,SS)
KIT_TECH_LEF  := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_RC        := $(KIT_DIR)/setRC.tcl
KIT_TRACKS    := $(KIT_DIR)/openRoad/make_tracks.tcl

# RVT, which synthesis would take wherever slack allows, against the LVT-first
# rule; the full adder, whose sum output takes 160 ps at SS; flops without a
# scan twin, latches, scan and gating cells (the RTL places its own); and the
# fractional-drive cells that crowd pin access.
KIT_DONT_USE := *_ASAP7_75t_R FAx1_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_* \
                DFFASRHQNx1_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* \
                SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*

export FLOW_HOME KIT_DIR

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call stamp,FILE,INPUT FILES,WORDS) rewrites FILE only when the md5 of the
# inputs and words changes, so a stage that depends on FILE is redone on a
# change of content and never on a change of date alone.
define stamp
	@mkdir -p $(dir $(1))
	@{ md5sum $(2) | sed 's| .*/| |'; echo '$(strip $(3))'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; \
	 else mv $(1).new $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

.PHONY: FORCE
FORCE:

.PRECIOUS: $(BUILD)/%/synth.md5 $(BUILD)/%/synth.v

# ----------------------------------------------------------------------------
# Synthesis of a level
# ----------------------------------------------------------------------------

# A level's make file sets SYNTH_TOP_<level>, SYNTH_FILES_<level>,
# SYNTH_SDC_<level>, SYNTH_PARAMS_<level>, SYNTH_KEEP_<level> and
# SYNTH_MODELS_<level> (simulation models of the kit cells that the RTL
# places, for the port list). The rule also writes the level's ports as
# JSON (ports.json) for the pin plan.

$(BUILD)/%/synth.md5: FORCE
	$(call stamp,$@,$(SYNTH_FILES_$*) $(SYNTH_MODELS_$*) $(SYNTH_SDC_$*) tools/synth.tcl tools/tools.mk, \
	  $(SYNTH_TOP_$*) $(SYNTH_PARAMS_$*) $(SYNTH_KEEP_$*) $(KIT_DONT_USE))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.md5
	@mkdir -p $(BUILD)/$*/reports $(BUILD)/$*/logs
	SYNTH_TOP='$(SYNTH_TOP_$*)' SYNTH_FILES='$(SYNTH_FILES_$*)' \
	SYNTH_SDC='$(SYNTH_SDC_$*)' SYNTH_PARAMS='$(SYNTH_PARAMS_$*)' \
	SYNTH_KEEP='$(SYNTH_KEEP_$*)' SYNTH_OUT='$(BUILD)/$*' \
	SYNTH_LIBS='$(KIT_SLOW_LIBS)' SYNTH_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' \
	SYNTH_DONT_USE='$(KIT_DONT_USE)' SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTHESIS) tools/synth.tcl > $(BUILD)/$*/logs/1_synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/logs/1_synth.log; exit 1; }
	@grep -h 'FLOW-040' $(BUILD)/$*/logs/1_synth.log || true
	$(SYNTHESIS) ports --top $(SYNTH_TOP_$*) --elaborate --threads $(TOOL_THREADS) \
	  $(addprefix -G ,$(SYNTH_PARAMS_$*)) -o $(BUILD)/$*/ports.json \
	  $(SYNTH_FILES_$*) $(SYNTH_MODELS_$*) > $(BUILD)/$*/logs/1_ports.log 2>&1 \
	  || { cat $(BUILD)/$*/logs/1_ports.log; exit 1; }

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# Steps beyond OpenROAD's commands, which the stage scripts call by proc
PNR_STEPS := tools/pnr_steps.tcl

# Warning of an object that a constraint names and the design lacks
PNR_UNMATCHED := ^\[WARNING STA-[0-9]+\] .* not found\.

# Note of the IR solver on block pin metal that it joins inside the block
PNR_UNJOINED := ^\[WARNING PSM-9101\] Net (\S+): (.*?)\. The drops

# $(call pnr,SCRIPT,LOG,VARIABLES) runs one stage script with the kit's views
# and the tool's own options in the environment and the thread count pinned.
PNR_HOOKS := tools/pnr_hooks.tcl

define pnr
	@mkdir -p $(dir $(2))
	PNR_THREADS=$(THREADS) PNR_STEPS=$(PNR_STEPS) PNR_HOOKS=$(PNR_HOOKS) KIT_TECH_LEF='$(KIT_TECH_LEF)' \
	KIT_CELL_LEFS='$(KIT_CELL_LEFS)' KIT_LIBS='$(KIT_SLOW_LIBS)' \
	KIT_RC='$(KIT_RC)' KIT_TRACKS='$(KIT_TRACKS)' KIT_DONT_USE='$(KIT_DONT_USE)' \
	$(3) $(ROUTER) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Lint, simulation and equivalence
# ----------------------------------------------------------------------------

# $(call lint,TOP,FILES)
define lint
	$(LINTER) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  -Wno-UNUSEDPARAM --top-module $(1) $(2)
endef

# $(call simulate,TOP,FILE LIST,SEED,LOG,PLUSARGS), four-state, on TOOL_THREADS
define simulate
	@mkdir -p $(dir $(4))
	$(SIMULATOR) sim -f $(2) --top $(1) --seed $(3) --threads $(TOOL_THREADS) \
	  --build-threads $(TOOL_THREADS) $(5) > $(4) 2>&1 \
	  || { tail -40 $(4); exit 1; }
endef

# Equivalence of a level's netlist against its RTL. The checker refuses
# paths through a link and inputs in its own folder, so the job runs in the
# real build folder with its inputs one level below. Where the reference
# holds x (reads past the end of a queue of 5), the x may be any value that
# serves, as it may in synthesis. Only exit 0 passes.
EQUIV_WALL_S ?= 1800

# A level may set EQUIV_CONSTANTS_<level>, inputs held during the check as
# NAME:VALUE (scan enable), and EQUIV_REMOVE_<level>, outputs that only the
# netlist drives (scan outputs), which are taken off both sides.

# $(call drop_port,PORT,NETLIST) makes an output of the netlist's header a wire
drop_port = sed -i -E -e '1,/\);/ s/\<$(1)\>,?[[:space:]]*//' \
  -e 's/^([[:space:]]*)output([[:space:]]+\[[^]]*\])?[[:space:]]+$(1);/\1wire\2 $(1);/' $(2)

# $(call equiv,LEVEL,NETLIST,FOLDER,LOG)
define equiv
	@real=$$(realpath $(BUILD)/$(1)) && rm -rf $$real/$(3) && mkdir -p $$real/$(3)/in && \
	cp $$real/$(2) $$real/$(3)/in/net.v && cp -r $$real/stages $$real/$(3)/in/stages && \
	$(foreach port,$(EQUIV_REMOVE_$(1)),$(call drop_port,$(port),$$real/$(3)/in/net.v) && ) \
	$(SYNTHESIS) ref --top $(SYNTH_TOP_$(1)) $(addprefix --lib ,$(KIT_SLOW_LIBS)) \
	  $(addprefix --lib ,$(EQUIV_LIBS_$(1))) $(addprefix --blackbox ,$(EQUIV_BOXES_$(1))) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVE_$(1))) \
	  $(addprefix -G ,$(SYNTH_PARAMS_$(1))) --threads $(TOOL_THREADS) \
	  --findings $$real/$(3)/ref.findings -o $$real/$(3)/in/ref.v $(SYNTH_FILES_$(1)) \
	  > $$real/$(3)/ref.log 2>&1 || { tail -20 $$real/$(3)/ref.log; exit 1; }
	@real=$$(realpath $(BUILD)/$(1)) && \
	golden=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $$real/$(3)/ref.findings \
	  && echo dont_care || echo free) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(SYNTH_TOP_$(1))'"; \
	  echo "verilog_design2_top: '$(SYNTH_TOP_$(1))'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(KIT_SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  $(if $(EQUIV_CONSTANTS_$(1)),echo "constants: {$(subst :,: ,$(subst $(space),$(comma) ,$(strip $(EQUIV_CONSTANTS_$(1)))))}";) \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(TOOL_THREADS)"; \
	} > $$real/$(3)/job.yaml && cd $$real/$(3) && \
	$(EQUIVALENCE) --config job.yaml > $$real/$(4).run 2>&1; \
	status=$$?; tail -5 $$real/$(4).run; \
	if [ $$status -eq 0 ]; then mv $$real/$(4).run $$real/$(4); fi; exit $$status
endef

$(BUILD)/%/equiv.log: $(BUILD)/%/synth.v
	$(call equiv,$*,synth.v,equiv,equiv.log)

# The placed netlist, with repair buffers and resized cells
$(BUILD)/%/equiv_place.log: $(BUILD)/%/3_place.v
	$(call equiv,$*,3_place.v,equiv_place,equiv_place.log)

# The routed netlist, with the tree, hold buffers and fill
$(BUILD)/%/equiv_final.log: $(BUILD)/%/6_final.v
	$(call equiv,$*,6_final.v,equiv_final,equiv_final.log)

# The netlist after the routed ECO, with its swapped cells
$(BUILD)/%/equiv_eco.log: $(BUILD)/%/7_eco.v
	$(call equiv,$*,7_eco.v,equiv_eco,equiv_eco.log)

space := $(subst ,, )
comma := ,
