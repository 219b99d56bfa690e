#!/usr/bin/env python3
"""Figures of the integration notes from one run's build and sign-off folders."""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

DOC_DIR = Path(__file__).resolve().parent
REPO_DIR = DOC_DIR.parent
CORNERS = ("SS", "TT", "FF")
PIN_GROUPS = (
    ("``clk_fabric``, ``rst_fabric_n``", r"clk_fabric|rst_fabric_n"),
    ("``ahb_*``", r"ahb_.*"),
    ("``ray_*``", r"ray_.*"),
    ("``hit_*``", r"hit_.*"),
    ("``axi_*``", r"axi_.*"),
    ("``scan_*``", r"scan_.*"),
    ("``clk_core``, ``rst_core_n``", r"clk_core|rst_core_n"),
)
INTERFACES = ("ray", "hit", "axi", "ahb")
SLICE_REGISTERS = (
    ("Lane values (``lane_value``)", "lane_value"),
    ("Level 1 (``level1_q``)", "level1_q"),
    ("Level 2 (``level2_q``)", "level2_q"),
    ("Level 3 (``level3_q``)", "level3_q"),
    ("Step (``step_q``)", "step_q"),
    ("Position (``position_q``)", "position_q"),
)


class FigureError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise FigureError(message)


def read_text(path):
    need(path.is_file(), f"missing input {path}")
    return path.read_text(errors="replace")


def search(pattern, text, source, flags=re.MULTILINE):
    found = re.search(pattern, text, flags)
    need(found is not None, f"{source}: no line matches '{pattern}'")
    return found


def ps(value):
    return f"{value:.1f} ps"


def count(value):
    return f"{value:,}"


