#!/usr/bin/env python3
"""Split an instance power table by group, cell kind, threshold voltage and unit.

Reads the table that flow/power_instances.tcl writes, or sign-off's power/instances.tsv.
Powers are printed in mW.
"""
import argparse
import collections
import csv
import re
import sys

VT = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(message):
    print(f"power_split: {message}", file=sys.stderr)
    sys.exit(1)


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    return VT[match.group(1)] if match else "macro"


def base_of(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def unit_of(name, net):
    # Synthesized gates have no module in their names, so their output net's name counts.
    for text in (name, net):
        match = re.match(r"\\?(u_\w+)[./]", text)
        if match:
            return match.group(1)
    return "top or unnamed"


def kind_of(name, master, clock):
    base = base_of(master)
    if master.startswith("fakeram"):
        return "SRAM macro"
    if clock:
        if base.startswith("ICG"):
            return "clock gate"
        if "_lift" in name:
            return "clock lift buffer"
        for prefix, kind in (("clktree", "clock trunk buffer"), ("clkport", "clock port buffer"),
                             ("clkreg", "clock stand-in buffer"), ("clksram", "clock stand-in buffer"),
                             ("clkdelay", "clock early delay buffer"),
                             ("clkbranch", "clock early branch buffer"), ("clkearly", "clock early branch buffer")):
            if name.startswith(prefix):
                return kind
        return "clock other"
    if base.startswith(("SDF", "DFF", "DLL", "DHL", "ASYNC")):
        return "flop"
    if base.startswith("ICG"):
        return "clock gate (not clock net)"
    if base.startswith(("TAP", "FILLER", "DECAP")):
        return "physical"
    if base.startswith("TIE"):
        return "tie"
    for prefix, kind in (("hold", "hold buffer"), ("rebuffer", "repair buffer"), ("split", "repair buffer"),
                         ("wire", "repair buffer"), ("max_cap", "repair buffer"), ("max_length", "repair buffer"),
                         ("input", "port buffer"), ("output", "port buffer"), ("place", "repair buffer")):
        if re.match(prefix + r"\d", name) or name.startswith(prefix + "_"):
            return kind
    if re.search(r"scan_in_\d+_buffer|_buffer$", name):
        return "port buffer"
    if base.startswith(("BUF", "HB")):
        return "buffer (synthesis or repair)"
    if base.startswith("INV"):
        return "inverter"
    return "logic"


CLOCK_NAME = re.compile(r"^(clk|clkbuf_|clkload)|_lift\d+$")


def read_table(path):
    """Rows of (instance, master, net, clock, internal, switching, leakage, total) in mW.

    Sign-off's table (instance, cell and powers in W) has no group, so there a cell
    counts as clock when it is a clock gate or carries a clock tree cell's name.
    """
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        fields = reader.fieldnames or []
        rows = list(reader)
    if not rows:
        fail(f"no rows in {path}")
    own = {"instance", "master", "net", "clock", "internal_mw", "switching_mw", "leakage_mw", "total_mw"}
    signoff = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
    table = []
    try:
        if own <= set(fields):
            for row in rows:
                table.append((row["instance"], row["master"], row["net"], int(row["clock"]),
                              float(row["internal_mw"]), float(row["switching_mw"]), float(row["leakage_mw"]),
                              float(row["total_mw"])))
        elif signoff <= set(fields):
            for row in rows:
                name, master = row["instance"], row["cell"]
                clock = int(master.startswith("ICG") or bool(CLOCK_NAME.search(name)))
                table.append((name, master, "-", clock) + tuple(
                    1e3 * float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")))
        else:
            fail(f"{path} has columns {fields}, neither the own table's nor sign-off's")
    except ValueError as error:
        fail(f"unparsed row in {path}: {error}")
    return table


def print_table(title, sums, counts, total, limit=None):
    print(f"\n{title}")
    print(f"{'':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
    items = sorted(sums.items(), key=lambda item: -item[1][3])
    for key, (internal, switching, leakage, subtotal) in items[:limit]:
        print(f"{key:34s} {counts[key]:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {subtotal:8.3f}"
              f" {100 * subtotal / total:5.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--top", type=int, default=25, help="units listed")
    args = parser.parse_args()
    table = read_table(args.table)

    groups = collections.defaultdict(lambda: [0.0] * 4)
    kinds = collections.defaultdict(lambda: [0.0] * 4)
    vts = collections.defaultdict(lambda: [0.0] * 4)
    units = collections.defaultdict(lambda: [0.0] * 4)
    masters = collections.defaultdict(lambda: [0.0] * 4)
    counts = {name: collections.Counter() for name in ("group", "kind", "vt", "unit", "master")}
    total = 0.0
    for name, master, net, clock, internal, switching, leakage, subtotal in table:
        kind = kind_of(name, master, clock)
        if kind == "SRAM macro":
            group = "macro"
        elif clock:
            group = "clock"
        elif kind in ("flop", "clock gate (not clock net)"):
            group = "sequential"
        else:
            group = "combinational"
        if group == "macro":
            continue
        total += subtotal
        for store, key, count in ((groups, group, "group"), (kinds, f"{group}: {kind}", "kind"),
                                  (vts, f"{group}: {vt_of(master)}", "vt"), (units, unit_of(name, net), "unit"),
                                  (masters, master, "master")):
            values = store[key]
            for index, value in enumerate((internal, switching, leakage, subtotal)):
                values[index] += value
            counts[count][key] += 1
    print(f"standard-cell power {total:.3f} mW over {sum(counts['group'].values())} instances")
    print_table("By group", groups, counts["group"], total)
    print_table("By kind", kinds, counts["kind"], total)
    print_table("By threshold voltage", vts, counts["vt"], total)
    print_table("By unit", units, counts["unit"], total, args.top)
    print_table("By master", masters, counts["master"], total, 40)


if __name__ == "__main__":
    main()
