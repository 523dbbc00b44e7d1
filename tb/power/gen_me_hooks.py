#!/usr/bin/env python3
# ============================================================================
# gen_me_hooks.py                 Lists VDD_ME outputs and registers per tile
# ============================================================================
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
TOP_MODULE = "me_domain"
TILES = 8

GEN_FOR = re.compile(
    r"for\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\w+\s*<\s*([^;]+);[^)]*\)\s*begin\s*:\s*(\w+)")
DECL = re.compile(r"^\s*logic\s*(?:\[[^\]]*\]\s*)?(\w+)\s*(\[[^\]]*\])?\s*;")
LHS = re.compile(r"(\w+)\s*(\[[^\]]*\])?(?:\s*\[[^\]]*\])?\s*<=")
PARAM = re.compile(r"parameter\s+(?:int|bit)\s+(\w+)\s*=\s*([^,\n)]+)")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def package_constants():
    env = {}
    text = strip_comments((RTL / "ring_pkg.sv").read_text())
    for name, expr in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        env[name] = evaluate(expr, env)
    return env


def evaluate(expr, env):
    expr = expr.strip().replace("1'b", "").replace("$clog2", "clog2")
    names = dict(env, clog2=lambda n: max(0, (int(n) - 1).bit_length()))
    return int(eval(expr, {"__builtins__": {}}, names))


def module_text(name):
    path = RTL / f"{name}.sv"
    return strip_comments(path.read_text()) if path.exists() else None


def matching_paren(text, start):
    depth = 0
    for i in range(start, len(text)):
        if text[i] == "(":
            depth += 1
        elif text[i] == ")":
            depth -= 1
            if depth == 0:
                return i
    raise ValueError("unbalanced parentheses")


def instances(text):
    # (module, instance, {param: expr}, {port: expr})
    found = []
    for match in re.finditer(r"^\s*(\w+)\s*(#\s*\()?", text, flags=re.M):
        module = match.group(1)
        if module_text(module) is None or module == TOP_MODULE:
            continue
        pos = match.end()
        params = {}
        if match.group(2):
            close = matching_paren(text, pos - 1)
            for name, expr in re.findall(r"\.(\w+)\s*\(([^()]*)\)", text[pos:close]):
                params[name] = expr
            pos = close + 1
        inst = re.match(r"\s*(\w+)\s*\(", text[pos:])
        if inst:
            open_at = pos + inst.end() - 1
            close = matching_paren(text, open_at)
            ports = {name: expr.strip()
                     for name, expr in re.findall(r"\.(\w+)\s*\(([^()]*)\)", text[open_at:close])}
            found.append((module, inst.group(1), params, ports))
    return found


def output_names(text):
    head = text[:text.index(");")]
    return re.findall(r"output\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", head)


def driver(module, name, path=""):
    """Deepest point that drives output `name` of `module`, for a force.

    A simulator may refuse a force on a port that is itself driven through
    a lower port, so the force goes where the value is made."""
    text = module_text(module)
    for child, inst, _, ports in instances(text):
        for port, expr in ports.items():
            if expr == name and port in output_names(module_text(child)):
                return driver(child, port, f"{path}{inst}.")
    return f"{path}{name}"


def header_params(text):
    head = text[:text.index(");")]
    return {name: expr.strip() for name, expr in PARAM.findall(head)}


