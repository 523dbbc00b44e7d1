#!/usr/bin/env python3
# ============================================================================
# check_scan.py                   Scan flops and chains of a placed level
# ============================================================================

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MISS_EXIT = 3

# Chains of the RING design specification, section 10, that a level's own
# DEF lists: the top's chains 0 to 3 run through the tiles' own chains
CHAINS = {"ring_tile": 4, "ring_top": 2}
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--def", dest="def_path", default=None)
    args = parser.parse_args()

    path = pathlib.Path(args.def_path or ROOT / "build" / args.level / "3_place.def")
    if not path.exists():
        print(f"scan: {path} missing")
        return 2
    text = path.read_text()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        print(f"scan: {path} has no COMPONENTS section")
        return 2
    masters = re.findall(r"^\s*- \S+ (\S+)", components.group(1), re.M)
    flops = sum(1 for master in masters if FLOP.match(master))
    scan_flops = sum(1 for master in masters if SCAN_FLOP.match(master))
    chains = re.search(r"^SCANCHAINS (\d+) ;", text, re.M)
    chain_count = int(chains.group(1)) if chains else 0

    print(f"scan: {args.level} flops {flops}, scan flops {scan_flops}, "
          f"chains {chain_count} of {CHAINS[args.level]}")
    faults = []
    if flops == 0:
        faults.append("no flops found")
    if scan_flops != flops:
        faults.append(f"{flops - scan_flops} flops are not scan flops")
    if chain_count != CHAINS[args.level]:
        faults.append(f"{chain_count} chains stitched, {CHAINS[args.level]} planned")
    for fault in faults:
        print(f"scan: MISS {fault}")
    return MISS_EXIT if faults else 0


if __name__ == "__main__":
    sys.exit(main())
