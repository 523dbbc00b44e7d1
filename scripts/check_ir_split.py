#!/usr/bin/env python3
# ============================================================================
# check_ir_split.py               Top's IR drop with the tile's split supplies
# ============================================================================

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tomllib

import upf_domains

ROOT = pathlib.Path(__file__).resolve().parent.parent
MISS_EXIT = 3
FAIL_EXIT = 2
NETS = ("VDD", "VDD_ME", "VSS")
TILE_MASTER = "ring_tile"

# SRAM power for IR analysis, at least, in watts (RING design
# specification, section 7.3)
SRAM_MIN_W = {"fakeram_256x128": 3.0e-3, "fakeram7_256x32": 1.2e-3}

# A feed point is read as a bump's landing square of this side on the M9
# wire, as sign-off reads it
FEED_UM = 1.6

# The ground net's run solves this power net first for its voltage
REFERENCE_NET = "VDD"

# The logs give power and drop to three digits
POWER_TOLERANCE = 0.01
REPORT_ROUNDING = 0.005

IR_REPORT = re.compile(r"^#+ IR report #+\n(.*?)^#+$", re.S | re.M)


class CheckError(Exception):
    pass


def shown(path):
    path = pathlib.Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def need(path):
    path = pathlib.Path(path)
    if not path.is_absolute():
        path = ROOT / path
    if not path.exists():
        raise CheckError(f"missing input {shown(path)}")
    return path


def load_toml(path):
    try:
        with open(need(path), "rb") as handle:
            return tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{shown(path)}: {error}") from None


def ir_limit(config):
    """ir_drop_pct of the configuration or of a file that it includes."""
    data = load_toml(config)
    limit = data.get("limits", {}).get("ir_drop_pct")
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        if limit is None:
            limit = ir_limit(include)
    if limit is None:
        raise CheckError(f"no [limits] ir_drop_pct in {shown(need(config))} or its includes")
    return float(limit)


def supply_volts(upf):
    try:
        intent = upf_domains.read(need(upf))
    except upf_domains.UpfError as error:
        raise CheckError(str(error)) from None
    volts = {}
    for port, states in intent.port_states.items():
        values = [float(value) for value in states.values() if value != "off"]
        if len(values) != 1:
            raise CheckError(f"{shown(need(upf))}: {port} has {len(values)} voltages, not one")
        volts[port] = values[0]
    return volts


def report_field(text, name, path):
    match = re.search(rf"^{re.escape(name)}\s*:\s*(\S+)", text, re.M)
    if not match:
        raise CheckError(f"{shown(path)}: no line '{name}'")
    try:
        return float(match.group(1))
    except ValueError:
        raise CheckError(f"{shown(path)}: '{name}' reads {match.group(1)}") from None


def ir_report(path, net):
    """Last IR report of the net in a solver log."""
    reports = [text for text in IR_REPORT.findall(need(path).read_text())
               if re.search(rf"^Net\s*:\s*{re.escape(net)}\s*$", text, re.M)]
    if not reports:
        raise CheckError(f"{shown(path)} has no IR report of {net}")
    text = reports[-1]
    return {"power_w": report_field(text, "Total power", path),
            "drop_v": report_field(text, "Worstcase IR drop", path),
            "drop_pct": report_field(text, "Percentage drop", path)}


def tile_power(tile_ir, nets):
    shares = {net: ir_report(pathlib.Path(tile_ir) / f"{net}.log", net) for net in nets}
    power = [net for net in nets if net in ("VDD", "VDD_ME")]
    if "VSS" in shares and len(power) == 2:
        drawn = sum(shares[net]["power_w"] for net in power)
        if abs(drawn - shares["VSS"]["power_w"]) > POWER_TOLERANCE * shares["VSS"]["power_w"]:
            raise CheckError(f"the tile's run draws {drawn * 1e3:.2f} mW from VDD and VDD_ME "
                             f"and {shares['VSS']['power_w'] * 1e3:.2f} mW from VSS")
    return shares


