"""Read-back of the block's GDS in KLayout against the final DEF"""

import os
import re
import sys

import klayout.db as kdb

views_dir = sys.argv[1]
def_file = sys.argv[2]
gds_file = os.path.join(views_dir, "raycaster.gds")

layout = kdb.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
top = layout.cell("raycaster")

# Instances and outline from the DEF
with open(def_file) as lines:
    for line in lines:
        match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match:
            die = [int(value) for value in match.groups()]
        match = re.match(r"COMPONENTS (\d+) ;", line)
        if match:
            components = int(match.group(1))
            break
with open(def_file) as lines:
    units = next(int(m.group(1)) for m in (re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line) for line in lines) if m)

instances = 0
placed = 0
masters = {}
if top is not None:
    for instance in top.each_inst():
        count = instance.size()
        instances += count
        name = instance.cell.name
        kind = next((prefix for prefix in ("TAPCELL", "FILLER", "DECAP", "fakeram") if name.startswith(prefix)), None)
        if kind is None:
            kind = "standard" if re.search(r"_ASAP7_75t_(L|R|SL)$", name) else "via"
        masters[kind] = masters.get(kind, 0) + count
        if kind != "via":
            placed += count
empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty()})
layers = sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos())
box = top.dbbox() if top is not None else None
die_box = kdb.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)

failures = []
if tops != ["raycaster"]:
    failures.append(f"top cells {tops}, expected raycaster alone")
if placed != components:
    failures.append(f"{placed} cells placed in the top cell, the DEF has {components} components")
if box is None or not die_box.contains(box.p1) or not die_box.contains(box.p2):
    failures.append(f"top cell extent {box} is outside the die {die_box}")
if [name for name in empty if not name.startswith("fakeram")]:
    failures.append(f"empty cells other than the SRAMs: {empty}")

report_file = os.path.join(views_dir, "check", "gds.rpt")
with open(report_file, "w") as report:
    report.write(f"{gds_file}\n")
    report.write(f"top cells: {' '.join(tops)}\n")
    report.write(f"cells: {layout.cells()}, empty: {' '.join(empty)}\n")
    report.write(f"layers: {len(layers)} ({' '.join(layers)})\n")
    report.write(f"instances in the top cell: {instances}, of them {placed} cells (DEF components {components})\n")
    for kind, count in sorted(masters.items()):
        report.write(f"  {kind} {count}\n")
    report.write(f"top cell extent: {box}, die {die_box}\n")
    report.write(f"failures: {len(failures)}\n")
    for failure in failures:
        report.write(f"  {failure}\n")
if failures:
    sys.exit(f"views_gds: {failures[0]}")
print(f"views_gds: wrote {report_file}")
