#!/usr/bin/env python3
"""Draws a placed database as a small PNG of cells, macros, keep-outs, pins, upper straps, bus stations and spare cells."""

import argparse
import fnmatch
import os
import subprocess
import sys
import tempfile

try:
    import pya as kdb
    import pya as klay
except ImportError:
    import klayout.db as kdb
    import klayout.lay as klay

DUMP_TCL = r"""
read_db {database}
set block [ord::get_db_block]
set out [open {geometry} w]
proc box_line {{kind box {{label -}}}} {{
  return "$kind $label [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]
foreach inst [$block getInsts] {{
  if {{![$inst isPlaced]}} {{ continue }}
  set master [$inst getMaster]
  if {{[$master isBlock]}} {{
    regsub {{\.u_macro$}} [string map {{\\ {{}}}} [$inst getName]] {{}} label
    puts $out [box_line macro [$inst getBBox] $label/[$inst getOrient]]
  }} elseif {{![$master isFiller]}} {{
    puts $out [box_line cell [$inst getBBox]]
    if {{[string match spare_* [$inst getName]]}} {{
      puts $out [box_line spare [$inst getBBox] [$inst getName]]
    }}
    if {{[$master isSequential]}} {{
      puts $out [box_line register [$inst getBBox] [string map {{\\ {{}}}} [$inst getName]]]
    }}
  }}
}}
foreach blockage [$block getBlockages] {{
  puts $out [box_line blockage [$blockage getBBox]]
}}
foreach bterm [$block getBTerms] {{
  if {{[$bterm getSigType] in {{POWER GROUND}}}} {{ continue }}
  foreach bpin [$bterm getBPins] {{
    foreach box [$bpin getBoxes] {{
      puts $out [box_line pin $box]
    }}
  }}
}}
foreach net [$block getNets] {{
  if {{![$net isSpecial]}} {{ continue }}
  foreach swire [$net getSWires] {{
    foreach box [$swire getWires] {{
      if {{[$box isVia]}} {{ continue }}
      set layer [[$box getTechLayer] getName]
      if {{$layer in {{Metal5 TopMetal1 TopMetal2}}}} {{
        puts $out [box_line $layer $box [$net getName]]
      }}
    }}
  }}
}}
close $out
"""

# drawing order and style: kind, fill colour, frame colour, dither pattern, transparent
STYLE = [
    ("core", 0xf4f4f4, 0xb0b0b0, 0, False),
    ("cell", 0x4f7fbf, 0x4f7fbf, 0, False),
    ("blockage", 0xe0a040, 0xc08020, 9, True),
    ("macro", 0x6a6a6a, 0x202020, 0, False),
    ("Metal5", 0x90c090, 0x90c090, 1, True),
    ("TopMetal1", 0xe8b0b0, 0xe8b0b0, 1, True),
    ("TopMetal2", 0xc0a0e0, 0xc0a0e0, 1, True),
    ("cal_foot", 0xe020e0, 0x800080, 0, False),
    ("cal_mid", 0x00b0d0, 0x006070, 0, False),
    ("cal_out", 0x202020, 0x000000, 0, False),
    ("cfgbus", 0x20b020, 0x006000, 0, False),
    ("reset", 0xa05020, 0x603010, 0, False),
    ("skid", 0xff8000, 0x904000, 0, False),
    ("spare", 0xffd000, 0xa08000, 0, False),
    ("pin", 0xff2020, 0xff2020, 0, False),
    ("die", 0xffffff, 0x000000, 1, True),
]


# register stations of the long buses on the top, drawn enlarged with --stations
STATIONS = [
    ("cal_foot", "pass-through foot", ["u_calpipe.cal_foot_*"]),
    ("cal_mid", "pass-through mid-strip", ["u_calpipe.cal_mid_*"]),
    ("cal_out", "pass-through pins", ["u_calpipe.cal_out_*"]),
    ("cfgbus", "configuration bus", ["u_cfgbus.*"]),
    ("reset", "reset", ["reset_*", "u_reset_sync.*"]),
    ("skid", "stream skid", ["u_station0.*", "u_station3.*"]),
]


