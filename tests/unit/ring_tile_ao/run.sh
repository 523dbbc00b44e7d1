#!/bin/bash
# ============================================================================
# run.sh                          ring_tile always-on side: smoke and X check
# ============================================================================
# Usage: tests/unit/ring_tile_ao/run.sh [MSG_DEPTH ...]   (default 2 to 6)
# Builds under build/h_tile_ao. Verilator for the smoke test, Icarus for the
# 4-state X check.
set -e
cd "$(dirname "$0")/../../.."
OUT=build/h_tile_ao
mkdir -p $OUT
RTL="rtl/ring_pkg.sv rtl/clock_gate.sv rtl/iso_clamp.sv rtl/ctl_stage.sv rtl/tbus_stage.sv
     rtl/insert_queue.sv rtl/eject_queue.sv rtl/ring_stop.sv rtl/spill_state.sv
     rtl/credit_stop.sv rtl/credit_bank.sv rtl/ring_tile.sv rtl/me_domain.sv
     rtl/engine_port.sv rtl/xbar.sv rtl/msg_fifo.sv rtl/egress_queue.sv rtl/nn_regfile.sv rtl/scoreboard.sv
     tb/models/AND2x2_ASAP7_75t_L.sv tb/models/ICGx2_ASAP7_75t_L.sv"
T=tests/unit/ring_tile_ao
fail=0
for D in ${@:-2 3 4 5 6}; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+DEPTH=$D \
    --top-module tb_tile_ao -Mdir $OUT/sim_d$D $RTL $T/tb_tile_ao.sv > $OUT/sim_d$D.build.log 2>&1
  echo "== MSG_DEPTH=$D smoke"
  $OUT/sim_d$D/Vtb_tile_ao | grep -E 'FAIL|passed' || fail=1
  $OUT/sim_d$D/Vtb_tile_ao | grep -q ' 0 failed' || fail=1
  iverilog -g2012 -DDEPTH=$D -o $OUT/xcheck_d$D.vvp -s tb_xcheck $RTL $T/tb_xcheck.sv 2>&1 \
    | grep -v 'sorry' || true
  echo "== MSG_DEPTH=$D X check"
  vvp $OUT/xcheck_d$D.vvp | grep -E 'xcheck|X ' || fail=1
  vvp $OUT/xcheck_d$D.vvp | grep -q ' 0 failed' || fail=1
done
exit $fail
