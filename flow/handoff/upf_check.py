#!/usr/bin/env python3
# ============================================================================
# upf_check.py                    Power intent read against the routed level
# ============================================================================

import argparse
import fnmatch
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import upf_domains  # noqa: E402


def read_def(path):
    """Component names and masters, pin names and special net names of a DEF."""
    components = {}
    pins = set()
    special = set()
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None or words[0] != "-" or len(words) < 2:
                continue
            name = words[1].replace("\\", "")
            if section == "COMPONENTS" and len(words) > 2:
                components[name] = words[2]
            elif section == "PINS":
                pins.add(name)
            elif section == "SPECIALNETS":
                special.add(name)
    return components, pins, special


def element_found(element, components):
    """An element is a hierarchical instance: some cell lies under it, or a
    hard macro stands on its path (the macro's own intent holds the rest)."""
    path = element.split("/")
    for depth in range(1, len(path) + 1):
        name = ".".join(path[:depth])
        if depth < len(path) and name in components:
            return True
        if depth == len(path):
            prefix = name + "."
            if name in components or any(cell.startswith(prefix) for cell in components):
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        intent = upf_domains.read(args.upf)
    except upf_domains.UpfError as error:
        print(f"upf check {args.level}: {error}")
        return 1
    if not pathlib.Path(args.def_path).is_file():
        print(f"upf check {args.level}: {args.def_path} missing")
        return 1
    components, pins, special = read_def(args.def_path)
    if not components or not pins:
        print(f"upf check {args.level}: {args.def_path} has no components or pins")
        return 1

    faults = []
    for net in intent.supply_nets:
        if net not in special:
            faults.append(f"supply net {net} is no special net of the layout")
    for port in intent.supply_ports:
        if port not in pins:
            faults.append(f"supply port {port} is no pin of the layout")
    elements = 0
    for domain in intent.domains.values():
        for element in domain.elements:
            if element == ".":
                continue
            elements += 1
            if not element_found(element, components):
                faults.append(f"element {element} of {domain.name} is not in the layout")
    patterns = 0
    for pattern, domain in intent.port_domains:
        patterns += 1
        if not any(fnmatch.fnmatchcase(re.sub(r"\[.*", "", pin), pattern) for pin in pins):
            faults.append(f"port pattern {pattern} of {domain} matches no pin")

    domains = ", ".join(intent.domains)
    summary = (f"upf check {args.level}: power domains {domains}; {len(intent.supply_nets)} supply nets, "
               f"{elements} elements and {patterns} port patterns found in the layout")
    for fault in faults:
        print(f"upf check {args.level}: FAIL {fault}")
    if faults:
        return 1
    print(summary)
    pathlib.Path(args.out).write_text(summary + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
