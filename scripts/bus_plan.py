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
PLAN_TITLE = "Long buses"

# bus, title, flat timing groups (boundary groups of the partition named in the bus, or top buses),
# in the order of the tables
BUSES = [("strobe", "``adc_strobe`` and ``adc_heartbeat``", {"boundary_all": ["strobe"]})]
BUSES += [(f"adc_{part}", f"ADC data to ``{part}``", {"boundary": ["adc_data"]}) for part in PARTS]
BUSES += [(f"stream_{part}", f"stream of ``{part}``",
           {"boundary": ["stream_out", "stream_ready"], "bus": [f"station{index}"] if index in (0, 3) else []})
          for index, part in enumerate(PARTS)]
BUSES += [(f"cfg_{part}", f"configuration bus to ``{part}``", {"boundary": ["cfg_in", "cfg_out"], "bus": ["cfg_trunk"]})
          for part in PARTS]
BUSES += [(f"reset_{part}", f"core reset to ``{part}``", {"boundary": ["rst_n"], "bus": ["reset_stations"]})
          for part in PARTS]
BUSES += [
    ("reset_top", "core reset to the top logic", {"bus": ["reset_stations"]}),
    ("calibration", "calibration pass-through", {"bus": ["calibration"]}),
    ("link", "link port", {"bus": ["link"]}),
]
BUSES += [(f"scan_{part}", f"scan chains of ``{part}``", {"boundary": ["scan_in", "scan_out"]}) for part in PARTS]
ORDER = [bus[0] for bus in BUSES]

DIRECTIONS = {"in": "in", "out": "out", "ready": "ready", "return": "back"}
DIRECTION_NAMES = {value: key for key, value in DIRECTIONS.items()}

def fail(text):
    print(f"ERROR: bus plan: {text}", file=sys.stderr)
    sys.exit(2)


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


def glob_regex(pattern):
    # only * and ? are wild, so that the brackets of generate blocks and buses match themselves
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


# specification tables

def section(text, title, source):
    lines = text.split("\n")
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.match(r"^-{3,}\s*$", lines[index + 1]):
            end = index + 2
            while end < len(lines) - 1 and not (lines[end].strip() and re.match(r"^[-=]{3,}\s*$", lines[end + 1])
                                                 and len(lines[end + 1].strip()) >= len(lines[end].strip())):
                end += 1
            return "\n".join(lines[index + 2:end])
    fail(f"{source} has no section \"{title}\"")


def clean_cell(text):
    text = " ".join(text.split())
    return "-" if text == "\\-" else text


def list_tables(text, source):
    tables = []
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        if not lines[index].strip().startswith(".. list-table::"):
            index += 1
            continue
        rows = []
        index += 1
        while index < len(lines):
            line = lines[index]
            if line.strip() and not line.startswith(" "):
                break
            row_start = re.match(r"^(\s+)\* - ?(.*)$", line)
            cell_start = re.match(r"^(\s+)- ?(.*)$", line)
            if row_start:
                rows.append([row_start.group(2)])
            elif cell_start and rows:
                rows[-1].append(cell_start.group(2))
            elif line.strip() and not line.strip().startswith(":"):
                if not rows:
                    fail(f"{source}: cannot parse the list-table line '{line.strip()}'")
                rows[-1][-1] += " " + line.strip()
            index += 1
        rows = [[clean_cell(cell) for cell in row] for row in rows]
        if rows:
            tables.append(rows)
    return tables


def simple_tables(text):
    tables = []
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        if not re.match(r"^=+( +=+)+\s*$", lines[index]):
            index += 1
            continue
        border = lines[index]
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]
        borders = [index]
        block = []
        index += 1
        while index < len(lines) and len(borders) < 3:
            if lines[index].rstrip() == border.rstrip():
                borders.append(index)
            else:
                block.append((len(borders), lines[index]))
            index += 1
        rows = []
        for part, line in block:
            if not line.strip():
                continue
            cells = []
            for column, (start, end) in enumerate(spans):
                stop = spans[column + 1][0] if column + 1 < len(spans) else len(line)
                cells.append(line[start:stop].strip())
            if rows and part == rows[-1][0] and part == 2 and not cells[0]:
                rows[-1][1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1][1], cells)]
            else:
                rows.append([part, cells])
        header = [" ".join(cells) for part, cells in rows if part == 1]
        if header:
            heads = [row for part, row in rows if part == 1]
            header = [" ".join(filter(None, column)) for column in zip(*heads)]
            tables.append([header] + [row for part, row in rows if part == 2])
    return tables


def column(header, words, source, table):
    for index, name in enumerate(header):
        if all(word in name.lower() for word in words):
            return index
    fail(f"{source}: the {table} table has no column '{' '.join(words)}' (header: {', '.join(header)})")


def parse_length(text, where):
    if text == "-":
        return None
    if not re.match(r"^[\d,]+(\.\d+)?$", text):
        fail(f"{where}: '{text}' is not a length in um")
    return float(text.replace(",", ""))


