#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
PARTS = ("u_part0", "u_part1", "u_part2", "u_part3")
LONG_UM = 500.0

# bus, title, mode, flat timing groups (boundary groups of the partition named in the bus, or top buses),
# in the order of the tables
BUSES = [("strobe", "``adc_strobe`` and ``adc_heartbeat``", "func", {"boundary_all": ["strobe"]})]
BUSES += [(f"adc_{part}", f"ADC data to ``{part}``", "func", {"boundary": ["adc_data"]}) for part in PARTS]
BUSES += [(f"stream_{part}", f"stream of ``{part}``", "func",
           {"boundary": ["stream_out", "stream_ready"], "bus": [f"station{index}"] if index in (0, 3) else []})
          for index, part in enumerate(PARTS)]
BUSES += [(f"cfg_{part}", f"configuration bus to ``{part}``", "func",
           {"boundary": ["cfg_in", "cfg_out"], "bus": ["cfg_trunk"]}) for part in PARTS]
BUSES += [(f"reset_{part}", f"core reset to ``{part}``", "func", {"boundary": ["rst_n"], "bus": ["reset_stations"]})
          for part in PARTS]
BUSES += [
    ("reset_top", "core reset to the top logic", "func", {"bus": ["reset_stations"]}),
    ("calibration", "calibration pass-through", "func", {"bus": ["calibration"]}),
    ("link", "link port", "func", {"bus": ["link"]}),
]
BUSES += [(f"scan_{part}", f"scan chains of ``{part}``", "shift", {"boundary": ["scan_in", "scan_out"]})
          for part in PARTS]
ORDER = [bus[0] for bus in BUSES]

# Long buses of "Architecture of the TPC zero-suppression core": route, planned layers, length in um as
# "about" or "up to", and whether the stations stand each in one place.
ARCHITECTURE = [
    (["strobe"], "north margin, Metal5, repeaters in margin rows", ["Metal5"], ("up to", 1900), False),
    (["calibration"], "central channel on Metal2 and Metal4, then the strip, stations at the channel's foot, "
     "mid-strip and beside the pins", ["Metal2", "Metal4"], ("about", 1300), True),
    (["stream_u_part0", "stream_u_part3"], "strip band above the output SRAMs, Metal3 and Metal5, one skid "
     "station", ["Metal3", "Metal5"], ("about", 1800), False),
    (["stream_u_part1", "stream_u_part2"], "strip band, no station", [], ("about", 600), False),
    ([f"cfg_{part}" for part in PARTS], "strip, from the east end", [], ("up to", 4300), False),
    ([f"reset_{part}" for part in PARTS], "strip, from the east end", [], ("up to", 4300), False),
]
ABOUT = 0.25
UP_TO = 0.10
LAYER_SHARE = 0.10
STATION_SPREAD_UM = 150.0

DIRECTIONS = {"in": "in", "out": "out", "ready": "ready", "back": "return"}

STATION_GROUPS = [
    (r"^u_calpipe\.cal_foot_", "channel foot"),
    (r"^u_calpipe\.cal_mid_", "mid-strip"),
    (r"^u_calpipe\.cal_out_", "beside the pins"),
    (r"^u_cfgbus\.down1_", "down1"),
    (r"^u_cfgbus\.down2_", "down2"),
    (r"^u_cfgbus\.g_drop\[(\d)\]\.down3_", r"down3 of g_drop[\1]"),
    (r"^u_cfgbus\.g_drop\[(\d)\]\.up1_", r"up1 of g_drop[\1]"),
    (r"^u_cfgbus\.up2_", "up2"),
    (r"^u_cfgbus\.(ack|rdata)", "up3"),
    (r"^reset_trunk(\d)_n", r"trunk \1"),
    (r"^reset_part_n\[(\d)\]", r"reset_part_n[\1]"),
    (r"^reset_top_n", "reset_top_n"),
    (r"^u_station(\d)\.out_", "main register"),
    (r"^u_station(\d)\.skid_", "skid register"),
]


def fail(text):
    print(f"bus plan: {text}", file=sys.stderr)
    sys.exit(1)