def station_of(name):
    for kind, _title, patterns in STATIONS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return kind
    return None


def dump_geometry(database, directory):
    geometry = os.path.join(directory, "geometry.txt")
    script = os.path.join(directory, "dump.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP_TCL.format(database=database, geometry=geometry))
    subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                   check=True, stdout=subprocess.DEVNULL)
    return geometry


def build_layout(geometry, stations, spares=False):
    counts = {kind: 0 for kind, _title, _patterns in STATIONS}
    layout = kdb.Layout()
    top = layout.create_cell("layout")
    layers = {}
    for index, (kind, *_style) in enumerate(STYLE):
        layers[kind] = layout.layer(index + 1, 0, kind)
    with open(geometry) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "dbu":
                layout.dbu = 1.0 / int(fields[1])
                continue
            kind, label = fields[0], fields[1]
            x0, y0, x1, y1 = (int(value) for value in fields[2:6])
            box = kdb.Box(x0, y0, x1, y1)
            if kind == "die":
                die = box
                marker = max(1, (x1 - x0) // 400)
            if kind == "spare":
                if not spares:
                    continue
                counts["spare"] = counts.get("spare", 0) + 1
                box = box.enlarged(2 * marker, 2 * marker)
            if kind == "register":
                kind = station_of(label) if stations else None
                if kind is None:
                    continue
                counts[kind] += 1
                box = box.enlarged(marker, marker)
            if kind == "pin":
                box = box.enlarged(marker, marker)
            top.shapes(layers[kind]).insert(box)
            if kind == "macro":
                name = label.rsplit("/", 1)
                text = kdb.Text(f"{name[0]} {name[1]}", kdb.Trans(box.center()))
                top.shapes(layers[kind]).insert(text)
    if stations:
        draw_legend(top, layers, die, 2 * marker)
    return layout, top, counts


# two rows of swatches under the die
def draw_legend(top, layers, die, size):
    columns = (len(STATIONS) + 1) // 2
    for number, (kind, title, _patterns) in enumerate(STATIONS):
        x = die.left + (number % columns) * (die.width() // columns)
        y = die.bottom - (3 + 3 * (number // columns)) * size
        top.shapes(layers[kind]).insert(kdb.Box(x, y - size, x + 2 * size, y + size))
        text = kdb.Text(title, kdb.Trans(x + 3 * size, y))
        text.halign = kdb.Text.HAlignLeft
        text.valign = kdb.Text.VAlignCenter
        top.shapes(layers[kind]).insert(text)


def render(layout, top, png, width):
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "12")
    view.set_config("text-color", "#000000")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    for number, (kind, fill, frame, dither, transparent) in enumerate(STYLE):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.transparent = transparent
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    die = top.bbox()
    height = max(200, int(width * die.height() / max(1, die.width())))
    view.save_image(png, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--stations", action="store_true",
                        help="colour the register stations of the long buses of the top, with a legend")
    parser.add_argument("--spares", action="store_true", help="mark every spare cell, enlarged")
    arguments = parser.parse_args()
    if not os.path.exists(arguments.database):
        sys.exit(f"missing {arguments.database}")
    with tempfile.TemporaryDirectory() as directory:
        geometry = dump_geometry(os.path.abspath(arguments.database), directory)
        layout, top, counts = build_layout(geometry, arguments.stations, arguments.spares)
        if arguments.spares:
            print(f"spares: {counts.get('spare', 0)} cells marked")
            if counts.get("spare", 0) == 0:
                sys.exit(f"no spare cells in {arguments.database}")
        if arguments.stations:
            print("stations: " + ", ".join(f"{title} {counts[kind]}" for kind, title, _patterns in STATIONS)
                  + " registers")
            empty = [title for kind, title, _patterns in STATIONS if counts[kind] == 0]
            if empty:
                sys.exit(f"no registers of {', '.join(empty)} in {arguments.database}")
        render(layout, top, arguments.png, arguments.width)
    size = os.path.getsize(arguments.png)
    print(f"{arguments.png}: {size // 1024} kB")
    if size > 200 * 1024:
        sys.exit(f"{arguments.png} is over 200 kB")


if __name__ == "__main__":
    main()
