#!/usr/bin/env python3
# ============================================================================
# ci.py                           Runs the checks of a landing
# ============================================================================
import argparse
import concurrent.futures
import pathlib
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# A check that measured a miss exits 3, and lands only if signoff/pending
# lists its key. Any other non-zero exit, a crash or a time-out fails.
MISS_EXIT = 3


class Step:
    def __init__(self, key, command, needs=(), threads=1, timeout_min=120):
        self.key = key
        self.command = command
        self.needs = list(needs)
        self.threads = threads
        self.timeout_s = timeout_min * 60
        self.result = None
        self.seconds = 0.0


def pending_keys():
    keys = set()
    path = ROOT / "signoff" / "pending"
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def steps_of_landing():
    early = "signoff run signoff/{0}.toml --early build/{0}/3_place.def --out build/signoff/early_{0}"
    function = "signoff run signoff/{0}.toml --only {1} --out build/signoff/function_{0} -j 4"
    coverage = "signoff run signoff/{0}.toml --only coverage --out build/signoff/coverage_{0} -j 4"
    return [
        Step("model_selftest", "python3 -m pytest -q model"),
        Step("four_state", "make four-state", threads=4),
        Step("power_down", "make power-down", threads=1),
        Step("function_ring_top", function.format("ring_top", "lock,design,bench,mutants"), threads=4),
        Step("function_ring_tile", function.format("ring_tile", "lock,design,bench"), threads=4),
        Step("coverage_ring_top", coverage.format("ring_top"), threads=4),
        Step("flow_ring_tile", "make tile tile-final tile-eco tile-abstract", threads=8),
        Step("flow_ring_top", "make top-place top-west-route", needs=["flow_ring_tile"], threads=4),
        Step("route_ring_top", "make top-cts top-route top-final", needs=["flow_ring_top"], threads=8,
             timeout_min=90),
        Step("early_ring_tile", early.format("ring_tile"), needs=["flow_ring_tile"], threads=2),
        Step("early_ring_top", early.format("ring_top"), needs=["flow_ring_top"], threads=2),
        Step("floorplan_ring_tile", "python3 scripts/check_floorplan.py ring_tile", needs=["flow_ring_tile"]),
        Step("floorplan_ring_top", "python3 scripts/check_floorplan.py ring_top", needs=["flow_ring_top"]),
        Step("isolation_ring_tile", "python3 scripts/check_isolation.py ring_tile --def build/ring_tile/7_eco.def",
             needs=["flow_ring_tile"]),
        Step("isolation_ring_top", "python3 scripts/check_isolation.py ring_top --def build/ring_top/6_final.def",
             needs=["route_ring_top"]),
        Step("scan_ring_tile", "python3 scripts/check_scan.py ring_tile --def build/ring_tile/7_eco.def",
             needs=["flow_ring_tile"]),
        Step("scan_shift_ring_tile", "make tile-scan", needs=["flow_ring_tile"], threads=2),
        Step("scan_ring_top", "python3 scripts/check_scan.py ring_top --def build/ring_top/6_final.def",
             needs=["route_ring_top"]),
        Step("scan_shift_ring_top", "make top-scan", needs=["route_ring_top"], threads=4),
        Step("scan_inputs_ring_tile", "python3 scripts/check_scan_inputs.py ring_tile", needs=["flow_ring_tile"]),
        Step("scan_inputs_ring_top", "python3 scripts/check_scan_inputs.py ring_top --netlist build/ring_top/6_final.v",
             needs=["route_ring_top"]),
        Step("placed_slack_ring_tile", "python3 scripts/check_slack.py ring_tile place", needs=["flow_ring_tile"]),
        Step("routed_slack_ring_tile", "python3 scripts/check_slack.py ring_tile eco", needs=["flow_ring_tile"]),
        Step("placed_slack_ring_top", "python3 scripts/check_slack.py ring_top place", needs=["flow_ring_top"]),
        Step("routed_slack_ring_top", "python3 scripts/check_slack.py ring_top eco", needs=["route_ring_top"]),
        Step("equiv_ring_tile", "make tile-equiv-eco", needs=["flow_ring_tile"], threads=4),
        Step("equiv_ring_top", "make top-equiv-final", needs=["route_ring_top"], threads=4),
    ]


def run_step(step):
    log = LOGS / f"{step.key}.log"
    start = time.time()
    with open(log, "w") as handle:
        try:
            proc = subprocess.run(step.command, shell=True, cwd=ROOT, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=step.timeout_s)
            code = proc.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    step.seconds = time.time() - start
    return code


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", default="", help="comma-separated step keys")
    parser.add_argument("--cores", type=int, default=14)
    args = parser.parse_args()

    LOGS.mkdir(parents=True, exist_ok=True)
    steps = steps_of_landing()
    if args.only:
        wanted = set(args.only.split(","))
        steps = [s for s in steps if s.key in wanted]
        for step in steps:
            step.needs = [n for n in step.needs if n in wanted]
    by_key = {s.key: s for s in steps}
    listed = pending_keys()

    lock = threading.Condition()
    free = [args.cores]

    def worker(step):
        for need in step.needs:
            while by_key[need].result is None:
                time.sleep(2)
            if by_key[need].result not in ("pass", "listed miss"):
                step.result = "not run: " + need + " failed"
                return step
        with lock:
            while free[0] < min(step.threads, args.cores):
                lock.wait()
            free[0] -= min(step.threads, args.cores)
        try:
            code = run_step(step)
        finally:
            with lock:
                free[0] += min(step.threads, args.cores)
                lock.notify_all()
        if code == 0:
            step.result = "pass"
        elif code == MISS_EXIT and step.key in listed:
            step.result = "listed miss"
        elif code == MISS_EXIT:
            step.result = "miss not in signoff/pending"
        else:
            step.result = f"fail (exit {code})"
        print(f"ci: {step.key}: {step.result} in {step.seconds:.0f} s", flush=True)
        return step

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(steps)) as pool:
        list(pool.map(worker, steps))

    passed = [s for s in steps if s.result == "pass"]
    misses = [s for s in steps if s.result == "listed miss"]
    failed = [s for s in steps if s.result not in ("pass", "listed miss")]
    for step in failed:
        print(f"ci: FAILED {step.key}: {step.result}; log build/ci/{step.key}.log")
        log = LOGS / f"{step.key}.log"
        if log.exists():
            tail = log.read_text(errors="replace").splitlines()[-25:]
            print("\n".join("    " + line for line in tail))
    for step in misses:
        print(f"ci: listed miss {step.key} (signoff/pending)")
    print(f"{len(passed) + len(misses)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
