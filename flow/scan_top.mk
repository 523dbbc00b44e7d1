# ============================================================================
# scan_top.mk                     Scan shift simulation of the top
# ============================================================================

TOP_SCAN_NETLIST     ?= $(TOP_DIR)/6_final.v
TOP_SCAN_CHAINS      ?= $(TOP_DIR)/scan_chains.txt
TOP_SCAN_TILE        ?= $(TILE_DIR)/7_eco.v
TOP_SCAN_TILE_CHAINS ?= $(TILE_DIR)/7_eco_scan_chains.txt
TOP_SCAN_DIR         ?= $(BUILD)/scan_top
TOP_SCAN_TILES       := 8
TOP_SCAN_SRAMS       := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv

# Chains 0 to 3 are counted as eight tile chains in a row, because the top
# wires each tile's scan outputs straight to the next tile's inputs. A cell
# that inverts between two tiles therefore fails the run. Chains 4 and 5
# come from the top's own list.
define top_scan_chains
	awk -v tiles=$(TOP_SCAN_TILES) -v q="'" ' \
	  $$1 != "chain" || $$2 !~ /^[0-5]$$/ || $$3 != "length" || $$5 != "inversions" || NF != 6 { \
	    print FILENAME ": unparsed line: " $$0 > "/dev/stderr"; bad = 1; next } \
	  FNR == NR && $$2 < 4 { length_[$$2] = tiles * $$4; invert[$$2] = tiles * $$6; next } \
	  FNR == NR { print FILENAME ": chain " $$2 " is not a tile chain" > "/dev/stderr"; bad = 1; next } \
	  $$2 < 4 && (length_[$$2] != $$4 || invert[$$2] != $$6) { \
	    print FILENAME ": chain " $$2 " differs from the tile chains" > "/dev/stderr"; bad = 1; next } \
	  { length_[$$2] = $$4; invert[$$2] = $$6 } \
	  END { \
	    for (c = 0; c < 6; c++) if (!(c in length_)) { print "chain " c " missing" > "/dev/stderr"; bad = 1 } \
	    if (bad) exit 1; \
	    printf "localparam int CHAIN_LENGTH [6] = %s{%d, %d, %d, %d, %d, %d};\n", q, \
	      length_[0], length_[1], length_[2], length_[3], length_[4], length_[5]; \
	    printf "localparam bit CHAIN_INVERTS [6] = %s{%d, %d, %d, %d, %d, %d};\n", q, \
	      invert[0] % 2, invert[1] % 2, invert[2] % 2, invert[3] % 2, invert[4] % 2, invert[5] % 2 }' \
	  $(1) $(2)
endef

# Every input of the top but those the testbench holds is tied low
TOP_SCAN_HELD := clk rst_n me_power_good s_axi_aresetn scan_en test_mode scan_in

.PHONY: top-scan
top-scan: $(TOP_SCAN_NETLIST) $(TOP_SCAN_CHAINS) $(TOP_SCAN_TILE) $(TOP_SCAN_TILE_CHAINS) tb/scan_top_tb.sv
	@mkdir -p $(TOP_SCAN_DIR)
	md5sum $(TOP_SCAN_NETLIST) $(TOP_SCAN_CHAINS) $(TOP_SCAN_TILE) $(TOP_SCAN_TILE_CHAINS) \
	  > $(TOP_SCAN_DIR)/inputs.md5

	cat $(KIT_MODELS) > $(TOP_SCAN_DIR)/cells_R.v
	for flavour in L SL; do \
	  sed -E -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	    $(KIT_MODELS) > $(TOP_SCAN_DIR)/cells_$$flavour.v; done

	$(call top_scan_chains,$(TOP_SCAN_TILE_CHAINS),$(TOP_SCAN_CHAINS)) > $(TOP_SCAN_DIR)/scan_top_chains.svh
	awk -v held='$(TOP_SCAN_HELD)' -v q="'" ' \
	  BEGIN { n = split(held, names, " "); for (i = 1; i <= n; i++) skip[names[i]] = 1 } \
	  /^module ring_top / { top = 1 } /^endmodule/ { top = 0 } \
	  top && $$1 == "input" { name = $$NF; sub(/;$$/, "", name); \
	    found++; if (!(name in skip)) printf "    .%s (%s0),\n", name, q } \
	  END { if (found == 0) { print "no inputs of ring_top found" > "/dev/stderr"; exit 1 } }' \
	  $(TOP_SCAN_NETLIST) > $(TOP_SCAN_DIR)/scan_top_ties.svh

	printf '%s\n' -nospecify +incdir+$(TOP_SCAN_DIR) $(TOP_SCAN_DIR)/cells_R.v $(TOP_SCAN_DIR)/cells_L.v \
	  $(TOP_SCAN_DIR)/cells_SL.v $(TOP_SCAN_SRAMS) $(TOP_SCAN_TILE) $(TOP_SCAN_NETLIST) \
	  tb/scan_top_tb.sv > $(TOP_SCAN_DIR)/scan.f
	$(call simulate,scan_top_tb,$(TOP_SCAN_DIR)/scan.f,1,$(TOP_SCAN_DIR)/scan.log)
	@grep '^scan:' $(TOP_SCAN_DIR)/scan.log || true
	@grep -qx 'scan: all 6 chains pass' $(TOP_SCAN_DIR)/scan.log \
	  || { echo "top-scan: the run ended without its verdict"; exit 1; }