def registers(text, env):
    """Registers of one module as (generate scope, name, array word or None)."""
    body = text[text.index(");") + 2:]
    module_arrays = {}
    for line in body.splitlines():
        decl = DECL.match(line)
        if decl and decl.group(2):
            module_arrays[decl.group(1)] = evaluate(decl.group(2)[1:-1], env)

    stack = []
    ff_depth = None
    found = []
    for line in body.splitlines():
        gen = GEN_FOR.search(line)
        if gen:
            stack.append({"var": gen.group(1), "count": evaluate(gen.group(2), env),
                          "label": gen.group(3), "decls": set()})
        elif stack and "label" in stack[-1]:
            decl = DECL.match(line)
            if decl:
                stack[-1]["decls"].add(decl.group(1))

        if "always_ff" in line and ff_depth is None:
            ff_depth = len(stack)
        if ff_depth is not None:
            for name, index in LHS.findall(line):
                found.append((list(s for s in stack if s and "label" in s), name, index))

        opens = len(re.findall(r"\bbegin\b", line)) - (1 if gen else 0)
        closes = len(re.findall(r"\bend\b", line))
        stack.extend([{}] * opens)
        for _ in range(closes):
            stack.pop()
            if ff_depth is not None and len(stack) == ff_depth:
                ff_depth = None

    result = []
    for gens, name, index in found:
        owner = None
        for depth, block in enumerate(gens):
            if name in block["decls"]:
                owner = depth
        if owner is not None:
            scopes = gens[:owner + 1]
            for combo in expand(scopes):
                result.append((combo, name, None))
        elif name in module_arrays:
            var = index[1:-1].strip() if index else ""
            words = range(module_arrays[name])
            if var and var.isdigit():
                words = [int(var)]
            for word in words:
                result.append(("", name, word))
        else:
            result.append(("", name, None))

    unique = []
    for item in result:
        if item not in unique:
            unique.append(item)
    return unique


def expand(scopes):
    paths = [""]
    for block in scopes:
        paths = [f"{p}{block['label']}[{i}]." for p in paths for i in range(block["count"])]
    return paths


def walk(module, path, overrides, parent_env, package):
    text = module_text(module)
    env = dict(package)
    for name, expr in header_params(text).items():
        env[name] = evaluate(expr, env)
    for name, expr in overrides.items():
        env[name] = evaluate(expr, parent_env)
    # Constants of generate loops depend on a genvar and are skipped
    for name, expr in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        try:
            env[name] = evaluate(expr, env)
        except NameError:
            pass
    regs = [(path + scope, name, word) for scope, name, word in registers(text, env)]
    for child, inst, params, _ in instances(text):
        regs += walk(child, f"{path}{inst}.", params, env, package)
    return regs


def outputs():
    """(output, forced driver) of every output of the VDD_ME module."""
    return [(name, driver(TOP_MODULE, name)) for name in output_names(module_text(TOP_MODULE))]


def render(outs, regs):
    forced = []
    for _, target in outs:
        if target not in forced:
            forced.append(target)
    for path, name, word in regs:
        target = f"{path}{name}"
        if word is None and target not in forced:
            forced.append(target)
    words = [f"{path}{name}[{word}]" for path, name, word in regs if word is not None]

    lines = [
        "// " + "=" * 76,
        "// me_hooks.svh                   VDD_ME outputs and registers per tile",
        "// " + "=" * 76,
        "//",
        f"// Generated by tb/power/gen_me_hooks.py from rtl/{TOP_MODULE}.sv and its",
        "// submodules. Do not edit; run the script again after an RTL change.",
        "//",
        "// Outputs are forced where they are driven:",
    ]
    for name, target in outs:
        lines.append(f"//   {name:<16} {target}")
    lines += [
        "",
        f"localparam int ME_OUTPUTS   = {len(outs)};",
        f"localparam int ME_REGISTERS = {len(regs)};",
        "",
    ]

    # The forces sit in processes, because the simulator rejects a force on
    # a continuously driven signal from within a task. Released registers
    # keep X until the reset clears them.
    for tile in range(TILES):
        prefix = f"dut.u_tile_{tile}.u_me."
        lines.append(f"always @(posedge me_forced[{tile}]) begin")
        lines += [f"  force {prefix}{target} = 'x;" for target in forced]
        lines += [f"  {prefix}{word} = 'x;" for word in words]
        lines += ["end", ""]
        lines.append(f"always @(negedge me_forced[{tile}]) begin")
        lines += [f"  release {prefix}{target};" for target in forced]
        lines += [f"  {prefix}{word} = 'x;" for word in words]
        lines += ["end", ""]
    lines.pop()
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).with_name("me_hooks.svh")))
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    package = package_constants()
    outs = outputs()
    regs = walk(TOP_MODULE, "", {}, package, package)
    if not outs or not regs:
        print("gen_me_hooks: no outputs or registers found", file=sys.stderr)
        return 2
    text = render(outs, regs)
    pathlib.Path(args.out).write_text(text)
    if args.list:
        for path, name, word in regs:
            print(f"{path}{name}" + ("" if word is None else f"[{word}]"))
    print(f"gen_me_hooks: {len(outs)} outputs, {len(regs)} registers per tile -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
