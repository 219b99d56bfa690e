#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off draws have checked, placed from each draw's window files."""

import argparse
import bisect
import hashlib
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

# V1 to V9 in the ASAP7 GDS layer map. Standard cells hold no V1 or above and the SRAM
# black boxes hold no vias at all, so every via in a window file was kept for touching
# the window itself, not for belonging to a cell that does.
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
WINDOW_FILE = re.compile(r"window(\d+)\.gds$")


class DrawError(Exception):
    pass


class Grid:
    def __init__(self, die, window_um):
        self.die = die
        left, bottom, right, top = die
        self.columns = math.ceil((right - left) / window_um - 1e-9)
        self.rows = math.ceil((top - bottom) / window_um - 1e-9)
        self.xs = [left + (right - left) * i / self.columns for i in range(self.columns + 1)]
        self.ys = [bottom + (top - bottom) * j / self.rows for j in range(self.rows + 1)]

    def __len__(self):
        return self.columns * self.rows

    def column(self, x):
        return min(self.columns - 1, max(0, bisect.bisect_right(self.xs, x) - 1))

    def row(self, y):
        return min(self.rows - 1, max(0, bisect.bisect_right(self.ys, y) - 1))

    def box(self, square):
        column, row = square
        return (self.xs[column], self.ys[row], self.xs[column + 1], self.ys[row + 1])

    def squares(self):
        return [(column, row) for row in range(self.rows) for column in range(self.columns)]


def read_die(def_path):
    units = None
    with open(def_path) as def_file:
        for line in def_file:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    raise DrawError(f"{def_path}: DIEAREA comes before UNITS")
                values = [float(word) / units for word in words[1:-1]]
                xs, ys = values[0::2], values[1::2]
                return (min(xs), min(ys), max(xs), max(ys))
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    raise DrawError(f"{def_path}: no DIEAREA")