def read_tsv(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    return list(csv.reader(lines, delimiter="\t"))


def number(value):
    return None if value in ("none", "-", "") else float(value)


def um(value):
    return f"{value:,.0f}"


def station_group(name):
    bare = name.split("$")[0]
    for rank, (pattern, label) in enumerate(STATION_GROUPS):
        match = re.match(pattern, bare)
        if match:
            return rank, match.expand(label)
    return len(STATION_GROUPS), re.sub(r"\[\d+\]$", "", bare)


def span(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if max(xs) - min(xs) < 1 and max(ys) - min(ys) < 1:
        return f"({um(xs[0])}, {um(ys[0])})"
    return f"x {um(min(xs))} to {um(max(xs))}, y {um(min(ys))} to {um(max(ys))}"


def read_timing(folder):
    runs = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, f"summary_{mode}_{corner}.tsv")
            run = {"figures": {}, "boundary": [], "bus": [], "miss": [], "inputs": None}
            for row in read_tsv(path):
                kind = row[0]
                if kind == "inputs":
                    run["inputs"] = row[1]
                elif kind == "figure":
                    run["figures"][row[1]] = number(row[2])
                elif kind == "boundary":
                    part, group, direction, check, slack, start, end, top, share = row[1:10]
                    run["boundary"].append(dict(part=part, group=group, direction=direction, check=check,
                                                slack=number(slack), start=start, end=end,
                                                top=number(top), share=number(share)))
                elif kind == "bus":
                    bus, check, slack, start, end = row[1:6]
                    run["bus"].append(dict(bus=bus, check=check, slack=number(slack), start=start, end=end))
                elif kind == "miss":
                    run["miss"].append(row[1])
            for figure in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
                if run["figures"].get(figure) is None:
                    fail(f"{path} has no {figure}")
            if run["miss"]:
                fail(f"{path} lists missing figures: {'; '.join(run['miss'])}")
            runs[(mode, corner)] = run
    return runs


def bus_slack(runs, bus, part, mode, groups):
    worst = {}
    for corner in CORNERS:
        run = runs[(mode, corner)]
        found = []
        for entry in run["boundary"]:
            if entry["group"] in groups.get("boundary", []) and entry["part"] == part:
                found.append(entry)
            if entry["group"] in groups.get("boundary_all", []):
                found.append(entry)
        for entry in run["bus"]:
            if entry["bus"] in groups.get("bus", []):
                found.append(entry)
        for entry in found:
            if entry["slack"] is None:
                continue
            check = entry["check"]
            if check not in worst or entry["slack"] < worst[check][0]:
                worst[check] = (entry["slack"], corner, entry["start"], entry["end"])
    for check in ("setup", "hold"):
        if check not in worst:
            fail(f"no flat {check} slack for {bus} in {mode}")
    return worst


def read_traces(folder):
    bits = collections.defaultdict(list)
    for row in read_tsv(os.path.join(folder, "bus_bits.tsv"))[1:]:
        bus, direction, sink, source, stages, latency, length, repeaters, stations = (row + [""])[:9]
        bits[bus].append(dict(direction=direction, sink=sink, source=source, stages=int(stages),
                              latency=int(latency), length=float(length), repeaters=int(repeaters),
                              stations=stations.split()))
    cells = collections.defaultdict(list)
    for row in read_tsv(os.path.join(folder, "bus_cells.tsv"))[1:]:
        bus, direction, role, instance, master, x, y = row
        cells[bus].append(dict(direction=direction, role=role, instance=instance, master=master,
                               x=float(x), y=float(y)))
    layers = collections.defaultdict(dict)
    for row in read_tsv(os.path.join(folder, "bus_layers.tsv"))[1:]:
        bus, layer, length = row
        layers[bus][layer] = float(length)
    for bus in ORDER:
        if bus not in bits:
            fail(f"no trace of {bus} in {folder}")
    return bits, cells, layers


def describe(bus, bits, cells, layers):
    directions = []
    for bit in bits:
        if bit["direction"] not in directions:
            directions.append(bit["direction"])
    lengths = [bit["length"] for bit in bits]
    total = sum(layers.values())
    shares = sorted(((length / total, layer) for layer, length in layers.items()), reverse=True) if total else []
    layer_text = ", ".join(f"{layer} {100 * share:.0f}%" for share, layer in shares if share >= 0.05) or "none"

    repeaters = [cell for cell in cells if cell["role"] == "repeater"]
    if repeaters:
        most = max(bit["repeaters"] for bit in bits)
        repeater_text = (f"{len(repeaters)}, at most {most} a bit, "
                         f"{span([(cell['x'], cell['y']) for cell in repeaters])}")
    else:
        repeater_text = "none"

    ranked = {}
    for cell in cells:
        if cell["role"] == "station":
            ranked.setdefault(station_group(cell["instance"]), []).append((cell["x"], cell["y"]))
    groups = collections.OrderedDict((label, ranked[(rank, label)]) for rank, label in sorted(ranked))
    station_text = [f"{name} ({len(points)}) {span(points)}" for name, points in groups.items()] or "none"

    latency = []
    for direction in directions:
        values = sorted({bit["latency"] for bit in bits if bit["direction"] == direction})
        text = str(values[0]) if len(values) == 1 else f"{values[0]} to {values[-1]}"
        latency.append(text if len(directions) == 1 else f"{text} {DIRECTIONS[direction]}")
    return dict(longest=max(lengths), shortest=min(lengths), layers=layer_text, repeaters=repeater_text,
                stations=station_text, latency=", ".join(latency), groups=groups)


def flat_text(text):
    return str(text).replace("\n", " ")


# a list in a cell becomes a bullet list
def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        for column, value in enumerate(row):
            lead = "   * - " if column == 0 else "     - "
            if isinstance(value, list) and len(value) > 1:
                lines.append(f"{lead}* {flat_text(value[0])}")
                lines += [f"       * {flat_text(item)}" for item in value[1:]]
            else:
                lines.append(f"{lead}{flat_text(value[0] if isinstance(value, list) else value)}")
    return lines + [""]


def normalized(path):
    with open(path) as stream:
        return " ".join(stream.read().split())


def budgets(spec_path):
    text = open(spec_path).read()
    section = text.split("\nBudgets\n", 1)
    if len(section) < 2:
        fail(f"{spec_path} has no Budgets section")
    found = {}
    for line in section[1].split("\n"):
        match = re.match(r"^(\D+?)\s+([\d.]+) ns\s+([\d.]+) ns\s+([\d.]+) ns\s+(input|output) ([\d.]+) ns", line)
        if match:
            found[match.group(1).strip()] = dict(total=float(match.group(2)), top=float(match.group(3)),
                                                 part=float(match.group(4)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inputs", choices=("routed", "placed"), required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--output", default="doc/bus_plan.rst")
    args = parser.parse_args()

    runs = read_timing(args.timing)
    for run in runs.values():
        if run["inputs"] != args.inputs:
            fail(f"flat timing in {args.timing} ran on {run['inputs']} inputs, not {args.inputs}")
    bits, cells, layers = read_traces(args.trace)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()

    rows = {}
    for bus, title, mode, groups in BUSES:
        part = next((p for p in PARTS if bus.endswith(p)), None)
        rows[bus] = dict(title=title, mode=mode, slack=bus_slack(runs, bus, part, mode, groups),
                         **describe(bus, bits[bus], cells[bus], layers[bus]))

    # comparison with the plan
    spec = normalized(args.spec)
    interface = normalized(args.interface)
    differences = []
    comparison = []

    def compare(item, source, quote, planned, measured, agrees):
        if quote is not None:
            text = spec if source.startswith("specification") else interface
            if " ".join(quote.split()) not in text:
                fail(f"the plan no longer says '{quote}' ({source}); the comparison needs updating")
        comparison.append([item, planned, f"{source}", measured, "as planned" if agrees else "differs"])
        if not agrees:
            differences.append(f"{item}: planned {planned}, found {measured}")

    def latencies(bus, direction):
        return sorted({bit["latency"] for bit in bits[bus] if bit["direction"] == direction})

    adc = sorted({value for part in PARTS for value in latencies(f"adc_{part}", "in")})
    compare("ADC pins to each partition's first register", "interface, Latencies",
            "1, equal for all 32 channels", "1 cycle for all 320 bits",
            ", ".join(str(value) for value in adc) + " cycle", adc == [1])

    calibration = latencies("calibration", "in")
    compare("calibration pass-through", "interface, Latencies", "exactly 3", "exactly 3 cycles",
            ", ".join(str(value) for value in calibration) + " cycles", calibration == [3])

    with_station = [part for part in PARTS if any(
        station_group(cell["instance"])[1] in ("main register", "skid register")
        for cell in cells[f"stream_{part}"] if cell["role"] == "station")]
    compare("stream stations", "specification, Top", "skid buffers on the streams of ``u_part0`` and ``u_part3``",
            "on the streams of u_part0 and u_part3", "on the streams of " + " and ".join(with_station) if with_station
            else "none", with_station == ["u_part0", "u_part3"])

    stream = {part: latencies(f"stream_{part}", "out") for part in PARTS}
    planned_stream = {"u_part0": [2], "u_part1": [1], "u_part2": [1], "u_part3": [2]}
    compare("stream port to the output buffer", "interface, Latencies",
            "6 for ``u_part0`` and ``u_part3``, 5 for the others",
            "one cycle more for u_part0 and u_part3 (6 and 5 to the link)",
            ", ".join(f"{part} {'/'.join(str(v) for v in stream[part])}" for part in PARTS) + " cycles to the queue",
            stream == planned_stream)

    for direction, label in (("out", "configuration bus depth"), ("back", "configuration return depth")):
        depths = {part: latencies(f"cfg_{part}", direction) for part in PARTS}
        values = sorted({value for depth in depths.values() for value in depth})
        compare(label, "specification, Top", "pipelined broadcast with equal depth to every partition",
                "equal for every partition", ", ".join(f"{part} {'/'.join(str(v) for v in depths[part])}"
                                                       for part in PARTS) + " cycles", len(values) == 1)

    depths = {part: latencies(f"reset_{part}", "in") for part in PARTS}
    depths["top logic"] = latencies("reset_top", "in")
    values = sorted({value for depth in depths.values() for value in depth})
    compare("reset depth", "specification, Clocks, resets and modes",
            "All partitions and the top therefore leave reset in the same cycle",
            "equal for every partition and the top",
            ", ".join(f"{name} {'/'.join(str(v) for v in depth)}" for name, depth in depths.items()) + " cycles",
            len(values) == 1)

    per_destination = {}
    for part in PARTS:
        station_names = set()
        for bit in bits[f"reset_{part}"]:
            station_names.update(bit["stations"])
        per_destination[part] = station_names
    shared = set.intersection(*per_destination.values())
    own = {part: per_destination[part] - shared for part in PARTS}
    measured = (f"{len(shared)} stations shared by all four partitions "
                f"({', '.join(sorted(name.split('$')[0] for name in shared))}), "
                + ("none of their own" if not any(own.values()) else
                   ", ".join(f"{part} {len(own[part])} of its own" for part in PARTS)))
    compare("reset stations", "specification, Clocks, resets and modes",
            "Three shared reset stations and one station per destination",
            "three shared and one of each destination's own", measured,
            len(shared) == 3 and all(len(own[part]) == 1 for part in PARTS))

    top_metal = [bus for bus in ORDER if layers[bus].get("TopMetal1", 0) > 0]
    long_buses = [bus for bus in ORDER if rows[bus]["longest"] > LONG_UM]
    compare("TopMetal1 at the top", "specification, Power and clock structure",
            "The top adds TopMetal1 for signals in the channels and the strip",
            "signals on TopMetal1 in the channels and the strip",
            f"{len([bus for bus in top_metal if bus in long_buses])} of {len(long_buses)} long buses use it",
            bool(top_metal))

    budget = budgets(args.spec)
    budget_rows = [
        ("ADC data pin to partition first register", "top", ["adc_data"], "in"),
        ("strobe and heartbeat pin to partition first register", "top", ["strobe"], "in"),
        ("partition stream register to station or queue", "part", ["stream_out", "cfg_out"], "out"),
        ("station or bus register to partition input register", "top", ["stream_ready", "cfg_in", "rst_n"], "in"),
    ]
    share_rows = []
    for path, side, groups, direction in budget_rows:
        if path not in budget:
            fail(f"the Budgets table of {args.spec} has no row '{path}'")
        limit = budget[path][side]
        worst = None
        for entry in runs[("func", "slow")]["boundary"]:
            value = entry["top"] if side == "top" else entry["share"]
            if entry["group"] in groups and entry["check"] == "setup" and value is not None:
                if worst is None or value > worst[0]:
                    worst = (value, entry)
        if worst is None:
            fail(f"no flat share for '{path}'")
        value, entry = worst
        agrees = value <= limit
        share_rows.append([path, "top" if side == "top" else "partition", f"{limit:.2f}", f"{value:.3f}",
                           f"``{entry['part']}`` {entry['group'].replace('_', ' ')}",
                           "within" if agrees else "over"])
        if not agrees:
            differences.append(f"{path}: the {'top' if side == 'top' else 'partition'} used {value:.3f} ns "
                               f"of its {limit:.2f} ns share ({entry['part']} {entry['group']})")

    route_rows = []
    for buses, route, planned_layers, (kind, planned_um), compact in ARCHITECTURE:
        for bus in buses:
            row = rows[bus]
            notes = []
            total = sum(layers[bus].values())
            shares = {layer: length / total for layer, length in layers[bus].items()} if total else {}
            if planned_layers and (any(shares.get(layer, 0) < LAYER_SHARE for layer in planned_layers)
                                   or sum(shares.get(layer, 0) for layer in planned_layers) < 0.5):
                notes.append("layers")
            longest = row["longest"]
            if kind == "about" and abs(longest - planned_um) > ABOUT * planned_um:
                notes.append("length")
            if kind == "up to" and longest > (1 + UP_TO) * planned_um:
                notes.append("length")
            spread = [name for name, points in row["groups"].items()
                      if max(max(x for x, _ in points) - min(x for x, _ in points),
                             max(y for _, y in points) - min(y for _, y in points)) > STATION_SPREAD_UM]
            if compact and spread:
                notes.append("stations spread")
            route_rows.append([row["title"], route, f"{kind} {um(planned_um)}", row["layers"], um(longest),
                               "as planned" if not notes else "differs: " + ", ".join(notes)])
            if notes:
                differences.append(f"{row['title']}: {', '.join(notes)} against the Long buses plan "
                                   f"({row['layers']}, {um(longest)} um"
                                   + (f", {', '.join(spread)} spread over more than {STATION_SPREAD_UM:.0f} um"
                                      if compact and spread else "") + ")")

    # document
    placed = args.inputs == "placed"
    source = ("the placed top database, routed globally for the layers, and flat timing of the placed "
              "netlists with placement estimates of the wires and ideal clocks" if placed else
              "the routed top database and flat timing of the routed netlists with extracted parasitics "
              "and propagated clocks")
    lines = ["Bus plan of the zero-suppression core", "=====================================", ""]
    lines += [
        f"The long buses of the top connect the pins and the strip with the four partitions. Every bus longer "
        f"than {LONG_UM:.0f} um is listed below with its route, repeaters, stations, latency and worst flat "
        f"slack. The figures come from {source}.",
        "",
        f"This file is generated by ``scripts/bus_plan.py`` through ``{args.command}``, from ``{args.database}``, "
        f"the bus traces in ``{args.trace}`` and the flat timing run in ``{args.timing}``, at commit "
        f"``{commit}``. It is changed through the generator only.",
    ]
    if placed:
        lines += ["", "The inputs are placed, not routed, so these figures are estimates for development "
                      "and are not for sign-off. The layers are those of the global-route guides."]
    lines += ["", "Flat timing", "-----------", "",
              "Both levels are linked flat, with each partition copy annotated by the partition's own "
              "parasitics, and timed with the top's SDC of each mode, one corner a run.", ""]
    timing_rows = []
    for mode in MODES:
        for corner in CORNERS:
            figures = runs[(mode, corner)]["figures"]
            timing_rows.append([mode, corner] + [f"{figures[key]:.3f}" for key in
                                                 ("setup_wns", "setup_tns", "hold_wns", "hold_tns")])
    lines += list_table(["mode", "corner", "setup WNS (ns)", "setup TNS (ns)", "hold WNS (ns)", "hold TNS (ns)"],
                        timing_rows, [10, 10, 20, 20, 20, 20])

    lines += ["Buses", "-----", ""]
    lines += [
        "Length gives the shortest and the longest bit in um, each measured pin to pin along the cells of its "
        "path. Layers give each "
        "layer's share of the bus's wire. Repeaters are buffers on the traced paths, with their count, the "
        "most on one bit and where they stand. Stations are the registers that the bus passes, with their "
        "count and where they stand, in um from the die's south-west corner. Latency counts the registers "
        "from one end of the bus to the other, including the register that takes the data at a partition "
        "or in the strip, so a direct bus into a partition has a latency of 1. Slack is the worst over the "
        "slow and fast corner in the bus's mode, for every path that starts, ends or passes on the bus, "
        "shared stations included.", ""]
    table = []
    for bus in ORDER:
        row = rows[bus]
        if row["longest"] <= LONG_UM:
            continue
        setup = row["slack"]["setup"]
        hold = row["slack"]["hold"]
        table.append([row["title"], f"{um(row['shortest'])} to {um(row['longest'])}", row["layers"],
                      row["repeaters"], row["stations"], row["latency"],
                      f"{setup[0]:.3f} ({row['mode']}, {setup[1]})", f"{hold[0]:.3f} ({row['mode']}, {hold[1]})"])
    lines += list_table(["bus", "length (um)", "layers", "repeaters", "stations", "latency (cycles)",
                         "setup slack (ns)", "hold slack (ns)"], table, [14, 10, 14, 16, 22, 8, 8, 8])

    short = [bus for bus in ORDER if rows[bus]["longest"] <= LONG_UM]
    if short:
        lines += ["The following buses are no longer than 500 um at the top and are left out: " +
                  ", ".join(f"{rows[bus]['title']} ({um(rows[bus]['longest'])} um, latency {rows[bus]['latency']}, "
                            f"setup slack {rows[bus]['slack']['setup'][0]:.3f} ns)" for bus in short) + ".", ""]

    lines += ["Comparison with the specification", "---------------------------------", ""]
    lines += ["Each planned figure of \"Specification of the zero-suppression core\" (specification) and "
              "\"Interface of the zero-suppression core\" (interface) is compared with what the database and "
              "the flat timing show. A difference is reported here and is not corrected in the plan.", ""]
    lines += list_table(["item", "plan", "planned in", "found", "result"], comparison, [18, 22, 16, 34, 10])
    lines += ["The shares of the Budgets table are compared with the worst setup path of each kind at the slow "
              "corner in func. The top's share ends at the first partition cell, the partition's at its last "
              "cell, and both count from the mean clock arrival at the registers or from the pin.", ""]
    lines += list_table(["path", "level", "share (ns)", "used (ns)", "worst on", "result"], share_rows,
                        [34, 10, 10, 10, 20, 10])
    lines += ["Routes", "------", ""]
    lines += [
        "The specification gives no route or length for each bus. Those of the Long buses section of "
        "\"Architecture of the TPC zero-suppression core\" are compared here. A length planned as about L "
        f"is met within {100 * ABOUT:.0f}%, and one planned as up to L when no bit is more than "
        f"{100 * UP_TO:.0f}% longer. Planned layers are met when each carries at least {100 * LAYER_SHARE:.0f}% "
        "of the bus's wire and together at least half. A station is in one place when its registers lie "
        f"within {STATION_SPREAD_UM:.0f} um of each other in x and in y.", ""]
    lines += list_table(["bus", "planned route", "planned length (um)", "layers", "length (um)", "result"],
                        route_rows, [14, 30, 10, 20, 8, 14])
    differing = [row[0] for row in comparison if row[4] != "as planned"]
    differing += [row[0] for row in share_rows if row[5] != "within"]
    differing += [f"the route of the {row[0]}" for row in route_rows if row[5] != "as planned"]
    if differing:
        lines += [f"In all, {len(differing)} planned figures differ in this run, for the "
                  + ", ".join(differing[:-1]) + (" and " if len(differing) > 1 else "") + differing[-1] + ".", ""]
    else:
        lines += ["Every planned figure is met in this run.", ""]

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")

    print(f"bus plan: {len(table)} buses over {LONG_UM:.0f} um, {len(short)} shorter, written to {args.output}")
    for row in comparison:
        print(f"  {row[4]:10s} {row[0]}: planned {row[1]}, found {row[3]}")
    for row in share_rows:
        print(f"  {row[5]:10s} {row[0]} ({row[1]}): {row[3]} of {row[2]} ns")
    for row in route_rows:
        print(f"  {row[5].split(':')[0]:10s} route of {row[0]}: planned {row[1]}, {row[2]} um, found {row[3]}, "
              f"{row[4]} um{row[5][7:] if row[5] != 'as planned' else ''}")
    if differences:
        print(f"bus plan: {len(differences)} differences from the plan")


if __name__ == "__main__":
    main()
