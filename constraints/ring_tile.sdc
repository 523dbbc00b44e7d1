# ============================================================================
# ring_tile.sdc                   Timing constraints of the ring tile
# ============================================================================
#
# Times in ps and loads in fF (ASAP7 Liberty units). The mode comes from
# SIGNOFF_MODE (func, me_off or shift) and defaults to func.

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func me_off shift}} { error "ring_tile.sdc: unknown mode $mode" }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set clock scan_clk
    create_clock -name scan_clk -period 10000 [get_ports clk]
} else {
    set clock clk
    create_clock -name clk -period 709 [get_ports clk]
}
set_clock_uncertainty -setup 21 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Case analysis by mode
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    # Scan shift: the chains shift and test mode holds VDD_ME on and the
    # clamps and clock gates open, as the tester drives them.
    set_case_analysis 1 [get_ports {w_scan_en w_test_mode}]
} else {
    # Mission modes: the top ties scan enable and test mode low, so the
    # clock gates and clamps follow their functional enables.
    set_case_analysis 0 [get_ports {w_scan_en w_test_mode}]
}

if {$mode eq "me_off"} {
    # VDD_ME is off: isolation holds every clamp's enable (pin B of the
    # AND clamp behind the iso_clamp wrapper) low, so nothing from the
    # powered-down side reaches the always-on logic.
    set_case_analysis 0 [get_pins *.u_and/B]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# A tile input is driven by the neighbour's BUFx4 port buffer across an
# 8 um channel, or by a BUFx4 repeater of the top. The heaviest output is
# tile 7's through bus into the top's east region (about 20 um of wire and
# a port buffer, 4.5 fF), so 5 fF covers every pin.
#
# The tile's timing views are written without the driving cell, since a
# model counts it into every arc and the top drives each input with cells
# of its own; the view scripts set tile_view and an input slew instead.
if {![info exists ::tile_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the tile's registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

proc tile_ports {direction patterns} {
    get_ports -filter "direction == $direction" $patterns
}

# Engine ports n_* and s_* (VDD_ME, north and south edges).
# The top gives 284 ps outside its pins. Between the top pin and the tile
# pin stand the top's strip buffer (BUFx4, about 20 ps at SS) and a few um
# of strip wire (under 6 ps): 284 + 20 + 6 = 310 ps each way. The top
# times these ports from the mean arrival at its own registers, whose
# clock path parts from the tiles' at the root, so its 5% derate takes
# about 0.05 x 2 x 600 = 60 ps at the slow corner, where the tile's own
# check counts some 30 ps. Engine inputs therefore take 30 ps more,
# 340 ps (at 310 ps they missed by 16 ps at the top, run top-30), which
# leaves the tile 709 - 340 - 21 = 348 ps for the port buffer, the hold
# delay and the register's setup.
#
# The top times its engine ports from the mean arrival at its own
# registers, whose clock path parts from the tiles' at the root of the
# balanced tree. At the fast corner each side has about 336 ps below the
# root, so the 5% derate opens 0.05 x 2 x 336 = 34 ps between an engine
# input's launch and a tile register's capture. The inputs' minimum budget
# is -35 ps, so the tile puts that hold delay next to its pins, where the
# input's first register stands behind only the port buffer.
set engine {n_* s_*}
set_input_delay  {*}$outside -max 340 [tile_ports input $engine]
set_input_delay  {*}$outside -min -35 [tile_ports input $engine]
set_output_delay {*}$outside -max 310 [tile_ports output $engine]
set_output_delay {*}$outside -min 0   [tile_ports output $engine]

# Neighbour ports (w_* and e_*). Every one is a register in one tile and a
# register in the next, one cycle apart. The hop of 709 ps holds both
# tiles' paths, 10 ps of channel wire, 25 ps of skew between neighbouring
# tiles and the 21 ps of uncertainty: the tiles' two paths may use
# 709 - 10 - 25 - 21 = 653 ps, and each tile's sign-off leaves a path
# 709 - 21 - delay, so each pair of input and output delays adds up to at
# least 2 x 688 - 653 = 723 ps. The 653 ps are split in the ratio of the
# estimated paths, and rounding goes to the side that keeps each pair at
# 723 ps or more.

# Lanes and credit lanes. Estimated sending side 85 ps (clock to Q 45,
# register to east pin 40) and receiving side 225 ps (west pin to band 40,
# compare and spill lookup 60, select and fan-out 80, mux and setup 45)
# gave shares of 179 and 474 ps of the 653. Measured, the receiving side
# is the tighter: with 215 and 510 ps the lane inputs kept 2.5 ps and the
# lane outputs 17 ps at the slow corner (run tile-23), so 10 ps move to
# the receiving side:
#   input  delay = 169 + 10 + 25 = 204, rounded to 205 ps
#   output delay = 484 + 10 + 25 = 519, rounded to 520 ps
# which add up to 725 ps.
set lane_in  {w_l0_*_in e_l1_*_in e_cw_*_in w_ce_*_in}
set lane_out {e_l0_*_out w_l1_*_out w_cw_*_out e_ce_*_out}
set_input_delay  {*}$outside -max 205 [get_ports $lane_in]
set_input_delay  {*}$outside -min 0   [get_ports $lane_in]
set_output_delay {*}$outside -max 520 [get_ports $lane_out]
set_output_delay {*}$outside -min 0   [get_ports $lane_out]

# NN chains, control and status chains, scan and test feed-throughs.
# Sending side 145 ps (clock to Q 45, isolation clamp 40, register to pin
# 40, port buffer 20); receiving side 155 ps (pin buffer 20, wire to the
# register 40, write decode or status sum 80, setup 15). Shares of 653 ps:
# 316 sending and 337 receiving, so
#   input  delay = 316 + 10 + 25 = 351, rounded down to 350 ps
#   output delay = 337 + 10 + 25 = 372, rounded up to 375 ps
# which add up to 725 ps.
set chain_in  {w_nn_n_*_in e_nn_n_*_in e_nn_s_*_in w_nn_s_*_in w_ctl_in e_sts_in
               w_scan_in w_scan_en w_test_mode}
set chain_out {e_nn_n_*_out w_nn_n_*_out w_nn_s_*_out e_nn_s_*_out e_ctl_out w_sts_out
               e_scan_out e_scan_en e_test_mode}
set_input_delay  {*}$outside -max 350 [get_ports $chain_in]
set_input_delay  {*}$outside -min 0   [get_ports $chain_in]
set_output_delay {*}$outside -max 375 [get_ports $chain_out]
set_output_delay {*}$outside -min 0   [get_ports $chain_out]

# Through bus (w_tbus_* in, e_tbus_* out). The registers stand behind the
# west pins, so the 140 um crossing of the tile is on the output side.
# At the block's ends 709 - 319 - 21 = 369 ps are shared between the top
# and the tile.
#   West end, tile 0's inputs: the top's port buffer (20 ps), 230 um of
#   buffered wire across the west region (186 ps, run top-22) and 10 ps of
#   OCV on the clock paths, which part at tile 0's node: 319 + 20 + 186 +
#   10 = 535 ps, leaving the tile 153 ps for its input buffer and setup.
#   East end, tile 7's outputs: 10 ps of east-region wire, the top's port
#   buffer (20 ps), 55 ps of OCV, since tile 7 shares little clock path
#   with the top's registers, and 20 ps of slack kept for tile 7's clock
#   offset: 319 + 105 = 424, rounded to 425 ps, leaving the tile 263 ps
#   for clock to Q, the crossing and its output buffer.
# Between tiles the bus then needs 263 + 10 + 25 + 153 = 451 ps of the
# 688, so the ends bound every tile.
#
# The minimum budget is the neighbour's shortest crossing: 115 ps at the
# fast corner from its register's clock to its east pin (run tile-13),
# 109 ps with the early derate, less 25 ps of skew between neighbouring
# tiles, rounded down to 80 ps. With 0, hold repair put five delay cells on
# each of the 576 inputs, which a 140 um wire already delays.
set_input_delay  {*}$outside -max 535 [get_ports {w_tbus_data_in w_tbus_side_in}]
set_input_delay  {*}$outside -min 80  [get_ports {w_tbus_data_in w_tbus_side_in}]
set_output_delay {*}$outside -max 425 [get_ports {e_tbus_data_out e_tbus_side_out}]
set_output_delay {*}$outside -min 0   [get_ports {e_tbus_data_out e_tbus_side_out}]