def read_report(report_path):
    report = json.loads(report_path.read_text())
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise DrawError(f"{report_path}: no drc check")
    if drc.get("status") != "pass":
        raise DrawError(f"{report_path}: drc status is {drc.get('status')}, not pass")
    counts = [NOTE.search(note) for note in drc.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise DrawError(f"{report_path}: no note of how many windows the deck ran on")
    gds = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")}
    return int(counts[0][1]), int(counts[0][2]), gds


def place(gds_path, grid, margin):
    """The grid square a window file was cut for, or DrawError when the file does not say.

    The cut keeps every shape that touches the square grown by the margin, whole. Each via
    must therefore touch the grown square, which pins it down to one square wherever vias
    reach the edges of the cut. The square holding the most via centres is returned too.
    It is not used to place the window, because it fails over the SRAM macros: a window
    mostly over a macro can hold fewer vias than the neighbour's dense edge inside the
    margin.
    """
    layout = db.Layout()
    layout.read(str(gds_path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DrawError(f"{gds_path}: {len(tops)} top cells")

    counts = {}
    least_right = least_top = math.inf
    most_left = most_bottom = -math.inf
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in VIA_LAYERS:
            continue
        shapes = tops[0].begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            least_right = min(least_right, box.right)
            most_left = max(most_left, box.left)
            least_top = min(least_top, box.top)
            most_bottom = max(most_bottom, box.bottom)
            centre = box.center()
            square = (grid.column(centre.x), grid.row(centre.y))
            counts[square] = counts.get(square, 0) + 1
            shapes.next()
    if not counts:
        raise DrawError(f"{gds_path}: no vias to place it by")

    # One database unit of slack for the grid edges' rounding
    slack = margin + layout.dbu
    columns = [column for column in range(grid.columns)
               if grid.xs[column] - slack <= least_right and grid.xs[column + 1] + slack >= most_left]
    rows = [row for row in range(grid.rows)
            if grid.ys[row] - slack <= least_top and grid.ys[row + 1] + slack >= most_bottom]
    if len(columns) != 1 or len(rows) != 1:
        raise DrawError(f"{gds_path}: vias touch the cut of {len(columns)} x {len(rows)} squares, not one")
    square = (columns[0], rows[0])
    fullest = max(counts, key=counts.get)
    return square, counts.get(square, 0), fullest


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def count_draw(label, folder, args):
    report_path = folder / "report.json"
    def_path = folder / "layout" / "final.def"
    for path in (report_path, def_path, folder / "drc"):
        if not path.exists():
            raise DrawError(f"{path} is missing")
    ran, total, gds = read_report(report_path)
    die = read_die(def_path)
    grid = Grid(die, args.window_um)
    if total != len(grid):
        raise DrawError(f"{report_path}: {total} windows, but the die makes "
                        f"{grid.columns} x {grid.rows} of {args.window_um:g} um")

    files = {}
    for path in (folder / "drc").iterdir():
        match = WINDOW_FILE.match(path.name)
        if match:
            files[int(match[1])] = path
    reports = {int(path.stem[len("window"):]) for path in (folder / "drc").glob("window*.lyrdb")}
    unchecked = sorted(set(files) - reports)
    if unchecked:
        raise DrawError(f"{folder}: window files with no marker database {unchecked[:10]}")
    missing = sorted(set(range(ran)) - set(files))
    extra = sorted(set(files) - set(range(ran)))
    if missing or extra:
        raise DrawError(f"{folder}: the note says {ran} windows; window files missing "
                        f"{missing[:10]}, unexpected {extra[:10]}")

    windows = []
    for number in range(ran):
        square, vias, fullest = place(files[number], grid, args.margin_um)
        windows.append({"window": number, "square": list(square), "vias": vias, "fullest": list(fullest)})
    squares = {tuple(window["square"]) for window in windows}
    if len(squares) != ran:
        raise DrawError(f"{folder}: {ran} windows but {len(squares)} different squares")

    return {"label": label, "folder": str(folder), "report_sha256": sha256(report_path),
            "die": list(die), "windows_total": total, "gds": gds, "windows": windows}


def earlier_draws(json_path):
    """Draws counted by an earlier run, whose window files may since have been deleted."""
    draws = json.loads(json_path.read_text())["draws"]
    for draw in draws:
        report_path = Path(draw["folder"]) / "report.json"
        if not report_path.exists():
            raise DrawError(f"{report_path} is missing")
        if sha256(report_path) != draw["report_sha256"]:
            raise DrawError(f"{report_path} has changed since {json_path} counted it")
        read_report(report_path)
    return draws


def wire_content(def_path, grid):
    """Routed length (um), wire pieces and vias of the regular nets in each grid square."""
    length = {square: 0.0 for square in grid.squares()}
    pieces = {square: 0 for square in grid.squares()}
    vias = {square: 0 for square in grid.squares()}
    units = None
    inside = routing = False
    point = None
    with open(def_path) as def_file:
        for line in def_file:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                inside = words[:1] == ["NETS"]
                continue
            if words[:2] == ["END", "NETS"]:
                break

            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    routing, point = True, None
                    index += 2
                elif not routing or word == "TAPER":
                    index += 1
                elif word in ("-", "+", ";"):
                    routing = False
                    index += 1
                elif word in ("(", "VIRTUAL"):
                    start = index + 1 if word == "(" else index + 2
                    x = point[0] if words[start] == "*" else float(words[start]) / units
                    y = point[1] if words[start + 1] == "*" else float(words[start + 1]) / units
                    if point is not None and word == "(":
                        add_segment(point, (x, y), grid, length, pieces)
                    point = (x, y)
                    index = words.index(")", start) + 1
                elif word == "RECT":
                    index = words.index(")", index) + 1
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                else:
                    vias[(grid.column(point[0]), grid.row(point[1]))] += 1
                    index += 1
    if units is None:
        raise DrawError(f"{def_path}: no UNITS")
    return length, pieces, vias


def add_segment(start, end, grid, length, pieces):
    if start[1] == end[1]:
        low, high = sorted((start[0], end[0]))
        row = grid.row(start[1])
        for column in range(grid.column(low), grid.column(high) + 1):
            overlap = min(high, grid.xs[column + 1]) - max(low, grid.xs[column])
            length[(column, row)] += max(0.0, overlap)
            pieces[(column, row)] += 1
    else:
        low, high = sorted((start[1], end[1]))
        column = grid.column(start[0])
        for row in range(grid.row(low), grid.row(high) + 1):
            overlap = min(high, grid.ys[row + 1]) - max(low, grid.ys[row])
            length[(column, row)] += max(0.0, overlap)
            pieces[(column, row)] += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("draws", nargs="*", metavar="[LABEL=]FOLDER",
                        help="output folder of a 'signoff run --only drc' draw")
    parser.add_argument("--earlier", type=Path, action="append", default=[],
                        help="JSON of an earlier run, for draws whose window files are gone")
    parser.add_argument("--window-um", type=float, default=10.0)
    parser.add_argument("--margin-um", type=float, default=0.6)
    parser.add_argument("--wires", action="store_true",
                        help="give the routed signal wire content of the squares never drawn")
    parser.add_argument("--json", type=Path)
    args = parser.parse_args()

    draws = []
    try:
        for json_path in args.earlier:
            draws += earlier_draws(json_path)
        for argument in args.draws:
            label, _, folder = argument.rpartition("=")
            folder = Path(folder).absolute()
            draws.append(count_draw(label or folder.name, folder, args))
            print(f"counted {folder}", file=sys.stderr, flush=True)
        if not draws:
            raise DrawError("no draws given")

        folders = [draw["folder"] for draw in draws]
        twice = sorted({folder for folder in folders if folders.count(folder) > 1})
        if twice:
            raise DrawError(f"counted twice: {', '.join(twice)}")

        # Same die, same GDS
        for draw in draws[1:]:
            for key in ("die", "windows_total", "gds"):
                if draw[key] != draws[0][key]:
                    raise DrawError(f"{draw['folder']}: {key} differs from {draws[0]['folder']}")
    except (DrawError, OSError, RuntimeError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    grid = Grid(tuple(draws[0]["die"]), args.window_um)
    union = {}
    growth = []
    for draw in draws:
        for window in draw["windows"]:
            union.setdefault(tuple(window["square"]), []).append(draw["label"])
        growth.append(len(union))
    never = [square for square in grid.squares() if square not in union]

    print(f"die {' '.join(f'{value:g}' for value in grid.die)} um, {grid.columns} x {grid.rows} = "
          f"{len(grid)} windows of {grid.xs[1] - grid.xs[0]:.3f} x {grid.ys[1] - grid.ys[0]:.3f} um")
    print(f"GDS {', '.join(f'{name} {digest[:12]}' for name, digest in draws[0]['gds'].items())}")
    print()
    # The last column counts the windows whose square is not the one holding most of
    # their file's vias.
    print(f"{'draw':<16} {'windows':>7} {'new':>5} {'union':>6}  {'fewest vias':>11}  {'via majority elsewhere':>22}")
    before = 0
    for draw, after in zip(draws, growth):
        fewest = min(window["vias"] for window in draw["windows"])
        elsewhere = sum(1 for window in draw["windows"] if window["fullest"] != window["square"])
        print(f"{draw['label']:<16} {len(draw['windows']):>7} {after - before:>5} {after:>6}  "
              f"{fewest:>11}  {elsewhere:>22}")
        before = after
    print()
    print(f"union: {len(union)} of {len(grid)} windows ({100.0 * len(union) / len(grid):.1f} %) "
          f"in {len(draws)} draws: {', '.join(draw['label'] for draw in draws)}")

    content = None
    if args.wires:
        length, pieces, vias = wire_content(Path(draws[0]["folder"]) / "layout" / "final.def", grid)
        content = {square: (length[square], pieces[square], vias[square]) for square in grid.squares()}
        for name, column, unit in (("signal wire", 0, "um"), ("wire pieces", 1, ""), ("signal vias", 2, "")):
            drawn = sorted(content[square][column] for square in union)
            print(f"{name} in drawn squares: {drawn[0]:.0f} to {drawn[-1]:.0f} {unit}, "
                  f"median {drawn[len(drawn) // 2]:.0f} {unit}".replace(" ,", ",").rstrip())
    print(f"never drawn: {len(never)}")
    for square in never:
        box = " ".join(f"{value:8.3f}" for value in grid.box(square))
        wires = (f"  {content[square][0]:6.0f} um {content[square][1]:6d} pieces {content[square][2]:6d} vias"
                 if content else "")
        print(f"  {square[0]:2d},{square[1]:2d}  {box}{wires}")

    if args.json:
        record = {
            "die": grid.die, "columns": grid.columns, "rows": grid.rows,
            "draws": draws,
            "union": [{"square": list(square), "box": grid.box(square), "draws": labels}
                      for square, labels in sorted(union.items())],
            "never": [{"square": list(square), "box": grid.box(square),
                       "wire_um": content[square][0] if content else None,
                       "pieces": content[square][1] if content else None,
                       "vias": content[square][2] if content else None} for square in never],
        }
        if content:
            record["wires"] = [{"square": list(square), "wire_um": content[square][0],
                                "pieces": content[square][1], "vias": content[square][2]}
                               for square in grid.squares()]
        args.json.write_text(json.dumps(record, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
