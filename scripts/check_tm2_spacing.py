#!/usr/bin/env python3
import os
import subprocess
import sys
from collections import Counter
from pathlib import Path

import klayout.db as kdb

WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
REPORT_UM = 50.0
MOVE_UM = 2.0
GDS_LAYERS = [(134, 0), (134, 22)]

root = Path(__file__).resolve().parent.parent
mutate = os.environ.get("MUTATE", "")
out = root / "build/own_checks" / ("tm2_spacing_" + mutate if mutate else "tm2_spacing")


def fail(text):
    print(f"FAIL: {text}")
    print("check_tm2_spacing: FAIL")
    sys.exit(1)


def read_odb(path):
    listing = out / "shapes.txt"
    command = ["openroad", "-exit", "-no_init", "-threads", "1", str(root / "scripts/check_tm2_spacing.tcl")]
    environment = dict(os.environ, IN=str(path), OUT=str(listing))
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad could not read {path}: {error}")
    (out / "dump.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not listing.is_file():
        fail(f"openroad could not read {path}, see {out / 'dump.log'}")
    header = {}
    boxes = []
    ended = None
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] in ("block", "dbu", "die"):
                header[fields[0]] = fields[1:]
            elif fields[0] == "shape":
                x0, y0, x1, y1 = (int(value) for value in fields[3:7])
                boxes.append((x0, y0, x1, y1, fields[1], fields[2]))
            elif fields[0] == "end":
                ended = int(fields[1])
            else:
                raise ValueError(fields[0])
        except (IndexError, ValueError):
            fail(f"{listing}:{number}: unreadable line '{line}'")
    if ended is None or ended != len(boxes) or "dbu" not in header:
        fail(f"{listing} is incomplete")
    return header["block"][0], int(header["dbu"][0]), boxes, []


def read_gds(path):
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    named = [cell for cell in tops if cell.name == "zs_core"]
    if len(tops) != 1 and not named:
        fail(f"{path} has {len(tops)} top cells and none is zs_core")
    top = named[0] if named else tops[0]
    dbu = int(round(1.0 / layout.dbu))
    boxes = []
    polygons = []
    for layer, datatype in GDS_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for polygon in kdb.Region(top.begin_shapes_rec(index)).each():
            if polygon.is_box():
                box = polygon.bbox()
                boxes.append((box.left, box.bottom, box.right, box.top, "box", f"{layer}/{datatype}"))
            else:
                polygons.append(polygon)
    return top.name, dbu, boxes, polygons


# deliberate damage: the wide strap closest to a neighbour, with its vias and pins, moves towards it
def move_strap(boxes, dbu):
    wide = int(WIDE_UM * dbu)
    run = int(RUN_UM * dbu)
    best = None
    for index, (x0, y0, x1, y1, kind, owner) in enumerate(boxes):
        if kind not in ("strap", "box") or min(x1 - x0, y1 - y0) <= wide or max(x1 - x0, y1 - y0) <= run:
            continue
        horizontal = x1 - x0 > y1 - y0
        for other in boxes:
            if other[4] not in ("strap", "box") or other is boxes[index]:
                continue
            ox0, oy0, ox1, oy1 = other[:4]
            if horizontal and min(x1, ox1) - max(x0, ox0) > run:
                gap, direction = (oy0 - y1, 1) if oy0 >= y1 else (y0 - oy1, -1)
            elif not horizontal and min(y1, oy1) - max(y0, oy0) > run:
                gap, direction = (ox0 - x1, 1) if ox0 >= x1 else (x0 - ox1, -1)
            else:
                continue
            if gap > 0 and (best is None or gap < best[0]):
                best = (gap, index, horizontal, direction)
    if best is None:
        fail("mutation: no wide strap with a parallel neighbour")
    gap, index, horizontal, direction = best
    x0, y0, x1, y1, kind, owner = boxes[index]
    shift = direction * int(MOVE_UM * dbu)
    dx, dy = (0, shift) if horizontal else (shift, 0)
    moved = []
    for box in boxes:
        if box[0] >= x0 and box[1] >= y0 and box[2] <= x1 and box[3] <= y1:
            box = (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy, box[4], box[5])
        moved.append(box)
    print(f"mutate: {owner} strap at ({x0 / dbu:.2f} {y0 / dbu:.2f}) ({x1 / dbu:.2f} {y1 / dbu:.2f}) "
          f"moved {MOVE_UM:.1f} um towards its neighbour {gap / dbu:.2f} um away")
    return moved