def parse_range(text, where):
    match = re.match(r"^([\d,.]+) to ([\d,.]+)$", text)
    if not match:
        fail(f"{where}: '{text}' is not a range 'a to b' in um")
    low, high = (parse_length(value, where) for value in match.groups())
    if low >= high:
        fail(f"{where}: '{text}' is an empty range")
    return low, high


def parse_latency(text, where):
    planned = {"all": None, "directions": {}, "equal": False}
    for piece in [piece.strip() for piece in text.split(",")]:
        match = re.match(r"^(\d+)(?: (in|out|ready|return))?$", piece)
        if piece == "equal":
            planned["equal"] = True
        elif match and match.group(2):
            planned["directions"][DIRECTIONS[match.group(2)]] = int(match.group(1))
        elif match:
            planned["all"] = int(match.group(1))
        else:
            fail(f"{where}: cannot parse the latency '{text}'")
    return planned


def plan_traces(name, where):
    bare = name.replace("`", "").lower()
    parts = re.findall(r"u_part\d", bare)
    if any(part not in PARTS for part in parts):
        fail(f"{where}: unknown partition in '{name}'")
    every = parts or list(PARTS)
    if "strobe" in bare or "heartbeat" in bare:
        return ["strobe"]
    if "calibration" in bare:
        return ["calibration"]
    if "link" in bare:
        return ["link"]
    if bare.startswith("stream"):
        if not parts:
            fail(f"{where}: '{name}' names no partition")
        return [f"stream_{part}" for part in parts]
    if "configuration" in bare:
        return [f"cfg_{part}" for part in every]
    if "reset" in bare:
        return [f"reset_{part}" for part in every] + ([] if parts else ["reset_top"])
    if "scan" in bare:
        return [f"scan_{part}" for part in every]
    if "adc data" in bare:
        return [f"adc_{part}" for part in every]
    fail(f"{where}: no traced bus is known as '{name}'")


def read_plan(path):
    source = f"{path}, section \"{PLAN_TITLE}\""
    text = section(open(path).read(), PLAN_TITLE, path)
    tables = list_tables(text, source)
    bus_table = next((table for table in tables if any("route" in name.lower() for name in table[0])), None)
    station_table = next((table for table in tables if any("registers" in name.lower() for name in table[0])), None)
    if bus_table is None or station_table is None:
        fail(f"{source} lacks the table of buses or of stations")
    flat = " ".join(text.split())
    tolerance = re.search(r"may carry at most (\d+(?:\.\d+)?)% of a bus's wire", flat)
    if not tolerance:
        fail(f"{source} gives no share of a bus's wire for other layers")

    header = bus_table[0]
    columns = {key: column(header, words, source, "bus") for key, words in [
        ("bus", ["bus"]), ("route", ["route"]), ("layers", ["layers"]), ("bit", ["longest bit"]),
        ("segment", ["longest segment"]), ("per_bus", ["repeaters", "bus"]), ("per_bit", ["repeaters", "bit"]),
        ("latency", ["latency"])]}
    buses = collections.OrderedDict()
    claimed = {}
    for row in bus_table[1:]:
        where = f"{source}, bus row '{row[0]}'"
        if len(row) != len(header):
            fail(f"{where} has {len(row)} cells, the header {len(header)}")
        name = row[columns["bus"]]
        layers = [layer.strip() for layer in row[columns["layers"]].split(",")]
        if not all(re.match(r"^(Metal[1-5]|TopMetal[12])$", layer) for layer in layers):
            fail(f"{where}: cannot parse the layers '{row[columns['layers']]}'")
        per_bus = row[columns["per_bus"]]
        per_bit = row[columns["per_bit"]]
        for value in (per_bus, per_bit):
            if value != "-" and not value.isdigit():
                fail(f"{where}: '{value}' is not a repeater count")
        plan = dict(name=name, route=row[columns["route"]], layers=layers,
                    bit=parse_length(row[columns["bit"]], where), segment=parse_length(row[columns["segment"]], where),
                    per_bus=None if per_bus == "-" else int(per_bus), per_bit=None if per_bit == "-" else int(per_bit),
                    latency=parse_latency(row[columns["latency"]], where), traces=plan_traces(name, where))
        if plan["bit"] is None or plan["segment"] is None:
            fail(f"{where} needs a longest bit and a longest segment")
        for trace in plan["traces"]:
            if trace in claimed:
                fail(f"{where}: {trace} is planned already in '{claimed[trace]}'")
            claimed[trace] = name
        buses[name] = plan

    header = station_table[0]
    columns = {key: column(header, words, source, "station") for key, words in [
        ("station", ["station"]), ("bus", ["bus"]), ("registers", ["registers"]), ("x", ["x"]), ("y", ["y"]),
        ("segment", ["longest segment"])]}
    stations = []
    for row in station_table[1:]:
        where = f"{source}, station row '{row[0]}'"
        if len(row) != len(header):
            fail(f"{where} has {len(row)} cells, the header {len(header)}")
        bus = row[columns["bus"]]
        if bus not in buses:
            fail(f"{where}: the bus '{bus}' is not in the table of buses")
        patterns = re.findall(r"``([^`]+)``", row[columns["registers"]])
        if not patterns or re.sub(r"``[^`]+``|[,\s]|and", "", row[columns["registers"]]):
            fail(f"{where}: cannot parse the registers '{row[columns['registers']]}'")
        stations.append(dict(name=f"{row[columns['station']].replace('``', '')} ({bus.replace('``', '')})",
                             bus=bus, patterns=patterns, regexes=[glob_regex(pattern) for pattern in patterns],
                             x=parse_range(row[columns["x"]], where), y=parse_range(row[columns["y"]], where),
                             segment=parse_length(row[columns["segment"]], where)))
    if not buses or not stations:
        fail(f"{source} has an empty table")
    return buses, stations, float(tolerance.group(1)) / 100


