# ============================================================================
# ring_tile.toml                  Sign-off configuration of the tile
# ============================================================================

include = "signoff/ring_tile.limits.toml"
design  = "designs/ring_tile.json"

# The exception audit of mode func at the slow corner took about an hour
# (clocks at 4,502 s in run signoff-tile-4) and ran past the one-hour
# time-out in run signoff-tile-10, with other runs on the machine
patience = 3

[files]
synth = "build/ring_tile/synth.v"
def   = "build/ring_tile/7_eco.def"
gds   = "build/ring_tile/7_eco.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ring_tile.sdc"]

[[mode]]
name = "me_off"
sdc  = ["constraints/ring_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ring_tile.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived in the design specification, section 9.2
# ----------------------------------------------------------------------------

# Engine inputs: a negative minimum, the top's unshared OCV at the fast
# corner, so that the tile puts their hold delay beside its pins
[[timing.port]]
name      = ["n_*", "s_*"]
input_ns  = [-0.035, 0.340]
output_ns = [0.0, 0.310]

[[timing.port]]
name      = ["w_l0_*", "e_l0_*", "w_l1_*", "e_l1_*", "w_cw_*", "e_cw_*", "w_ce_*", "e_ce_*"]
input_ns  = [0.0, 0.205]
output_ns = [0.0, 0.520]

[[timing.port]]
name      = ["w_nn_*", "e_nn_*", "w_ctl_in", "e_ctl_out", "w_sts_out", "e_sts_in",
             "w_scan_*", "e_scan_*", "w_test_mode", "e_test_mode"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.375]

# Through bus: the minimum at the inputs is the neighbour's shortest
# crossing
[[timing.port]]
name      = ["w_tbus_*", "e_tbus_*"]
input_ns  = [0.080, 0.535]
output_ns = [0.0, 0.425]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Macros of the top, which the tile's bench runs around it
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
  "n_rx_flit[19]", "n_rx_flit[20]", "n_rx_flit[21]", "n_rx_flit[22]", "n_rx_flit[23]",
  "s_rx_flit[19]", "s_rx_flit[20]", "s_rx_flit[21]", "s_rx_flit[22]", "s_rx_flit[23]",
]
reason = "a delivered flit carries zero reservation fields (interface specification, section 2)"

[[allow]]
what   = "unread_input"
names  = [
  "n_tx_flit[5]", "n_tx_flit[6]", "n_tx_flit[7]", "n_tx_flit[8]", "n_tx_flit[9]",
  "n_tx_flit[17]", "n_tx_flit[18]", "n_tx_flit[19]", "n_tx_flit[20]", "n_tx_flit[21]",
  "n_tx_flit[22]", "n_tx_flit[23]", "s_tx_flit[5]", "s_tx_flit[6]", "s_tx_flit[7]",
  "s_tx_flit[8]", "s_tx_flit[9]", "s_tx_flit[17]", "s_tx_flit[18]", "s_tx_flit[19]",
  "s_tx_flit[20]", "s_tx_flit[21]", "s_tx_flit[22]", "s_tx_flit[23]",
]
reason = "the block writes src and clears the spill, return and reservation bits of a flit at egress (interface specification, section 2)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { w_scan_en = 0, w_test_mode = 0 }
ports  = ["w_scan_in*", "e_scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