def table(header, rows):
    """A simple reStructuredText table, with line breaks in a cell given as lists."""
    cells = [[cell if isinstance(cell, list) else [cell] for cell in row] for row in [header] + rows]
    widths = [max(len(line) for row in cells for line in row[column]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        for part in range(max(len(cell) for cell in row)):
            words = [(cell[part] if part < len(cell) else "").ljust(width) for cell, width in zip(row, widths)]
            lines.append("  ".join(words).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


# Sign-off report

def signoff_report(signoff_dir):
    report = json.loads(read_text(signoff_dir / "report.json"))
    need("figures" in report and "checks" in report, f"{signoff_dir / 'report.json'}: no figures or checks")
    return report


def signoff_figure(report, name):
    need(name in report["figures"], f"report.json: no figure {name}")
    return float(report["figures"][name])


def signoff_item(report, check, name):
    need(check in report["checks"], f"report.json: no check {check}")
    for item in report["checks"][check]["items"]:
        if item["name"] == name:
            return item
    raise FigureError(f"report.json: check {check} has no item {name}")


# Own checks

def clock_tree(build_dir):
    path = build_dir / "checks" / "clock_tree.rpt"
    text = read_text(path)
    need(text.rstrip().endswith(("PASS", "FAIL")), f"{path}: no verdict")
    figures = {}
    for role, corner in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
        for clock in ("clk_core", "clk_fabric"):
            prefix = f"^{role} {clock} "
            sinks = search(prefix + r"sinks \d+ \(flops (\d+), clock gates (\d+), SRAM macros (\d+)\)", text, path)
            latest = search(prefix + r"insertion max ([\d.]+) ps", text, path)
            earliest = search(prefix + r"insertion min ([\d.]+) ps", text, path)
            skew = search(prefix + r"skew ([\d.]+) ps over flops", text, path)
            first = search(prefix + r"arrivals over every sink, clock gates included, ([\d.]+) ps at (\S+)", text, path)
            figures[clock, corner] = {
                "flops": int(sinks.group(1)),
                "gates": int(sinks.group(2)),
                "macros": int(sinks.group(3)),
                "latest": float(latest.group(1)),
                "earliest": float(earliest.group(1)),
                "skew": float(skew.group(1)),
                "first": float(first.group(1)),
                "first_pin": first.group(2),
            }
    figures["verdict"] = text.rstrip().splitlines()[-1]
    return figures


def idle_power(build_dir):
    path = build_dir / "checks" / "idle_power.rpt"
    text = read_text(path)
    windows = search(r"^windows\s+busy (\d+) to (\d+) ns, idle (\d+) to (\d+) ns", text, path)
    figures = {"idle_ns": int(windows.group(4)) - int(windows.group(3))}
    for corner in ("typical", "slow"):
        for window in ("busy", "idle"):
            row = search(rf"^{corner}\s+{window}\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$",
                         text, path)
            figures[corner, window] = float(row.group(5))
    ratio = search(r"^idle/busy typical ([\d.]+)% \(limit ([\d.]+)%\), slow ([\d.]+)%", text, path)
    figures["typical_ratio"] = float(ratio.group(1))
    figures["limit"] = float(ratio.group(2))
    figures["slow_ratio"] = float(ratio.group(3))
    figures["verdict"] = search(r"^(PASS|FAIL) idle_power", text, path).group(1)
    return figures


def scan_chains(build_dir):
    path = build_dir / "3_stitch.chains"
    chains = []
    for line in read_text(path).splitlines():
        if line.startswith("chain "):
            words = line.split()
            need(len(words) >= 4, f"{path}: cannot read '{line}'")
            chains.append((int(words[1]), words[2], int(words[3])))
    need(chains, f"{path}: no chain")
    shift_path = build_dir / "checks" / "scan_shift.rpt"
    result = search(r"^Result: (\w+)", read_text(shift_path), shift_path).group(1)
    return chains, result


def targets(build_dir):
    path = build_dir / "checks" / "targets.rpt"
    text = read_text(path)
    core = search(r"^outline core ([\d.]+) x ([\d.]+) um", text, path)
    die = search(r"^outline die ([\d.]+) x ([\d.]+) um", text, path)
    slices = search(r"^slices largest distance ([\d.]+) um", text, path)
    return {
        "core": (float(core.group(1)), float(core.group(2))),
        "die": (float(die.group(1)), float(die.group(2))),
        "slice_distance": slices.group(1),
        "verdict": text.rstrip().splitlines()[-1],
    }


def slices(build_dir):
    path = build_dir / "3_slices.rpt"
    names = [line.split()[0].replace("\\", "") for line in read_text(path).splitlines()[1:] if line.strip()]
    counts = {}
    for label, register in SLICE_REGISTERS:
        counts[label] = sum(1 for name in names if re.search(rf"\.{register}\[", name))
        need(counts[label] > 0, f"{path}: no flop of {register}")
    need(sum(counts.values()) == len(names), f"{path}: {len(names)} flops, of which only "
         f"{sum(counts.values())} belong to a known register")
    return counts


def reset_simulation(build_dir):
    path = build_dir / "checks" / "reset_xprop.rpt"
    return search(r"^Result: (\w+)", read_text(path), path).group(1)


# Final DEF

def def_pins(build_dir):
    path = build_dir / "6_final.def"
    text = read_text(path)
    units = float(search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, path).group(1))
    die = [int(value) / units for value in search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                                                  text, path).groups()]
    section = search(r"^PINS \d+ ;\n(.*?)^END PINS", text, path, re.MULTILINE | re.DOTALL).group(1)
    signals, supplies = {}, {}
    for entry in section.split(";\n"):
        if not entry.strip():
            continue
        name = search(r"^\s*- (\S+)", entry, path).group(1)
        rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        need(rects and place, f"{path}: pin {name} has no shape or place")
        origin = (int(place.group(1)), int(place.group(2)))
        shapes = [(layer, turn(origin, place.group(3), (int(x0), int(y0)), (int(x1), int(y1)), units))
                  for layer, x0, y0, x1, y1 in rects]
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            supplies[name] = shapes
        else:
            need(len(shapes) == 1, f"{path}: signal pin {name} has {len(shapes)} shapes")
            signals[name] = shapes[0]
    return die, signals, supplies


def turn(origin, orientation, low, high, units):
    """Box of a pin shape on the die, in um."""
    transforms = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
    }
    need(orientation in transforms, f"unknown pin orientation {orientation}")
    corners = [transforms[orientation](*point) for point in (low, high)]
    xs = sorted(origin[0] + x for x, _ in corners)
    ys = sorted(origin[1] + y for _, y in corners)
    return tuple(value / units for value in (xs[0], ys[0], xs[1], ys[1]))