def read_budgets(path, known_ports):
    source = f"{path}, section \"Budgets\""
    text = section(open(path).read(), "Budgets", path)
    wanted = [("path", ["path"]), ("mode", ["mode"]), ("total", ["total"]), ("top", ["top", "share"]),
              ("part", ["partition", "share"]), ("sdc", ["partition", "sdc"])]

    # the budget table is the one with a mode and a total, not the table of routed figures below it
    tables = [table for table in simple_tables(text) + list_tables(text, source)
              if any("mode" in name.lower() for name in table[0]) and any("total" in name.lower() for name in table[0])]
    if len(tables) != 1:
        fail(f"{source} has {len(tables)} tables with a mode and a total column, not one")
    header = tables[0][0]
    columns = {key: column(header, words, source, "Budgets") for key, words in wanted}

    rows = []
    seen = set()
    for row in tables[0][1:]:
        where = f"{source}, row '{' '.join(row)}'"
        if len(row) != len(header):
            fail(f"{where} has {len(row)} cells, the header {len(header)}")
        mode = row[columns["mode"]]
        if mode not in MODES:
            fail(f"{where}: '{mode}' is not a mode ({', '.join(MODES)})")
        values = {}
        for key in ("total", "top", "part"):
            match = re.match(r"^(\d+\.\d+)(?: ?ns)?$", row[columns[key]])
            if not match:
                fail(f"{where}: cannot parse '{row[columns[key]]}' as a time in ns")
            values[key] = float(match.group(1))
        match = re.match(r"^(input|output) (\d+\.\d+)(?: ?ns)?$", row[columns["sdc"]])
        if not match:
            fail(f"{where}: cannot parse the partition SDC '{row[columns['sdc']]}' as input or output and a delay")
        direction = match.group(1)
        ports = [name.strip().strip("`") for name in row[columns["path"]].split(",")]
        for port in ports:
            if port not in known_ports:
                fail(f"{where}: '{port}' is not a partition port in the flat timing")
            if known_ports[port] != direction:
                fail(f"{where}: '{port}' is a partition {known_ports[port]}, the row says {direction}")
            if (port, mode) in seen:
                fail(f"{where}: '{port}' has a row in {mode} already")
            seen.add((port, mode))
        rows.append(dict(path=row[columns["path"]], mode=mode, ports=ports, direction=direction,
                         delay=float(match.group(2)), **values))
    if not rows:
        fail(f"{source} has an empty table")
    return rows


def read_part_sdc(folder, mode):
    path = os.path.join(folder, f"zs_part_{mode}.sdc")
    if not os.path.exists(path):
        fail(f"missing {path}")
    text = open(path).read()
    period = re.search(r"^create_clock -name clk -period ([\d.]+)", text, re.M)
    uncertainty = re.search(r"^set_clock_uncertainty -setup ([\d.]+) \[get_clocks clk\]", text, re.M)
    if not period or not uncertainty:
        fail(f"{path} gives no period or setup uncertainty of clk")
    delays = {}
    for direction, value, patterns in re.findall(
            r"^set_(input|output)_delay .*-max ([\d.]+) \[get_ports (.+)\]\s*$", text, re.M):
        for pattern in patterns.strip("{}").split():
            delays[re.sub(r"\[\*\]$", "", pattern)] = (direction, float(value))
    return dict(path=path, period=float(period.group(1)), uncertainty=float(uncertainty.group(1)), delays=delays)


# flat timing and traces