if mutate not in ("", "strap"):
    fail(f"unknown MUTATE={mutate} (strap)")
if len(sys.argv) != 2:
    fail("usage: check_tm2_spacing.py DATABASE.odb|LAYOUT.gds")
source = Path(sys.argv[1])
if not source.is_file():
    fail(f"missing {source}")
out.mkdir(parents=True, exist_ok=True)

if source.suffix == ".odb":
    block, dbu, boxes, polygons = read_odb(source)
elif source.name.endswith((".gds", ".gds.gz", ".gds2")):
    block, dbu, boxes, polygons = read_gds(source)
else:
    fail(f"{source} is neither an OpenDB database nor a GDS")
if mutate == "strap":
    boxes = move_strap(boxes, dbu)

counts = Counter(box[4] for box in boxes)
counts.update({"polygon": len(polygons)} if polygons else {})
print(f"read: {source}, block {block}, {len(boxes) + len(polygons)} TopMetal2 shapes ("
      + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) + ")")
if not boxes and not polygons:
    fail(f"no TopMetal2 shape in {source}")

# merged metal and its wide parts
metal = kdb.Region()
for x0, y0, x1, y1, kind, owner in boxes:
    metal.insert(kdb.Box(x0, y0, x1, y1))
for polygon in polygons:
    metal.insert(polygon)
metal.merge()
half = int(round(WIDE_UM * dbu / 2))
wide = metal.sized(-half).sized(half)
print(f"shapes: {metal.count()} merged TopMetal2 shapes, {wide.count()} of them wider than {WIDE_UM:.1f} um")

# facing edges over a run of more than 50 um, kept where one of them bounds wide metal
# A separation check of the metal against its own wide part finds nothing, because each wide shape then
# shields itself, so neighbours are found by a space check and then sorted by their edges.
run = int(round(RUN_UM * dbu)) + 1
near = metal.space_check(int(round(REPORT_UM * dbu)), False, kdb.Region.Euclidian, None, run, None)
wide_edges = wide.edges()


def beside_wide(pair):
    return any(not (kdb.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second))


pairs = sorted((pair for pair in near.each() if beside_wide(pair)), key=lambda pair: pair.distance())
limit = int(round(SPACE_UM * dbu))
violations = [pair for pair in pairs if pair.distance() < limit]

if pairs:
    closest = pairs[0]
    box = closest.bbox()
    print(f"closest: {closest.distance() / dbu:.3f} um between wide TopMetal2 and its neighbour over "
          f"{max(closest.first.length(), closest.second.length()) / dbu:.2f} um, at "
          f"({box.left / dbu:.2f} {box.bottom / dbu:.2f}) ({box.right / dbu:.2f} {box.top / dbu:.2f})")
    print(f"runs: {len(pairs)} parallel run(s) over {RUN_UM:.0f} um within {REPORT_UM:.0f} um of wide metal, "
          f"{len(violations)} closer than {SPACE_UM:.1f} um")
else:
    print(f"runs: no parallel run over {RUN_UM:.0f} um within {REPORT_UM:.0f} um of wide metal")

for pair in violations[:20]:
    box = pair.bbox()
    print(f"FAIL: {pair.distance() / dbu:.3f} um gap at ({box.left / dbu:.2f} {box.bottom / dbu:.2f}) "
          f"({box.right / dbu:.2f} {box.top / dbu:.2f})")
if violations:
    print(f"check_tm2_spacing: FAIL, {len(violations)} gap(s) under {SPACE_UM:.1f} um beside wide TopMetal2")
    sys.exit(1)
print(f"check_tm2_spacing: PASS, every gap beside TopMetal2 wider than {WIDE_UM:.1f} um over a run of more than "
      f"{RUN_UM:.0f} um is at least {SPACE_UM:.1f} um")