def pin_rows(die, signals):
    rows = []
    left, bottom, right, top = die
    grouped = set()
    for label, pattern in PIN_GROUPS:
        members = {name: shape for name, shape in signals.items() if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))}
        need(members, f"6_final.def: no pin of {label}")
        grouped.update(members)
        edges, layers, positions = set(), set(), []
        for layer, (x0, y0, x1, y1) in members.values():
            layers.add(layer)
            if x0 <= left + 1e-6:
                edges.add("west")
            elif x1 >= right - 1e-6:
                edges.add("east")
            elif y0 <= bottom + 1e-6:
                edges.add("south")
            elif y1 >= top - 1e-6:
                edges.add("north")
            else:
                raise FigureError(f"6_final.def: a pin of {label} is off the die edge")
            positions.append((y0 + y1) / 2 if edges & {"west", "east"} else (x0 + x1) / 2)
        need(len(edges) == 1 and len(layers) == 1, f"6_final.def: the pins of {label} lie on "
             f"{len(edges)} edges and {len(layers)} layers")
        positions.sort()
        steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
        pitch = f"{steps[0]:.3f}" if len(steps) == 1 else f"{steps[0]:.3f} to {steps[-1]:.3f}"
        rows.append([label, edges.pop(), layers.pop(), str(len(positions)),
                     f"{positions[0]:.3f}, {positions[-1]:.3f}", pitch])
    rest = sorted(set(signals) - grouped)
    need(not rest, f"6_final.def: pins in no group: {', '.join(rest[:5])}")
    return rows


def supply_rows(supplies):
    need("VDD" in supplies and "VSS" in supplies, "6_final.def: no VDD or VSS pin")
    rows = []
    for net in ("VDD", "VSS"):
        shapes = supplies[net]
        layers = {layer for layer, _ in shapes}
        widths = {round(x1 - x0, 3) for _, (x0, _, x1, _) in shapes}
        spans = {(round(y0, 3), round(y1, 3)) for _, (_, y0, _, y1) in shapes}
        centres = sorted(round((x0 + x1) / 2, 3) for _, (x0, _, x1, _) in shapes)
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        need(len(layers) == 1 and len(widths) == 1 and len(spans) == 1 and len(steps) == 1,
             f"6_final.def: the {net} stripes differ in layer, width, length or pitch")
        low, high = spans.pop()
        rows.append([f"``{net}``", layers.pop(), str(len(shapes)), f"{widths.pop():.3f}", f"{low:.3f} to {high:.3f}",
                     f"{centres[0]:.3f} to {centres[-1]:.3f}", f"{steps.pop():.3f}"])
    return rows


# Timing sessions

def timing(odb, signoff_dir, sdc, threads, timeout, log_dir):
    for path in [odb, sdc] + [signoff_dir / "parasitics" / f"{corner}.spef" for corner in CORNERS]:
        need(path.is_file(), f"missing input {path}")
    figures = {}
    for corner in CORNERS:
        spef = signoff_dir / "parasitics" / f"{corner}.spef"
        env = dict(os.environ, FIGURES_CORNER=corner, FIGURES_ODB=str(odb), FIGURES_SPEF=str(spef),
                   FIGURES_SDC=str(sdc), NUM_THREADS=str(threads))
        env.setdefault("FLOW_HOME", "/opt/orfs/flow")
        log_path = log_dir / f"integration_figures_{corner}.log"
        command = ["openroad", "-exit", "-no_init", "-threads", str(threads), str(DOC_DIR / "integration_figures.tcl")]
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
            except subprocess.TimeoutExpired:
                raise FigureError(f"{corner}: openroad ran out of its {timeout} s, see {log_path}")
        found = {}
        for line in log_path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 3 and words[0] == "figure" and words[1] == corner:
                found.setdefault(words[2], []).append(words[3:])
        need(status == 0 and "session" in found, f"{corner}: openroad ended with {status}, see {log_path}")
        need(found.get("unannotated_drivers") == [["0"]], f"{corner}: loaded nets without parasitics in {spef}, "
             f"see {log_path}")
        figures[corner] = found
    return figures


