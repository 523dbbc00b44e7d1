# ============================================================================
# pictures.mk                     Layout pictures of both levels
# ============================================================================

# KLayout's Python module comes with its own interpreter
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_SCRIPT := scripts/layout_picture.py
PICTURE_DIR    := doc/figures
PICTURE_WIDTH  ?= 1800

# Layouts drawn
PICTURE_TILE_DEF ?= $(TILE_DIR)/3_place.def
PICTURE_TOP_DEF  ?= $(TOP_DIR)/6_final.def
PICTURE_TILE_LEF ?= $(TILE_DIR)/ring_tile.lef

.PHONY: pictures

# Outside CI; draws whatever layouts the build holds
pictures:
	@for f in $(PICTURE_TILE_DEF) $(PICTURE_TOP_DEF) $(PICTURE_TILE_LEF); do \
	  test -f $$f || { echo "pictures: $$f missing, build the layouts first"; exit 1; }; done
	$(PICTURE_PYTHON) $(PICTURE_SCRIPT) --figure tile-regions --width $(PICTURE_WIDTH) \
	  $(PICTURE_TILE_DEF) $(PICTURE_DIR)/ring_tile_regions.png
	$(PICTURE_PYTHON) $(PICTURE_SCRIPT) --figure top-west --width $(PICTURE_WIDTH) \
	  --lef $(PICTURE_TILE_LEF) $(PICTURE_TOP_DEF) $(PICTURE_DIR)/ring_top_west.png
	$(PICTURE_PYTHON) $(PICTURE_SCRIPT) --figure top --width $(PICTURE_WIDTH) \
	  --lef $(PICTURE_TILE_LEF) $(PICTURE_TOP_DEF) $(PICTURE_DIR)/ring_top.png
