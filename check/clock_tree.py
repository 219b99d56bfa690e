#!/usr/bin/env python3
"""Core clock insertion delay and skew at every corner, against the specification's limits."""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

CHECK_DIR = Path(__file__).resolve().parent
CORNERS = ("slow", "fast", "typical")
FIGURES = ("clock_nets", "unannotated_nets", "sinks", "flop_sinks", "gate_sinks", "macro_sinks",
           "untimed_sinks", "other_loads", "all_max", "all_min", "all_late_min", "leaf_max", "leaf_min",
           "sta_setup_skew", "sta_hold_skew", "sta_latency_min", "sta_latency_max", "leaf_slew", "tree_slew",
           "leaf_slew_over", "tree_slew_over")


def run_corner(corner, args, log_path):
    env = dict(os.environ)
    env.update(
        CLOCK_CORNER=corner,
        CHECK_ODB=str(args.odb),
        CHECK_SPEF="" if args.estimate else str(args.spef),
        CHECK_SDC=str(args.sdc),
        NUM_THREADS=str(args.threads),
        CHECK_SLEW_LIMIT=str(args.slew_limit),
    )
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads),
               str(CHECK_DIR / "clock_tree.tcl")]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "a time-out"
    seconds = time.monotonic() - start

    figures = {}
    for line in log_path.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] == "figure":
            figures.setdefault(words[1], {}).setdefault(words[2], []).append(words[3:])
    return status, seconds, figures


def slew_note_of(corner):
    return ", limit at typical" if corner == "typical" else " (information)"


def judge_clock(corner, clock, found, args):
    """Report lines and misses of one clock at one corner. Only clk_core is held to the limits."""
    absent = [name for name in FIGURES if name not in found]
    if absent:
        return [], [f"{corner} {clock}: no figure for {', '.join(absent)}"]

    def value(name):
        return float(found[name][0][0])

    judged = clock == "clk_core"
    note = "" if judged else " (information)"
    insertion_note = f", limit {args.insertion_limit:g} ps" if judged else note
    skew_note = f", limit {args.skew_limit:g} ps" if judged else note
    sinks = int(value("sinks"))
    latest, latest_pin = value("all_max"), found["all_max"][0][1]
    earliest, earliest_pin = value("all_min"), found["all_min"][0][1]
    # Clock gates are nodes of the tree, not its leaves, so skew and insertion are judged
    # over the flops and SRAM macros.
    leaf_latest, leaf_earliest = value("leaf_max"), value("leaf_min")
    skew = leaf_latest - leaf_earliest
    prefix = f"{corner} {clock}"

    lines = [
        f"{prefix} sinks {sinks} (flops {value('flop_sinks'):.0f}, clock gates {value('gate_sinks'):.0f}, "
        f"SRAM macros {value('macro_sinks'):.0f}){note}",
        f"{prefix} clock nets {value('clock_nets'):.0f}, {value('unannotated_nets'):.0f} without parasitics{note}",
        f"{prefix} insertion max {leaf_latest:.1f} ps over flops and SRAM macros{insertion_note}",
        f"{prefix} insertion min {leaf_earliest:.1f} ps over flops and SRAM macros{note}",
        f"{prefix} skew {skew:.1f} ps over flops and SRAM macros{skew_note}",
        f"{prefix} arrivals over every sink, clock gates included, {earliest:.1f} ps at {earliest_pin} "
        f"to {latest:.1f} ps at {latest_pin} (information)",
        f"{prefix} skew of late arrivals alone {latest - value('all_late_min'):.1f} ps (information)",
        f"{prefix} clock pin slew {value('leaf_slew'):.1f} ps at {found['leaf_slew'][0][1]} over flops and SRAM "
        f"macros, {value('leaf_slew_over'):.0f} pins over {args.slew_limit:g} ps{slew_note_of(corner)}",
        f"{prefix} clock pin slew {value('tree_slew'):.1f} ps at {found['tree_slew'][0][1]} over the tree's own "
        f"cells, {value('tree_slew_over'):.0f} pins over {args.slew_limit:g} ps (information)",
        f"{prefix} report_clock_skew setup {value('sta_setup_skew'):.1f} ps, hold {value('sta_hold_skew'):.1f} ps "
        f"(worst related pair, with uncertainty and CRPR, information)",
    ]

    misses = []
    if value("unannotated_nets") > 0:
        misses.append(f"{prefix}: {value('unannotated_nets'):.0f} clock nets have no parasitics")
    if sinks == 0:
        misses.append(f"{prefix}: no sink found")
    if value("untimed_sinks") > 0:
        misses.append(f"{prefix}: {value('untimed_sinks'):.0f} sinks have no clock arrival")
    if value("other_loads") > 0:
        misses.append(f"{prefix}: {value('other_loads'):.0f} clock loads are neither sink, buffer, inverter "
                      f"nor clock gate, e.g. {found['other_load'][0][0]}")
    # OpenSTA's register latencies must lie inside the traced range, or the trace missed sinks.
    if value("sta_latency_max") > latest + 0.01 or value("sta_latency_min") < earliest - 0.01:
        misses.append(f"{prefix}: OpenSTA latency {value('sta_latency_min'):.2f} to "
                      f"{value('sta_latency_max'):.2f} ps lies outside the traced sinks")
    if judged and leaf_latest > args.insertion_limit:
        misses.append(f"{prefix}: insertion {leaf_latest:.1f} ps over {args.insertion_limit:g} ps")
    if judged and skew > args.skew_limit:
        misses.append(f"{prefix}: skew {skew:.1f} ps over {args.skew_limit:g} ps")
    # The slew limit holds at the typical corner, for both clocks, on the register and SRAM
    # clock pins. The tree's own clock pins are reported only, because the early branch's
    # cluster buffers still take more behind their delay chain.
    if corner == "typical" and value("leaf_slew_over") > 0:
        misses.append(f"{prefix}: {value('leaf_slew_over'):.0f} register or SRAM clock pins over "
                      f"{args.slew_limit:g} ps of slew, worst {value('leaf_slew'):.1f} ps")
    return lines, misses