def path_figure(figures, corner, name):
    found = figures[corner].get(name)
    need(found and found[0][0] != "none", f"{corner}: no path for {name}")
    slack, start, end = found[0]
    return float(slack), start, end


def single(figures, corner, name):
    found = figures[corner].get(name)
    need(found, f"{corner}: no figure {name}")
    return found[0]


# Tables of the notes

def write_figures(args):
    build_dir = args.build / "raycaster"
    report = signoff_report(args.signoff)
    if args.release:
        need(report.get("release") is True, f"{args.signoff}: report.json is not of a release run, "
             f"so it cannot stand for release {args.release}")
        description = f"{args.run}, the release run of release {args.release}"
    elif report.get("release"):
        description = f"{args.run}, a release run"
    else:
        description = f"{args.run}, a sign-off run that is not a release run"

    tree = clock_tree(build_dir)
    idle = idle_power(build_dir)
    chains, shift_result = scan_chains(build_dir)
    physical = targets(build_dir)
    slice_counts = slices(build_dir)
    reset_result = reset_simulation(build_dir)
    die, signals, supplies = def_pins(build_dir)
    pins = pin_rows(die, signals)
    supply = supply_rows(supplies)
    liberty = {corner: liberty_report(build_dir, corner) for corner in ("ss", "ff")}
    loads = liberty_loads(build_dir)
    drops = ir_drops(args.signoff)
    sta = timing(build_dir / "6_final.odb", args.signoff, args.sdc, args.threads, args.timeout, args.log_dir)

    out = []
    subs = []

    def block(name, lines):
        out.extend([f".. begin {name}", ""] + lines + ["", f".. end {name}", ""])

    def substitute(name, text):
        subs.append(f".. |{name}| replace:: {text}")

    # Header and run
    command = " ".join(shlex.quote(word) for word in ["python3", "doc/integration_figures.py"] + sys.argv[1:])
    header = [
        f".. Generated by doc/integration_figures.py from run {args.run}. Do not edit; regenerate with",
        f"   {command}",
        "",
    ]
    substitute("figures_run", description)

    # Verdicts
    verdict = {"PASS": "SIGNOFF PASS", "FAIL": "SIGNOFF FAIL", "OPEN": "SIGNOFF OPEN"}.get(report.get("verdict"))
    need(verdict, f"report.json: unknown verdict {report.get('verdict')}")
    failed = [name for name, check in report["checks"].items() if check["status"] == "fail"]
    passed = [name for name, check in report["checks"].items() if check["status"] == "pass"]
    rows = [["Sign-off (``signoff run``)", verdict,
             f"{len(passed)} checks passed" + (f", failed: {', '.join(failed)}" if failed else "")]]
    for label, result in (("Clock tree", tree["verdict"]), ("Idle power", idle["verdict"]),
                          ("Scan shift", shift_result.upper()), ("Reset simulation", reset_result.upper()),
                          ("Targets", physical["verdict"])):
        need(result in ("PASS", "FAIL"), f"own check {label}: no verdict")
        rows.append([label, result, ""])
    block("checks", table(["Check", "Result", "Note"], rows))
    need("crossings" in report["checks"], "report.json: no crossings check")
    crossings = report["checks"]["crossings"]["status"]
    need(crossings in ("pass", "fail"), f"report.json: the crossings check did not run ({crossings})")
    substitute("crossings_check", f"{'passed' if crossings == 'pass' else 'failed'} "
               f"({count(int(signoff_figure(report, 'crossings')))} crossing paths)")

    # Outline
    core, die_size = physical["core"], physical["die"]
    inset = ((die_size[0] - core[0]) / 2, (die_size[1] - core[1]) / 2)
    need(abs(inset[0] - inset[1]) < 0.001, "targets.rpt: the core is not centred in the die")
    substitute("die", f"{die_size[0]:.3f} x {die_size[1]:.3f} um")
    substitute("core", f"{core[0]:.3f} x {core[1]:.3f} um")
    substitute("core_inset", f"{inset[0]:.2f} um")

    # Pins
    block("pins", table(["Signals", "Edge", "Layer", "Pins", "From, to (um)", "Pitch (um)"], pins))
    block("supply_pins", table(["Net", "Layer", "Stripes", "Width (um)", "y (um)", "Centres at x (um)", "Pitch (um)"],
                               supply))

    # Clock tables
    core_rows = [
        ["Mean register arrival (sign-off)"] + [ps(1000 * signoff_figure(report, f"clock_arrival_clk_core_func_{c}_ns"))
                                                for c in CORNERS],
        ["Earliest arrival"] + [ps(tree["clk_core", c]["earliest"]) for c in CORNERS],
        ["Latest arrival (insertion delay)"] + [ps(tree["clk_core", c]["latest"]) for c in CORNERS],
        ["Skew"] + [ps(tree["clk_core", c]["skew"]) for c in CORNERS],
    ]
    for corner in CORNERS:
        need(tree["clk_core", corner]["first_pin"] == "u_root_gate.gate/CLK",
             f"clock_tree.rpt: the earliest clk_core sink at {corner} is {tree['clk_core', corner]['first_pin']}, "
             "not the root gate")
    core_rows.append(["Root gate clock pin (``u_root_gate``)"] + [ps(tree["clk_core", c]["first"]) for c in CORNERS])
    block("clock_core", table([f"``clk_core`` ({args.run}, extracted)"] + list(CORNERS), core_rows))
    fabric_rows = [
        ["Mean register arrival (sign-off)"] + [ps(1000 * signoff_figure(report, f"clock_arrival_clk_fabric_func_{c}_ns"))
                                                for c in CORNERS],
        ["Earliest arrival"] + [ps(tree["clk_fabric", c]["earliest"]) for c in CORNERS],
        ["Latest arrival"] + [ps(tree["clk_fabric", c]["latest"]) for c in CORNERS],
        ["Skew"] + [ps(tree["clk_fabric", c]["skew"]) for c in CORNERS],
    ]
    block("clock_fabric", table([f"``clk_fabric`` ({args.run}, extracted)"] + list(CORNERS), fabric_rows))
    mean = {c: 1000 * signoff_figure(report, f"clock_arrival_clk_core_func_{c}_ns") for c in CORNERS}
    substitute("core_flops", f"{count(tree['clk_core', 'SS']['flops'])}")
    substitute("fabric_flops", f"{count(tree['clk_fabric', 'SS']['flops'])}")
    substitute("core_mean_swing", f"{mean['SS'] - mean['FF']:.1f} ps")
    substitute("root_gate_lead", f"{mean['SS'] - tree['clk_core', 'SS']['first']:.1f} ps")

    # Core clock tree
    ss = sta["SS"]
    root = single(sta, "SS", "root_gate")
    repeaters = ss.get("port_repeater", [])
    need(repeaters, "SS: no port line repeater (clkport_*) in the database")
    levels = sorted((int(level), int(number)) for level, number in ss.get("trunk_level", []))
    need(levels, "SS: no trunk buffer (clktree*) in the database")
    early = {}
    for name, master in ss.get("early_buffer", []):
        role = re.sub(r"_\d+$", "", name)
        early.setdefault(role, {}).setdefault(master, 0)
        early[role][master] += 1
    need(set(early) == {"clkearly", "clkbranch", "clkdelay"},
         f"SS: the early branch has the parts {', '.join(sorted(early))}, not clkearly, clkbranch and clkdelay")

    def masters(role):
        return [f"{number} ``{master}``" for master, number in sorted(early[role].items(), key=lambda item: -item[1])]
    rows = [
        ["Port line repeaters", ", ".join(f"``{master}`` at {place.replace(',', ', ')} um"
                                          for _, master, place in sorted(repeaters))],
        ["Root gate ``u_root_gate``", f"``{root[0]}`` at {root[1].replace(',', ', ')} um"],
        ["Trunk buffers by level", ", ".join(str(number) for _, number in levels) + f" ({len(levels)} levels)"],
        ["Clock gates on ``clk_core``, root gate included", count(tree["clk_core", "SS"]["gates"])],
        ["SRAM clock pins", str(tree["clk_core", "SS"]["macros"])],
        ["Early branch head (``clkearly``)", masters("clkearly")],
        ["Early branch cluster buffers (``clkbranch_*``)", masters("clkbranch")],
        ["Early branch delay buffers (``clkdelay_*``)", masters("clkdelay")],
        ["Flops on the early branch", single(sta, "SS", "early_flops")[0]],
    ]
    block("clock_tree", table(["Part of the core tree", args.run], rows))
    enable = [path_figure(sta, c, "root_gate_enable_setup")[0] for c in CORNERS]
    block("root_gate_enable", table(["``ray_valid`` to the root gate enable"] + list(CORNERS),
                                    [["Setup slack"] + [ps(value) for value in enable]]))

    # Port timing
    rows = []
    for interface in INTERFACES:
        for check, label in (("input_setup", "input setup"), ("input_hold", "input hold"),
                             ("output_setup", "output setup"), ("output_hold", "output hold")):
            paths = {c: path_figure(sta, c, f"{interface}_{check}") for c in CORNERS}
            worst = min(CORNERS, key=lambda c: paths[c][0])
            _, start, end = paths[worst]
            port = start if check.startswith("input") else end
            rows.append([f"``{interface}_*``", label] + [ps(paths[c][0]) for c in CORNERS] + [f"``{port}`` ({worst})"])
    block("port_slack", table(["Interface", "Check", "SS", "TT", "FF", "Tightest port"], rows))
    tightest = []
    for check, side in (("input_setup", "setup"), ("input_hold", "hold")):
        corner = "SS" if side == "setup" else "FF"
        slack, start, end = min((path_figure(sta, corner, f"{i}_{check}") for i in INTERFACES), key=lambda p: p[0])
        tightest.append([f"Input {side}", corner, ps(slack), f"``{start}``", f"``{end}``"])
    block("port_tightest", table(["Check", "Corner", "Slack", "From", "To"], tightest))
    rows = []
    for clock in ("clk_core", "clk_fabric"):
        spreads, registers, limit = [], None, None
        for corner in CORNERS:
            text = signoff_item(report, "clocks", f"port_skew/func/{corner}/{clock}")["text"]
            found = re.match(r"([\d.]+) ns \(at most ([\d.]+)\).*of (\d+) port registers over", text)
            need(found, f"report.json: cannot read port_skew/func/{corner}/{clock}: {text}")
            spreads.append(ps(1000 * float(found.group(1))))
            registers, limit = int(found.group(3)), 1000 * float(found.group(2))
        rows.append([f"``{clock}``", count(registers)] + spreads + [f"{limit:.0f} ps"])
    block("port_registers", table(["Clock", "Port registers", "SS", "TT", "FF", "Limit"], rows))

    # Supply
    rows = []
    limit = 3.0
    for net in ("VDD", "VSS"):
        drop, percent, where = drops[net]
        rows.append([net, f"{drop:.2f} mV ({percent:.2f}%)", f"{100 * percent / limit:.0f}%", where])
    block("ir_drop", table(["Rail", "Worst drop", "Share of the 3% limit", "At x, y (um)"], rows))
    worst = max(drops[net][1] for net in ("VDD", "VSS"))
    volts = drops["volts"]
    substitute("ir_power", f"{signoff_figure(report, 'power_mw'):.1f} mW")
    substitute("macro_power", f"{signoff_figure(report, 'macro_power_mw'):.1f} mW")
    substitute("supply", f"{volts:.2f} V")
    substitute("soc_drop", f"{limit - worst:.2f}% ({(limit - worst) * volts * 10:.1f} mV at {volts:.2f} V)")

    # Power
    rows = [
        ["Standard cells, busy", f"{idle['typical', 'busy']:.3f} mW", f"{idle['slow', 'busy']:.3f} mW"],
        ["Standard cells, idle", f"{idle['typical', 'idle']:.3f} mW", f"{idle['slow', 'idle']:.3f} mW"],
        ["Idle share of busy", f"{idle['typical_ratio']:.2f}%", f"{idle['slow_ratio']:.2f}%"],
    ]
    block("idle_power", table(["Idle power check", "TT", "SS"], rows))
    substitute("idle_cycles", count(idle["idle_ns"]))

    # Scan
    rows = []
    for clock in ("clk_core", "clk_fabric"):
        lengths = [length for _, name, length in chains if name == clock]
        need(lengths, f"3_stitch.chains: no chain on {clock}")
        numbers = [str(number) for number, name, _ in chains if name == clock]
        span = f"{min(lengths)}" if min(lengths) == max(lengths) else f"{min(lengths)} to {max(lengths)}"
        rows.append([f"``{clock}``", f"{numbers[0]} to {numbers[-1]}" if len(numbers) > 1 else numbers[0],
                     span, count(sum(lengths))])
    block("scan_chains", table(["Clock", "Chains", "Flops per chain", "Flops"], rows))

    # Liberty models
    rows = []
    for corner in ("ss", "ff"):
        for kind in ("output setup", "output hold"):
            optimistic, pessimistic = liberty[corner]["rows"][kind]
            rows.append([kind.capitalize(), corner.upper(), optimistic, pessimistic])
    block("liberty_outputs", table(["Check", "Corner", "Most optimistic", "Most pessimistic"], rows))
    rows = []
    for corner in ("ss", "ff"):
        for kind in ("input setup", "input hold", "reset setup"):
            optimistic, pessimistic = liberty[corner]["rows"][kind]
            rows.append([kind.capitalize(), corner.upper(), liberty[corner]["ports"][kind], optimistic, pessimistic])
    block("liberty_inputs", table(["Check", "Corner", "Ports", "Most optimistic", "Most pessimistic"], rows))
    exceptions = {liberty[c]["exceptions"] for c in liberty}
    untimed = {liberty[c]["untimed"] for c in liberty}
    need(len(exceptions) == 1 and len(untimed) == 1, "liberty_*.rpt: the corners differ in exceptions or untimed ports")
    substitute("liberty_loads", f"{len(loads)} loads from {loads[0]:g} to {loads[-1]:g} fF")
    substitute("liberty_exceptions", f"{exceptions.pop()}")
    substitute("liberty_untimed", f"{untimed.pop()}")

    # Slices
    rows = [[label, str(number)] for label, number in slice_counts.items()]
    rows.append(["All", str(sum(slice_counts.values()))])
    block("slices", table(["Register", "Flops"], rows))
    substitute("slice_distance", f"{physical['slice_distance']} um")

    # SRAM paths
    rows = []
    for name, label, corner in (("macro_input_setup", "Setup into a macro", "SS"),
                                ("macro_input_hold", "Hold into a macro", "FF"),
                                ("macro_output_setup", "Setup out of a macro", "SS"),
                                ("macro_output_hold", "Hold out of a macro", "FF")):
        slack, start, end = path_figure(sta, corner, name)
        rows.append([label, corner, ps(slack), f"``{start}``", f"``{end}``"])
    block("macro_paths", table(["Path", "Corner", "Slack", "From", "To"], rows))

    # Open items
    slew, gate_pin, gate_net = single(sta, "SS", "gate_clock_slew")
    register_slew = signoff_item(report, "clocks", "slew/func/TT")
    found = re.match(r"([\d.]+) ps \(at most ([\d.]+)\), (\S+); (\d+) of (\d+) pins over", register_slew["text"])
    need(found, f"report.json: cannot read slew/func/TT: {register_slew['text']}")
    drc_notes = " ".join(report["checks"].get("drc", {}).get("notes", []))
    windows = re.search(r"ran on (\d+) of the die's (\d+) windows", drc_notes)
    need(windows, "report.json: the drc check names no window count")
    substitute("gate_clock_slew", f"{float(slew):.1f} ps")
    substitute("gate_clock_net", f"``{gate_net}``")
    substitute("register_clock_slew", f"{float(found.group(1)):.1f} ps")
    substitute("register_slew_over", f"{found.group(4)}")
    substitute("drc_windows", f"{windows.group(1)} of the die's {windows.group(2)}")
    substitute("synth_cells", f"{count(int(signoff_figure(report, 'synth_cells')))}")

    lines = header + subs + ["", ".. end substitutions", ""] + out
    args.output.write_text("\n".join(lines).rstrip() + "\n")


