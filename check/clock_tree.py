#!/usr/bin/env python3
"""Core clock insertion delay and skew at every corner, judged against the specification's limits."""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

CHECK_DIR = Path(__file__).resolve().parent
CORNERS = ("slow", "fast", "typical")


def run_corner(corner, args, log_path):
    env = dict(os.environ)
    env.update(
        CLOCK_CORNER=corner,
        CHECK_ODB=str(args.odb),
        CHECK_SPEF="" if args.estimate else str(args.spef),
        CHECK_SDC=str(args.sdc),
        NUM_THREADS=str(args.threads),
    )
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads), str(CHECK_DIR / "clock_tree.tcl")]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.monotonic() - start

    figures = {}
    for line in log_path.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] == "figure":
            figures.setdefault(words[1], {}).setdefault(words[2], []).append(words[3:])
    return status, seconds, figures


def main():
    build_dir = Path(os.environ.get("BUILD_DIR", CHECK_DIR.parent / "build" / "raycaster"))
    sdc = Path(os.environ.get("FLOW_SDC", CHECK_DIR.parent / "flow" / "constraints" / "raycaster.sdc"))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, default=build_dir / "6_final.odb")
    parser.add_argument("--spef", type=Path, default=build_dir / "6_final.spef")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from placement instead of reading a SPEF")
    parser.add_argument("--sdc", type=Path, default=sdc)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--skew-limit", type=float, default=80.0, help="ps")
    parser.add_argument("--insertion-limit", type=float, default=350.0, help="ps")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per corner")
    parser.add_argument("--report", type=Path, default=build_dir / "checks" / "clock_tree.rpt")
    args = parser.parse_args()

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.unlink(missing_ok=True)
    lines = [
        "# Clock tree of raycaster, written by check/clock_tree.py",
        f"database {args.odb}",
        f"parasitics {'estimated from placement' if args.estimate else args.spef}",
        f"limits insertion {args.insertion_limit:g} ps, skew {args.skew_limit:g} ps on clk_core at every corner",
        "skew is judged as the latest late arrival minus the earliest early arrival over all sinks",
    ]
    misses = []

    inputs = [args.odb, args.sdc] + ([] if args.estimate else [args.spef])
    for path in inputs:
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
                judged = clock == "clk_core"
                found = figures.get(clock, {})
                needed = ("clock_nets", "unannotated_nets", "sinks", "flop_sinks", "gate_sinks", "macro_sinks", "untimed_sinks", "other_loads",
                          "all_max", "all_min", "all_late_min", "leaf_max", "leaf_min", "sta_setup_skew", "sta_hold_skew",
                          "sta_latency_min", "sta_latency_max")
                absent = [name for name in needed if name not in found]
                if absent:
                    misses.append(f"{corner} {clock}: no figure for {', '.join(absent)}")
                    continue

                def value(name):
                    return float(found[name][0][0])

                sinks = int(value("sinks"))
                latest, latest_pin = value("all_max"), found["all_max"][0][1]
                earliest, earliest_pin = value("all_min"), found["all_min"][0][1]
                skew = latest - earliest
                note = "" if judged else " (information)"
                lines.append(f"{corner} {clock} sinks {sinks} (flops {int(value('flop_sinks'))}, "
                             f"clock gates {int(value('gate_sinks'))}, SRAM macros {int(value('macro_sinks'))}){note}")
                lines.append(f"{corner} {clock} clock nets {int(value('clock_nets'))}, "
                             f"{int(value('unannotated_nets'))} without parasitics{note}")
                insertion_limit = f", limit {args.insertion_limit:g} ps" if judged else note
                skew_limit = f", limit {args.skew_limit:g} ps" if judged else note
                lines.append(f"{corner} {clock} insertion max {latest:.1f} ps at {latest_pin}{insertion_limit}")
                lines.append(f"{corner} {clock} insertion min {earliest:.1f} ps at {earliest_pin}{note}")
                lines.append(f"{corner} {clock} skew global {skew:.1f} ps{skew_limit}")
                lines.append(f"{corner} {clock} skew late arrivals only {latest - value('all_late_min'):.1f} ps (information)")
                lines.append(f"{corner} {clock} skew flops and SRAM macros only {value('leaf_max') - value('leaf_min'):.1f} ps, "
                             f"insertion {value('leaf_min'):.1f} to {value('leaf_max'):.1f} ps (information)")
                lines.append(f"{corner} {clock} report_clock_skew setup {value('sta_setup_skew'):.1f} ps, "
                             f"hold {value('sta_hold_skew'):.1f} ps (worst related pair with uncertainty "
                             f"and CRPR, information)")

                if value("unannotated_nets") > 0:
                    misses.append(f"{corner} {clock}: {int(value('unannotated_nets'))} clock nets have no parasitics")
                if sinks == 0:
                    misses.append(f"{corner} {clock}: no sink found")
                if value("untimed_sinks") > 0:
                    misses.append(f"{corner} {clock}: {int(value('untimed_sinks'))} sinks have no clock arrival")
                if value("other_loads") > 0:
                    misses.append(f"{corner} {clock}: {int(value('other_loads'))} clock loads are neither sink, "
                                  f"buffer, inverter nor clock gate, e.g. {found['other_load'][0][0]}")
                # The register latencies of OpenSTA must lie inside the traced range, or sinks were missed.
                if value("sta_latency_max") > latest + 0.01 or value("sta_latency_min") < earliest - 0.01:
                    misses.append(f"{corner} {clock}: OpenSTA latency {value('sta_latency_min'):.2f} to "
                                  f"{value('sta_latency_max'):.2f} ps lies outside the traced sinks")
                if judged and latest > args.insertion_limit:
                    misses.append(f"{corner} {clock}: insertion {latest:.1f} ps over {args.insertion_limit:g} ps")
                if judged and skew > args.skew_limit:
                    misses.append(f"{corner} {clock}: skew {skew:.1f} ps over {args.skew_limit:g} ps")

    lines += [f"miss {text}" for text in misses]
    verdict = "FAIL" if misses else "PASS"
    lines.append(verdict)
    args.report.write_text("\n".join(lines) + "\n")
    first = f", {misses[0]}" if misses else ""
    print(f"clock_tree: {verdict}{first} ({len(misses)} misses, report {args.report})")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