def check_power(path):
    """Tile rows and SRAM rows of the top's power run."""
    path = need(path)
    tiles, srams = {}, {cell: [] for cell in SRAM_MIN_W}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) < 6 or header[5] != "total_w":
            raise CheckError(f"{shown(path)}: no columns instance, cell and total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CheckError(f"{shown(path)}:{number}: {len(fields)} fields, not {len(header)}")
            try:
                total = float(fields[5])
            except ValueError:
                raise CheckError(f"{shown(path)}:{number}: total_w reads {fields[5]}") from None
            if fields[1] == TILE_MASTER:
                tiles[fields[0]] = total
            elif fields[1] in srams:
                srams[fields[1]].append((fields[0], total))
    if not tiles:
        raise CheckError(f"{shown(path)} has no row of a {TILE_MASTER} instance")
    for cell, rows in srams.items():
        if not rows:
            raise CheckError(f"{shown(path)} has no row of a {cell}")
        for name, total in rows:
            if total < SRAM_MIN_W[cell]:
                raise CheckError(f"{shown(path)}: {name} draws {total * 1e3:.2f} mW, "
                                 f"under the {SRAM_MIN_W[cell] * 1e3:.1f} mW of a {cell}")
    return tiles, srams


def feed_points(path, nets):
    sources = load_toml(path).get("power", {}).get("sources", {})
    points = {}
    for net in nets:
        rows = sources.get(net)
        if not rows:
            raise CheckError(f"{shown(need(path))} has no feed point of {net}")
        for row in rows:
            if len(row) != 3 or not isinstance(row[0], str):
                raise CheckError(f"{shown(need(path))}: feed point {row} of {net} is no [layer, x, y]")
        points[net] = rows
    return points


def run_net(args, net, settings):
    out = pathlib.Path(args.out)
    log = out / f"{net}.log"
    summary = out / f"{net}.summary"
    summary.unlink(missing_ok=True)
    env = dict(os.environ, PNR_THREADS=str(args.threads), KIT_RC=args.kit_rc, IR_NET=net,
               IR_DB=str(need(args.db)), IR_POWER=str(need(args.power)), IR_OUT=str(out),
               IR_SOURCES=str(out / f"{net}.points"), IR_FEED_UM=str(FEED_UM),
               IR_TILE_MASTER=TILE_MASTER, **settings)
    command = shlex.split(args.router) + ["-exit", str(ROOT / "scripts" / "ir_split.tcl")]
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout_min * 60).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{net}: timed out after {args.timeout_min} min") from None
        except OSError as error:
            raise CheckError(f"{net}: {error}") from None
    if code != 0 or not summary.exists():
        errors = re.findall(r"^(?:Error|\[ERROR [A-Z]+-\d+\]):? (.*)$", log.read_text(), re.M)
        reason = f" ({errors[-1]})" if errors else ""
        raise CheckError(f"{net}: the run exited {code} without a summary{reason}, see {shown(log)}")
    return judge(net, summary, log, args.unjoined)