def read_timing(folder):
    runs = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, f"summary_{mode}_{corner}.tsv")
            run = {"figures": {}, "boundary": [], "bus": [], "miss": [], "ports": [], "inputs": None}
            for row in read_tsv(path):
                kind = row[0]
                if kind == "inputs":
                    run["inputs"] = row[1]
                elif kind == "figure":
                    run["figures"][row[1]] = number(row[2])
                elif kind == "boundary":
                    part, group, direction, check, slack, start, end, top, share = row[1:10]
                    run["boundary"].append(dict(part=part, group=group, direction=direction, check=check,
                                                slack=number(slack), start=start, end=end))
                elif kind == "bus":
                    bus, check, slack, start, end = row[1:6]
                    run["bus"].append(dict(bus=bus, check=check, slack=number(slack), start=start, end=end))
                elif kind == "port":
                    basis, part, pin, direction, used, start, end, slack = row[1:9]
                    if basis != mode:
                        fail(f"{path}: the top part of {part}/{pin} is timed in '{basis}', not in {mode}")
                    run["ports"].append(dict(basis=basis, part=part, pin=pin, direction=direction, used=number(used),
                                             start=start, end=end, mode=mode, corner=corner))
                elif kind == "miss":
                    run["miss"].append(row[1])
            for figure in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
                if run["figures"].get(figure) is None:
                    fail(f"{path} has no {figure}")
            if run["miss"]:
                fail(f"{path} lists missing figures: {'; '.join(run['miss'])}")
            if not run["ports"]:
                fail(f"{path} has no top part of the partition ports")
            runs[(mode, corner)] = run
    return runs


# the worst over both modes and both corners, so that functional paths of the scan chains count too
def bus_slack(runs, bus, part, groups):
    worst = {}
    for (mode, corner), run in runs.items():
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
                worst[check] = (entry["slack"], mode, corner, entry["start"], entry["end"])
    for check in ("setup", "hold"):
        if check not in worst:
            fail(f"no flat {check} slack for {bus} in any mode")
    return worst


def read_traces(folder):
    bits = collections.defaultdict(list)
    for row in read_tsv(os.path.join(folder, "bus_bits.tsv"))[1:]:
        if len(row) != 10:
            fail(f"{folder}/bus_bits.tsv: a row has {len(row)} fields, not 10")
        bus, direction, sink, source, stages, latency, length, repeaters, stations, segments = row
        pieces = [piece.rsplit("=", 1) for piece in segments.split()]
        if not pieces or any(len(piece) != 2 for piece in pieces):
            fail(f"{folder}/bus_bits.tsv: cannot parse the segments of {bus} {sink}")
        bits[bus].append(dict(direction=direction, sink=sink, source=source, stages=int(stages),
                              latency=int(latency), length=float(length), repeaters=int(repeaters),
                              stations=stations.split(), segments=[(end, float(value)) for end, value in pieces]))
    cells = collections.defaultdict(list)
    for row in read_tsv(os.path.join(folder, "bus_cells.tsv"))[1:]:
        bus, direction, role, instance, master, x, y = row
        cells[bus].append(dict(direction=direction, role=role, instance=instance, master=master,
                               x=float(x), y=float(y)))
    layers = collections.defaultdict(dict)
    for row in read_tsv(os.path.join(folder, "bus_layers.tsv"))[1:]:
        bus, layer, length = row
        layers[bus][layer] = float(length)
    registers = []
    for row in read_tsv(os.path.join(folder, "bus_registers.tsv"))[1:]:
        instance, master, x, y = row
        registers.append(dict(instance=instance, x=float(x), y=float(y)))
    if not registers:
        fail(f"no registers in {folder}/bus_registers.tsv")
    for bus in ORDER:
        if bus not in bits:
            fail(f"no trace of {bus} in {folder}")
    return bits, cells, layers, registers


