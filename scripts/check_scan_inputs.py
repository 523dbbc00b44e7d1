#!/usr/bin/env python3
# ============================================================================
# check_scan_inputs.py            Scan inputs reach only deselected pins
# ============================================================================
#
# The mission modes cut every path from scan_in. That holds only while each
# scan input reaches nothing but scan flops' SI pins (and the tiles' scan
# inputs, which the tile's own netlist resolves the same way), and while
# every scan flop's SE pin hangs on the scan enable that those modes hold
# at 0. Both are traced here through buffers in the routed netlists.

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MISS_EXIT = 3

BUFFER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7")
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(\S+)\s+(" + NAME + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)

LEVELS = {
    "ring_top": {"netlist": "build/ring_top/6_final.v", "module": "ring_top",
                 "inputs": "scan_in", "enable": "scan_en",
                 "block_inputs": {"w_scan_in"}, "block_enables": {"w_scan_en"},
                 "block_enable_outputs": {"e_scan_en"}, "enable_outputs": []},
    "ring_tile": {"netlist": "build/ring_tile/7_eco.v", "module": "ring_tile",
                  "inputs": "w_scan_in", "enable": "w_scan_en",
                  "block_inputs": set(), "block_enables": set(),
                  "block_enable_outputs": set(), "enable_outputs": ["e_scan_en"]},
}
TILE_LEF = "build/ring_tile/ring_tile.lef"


class Unreadable(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text


def split_bits(expr):
    expr = expr.strip()
    if expr.startswith("{"):
        if not expr.endswith("}"):
            raise Unreadable(f"unclosed concatenation {expr[:60]}")
        return [net_name(part) for part in expr[1:-1].split(",")]
    return [net_name(expr)]


def block_pins(lef_path):
    """Direction of each pin of the tile's abstract."""
    text = lef_path.read_text()
    pins = dict(re.findall(r"^\s*PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", text, re.M | re.S))
    if not pins:
        raise Unreadable(f"{lef_path} has no pins")
    return {re.sub(r"\[\d+\]$", "", name): direction for name, direction in pins.items()}


def read_netlist(path, module, block_directions):
    """Driver and loads of every net: (instance, cell, pin) tuples."""
    text = path.read_text()
    body = re.search(r"^module\s+" + module + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise Unreadable(f"{path} has no module {module}")
    drivers = {}
    loads = {}
    ports = {}
    cells = {}
    for statement in body.group(1).split(";"):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output"):
            match = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                raise Unreadable(f"port line not read: {statement[:80]}")
            direction, high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            for bit in bits:
                ports[bit] = direction
            continue
        if word in ("wire", "assign", "module") or statement.startswith("("):
            if word == "assign":
                raise Unreadable(f"assign not expected: {statement[:80]}")
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Unreadable(f"statement not read: {statement[:80]}")
        cell, instance, connections = match.groups()
        cells[instance] = cell
        for pin, expr in CONNECTION.findall(connections):
            bits = split_bits(expr)
            if cell == "ring_tile":
                if pin not in block_directions:
                    raise Unreadable(f"{instance}: pin {pin} not in the tile's abstract")
                output = block_directions[pin] == "OUTPUT"
            else:
                output = pin in CELL_OUTPUTS
            for index, bit in enumerate(bits):
                if not bit or bit.startswith(("1'b", "0'b")) or re.match(r"^\d+'[bh]", bit):
                    continue
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                entry = (instance, cell, label)
                if output:
                    drivers[bit] = entry
                else:
                    loads.setdefault(bit, []).append(entry)
    if not cells:
        raise Unreadable(f"{path}: no instances read")
    return ports, drivers, loads


def fanout_ends(net, loads, seen):
    """Pins at which a net's buffer tree ends."""
    ends = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, cell, pin in loads.get(current, []):
            if BUFFER.match(cell) and pin == "A":
                out = [n for n, d in OUTPUT_NETS.get(instance, [])]
                if not out:
                    ends.append((instance, cell, "Y (unconnected)"))
                stack.extend(out)
            else:
                ends.append((instance, cell, pin))
    return ends


def source_of(net, drivers, ports, output_port=False):
    """Port or pin that drives a net through buffers and inverters, and
    whether an odd number of inverters stands between."""
    inverted = False
    for step in range(200):
        if net in ports and not (output_port and step == 0):
            return ("port", net, inverted)
        if net not in drivers:
            return ("undriven", net, inverted)
        instance, cell, pin = drivers[net]
        if not (BUFFER.match(cell) and pin == "Y"):
            return (instance, f"{cell}/{pin}", inverted)
        inverted ^= bool(INVERTER.match(cell))
        net = INPUT_NETS.get(instance)
        if net is None:
            return (instance, "buffer without input", inverted)
    return ("loop", net, inverted)


OUTPUT_NETS = {}
INPUT_NETS = {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", default=None)
    args = parser.parse_args()
    level = LEVELS[args.level]
    path = ROOT / (args.netlist or level["netlist"])
    lef = ROOT / TILE_LEF
    for needed in (path, lef):
        if not needed.exists():
            print(f"scan inputs: {needed} missing")
            return 2
    try:
        directions = block_pins(lef)
        ports, drivers, loads = read_netlist(path, level["module"], directions)
    except Unreadable as error:
        print(f"scan inputs: {error}")
        return 2

    for net, (instance, cell, pin) in drivers.items():
        OUTPUT_NETS.setdefault(instance, []).append((net, pin))
    for net, entries in loads.items():
        for instance, cell, pin in entries:
            if BUFFER.match(cell) and pin == "A":
                INPUT_NETS[instance] = net

    faults = []
    inputs = sorted(p for p in ports if re.fullmatch(level["inputs"] + r"(\[\d+\])?", p))
    if not inputs or level["enable"] not in ports:
        print(f"scan inputs: {args.level} has no {level['inputs']} or {level['enable']} port")
        return 2

    # Scan inputs end only on SI pins and the tiles' scan inputs
    ends_total = 0
    for port in inputs:
        ends = fanout_ends(port, loads, set())
        ends_total += len(ends)
        if not ends:
            faults.append(f"{port} reaches nothing")
        for instance, cell, pin in ends:
            base = re.sub(r"\[\d+\]$", "", pin)
            if SCAN_FLOP.match(cell) and pin == "SI":
                continue
            if cell == "ring_tile" and base in level["block_inputs"]:
                continue
            faults.append(f"{port} reaches {instance}/{pin} ({cell})")

    # Every scan enable pin hangs on the scan enable port
    enables = 0
    for net, entries in loads.items():
        for instance, cell, pin in entries:
            base = re.sub(r"\[\d+\]$", "", pin)
            wanted = (SCAN_FLOP.match(cell) and pin == "SE") or \
                     (cell == "ring_tile" and base in level["block_enables"])
            if not wanted:
                continue
            enables += 1
            kind, where, inverted = source_of(net, drivers, ports)
            if inverted:
                faults.append(f"{instance}/{pin} takes {level['enable']} inverted")
            elif kind == "port" and where == level["enable"]:
                continue
            elif kind.startswith("u_tile_") and where.split("/")[-1] in level["block_enable_outputs"]:
                continue
            else:
                faults.append(f"{instance}/{pin} enabled by {kind} {where}, not {level['enable']}")

    for port in level["enable_outputs"]:
        enables += 1
        kind, where, inverted = source_of(port, drivers, ports, output_port=True)
        if inverted or not (kind == "port" and where == level["enable"]):
            faults.append(f"{port} driven by {kind} {where}, not {level['enable']}")

    print(f"scan inputs: {args.level} {len(inputs)} scan inputs end on {ends_total} pins, "
          f"{enables} scan enable pins traced")
    if enables == 0:
        faults.append("no scan enable pin found")
    for fault in faults[:20]:
        print(f"scan inputs: MISS {fault}")
    if len(faults) > 20:
        print(f"scan inputs: MISS and {len(faults) - 20} more")
    return MISS_EXIT if faults else 0


if __name__ == "__main__":
    sys.exit(main())
