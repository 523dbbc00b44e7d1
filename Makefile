# ============================================================================
# Makefile                        RING build, flow and checks
# ============================================================================

# Settings
MSG_DEPTH ?= 5
THREADS   ?= 8
BUILD     ?= build
export MSG_DEPTH THREADS BUILD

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
	$(MAKE) -C model/protocol all

clean:
	rm -rf $(BUILD)/*