def span(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if max(xs) - min(xs) < 1 and max(ys) - min(ys) < 1:
        return f"({um(xs[0])}, {um(ys[0])})"
    return f"x {um(min(xs))} to {um(max(xs))}, y {um(min(ys))} to {um(max(ys))}"


def share_text(share):
    if share < 0.001:
        return "under 0.1%"
    return f"{100 * share:.1f}%" if share < 0.01 else f"{100 * share:.0f}%"


def literal(name):
    return f"``{name}``"


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def describe(bits, cells, layers):
    directions = []
    for bit in bits:
        if bit["direction"] not in directions:
            directions.append(bit["direction"])
    total = sum(layers.values())
    shares = {layer: length / total for layer, length in layers.items() if length > 0} if total else {}
    layer_text = ", ".join(f"{layer} {share_text(share)}"
                           for layer, share in sorted(shares.items(), key=lambda item: -item[1])) or "none"

    repeaters = {cell["instance"]: cell for cell in cells if cell["role"] == "repeater"}
    most = max(bit["repeaters"] for bit in bits)
    repeater_text = (f"{len(repeaters)}, at most {most} a bit, "
                     f"{span([(cell['x'], cell['y']) for cell in repeaters.values()])}") if repeaters else "none"

    latencies = {direction: sorted({bit["latency"] for bit in bits if bit["direction"] == direction})
                 for direction in directions}
    latency = []
    for direction in directions:
        values = latencies[direction]
        text = str(values[0]) if len(values) == 1 else f"{values[0]} to {values[-1]}"
        latency.append(text if len(directions) == 1 else f"{text} {DIRECTION_NAMES[direction]}")
    segment = max(((value, end) for bit in bits for end, value in bit["segments"]), key=lambda item: item[0])
    return dict(longest=max(bit["length"] for bit in bits), shortest=min(bit["length"] for bit in bits),
                shares=shares, layers=layer_text, repeaters=repeater_text, per_bus=len(repeaters), per_bit=most,
                latencies=latencies, latency=", ".join(latency), segment=segment)


def flat_text(text):
    return str(text).replace("\n", " ")


# a list in a cell becomes a bullet list
def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            lead = "   * - " if index == 0 else "     - "
            if isinstance(value, list) and len(value) > 1:
                lines.append(f"{lead}* {flat_text(value[0])}")
                lines += [f"       * {flat_text(item)}" for item in value[1:]]
            else:
                lines.append(f"{lead}{flat_text(value[0] if isinstance(value, list) else value)}")
    return lines + [""]


def normalized(path):
    with open(path) as stream:
        return " ".join(stream.read().split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inputs", choices=("routed", "placed"), required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--run", default="", help="name of the run that built the database")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--plan", help="file with the Long buses section, the specification by default")
    parser.add_argument("--budgets", help="file with the Budgets section, the specification by default")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--output", default="doc/bus_plan.rst")
    args = parser.parse_args()

    plan_path = args.plan or args.spec
    plan_buses, plan_stations, other_layers = read_plan(plan_path)
    runs = read_timing(args.timing)
    for run in runs.values():
        if run["inputs"] != args.inputs:
            fail(f"flat timing in {args.timing} ran on {run['inputs']} inputs, not {args.inputs}")
    ports = [entry for run in runs.values() for entry in run["ports"]]
    known_ports = {re.sub(r"\[\d+\]$", "", entry["pin"]): entry["direction"] for entry in ports}
    budget_path = args.budgets or args.spec
    budget_rows = read_budgets(budget_path, known_ports)
    bits, cells, layers, registers = read_traces(args.trace)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()

    rows = {}
    for bus, title, groups in BUSES:
        part = next((p for p in PARTS if bus.endswith(p)), None)
        rows[bus] = dict(title=title, slack=bus_slack(runs, bus, part, groups),
                         **describe(bits[bus], cells[bus], layers[bus]))
    differences = []

    # stations
    station_rows = []
    station_of = {}
    for station in plan_stations:
        found = [register for register in registers
                 if any(regex.match(register["instance"]) for regex in station["regexes"])]
        for register in found:
            station_of.setdefault(register["instance"], station)
        (x0, x1), (y0, y1) = station["x"], station["y"]
        outside = [register for register in found
                   if not (x0 <= register["x"] <= x1 and y0 <= register["y"] <= y1)]
        box = f"x {x0:,g} to {x1:,g}, y {y0:,g} to {y1:,g}"
        spread = span([(register["x"], register["y"]) for register in found]) if found else "none"
        if not found:
            result = "differs: no register"
            differences.append(f"station {station['name']}: no register matches "
                               f"{', '.join(literal(pattern) for pattern in station['patterns'])}")
        elif outside:
            result = f"differs: {len(outside)} outside"
            differences.append(f"station {station['name']}: {len(outside)} of {len(found)} registers outside "
                               f"{box}, found at {spread}")
        else:
            result = "as planned"
        station_rows.append([station["name"], ", ".join(f"``{pattern}``" for pattern in station["patterns"]), box,
                             str(len(found)), spread, str(len(outside)), result])

    # buses against the plan
    bus_rows = []
    planned = {}
    for plan in plan_buses.values():
        for trace in plan["traces"]:
            planned[trace] = plan
    for bus in ORDER:
        row = rows[bus]
        plan = planned.get(bus)
        if plan is None:
            if row["longest"] > LONG_UM:
                differences.append(f"{row['title']}: {um(row['longest'])} um long, over {LONG_UM:.0f} um, "
                                   f"and not in the plan")
                bus_rows.append([row["title"], "none", row["layers"], um(row["longest"]),
                                 f"{um(row['segment'][0])} to {literal(row['segment'][1])}",
                                 f"{row['per_bus']} / {row['per_bit']}", row["latency"],
                                 f"differs: over {LONG_UM:.0f} um without a plan"])
            continue
        notes = []

        planned_share = sum(row["shares"].get(layer, 0) for layer in plan["layers"])
        missing = [layer for layer in plan["layers"] if row["shares"].get(layer, 0) == 0]
        if 1 - planned_share > other_layers + 1e-9:
            notes.append(f"{share_text(1 - planned_share)} on other layers")
        if missing:
            notes.append(f"no wire on {' or '.join(missing)}")

        if row["longest"] > plan["bit"]:
            notes.append(f"longest bit {um(row['longest'])} um")

        over = []
        for bit in bits[bus]:
            for end, value in bit["segments"]:
                station = station_of.get(end.rsplit("/", 1)[0]) if "/" in end else station_of.get(end)
                limit = station["segment"] if station and station["segment"] is not None and \
                    station["bus"] == plan["name"] else plan["segment"]
                if value > limit:
                    over.append((value, end, limit))
        if over:
            value, end, limit = max(over)
            notes.append(f"{plural(len(over), 'segment')} over the limit, the longest {um(value)} um to "
                         f"{literal(end)} (limit {um(limit)} um)")

        if plan["per_bus"] is not None and row["per_bus"] > plan["per_bus"]:
            notes.append(f"{row['per_bus']} repeaters")
        if plan["per_bit"] is not None and row["per_bit"] > plan["per_bit"]:
            notes.append(f"{row['per_bit']} repeaters on a bit")

        latency = plan["latency"]
        for direction, values in row["latencies"].items():
            expected = latency["directions"].get(direction, latency["all"])
            if expected is None:
                if not latency["equal"]:
                    notes.append(f"no planned latency {DIRECTION_NAMES[direction]}")
                continue
            if values != [expected]:
                notes.append(f"latency {DIRECTION_NAMES[direction]} {'/'.join(str(v) for v in values)}")

        setup, hold = row["slack"]["setup"], row["slack"]["hold"]
        for check, worst in (("setup", setup), ("hold", hold)):
            if worst[0] < 0:
                notes.append(f"{check} slack {worst[0]:.3f} ns")

        if notes:
            differences.append(f"{row['title']}: {'; '.join(notes)}")
        per_bus = "no limit" if plan["per_bus"] is None else str(plan["per_bus"])
        per_bit = "no limit" if plan["per_bit"] is None else str(plan["per_bit"])
        planned_latency = ", ".join(([str(latency["all"])] if latency["all"] is not None else [])
                                    + [f"{value} {DIRECTION_NAMES[direction]}"
                                       for direction, value in latency["directions"].items()]
                                    + (["equal"] if latency["equal"] else []))
        bus_rows.append([row["title"], plan["name"], f"{row['layers']} ({', '.join(plan['layers'])})",
                         f"{um(row['longest'])} ({um(plan['bit'])})",
                         f"{um(row['segment'][0])} to {literal(row['segment'][1])} ({um(plan['segment'])})",
                         f"{row['per_bus']} / {row['per_bit']} ({per_bus} / {per_bit})",
                         f"{row['latency']} ({planned_latency})",
                         "as planned" if not notes else "differs: " + "; ".join(notes)])

    # equal latency across the traces of one plan row
    for plan in plan_buses.values():
        if not plan["latency"]["equal"]:
            continue
        for direction in sorted({d for trace in plan["traces"] for d in rows[trace]["latencies"]}):
            values = {trace: rows[trace]["latencies"].get(direction, []) for trace in plan["traces"]}
            if len({value for found in values.values() for value in found}) != 1:
                differences.append(f"{plan['name']}: latency {DIRECTION_NAMES[direction]} differs between "
                                   + ", ".join(f"{rows[trace]['title']} {'/'.join(str(v) for v in found)}"
                                               for trace, found in values.items()))

    # other statements of the specification and the interface
    spec = normalized(args.spec)
    interface = normalized(args.interface)
    comparison = []

    def compare(item, source, quote, planned_text, measured, agrees):
        text = spec if source.startswith("specification") else interface
        if " ".join(quote.split()) not in text:
            fail(f"the plan no longer says '{quote}' ({source}); the comparison needs updating")
        comparison.append([item, planned_text, source, measured, "as planned" if agrees else "differs"])
        if not agrees:
            differences.append(f"{item}: planned {planned_text}, found {measured}")

    adc = sorted({bit["latency"] for part in PARTS for bit in bits[f"adc_{part}"]})
    compare("ADC pins to each partition's first register", "interface, Latencies",
            "1, equal for all 32 channels", "1 cycle for all 320 bits",
            ", ".join(str(value) for value in adc) + " cycle", adc == [1])

    with_station = [part for part in PARTS if any(name.startswith(f"u_station{PARTS.index(part)}.")
                                                  for bit in bits[f"stream_{part}"] for name in bit["stations"])]
    compare("stream stations", "specification, Top", "skid buffers on the streams of ``u_part0`` and ``u_part3``",
            "on the streams of u_part0 and u_part3",
            "on the streams of " + " and ".join(with_station) if with_station else "none",
            with_station == ["u_part0", "u_part3"])

    per_destination = {}
    for part in PARTS:
        per_destination[part] = {name for bit in bits[f"reset_{part}"] for name in bit["stations"]}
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

    long_buses = [bus for bus in ORDER if rows[bus]["longest"] > LONG_UM]
    top_metal = [bus for bus in long_buses if rows[bus]["shares"].get("TopMetal1", 0) > 0]
    compare("TopMetal1 at the top", "specification, Power and clock structure",
            "The top adds TopMetal1 for signals in the channels and the strip",
            "signals on TopMetal1 in the channels and the strip",
            f"{len(top_metal)} of {len(long_buses)} long buses use it", bool(top_metal))

    # budgets, each row against the top part measured in its own mode
    budget_table = []
    budget_lines = []
    part_sdc = {mode: read_part_sdc(args.constraints, mode) for mode in MODES}
    for budget in budget_rows:
        mode = budget["mode"]
        found = [entry for entry in ports
                 if entry["mode"] == mode and re.sub(r"\[\d+\]$", "", entry["pin"]) in budget["ports"]]
        if not found:
            fail(f"no partition pin of {budget['path']} in the flat timing of {mode}")
        timed = [entry for entry in found if entry["used"] is not None]
        notes = []
        shares = budget["top"] + budget["part"]
        if abs(shares - budget["total"]) > 0.005:
            notes.append(f"the shares add up to {shares:.2f} ns, not the total of {budget['total']:.2f} ns")
        sdc = part_sdc[mode]
        delay = round(sdc["period"] - sdc["uncertainty"] - budget["part"] + 1e-9, 2)
        if abs(delay - budget["delay"]) > 0.001:
            notes.append(f"a partition share of {budget['part']:.2f} ns gives a port delay of {delay:.2f} ns, "
                         f"not {budget['delay']:.2f} ns")
        for port in budget["ports"]:
            if sdc["delays"].get(port) != (budget["direction"], budget["delay"]):
                found_delay = sdc["delays"].get(port)
                notes.append(f"{port} has " + (f"{found_delay[0]} delay {found_delay[1]:.2f} ns" if found_delay
                                              else "no maximum delay") + f" in {sdc['path']}")
        by_part = []
        for part in PARTS:
            values = [entry["used"] for entry in timed if entry["part"] == part]
            by_part.append(f"{part} {max(values):.3f}" if values else f"{part} none")
            if not values:
                notes.append(f"no measured top part of {part} in {mode}")
        if timed:
            worst = max(timed, key=lambda entry: entry["used"])
            margin = budget["top"] - worst["used"]
            measured = (f"{worst['used']:.3f} ({literal(worst['part'] + '/' + worst['pin'])}, {worst['corner']}, "
                        f"{literal(worst['start'])} to {literal(worst['end'])})")
            if margin < 0:
                notes.append(f"top part {worst['used']:.3f} ns over the top share of {budget['top']:.2f} ns")
            summary = f"top part {worst['used']:.3f} of {budget['top']:.2f} ns ({worst['part']}/{worst['pin']}, " \
                      f"{worst['corner']})"
        else:
            margin = None
            measured = "none"
            summary = "no top part measured"
        result = "pass" if not notes else "fail: " + "; ".join(notes)
        for note in notes:
            differences.append(f"budget {budget['path']} in {mode}: {note}")
        budget_table.append([budget["path"], mode, f"{budget['part']:.2f} + {budget['top']:.2f} = {shares:.2f}",
                             f"{budget['total']:.2f}", ", ".join(by_part), measured,
                             "-" if margin is None else f"{margin:.3f}", result])
        budget_lines.append(f"budget {mode} {budget['path']}: {budget['part']:.2f} + {budget['top']:.2f} = "
                            f"{shares:.2f} of {budget['total']:.2f} ns, {summary}, {result}")

    # every group timed in a mode needs a row of that mode
    covered = {(port, budget["mode"]) for budget in budget_rows for port in budget["ports"]}
    unbudgeted = collections.defaultdict(set)
    for entry in ports:
        pin = re.sub(r"\[\d+\]$", "", entry["pin"])
        if entry["used"] is not None and (pin, entry["mode"]) not in covered:
            unbudgeted[(pin, entry["mode"])].add(entry["part"])
    for (pin, mode), found in sorted(unbudgeted.items()):
        differences.append(f"budget: {pin} is timed in {mode} ({', '.join(sorted(found))}) but has no row for {mode}")

    # document
    placed = args.inputs == "placed"
    source = ("the placed top database, routed globally for the layers, and flat timing of the placed "
              "netlists with placement estimates of the wires and ideal clocks" if placed else
              "the routed top database and flat timing of the routed netlists with extracted parasitics "
              "and propagated clocks")
    plan_source = "" if plan_path == args.spec else f" (read from ``{plan_path}``)"
    if args.run:
        source = f"run {args.run}, with {source}"
    lines = ["Bus plan of the zero-suppression core", "=====================================", ""]
    lines += [
        f"The long buses of the top connect the pins and the strip with the four partitions. Every bus longer "
        f"than {LONG_UM:.0f} um, and every planned bus, is listed below with its length, layers, repeaters, "
        f"latency and worst flat slack, and compared with section \"{PLAN_TITLE}\" of \"Specification of the zero-suppression "
        f"core\"{plan_source}. The figures come from {source}.",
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
        "path, and the longest segment the longest stretch from a pin or register output to the next register "
        "or pin, with the register or pin that ends it. Layers give every layer's share of the bus's wire. "
        "Repeaters are buffers on the traced paths, with their count, the most on one bit and where they "
        "stand, in um from the die's south-west corner. Latency counts the registers from one end of the bus "
        "to the other, including the register that takes the data at a partition or in the strip, so a direct "
        "bus into a partition has a latency of 1. Slack is the worst over both modes and both corners, for "
        "every path that starts, ends or passes on the bus, shared stations included.", ""]
    table = []
    for bus in ORDER:
        row = rows[bus]
        if row["longest"] <= LONG_UM and bus not in planned:
            continue
        setup, hold = row["slack"]["setup"], row["slack"]["hold"]
        table.append([row["title"], f"{um(row['shortest'])} to {um(row['longest'])}",
                      f"{um(row['segment'][0])} to {literal(row['segment'][1])}", row["layers"], row["repeaters"],
                      row["latency"], f"{setup[0]:.3f} ({setup[1]}, {setup[2]})",
                      f"{hold[0]:.3f} ({hold[1]}, {hold[2]})"])
    lines += list_table(["bus", "length (um)", "longest segment (um)", "layers", "repeaters", "latency (cycles)",
                         "setup slack (ns)", "hold slack (ns)"], table, [14, 10, 16, 14, 16, 8, 10, 10])

    short = [bus for bus in ORDER if rows[bus]["longest"] <= LONG_UM and bus not in planned]
    if short:
        lines += [f"The following buses are no longer than {LONG_UM:.0f} um at the top and are left out: " +
                  ", ".join(f"{rows[bus]['title']} ({um(rows[bus]['longest'])} um, latency {rows[bus]['latency']}, "
                            f"setup slack {rows[bus]['slack']['setup'][0]:.3f} ns)" for bus in short) + ".", ""]

    lines += ["Comparison with the plan", "------------------------", ""]
    lines += [
        f"Each traced bus is compared with its row of the plan. A bus differs when layers other than the planned "
        f"ones carry more than {100 * other_layers:.0f}% of its wire or a planned layer carries none, when a bit "
        "or a segment is longer than planned, when it has more repeaters than planned in all or on one bit, "
        "when a latency differs, or when a slack is negative. Repeaters are given as the count on the bus and "
        "the most on one bit. A difference is reported here and is not corrected in the plan.", ""]
    lines += list_table(["bus", "plan", "layers (planned)", "longest bit in um (planned)",
                         "longest segment in um (planned)", "repeaters a bus / a bit (planned)",
                         "latency (planned)", "result"],
                        bus_rows, [12, 12, 16, 8, 18, 10, 10, 14])
    lines += ["Every register that matches a station's patterns must have its centre inside the station's box. "
              "The table gives the registers found, the box that their centres span and how many lie outside the "
              "planned box.", ""]
    lines += list_table(["station", "registers", "planned box (um)", "found", "found at (um)", "outside", "result"],
                        station_rows, [14, 22, 18, 6, 18, 6, 10])
    lines += ["Other figures of \"Specification of the zero-suppression core\" (specification) and \"Interface of "
              "the zero-suppression core\" (interface) are compared here.", ""]
    lines += list_table(["item", "plan", "planned in", "found", "result"], comparison, [18, 22, 16, 34, 10])

    lines += ["Budgets", "-------", ""]
    lines += [
        "Each row of the Budgets table of the specification gives a group of partition ports in one mode. The "
        "partition share and the top share must add up to the total, and the top part measured in that mode "
        "must fit in the top share on every partition. For a partition input, the top part is the latest "
        "arrival at the first partition cell, counted from the top pin or from the launching clock edge taken "
        "at the mean register clock arrival. For an output, it runs from the last partition cell to the top "
        "pin, or to the capturing register's setup with its clock taken at the mean arrival. Each partition's "
        "figure is the worst over both corners of the mode, and the worst path of the group is named. The "
        "partition SDC column must match the maximum delay of every port of the row in the partition's SDC of "
        "the mode, and the clock period less the setup uncertainty less the partition share. A group "
        "without a measured top part on a partition fails, and so does a group that is timed in a mode "
        "without a row for it." + ("" if budget_path == args.spec else
                                   f" The table is read from ``{budget_path}``."), ""]
    lines += list_table(["path", "mode", "partition + top share (ns)", "total (ns)", "top part by partition (ns)",
                         "worst top part (ns)", "margin (ns)", "result"], budget_table,
                        [16, 6, 12, 7, 16, 24, 7, 8])

    lines += ["Differences", "-----------", ""]
    if differences:
        lines += [f"This run differs from the plan in {len(differences)} points.", ""]
        lines += [f"- {flat_text(text)}" for text in differences] + [""]
    else:
        lines += ["Every planned figure is met in this run.", ""]

    output = os.path.dirname(args.output)
    if output:
        os.makedirs(output, exist_ok=True)
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")

    print(f"bus plan: {len(table)} buses compared, {len(station_rows)} stations, {len(budget_table)} budget rows, "
          f"written to {args.output}")
    for text in budget_lines:
        print(text)
    for text in differences:
        print(f"FAIL: {text}")
    if differences:
        print(f"bus plan: {len(differences)} differences from the plan")
        sys.exit(1)
    print("bus plan: every planned figure is met")


if __name__ == "__main__":
    main()
