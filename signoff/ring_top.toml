# ============================================================================
# ring_top.toml                   Sign-off configuration of the top
# ============================================================================

# The bump map's feed points, written by the floorplan stage and committed,
# are the sources of the static IR analysis
include = ["signoff/ring_top.limits.toml", "signoff/ring_top.power.toml"]
design  = "design.json"

# The exception audit of each mode and corner reads some 8,800 ports and
# took an hour for one mode at the slow corner (run signoff-top-1)
patience = 4

[files]
synth = "build/ring_top/synth.v"
def   = "build/ring_top/6_final.def"
gds   = "build/ring_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ring_top.sdc"]

[[mode]]
name = "me_off"
sdc  = ["constraints/ring_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ring_top.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the ports that the specification leaves to the block
# ----------------------------------------------------------------------------

# Reset, regulator enable and test ports: half the cycle outside, as for a
# register-to-register path split between the block and the chip
[[timing.port]]
name      = ["rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*", "me_power_en"]
modes     = ["func", "me_off"]
input_ns  = [0.0, 0.354]
output_ns = [0.0, 0.354]

# Scan shift at 10 ns: a fifth of the period outside every port
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "ring_tile"
lef  = "build/ring_tile/ring_tile.lef"
gds  = "build/ring_tile/7_eco.gds"
lib  = { slow = "build/ring_tile/ring_tile.lib", fast = "build/ring_tile/ring_tile_fast.lib", typical = "build/ring_tile/ring_tile_typical.lib" }

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
  "eng0_rx_flit[19]", "eng0_rx_flit[20]", "eng0_rx_flit[21]", "eng0_rx_flit[22]", "eng0_rx_flit[23]",
  "eng1_rx_flit[19]", "eng1_rx_flit[20]", "eng1_rx_flit[21]", "eng1_rx_flit[22]", "eng1_rx_flit[23]",
  "eng2_rx_flit[19]", "eng2_rx_flit[20]", "eng2_rx_flit[21]", "eng2_rx_flit[22]", "eng2_rx_flit[23]",
  "eng3_rx_flit[19]", "eng3_rx_flit[20]", "eng3_rx_flit[21]", "eng3_rx_flit[22]", "eng3_rx_flit[23]",
  "eng4_rx_flit[19]", "eng4_rx_flit[20]", "eng4_rx_flit[21]", "eng4_rx_flit[22]", "eng4_rx_flit[23]",
  "eng5_rx_flit[19]", "eng5_rx_flit[20]", "eng5_rx_flit[21]", "eng5_rx_flit[22]", "eng5_rx_flit[23]",
  "eng6_rx_flit[19]", "eng6_rx_flit[20]", "eng6_rx_flit[21]", "eng6_rx_flit[22]", "eng6_rx_flit[23]",
  "eng7_rx_flit[19]", "eng7_rx_flit[20]", "eng7_rx_flit[21]", "eng7_rx_flit[22]", "eng7_rx_flit[23]",
  "eng8_rx_flit[19]", "eng8_rx_flit[20]", "eng8_rx_flit[21]", "eng8_rx_flit[22]", "eng8_rx_flit[23]",
  "eng9_rx_flit[19]", "eng9_rx_flit[20]", "eng9_rx_flit[21]", "eng9_rx_flit[22]", "eng9_rx_flit[23]",
  "eng10_rx_flit[19]", "eng10_rx_flit[20]", "eng10_rx_flit[21]", "eng10_rx_flit[22]", "eng10_rx_flit[23]",
  "eng11_rx_flit[19]", "eng11_rx_flit[20]", "eng11_rx_flit[21]", "eng11_rx_flit[22]", "eng11_rx_flit[23]",
  "eng12_rx_flit[19]", "eng12_rx_flit[20]", "eng12_rx_flit[21]", "eng12_rx_flit[22]", "eng12_rx_flit[23]",
  "eng13_rx_flit[19]", "eng13_rx_flit[20]", "eng13_rx_flit[21]", "eng13_rx_flit[22]", "eng13_rx_flit[23]",
  "eng14_rx_flit[19]", "eng14_rx_flit[20]", "eng14_rx_flit[21]", "eng14_rx_flit[22]", "eng14_rx_flit[23]",
  "eng15_rx_flit[19]", "eng15_rx_flit[20]", "eng15_rx_flit[21]", "eng15_rx_flit[22]", "eng15_rx_flit[23]",
]
reason = "a delivered flit carries zero reservation fields (interface specification, section 2)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, and bits 1:0 of the byte address are ignored (interface specification, section 4)"

# ----------------------------------------------------------------------------
# Crossings and scan
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["me_power_good"]
reason = "the board regulator's status is asynchronous to clk"

[[crossing]]
scheme = "static"
from   = ["u_tile_*.e_scan_en"]
to     = ["u_tile_*.w_scan_en"]
reason = "scan enable passes through each tile without a register (the tile's Liberty view shows it as an unclocked output); it is held low in the mission modes and changes only between shift and capture"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile_0.w_scan_in"]
modes  = ["func", "me_off"]
reason = "in the mission modes the scan inputs reach only scan flops' SI pins, here through tile 0's scan inputs, and scan enable, held low there, deselects them; the SDC cuts their setup in those modes, and the scan-input check of make signoff traces both claims in the routed netlists"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