def liberty_report(build_dir, corner):
    path = build_dir / "views" / "check" / f"liberty_{corner}.rpt"
    text = read_text(path)
    figures = {"rows": {}, "ports": {}}
    for kind in ("input setup", "input hold", "output setup", "output hold", "reset setup"):
        row = search(rf"^{kind}\s+(\d+)\s+(-?[\d.]+) (\S+) (rise|fall)\s+(-?[\d.]+) (\S+) (rise|fall)$", text, path)
        figures["ports"][kind] = row.group(1)
        edges = {"rise": "rising", "fall": "falling"}
        figures["rows"][kind] = (f"{abs(float(row.group(2))):.2f} ps, ``{row.group(3)}`` {edges[row.group(4)]}",
                                 f"{abs(float(row.group(5))):.2f} ps, ``{row.group(6)}`` {edges[row.group(7)]}")
    figures["untimed"] = search(r"^untimed\s+(\d+)", text, path).group(1)
    figures["exceptions"] = search(r"^exceptions: (\d+)", text, path).group(1)
    need(search(r"^failures: (\d+)", text, path).group(1) == "0", f"{path}: the model check failed")
    return figures


def liberty_loads(build_dir):
    path = build_dir / "views" / "raycaster_ss_max.lib"
    text = read_text(path)
    found = search(r"lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*"
                   r"index_1\(\"([^\"]+)\"\);", text, path, re.DOTALL)
    return [float(value) for value in found.group(1).split(",")]


