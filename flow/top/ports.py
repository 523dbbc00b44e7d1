# ============================================================================
# ports.py                        Port lists read from the RTL headers
# ============================================================================

import re
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s+logic\s*(?:\[([^\]]+)\])?\s*(\w+)\s*,?\s*(?://.*)?$")
PARAM = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")


def package_constants(rtl_dir):
    constants = {}
    text = (Path(rtl_dir) / "ring_pkg.sv").read_text()
    for name, value in PARAM.findall(text):
        constants[name] = eval(value, {}, dict(constants))
    return constants


def module_ports(rtl_dir, module):
    """(name, direction, width) of each port, in declaration order."""
    constants = package_constants(rtl_dir)
    text = (Path(rtl_dir) / f"{module}.sv").read_text()
    header = text[text.index(f"module {module}"):]
    first = re.search(r"^\s*(input|output|inout)\b", header, re.M)
    if not first:
        raise SystemExit(f"no ports found in {module}")
    header = header[first.start():header.index(");")]
    ports = []
    for line in header.splitlines():
        match = PORT.match(line)
        if not match:
            continue
        direction, bounds, name = match.groups()
        width = 1
        if bounds:
            high, low = (eval(part, {}, constants) for part in bounds.split(":"))
            width = high - low + 1
        ports.append((name, direction, width))
    if not ports:
        raise SystemExit(f"no ports found in {module}")
    return ports


def bits(ports):
    """Bit-level names, as a netlist writes them."""
    for name, direction, width in ports:
        if width == 1:
            yield name, direction
        else:
            for index in range(width):
                yield f"{name}[{index}]", direction
