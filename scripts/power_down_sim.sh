#!/usr/bin/env bash
# ============================================================================
# power_down_sim.sh               Builds and runs the VDD_ME power-down run
# ============================================================================
#
# Exit 0 on a pass, 1 on a mismatch or unknown, 2 when the run can't be
# built or gives no verdict. Extra arguments go to the simulation as
# plusargs (for example +seed=7).

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-build}
case "$BUILD" in
  /*) OUT=$BUILD/h_power ;;
  *)  OUT=$ROOT/$BUILD/h_power ;;
esac
mkdir -p "$OUT"
cd "$ROOT"

verdict() {
  echo "power-down: $1"
  exit "$2"
}

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || verdict "FAIL ($tool not found)" 2
done

# Generated hooks must match the RTL
python3 tb/power/gen_me_hooks.py --out "$OUT/me_hooks.svh" >/dev/null \
  || verdict "FAIL (register list generation failed)" 2
if ! cmp -s "$OUT/me_hooks.svh" tb/power/me_hooks.svh; then
  verdict "FAIL (tb/power/me_hooks.svh is out of date, run tb/power/gen_me_hooks.py)" 2
fi

# Build
if ! iverilog -g2012 -I tb/power -s power_tb -o "$OUT/power_tb.vvp" \
     -c tb/power/power_tb.f > "$OUT/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$OUT/build.log" | head -20
  verdict "FAIL (build failed, see $OUT/build.log)" 2
fi

# Run
start=$(date +%s)
vvp -n "$OUT/power_tb.vvp" "$@" > "$OUT/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -a -E "^(power_tb|  cycle|BENCH)" "$OUT/run.log" | head -60
cycles=$(grep -a -oE "^power_tb: [0-9]+ cycles, power-down" "$OUT/run.log" | grep -oE "[0-9]+")
errors=$(grep -a -c "^BENCH ERROR" "$OUT/run.log")

if grep -a -q "^BENCH PASS" "$OUT/run.log" && [ "$status" -eq 0 ] && [ "$errors" -eq 0 ]; then
  verdict "PASS (${cycles} cycles, ${seconds} s)" 0
fi
if grep -a -q "^BENCH FAIL" "$OUT/run.log"; then
  first=$(grep -a -m1 "^BENCH ERROR" "$OUT/run.log" | cut -c1-160)
  verdict "FAIL ($errors errors, first: ${first#BENCH ERROR })" 1
fi
verdict "FAIL (no verdict from the simulation, exit $status, see $OUT/run.log)" 2