def ir_drops(signoff_dir):
    script = signoff_dir / "ir" / "VDD.tcl"
    volts = float(search(r'^set ::so::volts "([\d.]+)"', read_text(script), script).group(1))
    drops = {"volts": volts}
    for net in ("VDD", "VSS"):
        path = signoff_dir / "ir" / f"{net}.voltage.csv"
        need(path.is_file(), f"missing input {path}")
        worst = None
        with open(path, newline="") as file:
            for row in csv.DictReader(file):
                try:
                    voltage = float(row["Voltage"])
                    drop = volts - voltage if net == "VDD" else voltage
                    place = f"{float(row['X location']):.3f}, {float(row['Y location']):.3f}"
                except (KeyError, TypeError, ValueError):
                    raise FigureError(f"{path}: cannot read row {row}")
                if worst is None or drop > worst[0]:
                    worst = (drop, place)
        need(worst is not None, f"{path}: no node")
        drops[net] = (1000 * worst[0], 100 * worst[0] / volts, worst[1])
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run name, for example r21")
    parser.add_argument("--build", type=Path, required=True, help="the run's build folder, which holds raycaster/")
    parser.add_argument("--signoff", type=Path, required=True, help="the run's sign-off output folder")
    parser.add_argument("--release", help="release that the run stands for; report.json must be a release run's")
    parser.add_argument("--sdc", type=Path, default=REPO_DIR / "flow" / "constraints" / "raycaster.sdc")
    parser.add_argument("--output", type=Path, default=DOC_DIR / "integration_figures.rst")
    parser.add_argument("--log-dir", type=Path, help="folder for the OpenROAD logs (default: build/integration_figures)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per corner")
    args = parser.parse_args()
    args.log_dir = args.log_dir or REPO_DIR / "build" / "integration_figures"

    start = time.monotonic()
    try:
        args.log_dir.mkdir(parents=True, exist_ok=True)
        write_figures(args)
    except (FigureError, OSError, json.JSONDecodeError) as error:
        print(f"integration_figures: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"integration_figures: wrote {args.output} from {args.run} in {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
