# ============================================================================
# Makefile                        RING build, flow and checks
# ============================================================================

# Settings
THREADS   ?= 8
BUILD     ?= build
export THREADS BUILD

.PHONY: all test ci model signoff clean

all: tile top

# Landing checks
test: ci

ci:
	python3 scripts/ci.py

# Tool commands
include tools/tools.mk

# Flow of each level
include flow/tile.mk
include flow/top.mk
include flow/scan_top.mk

# Full rebuild, sign-off and own checks
include flow/signoff.mk

# Views for chip integration
include flow/handoff.mk

# Layout pictures (outside CI)
include flow/pictures.mk

# Four-state runs of the testbench: no control output unknown after reset
BENCH_TESTS := workload order fairness spill_pause errors spill_return resets power nn scoreboard axi agent

.PHONY: four-state power-down
four-state: $(foreach test,$(BENCH_TESTS),$(BUILD)/four_state/$(test).log)

$(BUILD)/four_state/%.log: FORCE
	$(call simulate,ring_tb,tb/ring_tb.f,1,$@,+test=$* +period_ns=0.709)
	@grep -qx 'BENCH PASS' $@ && ! grep -qE 'BENCH (FAIL|ERROR)' $@ \
	  || { echo "four-state: $* did not pass"; exit 1; }

# Power-down run with VDD_ME corrupted (Icarus)
power-down:
	bash scripts/power_down_sim.sh

# Protocol models (outside CI)
model:
	$(MAKE) -C model/protocol all BUILD=$(abspath $(BUILD))/model

clean:
	rm -rf $(BUILD)/*