def judge(net, summary, log, unjoined):
    figures = {}
    for line in summary.read_text().splitlines():
        words = line.split()
        if len(words) < 2:
            raise CheckError(f"{shown(summary)}: line '{line}' not understood")
        figures[words[0]] = words[1:]
    try:
        result = {
            "power_w": float(figures["power_w"][0]),
            "supply_v": float(figures["supply_v"][0]),
            "tiles": int(figures["tiles"][0]),
            "feeds": int(figures["feeds"][0]),
        }
        for key in ("worst", "worst_tile"):
            drop_mv, _pct, instance, x, y = figures[key]
            result[key] = (float(drop_mv), instance, float(x), float(y))
    except (KeyError, ValueError, IndexError):
        raise CheckError(f"{shown(summary)} is not a whole summary") from None

    text = log.read_text()
    if not re.search(rf"All shapes on net {re.escape(net)} are connected", text):
        raise CheckError(f"{net}: the solver did not find every shape joined, see {shown(log)}")
    report = ir_report(log, net)
    if abs(report["power_w"] - result["power_w"]) > POWER_TOLERANCE * result["power_w"]:
        raise CheckError(f"{net}: the solver took {report['power_w'] * 1e3:.1f} mW, "
                         f"the script set {result['power_w'] * 1e3:.1f} mW")
    # The report gives the worst node to three digits. Where it lies beyond
    # the worst pin by more than that, the node's drop is judged instead.
    node_mv = report["drop_v"] * 1e3
    result["drop_mv"] = result["worst"][0]
    if node_mv > result["drop_mv"] * (1 + REPORT_ROUNDING) + 0.05:
        result["drop_mv"] = node_mv
        result["worst"] = (node_mv, "a node off the pins", float("nan"), float("nan"))
    result["drop_pct"] = 100.0 * result["drop_mv"] / 1e3 / result["supply_v"]
    result["unjoined"] = [note for name, note in re.findall(unjoined, text, re.M) if name == net] \
        if unjoined else []
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/ring_top/6_final.odb")
    parser.add_argument("--power", default="build/signoff/ring_top/power/instances.tsv")
    parser.add_argument("--tile-ir", default="build/signoff/ring_tile/ir")
    parser.add_argument("--sources", default="signoff/ring_top.power.toml")
    parser.add_argument("--config", default="signoff/ring_top.toml")
    parser.add_argument("--upf", default="upf/ring_top.upf")
    parser.add_argument("--out", default="build/own_checks/ir_split")
    parser.add_argument("--router", help="command of the place-and-route tool")
    parser.add_argument("--kit-rc", help="the kit's RC rules")
    parser.add_argument("--unjoined", help="pattern of the solver's note of block pin metal that it "
                        "joins inside the block, with groups for the net and the note")
    parser.add_argument("--nets", nargs="+", default=list(NETS))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout-min", type=float, default=15)
    args = parser.parse_args()

    try:
        if not args.router or not args.kit_rc:
            raise CheckError("--router and --kit-rc must be given")
        need(args.kit_rc)
        need(args.db)
        limit = ir_limit(args.config)
        volts = supply_volts(args.upf)
        shares = tile_power(args.tile_ir, args.nets)
        tile_rows, _srams = check_power(args.power)
        for net in set(args.nets) | {REFERENCE_NET}:
            if net not in volts:
                raise CheckError(f"{shown(need(args.upf))} gives no voltage of {net}")
        grounds = [net for net in args.nets if volts[net] == 0.0]
        points = feed_points(args.sources, sorted(set(args.nets) | ({REFERENCE_NET} if grounds else set())))
    except CheckError as error:
        print(f"ir_split: FAIL, {error}")
        return FAIL_EXIT

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for net, rows in points.items():
        (out / f"{net}.points").write_text("".join(f"{layer} {x} {y}\n" for layer, x, y in rows))

    print(f"ir_split: static drop of the routed top {shown(need(args.db))}, limit {limit}% of the supply")
    print(f"ir_split: power of {shown(need(args.power))}; {len(tile_rows)} {TILE_MASTER} rows at "
          f"{max(tile_rows.values()) * 1e3:.1f} mW at most, each replaced by the tile's own run, per net")
    settings = {}
    for net in args.nets:
        supply = volts[REFERENCE_NET] if net in grounds else volts[net]
        settings[net] = {"IR_SUPPLY_V": str(supply), "IR_TILE_W": repr(shares[net]["power_w"])}
        if net in grounds:
            settings[net].update(IR_REFERENCE_NET=REFERENCE_NET,
                                 IR_REFERENCE_SOURCES=str(out / f"{REFERENCE_NET}.points"))

    results, failures = {}, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {net: pool.submit(run_net, args, net, settings[net]) for net in args.nets}
        for net, run in runs.items():
            try:
                results[net] = run.result()
            except CheckError as error:
                failures.append(str(error))

    print(f"ir_split: {'net':<7} {'tile':>8} {'total':>9} {'drop':>8} {'drop':>7}  worst pin")
    print(f"ir_split: {'':<7} {'(mW)':>8} {'(mW)':>9} {'(mV)':>8} {'(%)':>7}")
    misses = []
    for net in args.nets:
        if net not in results:
            continue
        result = results[net]
        _drop, instance, x, y = result["worst"]
        verdict = "" if result["drop_pct"] <= limit else "  MISS"
        print(f"ir_split: {net:<7} {shares[net]['power_w'] * 1e3:>8.2f} {result['power_w'] * 1e3:>9.2f} "
              f"{result['drop_mv']:>8.1f} {result['drop_pct']:>6.2f}%  {instance} ({x:.2f}, {y:.2f}){verdict}")
        if verdict:
            misses.append(f"{net} {result['drop_pct']:.2f}% against {limit}%")
    for net in args.nets:
        if net not in results:
            continue
        result = results[net]
        tile_mv, tile, x, y = result["worst_tile"]
        print(f"ir_split: {net}: worst tile pin {tile} ({x:.2f}, {y:.2f}) {tile_mv:.1f} mV, "
              f"{100.0 * tile_mv / 1e3 / result['supply_v']:.2f}%; the tile's own run adds up to "
              f"{shares[net]['drop_pct']:.2f}% inside it, not counted here")
        for note in result["unjoined"]:
            print(f"ir_split: {net}: {note}")
    for failure in failures:
        print(f"ir_split: FAIL, {failure}")
    for miss in misses:
        print(f"ir_split: MISS {miss}")
    if failures:
        return FAIL_EXIT
    return MISS_EXIT if misses else 0


if __name__ == "__main__":
    sys.exit(main())
