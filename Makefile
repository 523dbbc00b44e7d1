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

# Protocol models (outside CI)
model:
	$(MAKE) -C model/protocol all BUILD=$(abspath $(BUILD))/model

clean:
	rm -rf $(BUILD)/*