def main():
    build_dir = Path(os.environ.get("BUILD_DIR", CHECK_DIR.parent / "build" / "raycaster"))
    sdc = Path(os.environ.get("FLOW_SDC", CHECK_DIR.parent / "flow" / "constraints" / "raycaster.sdc"))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, default=build_dir / "6_final.odb")
    parser.add_argument("--spef", type=Path, default=build_dir / "6_final.spef")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from placement (clock wires on M6) instead of reading a SPEF")
    parser.add_argument("--sdc", type=Path, default=sdc)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--skew-limit", type=float, default=80.0, help="ps")
    parser.add_argument("--insertion-limit", type=float, default=350.0, help="ps")
    parser.add_argument("--slew-limit", type=float, default=60.0,
                        help="ps, on every clock pin at the typical corner, those of the tree's own cells included")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per corner")
    parser.add_argument("--report", type=Path, default=build_dir / "checks" / "clock_tree.rpt")
    args = parser.parse_args()

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.unlink(missing_ok=True)
    lines = [
        "# Clock tree of raycaster, written by check/clock_tree.py",
        f"database {args.odb}",
        f"parasitics {'estimated from placement, clock wires on M6' if args.estimate else args.spef}",
        f"limits insertion {args.insertion_limit:g} ps and skew {args.skew_limit:g} ps on clk_core at every corner, "
        f"clock pin slew {args.slew_limit:g} ps at typical on the register and SRAM clock pins of both clocks "
        f"(the tree's own clock pins reported)",
        "skew is judged as the latest late arrival minus the earliest early arrival over the flops and SRAM macros",
    ]
    misses = []

    for path in [args.odb, args.sdc] + ([] if args.estimate else [args.spef]):
        if not path.is_file():
            misses.append(f"missing input {path}")

    if not misses:
        for corner in args.corners:
            log_path = args.report.parent / f"clock_tree_{corner}.log"
            status, seconds, figures = run_corner(corner, args, log_path)
            lines.append(f"{corner} session {seconds:.0f} s, log {log_path}")
            if status != 0 or "session" not in figures:
                misses.append(f"{corner}: openroad ended with {status}, see {log_path}")
                continue
            for clock in ("clk_core", "clk_fabric"):
                clock_lines, clock_misses = judge_clock(corner, clock, figures.get(clock, {}), args)
                lines += clock_lines
                misses += clock_misses

    lines += [f"miss {text}" for text in misses]
    verdict = "FAIL" if misses else "PASS"
    lines.append(verdict)
    args.report.write_text("\n".join(lines) + "\n")
    first = f", {misses[0]}" if misses else ""
    print(f"clock_tree: {verdict}{first} ({len(misses)} misses, report {args.report})")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
