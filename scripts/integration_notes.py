#!/usr/bin/env python3
import argparse
import csv
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_table  # noqa: E402

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
PERIODS = {"func": {"clk": 8.333, "pclk": 50.0}, "shift": {"clk": 40.0, "pclk": 40.0}}


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) + 2 for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def need(path):
    if not os.path.isfile(path):
        raise ValueError(f"missing {path}")
    return path


def read_figures(path):
    with open(need(path)) as stream:
        return json.load(stream)["figures"]


def compress(ports):
    groups = {}
    for port in ports:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if bit:
            groups.setdefault(bit.group(1), []).append(int(bit.group(2)))
        else:
            groups.setdefault(port, [])
    names = []
    for base, indices in groups.items():
        names.append(f"{base}[{pin_table.ranges(indices)}]" if indices else base)
    return " ".join(f"``{name}``" for name in names)


def die_size(lef):
    with open(need(lef)) as stream:
        found = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", stream.read())
    if not found:
        raise ValueError(f"{lef}: no SIZE")
    return float(found.group(1)), float(found.group(2))


def supply_pins(lef):
    with open(need(lef)) as stream:
        text = stream.read()
    width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text).groups())
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        rectangles = [(layer, *(float(value) for value in corners)) for layer, *corners in
                      re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)]
        # a shape that lies inside another of the same net adds no connection point
        kept = [one for one in rectangles if not any(
            other != one and other[0] == one[0] and other[1] <= one[1] and other[2] <= one[2]
            and other[3] >= one[3] and other[4] >= one[4] for other in rectangles)]
        if not kept:
            raise ValueError(f"{lef}: no shapes of {name}")
        ends = []
        for layer, left, bottom, right, top in kept:
            edge = "west" if left <= 0 else "east" if right >= width else "south" if bottom <= 0 \
                else "north" if top >= height else None
            if edge is None:
                raise ValueError(f"{lef}: a {name} shape is on no edge")
            ends.append((layer, edge, left, bottom, right, top))
        pins[name] = ends
    if not pins:
        raise ValueError(f"{lef}: no supply pins")
    return pins


def supply(lef):
    rows = []
    for name, ends in supply_pins(lef).items():
        groups = {}
        for layer, edge, left, bottom, right, top in ends:
            low, high = (bottom, top) if edge in ("east", "west") else (left, right)
            depth = right - left if edge in ("east", "west") else top - bottom
            groups.setdefault((layer, round(high - low, 2), round(depth, 2)), {}).setdefault(edge, []).append(
                round((low + high) / 2, 2))
        for (layer, size, depth), edges in sorted(groups.items(), key=lambda item: -item[0][1]):
            by_centres = {}
            for edge, centres in sorted(edges.items()):
                by_centres.setdefault(tuple(sorted(centres)), []).append(edge)
            for centres, names in by_centres.items():
                pitches = sorted({round(later - earlier, 2) for earlier, later in zip(centres, centres[1:])})
                span = f"{centres[0]:.2f}" if len(centres) == 1 else f"{centres[0]:.2f} to {centres[-1]:.2f}"
                rows.append((name, layer, " and ".join(names), f"{size:.2f}", f"{depth:.2f}", len(centres),
                             " and ".join(f"{pitch:.2f}" for pitch in pitches) or "-", span))
    return table(("net", "layer", "edge", "width (um)", "depth (um)", "strap ends per edge", "pitch (um)",
                  "centres (um)"), rows)


CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                   "Node1 Y location", "Current"]


def read_report(signoff, level):
    with open(need(os.path.join(signoff, level, "report.json"))) as stream:
        return json.load(stream)


def workload(report):
    for item in report["checks"]["power"]["items"]:
        found = re.fullmatch(r"(\S+) mW on the run (\S+), mode (\S+), corner (\S+)", item["text"])
        if item["name"] == "total" and found:
            return found.groups()
    raise ValueError(f"no workload in the power check of {report['name']}")


def supply_voltage(ir):
    volts = []
    for path in sorted(glob.glob(os.path.join(ir, "*.log"))):
        with open(path) as stream:
            volts += [float(value) for value in re.findall(r"^Supply voltage\s*:\s*(\S+) V$", stream.read(), re.M)]
    if not volts or max(volts) <= 0:
        raise ValueError(f"no supply voltage in the logs of {ir}")
    return max(volts)


def partition_nodes(ir, name):
    path = need(os.path.join(ir, f"{name}.voltage.csv"))
    nodes = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            if re.fullmatch(r"u_part\d+", row["Instance"] or ""):
                nodes.setdefault(row["Instance"], []).append(float(row["Y location"]))
    if sorted(nodes) != [f"u_part{index}" for index in range(4)]:
        raise ValueError(f"{path}: not the nodes of u_part0 to u_part3")
    return nodes


def strap_currents(signoff, lef):
    ir = os.path.join(signoff, "zs_core", "ir")
    report = read_report(signoff, "zs_core")
    power = report["figures"]["power_mw"]
    volts = supply_voltage(ir)
    rows, totals = [], []
    for name, ends in supply_pins(lef).items():
        layers = {end[0] for end in ends}
        flows = [0.0] * len(ends)
        links = [0] * len(ends)
        path = need(os.path.join(ir, f"{name}.current.csv"))
        with open(path) as stream:
            lines = csv.reader(stream)
            if next(lines, None) != CURRENT_COLUMNS:
                raise ValueError(f"{path}: not the columns of a current report")
            for number, line in enumerate(lines, 2):
                try:
                    first_layer, first_x, first_y, second_layer, second_x, second_y, current = line
                    nodes = ((first_layer, float(first_x), float(first_y)),
                             (second_layer, float(second_x), float(second_y)))
                    current = float(current)
                except ValueError:
                    raise ValueError(f"{path}:{number}: unparsed line") from None
                if first_layer not in layers and second_layer not in layers:
                    continue
                inside = [{index for index, (layer, edge, left, bottom, right, top) in enumerate(ends)
                           if layer == node[0] and left <= node[1] <= right and bottom <= node[2] <= top}
                          for node in nodes]
                if inside[0] == inside[1]:
                    continue
                if inside[0] and inside[1]:
                    raise ValueError(f"{path}:{number}: a segment joins two strap ends")
                # the solver feeds the net at the nodes inside the pin shapes, so what enters a strap
                # end leaves it through the segments that cross its border
                for index in inside[0] | inside[1]:
                    flows[index] += current
                    links[index] += 1
        for (layer, edge, left, bottom, right, top), link in zip(ends, links):
            if not link:
                raise ValueError(f"{path}: no segment leaves the {name} strap end at {edge} {(bottom + top) / 2:.2f}")
        total = sum(flows)
        if abs(total * volts - power / 1000) > 0.01 * power / 1000:
            raise ValueError(f"{path}: {total * 1000:.2f} mA at {volts:g} V is not the {power:.2f} mW of the run")
        totals.append((name, total))
        straps = {}
        for (layer, edge, left, bottom, right, top), flow in zip(ends, flows):
            key = (round((bottom + top) / 2, 2), round(top - bottom, 2), layer)
            straps.setdefault(key, {})[edge] = flow
        for (centre, size, layer), edges in straps.items():
            if set(edges) != {"west", "east"}:
                raise ValueError(f"{name}: the strap at {centre:.2f} is not fed from both edges")
            rows.append((centre, name, layer, f"{size:.2f}", f"{centre:.2f}", f"{edges['west'] * 1000:.3f}",
                         f"{edges['east'] * 1000:.3f}"))
    rows = [row[1:] for row in sorted(rows)]
    bench, mode, corner = workload(report)[1:]
    caption = (f"{power:.2f} mW of the run ``{bench}`` in ``{mode}`` at {corner}, drawn at {volts:g} V, so "
               + " and ".join(f"{total * 1000:.2f} mA on {name}" for name, total in sorted(totals)) + ".")
    counts, heights = set(), []
    for name, total in sorted(totals):
        nodes = partition_nodes(ir, name)
        counts |= {len(found) for found in nodes.values()}
        low, high = min(min(found) for found in nodes.values()), max(max(found) for found in nodes.values())
        heights.append(f"{low:.2f} um on {name}" if low == high else f"{low:.2f} to {high:.2f} um on {name}")
    caption += (f" The analysis takes each partition's power at "
                f"{' or '.join('one' if count == 1 else str(count) for count in sorted(counts))} "
                f"node{'' if counts == {1} else 's'}, at y {' and '.join(heights)}.")
    return caption, table(("net", "layer", "width (um)", "centre (um)", "west end (mA)", "east end (mA)"), rows)


def drop(signoff, limits):
    rows, sums = [], [0.0, 0.0, 0.0]
    for level in ("zs_part", "zs_core"):
        with open(need(os.path.join(limits, f"{level}.limits.toml"))) as stream:
            limit = re.search(r"^ir_drop_pct\s*=\s*(\S+)", stream.read(), re.M)
        if not limit:
            raise ValueError(f"no ir_drop_pct in {level}.limits.toml")
        report = read_report(signoff, level)
        figures = report["figures"]
        fed = [found for note in report["checks"]["ir"]["notes"]
               for found in re.findall(r"(\w+) over its \d+ pin shapes on (\w+)", note)]
        if sorted(net for net, layer in fed) != ["VDD", "VSS"]:
            raise ValueError(f"the ir check of {level} does not say where VDD and VSS are fed")
        where = " and ".join(sorted({layer for net, layer in fed})) + " pins"
        share = float(limit.group(1))
        sums = [sums[0] + share, sums[1] + figures["ir_drop_pct"], sums[2] + figures["ir_drop_mv"]]
        rows.append((f"``{level}``", where, f"{share:.1f}%", f"{figures['ir_drop_pct']:.3f}%",
                     f"{figures['ir_drop_mv']:.2f}", f"{figures['power_mw']:.2f}"))
    rows.append(("both, to a partition cell", where, f"{sums[0]:.1f}%", f"{sums[1]:.3f}% or less",
                 f"{sums[2]:.2f} or less", "-"))
    return table(("level", "ideal supply at", "static drop limit", "measured, worse net", "measured (mV)",
                  "power (mW)"), rows)


def antenna_pins(lef):
    with open(need(lef)) as stream:
        text = stream.read()
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        areas = {kind: re.findall(rf"^\s*ANTENNA{kind}AREA\s+(\S+)\s+LAYER\s+\S+\s*;", body, re.M)
                 for kind in ("GATE", "DIFF", "PARTIALMETAL")}
        # every annotated pin has the metal of its own shape at least
        if not direction or not areas["PARTIALMETAL"]:
            raise ValueError(f"{lef}: pin {name} carries no antenna areas")
        pins[name] = (direction.group(1).lower(), max(areas["GATE"], key=float, default="none"),
                      max(areas["DIFF"], key=float, default="none"), sum(float(area) for area in areas["PARTIALMETAL"]))
    if not pins:
        raise ValueError(f"{lef}: no signal pins")
    return pins


def antenna(handoff):
    rows = []
    for level in ("zs_core", "zs_part"):
        groups = {}
        for direction, gate, diff, metal in antenna_pins(os.path.join(handoff, level, f"{level}.lef")).values():
            groups.setdefault((direction, gate, diff), []).append(metal)
        for (direction, gate, diff), metals in sorted(groups.items(), key=lambda item: (item[0][0], -len(item[1]))):
            rows.append((f"``{level}``", direction, len(metals), gate, diff, f"{max(metals):.2f}"))
    return table(("level", "direction", "pins", "gate area (um2)", "diffusion area (um2)",
                  "largest partial metal (um2)"), rows)


def insertion(logs):
    rows = []
    for corner in CORNERS:
        path = need(os.path.join(logs, f"flat_func_{corner}.log"))
        with open(path) as stream:
            found = re.findall(r"^insertion \S+ (\S+) (\d+) (\S+) (\S+) (\S+)$", stream.read(), re.M)
        if len(found) != 2:
            raise ValueError(f"{path}: {len(found)} of 2 clock insertion lines")
        for clock, count, low, mean, high in found:
            low, mean, high = float(low), float(mean), float(high)
            rows.append((f"``{clock}``", corner, count, f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}",
                         f"{high - low:.3f}"))
    return table(("clock", "corner", "clock pins", "min (ns)", "mean (ns)", "max (ns)", "spread (ns)"), rows)


def expand(patterns, pins):
    ports = []
    for pattern in patterns:
        match = re.compile(re.escape(pattern).replace(r"\*", ".*"))
        found = [pin for pin in pins if match.fullmatch(pin)]
        if not found:
            raise ValueError(f"the pattern {pattern} matches no pin")
        ports += found
    return ports


def port_windows(handoff, mode):
    pins = pin_table.read_lef(need(os.path.join(handoff, "zs_core", "zs_core.lef")))
    limits = {}
    for corner in CORNERS:
        path = need(os.path.join(handoff, "zs_core", f"zs_core_{mode}_{corner}.sdc"))
        with open(path) as stream:
            text = stream.read()
        excluded = set()
        for patterns in re.findall(r"^set_false_path -to \[get_ports \{([^}]*)\}\]$", text, re.M):
            excluded.update(expand(patterns.split(), pins))
        for kind, clock, bound, value, patterns in re.findall(
                r"^set_(input|output)_delay -clock (\S+) -(max|min) (\S+) \[get_ports \{([^}]*)\}\]$", text, re.M):
            ports = [port for port in expand(patterns.split(), pins) if port not in excluded]
            if not ports:
                continue
            key = (" ".join(ports), kind, clock)
            limits.setdefault(key, {}).setdefault(corner, {})[bound] = float(value)
    windows = []
    for (ports, kind, clock), corners in limits.items():
        period = PERIODS[mode][clock]
        spans = []
        for corner in CORNERS:
            if set(corners.get(corner, {})) != {"max", "min"}:
                raise ValueError(f"{ports}: no -max and -min delay in {mode} at the {corner} corner")
            high, low = corners[corner]["max"], corners[corner]["min"]
            spans.append((low, high) if kind == "input" else (-low, period - high))
        windows.append((ports.split(), kind, clock, spans, every_corner(kind, spans)))
    if not windows:
        raise ValueError(f"no port delays in the {mode} constraints")
    return windows


# An input must change inside the window of every corner, so the window that holds at every corner is
# their intersection. An output may change anywhere in the window of any corner, so there it is their union.
def every_corner(kind, spans):
    if kind == "input":
        earliest, latest = max(span[0] for span in spans), min(span[1] for span in spans)
    else:
        earliest, latest = min(span[0] for span in spans), max(span[1] for span in spans)
    if latest <= earliest:
        raise ValueError(f"no {kind} window holds at every corner")
    return earliest, latest


def span_text(span):
    return f"{span[0]:.2f} to {span[1]:.2f}"


def windows_table(windows, only_scan):
    rows = []
    for ports, kind, clock, spans, every in windows:
        if only_scan:
            ports = [port for port in ports if port.startswith("scan_")]
        if ports:
            rows.append((compress(ports), kind, f"``{clock}``", *(span_text(span) for span in spans), span_text(every)))
    if not rows:
        raise ValueError("no port windows to list")
    return table(("ports", "direction", "clock", "slow (ns)", "typ (ns)", "fast (ns)", "every corner (ns)"), rows)


# a tester that drives both clock pins from one edge: inputs change inside the window of every input of
# a clock, and an output is strobed after its latest change and before the next edge's earliest change
def tester_table(windows, mode):
    inputs, outputs = {}, {}
    for ports, kind, clock, spans, every in windows:
        (inputs if kind == "input" else outputs).setdefault(clock, []).append(every)
    rows = []
    for clock in PERIODS[mode]:
        if clock not in inputs or clock not in outputs:
            raise ValueError(f"no inputs and outputs on {clock} in {mode}")
        change = (max(span[0] for span in inputs[clock]), min(span[1] for span in inputs[clock]))
        strobe = (max(span[1] for span in outputs[clock]), PERIODS[mode][clock] + min(span[0] for span in outputs[clock]))
        rows.append((f"``{clock}``", span_text(change), span_text(strobe)))
    rows.append(("both", *(span_text(both) for both in tester_both(
        [(parse_span(row[1]), parse_span(row[2])) for row in rows]))))
    return table(("clock", "inputs change (ns)", "outputs strobed (ns)"), rows)


def tester_both(clocks):
    return [(max(pair[column][0] for pair in clocks), min(pair[column][1] for pair in clocks)) for column in (0, 1)]


def parse_span(text):
    found = re.fullmatch(r"(-?[\d.]+) to (-?[\d.]+)", text.strip())
    if not found:
        raise ValueError(f"not a window: {text}")
    return float(found.group(1)), float(found.group(2))


# the consistency check of the generated windows, on the blocks of a document
def table_rows(lines):
    rows, rules, columns = [], 0, []
    for line in lines:
        if re.fullmatch(r"=+( +=+)*", line):
            rules += 1
            columns = [match.start() for match in re.finditer(r"=+", line)]
        elif rules == 2 and line.strip():
            rows.append([line[start:end].strip() for start, end in zip(columns, columns[1:] + [None])])
    return rows


def check_windows(blocks):
    problems = []
    for name in ("func windows", "shift windows"):
        rows = table_rows(blocks.get(name, []))
        if not rows:
            problems.append(f"no rows in the block '{name}'")
        for ports, kind, clock, *spans in rows:
            spans = [parse_span(span) for span in spans]
            want = every_corner(kind, spans[:-1])
            if span_text(want) != span_text(spans[-1]):
                problems.append(f"{name}: {ports} {kind} on {clock} holds {span_text(spans[-1])} at every corner, "
                                f"where the {'intersection' if kind == 'input' else 'union'} of its corners is "
                                f"{span_text(want)}")
    rows = table_rows(blocks.get("tester windows", []))
    if not rows or rows[-1][0] != "both":
        problems.append("no row 'both' in the block 'tester windows'")
    else:
        want = tester_both([(parse_span(row[1]), parse_span(row[2])) for row in rows[:-1]])
        if [span_text(span) for span in want] != [rows[-1][1], rows[-1][2]]:
            problems.append(f"tester windows: both clocks give {' and '.join(rows[-1][1:])}, where their clocks' rows "
                            f"give {' and '.join(span_text(span) for span in want)}")
    return problems


def blocks_of(lines):
    blocks = {}
    for index, line in enumerate(lines):
        found = re.fullmatch(r"\.\. begin generated (.+)", line)
        if found:
            end = f".. end generated {found.group(1)}"
            if end not in lines[index:]:
                raise ValueError(f"the block '{found.group(1)}' has no end")
            blocks[found.group(1)] = lines[index + 1:index + lines[index:].index(end)]
    return blocks


def chains(part_chains, core_chains, lef):
    pins = pin_table.read_lef(need(lef))
    lengths = {}
    for path, level in ((part_chains, "zs_part"), (core_chains, "zs_core")):
        with open(need(path)) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                lengths.setdefault(level, {}).setdefault(int(row["chain"]), [row["clock"], 0])[1] += 1
    if sorted(lengths.get("zs_part", {})) != list(range(6)) or sorted(lengths.get("zs_core", {})) != [24, 25, 26, 27]:
        raise ValueError("the scan chain reports hold other chains than 0 to 5 in the partition and 24 to 27 at the top")
    rows = []
    for chain in range(28):
        if chain < 24:
            clock, flops = lengths["zs_part"][chain % 6]
            where = f"``u_part{chain // 6}``, chain {chain % 6}"
        else:
            clock, flops = lengths["zs_core"][chain]
            where = "top"
        for pin in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if pin not in pins:
                raise ValueError(f"{lef} has no pin {pin}")
        rows.append((str(chain), where, f"``{clock}``", str(flops), f"``scan_in[{chain}]``", f"``scan_out[{chain}]``"))
    return table(("chain", "level", "clock", "flops", "input pin", "output pin"), rows)


def hand_off_timing(logs, signoff):
    figures = read_figures(os.path.join(signoff, "zs_core", "report.json"))
    rows = []
    for mode in ("func", "shift"):
        for corner in CORNERS:
            path = need(os.path.join(logs, f"flat_{mode}_{corner}.log"))
            with open(path) as stream:
                found = dict(re.findall(r"^figure \S+ (setup|hold) (\S+)$", stream.read(), re.M))
            if set(found) != {"setup", "hold"}:
                raise ValueError(f"{path}: no setup and hold figures")
            name = f"{mode}_{CORNERS[corner]}_ns"
            rows.append((mode, corner, f"{figures['setup_slack_' + name]:+.3f}", f"{float(found['setup']):+.3f}",
                         f"{figures['hold_slack_' + name]:+.3f}", f"{float(found['hold']):+.3f}"))
    return table(("mode", "corner", "setup, sign-off (ns)", "setup, flat (ns)", "hold, sign-off (ns)",
                  "hold, flat (ns)"), rows)


def signoff_figures(signoff):
    reports = {}
    for level in ("zs_part", "zs_core"):
        with open(need(os.path.join(signoff, level, "report.json"))) as stream:
            reports[level] = json.load(stream)

    def row(label, format_one):
        return (label, *(format_one(reports[level]) for level in ("zs_part", "zs_core")))

    def count(report, status):
        return sum(check["status"] == status for check in report["checks"].values())

    def figures(report):
        return report["figures"]

    return table(("figure", "``zs_part``", "``zs_core``"), [
        row("verdict", lambda report: f"SIGNOFF {report['verdict']}"),
        row("run with the release bars", lambda report: "yes" if report["release"] else "no"),
        row("checks passed, not applicable", lambda report: f"{count(report, 'pass')}, {count(report, 'n/a')}"),
        row("worst setup slack", lambda report: f"{figures(report)['setup_slack_ns']:+.3f} ns"),
        row("worst hold slack", lambda report: f"{figures(report)['hold_slack_ns']:+.3f} ns"),
        row("static drop", lambda report: f"{figures(report)['ir_drop_pct']:.3f}%"),
        row("DRC violations, LVS", lambda report: f"{figures(report)['drc_violations']}, "
                                                  f"{report['checks']['lvs']['status']}"),
        row("clock-pin slew at typical", lambda report: f"{figures(report)['clock_slew_ps']:.1f} ps"),
        row("line and branch coverage", lambda report: f"{figures(report)['lines_percent']:.2f}%, "
                                                       f"{figures(report)['branches_percent']:.2f}%"),
        row("mutants caught, in control", lambda report: f"{figures(report)['mutants_percent']:.1f}%, "
                                                         f"{figures(report)['control_mutants_percent']:.1f}%"),
        row("bench throughput", lambda report: f"{figures(report)['bench_throughput_msps']:.2f} MS/s"),
        row("calibration pass-through latency", lambda report: f"{figures(report)['bench_cal_latency_cycles']:.0f} cycles"),
        row("die", lambda report: f"{figures(report)['die_width_um']:g} x {figures(report)['die_height_um']:g} um"),
        row("placed cells", lambda report: f"{figures(report)['placed_cells']:,}"),
    ])


def spares(folder):
    levels = {}
    for level in ("zs_part", "zs_core"):
        path = need(os.path.join(folder, f"spares_{level}.tsv"))
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
        if not rows or set(rows[0]) != {"kind", "master", "count", "worst_um"}:
            raise ValueError(f"{path}: not a table of make check-spares")
        levels[level] = {row["kind"]: row for row in rows}
    kinds = [kind for kind in levels["zs_part"] if kind not in ("groups", "share")]
    for level, rows in levels.items():
        missing = [kind for kind in kinds + ["groups", "share"] if kind not in rows]
        if missing:
            raise ValueError(f"spares of {level}: no row {', '.join(missing)}")
    cells = table(["cell", "use", "zs_part", "zs_core"],
                  [[f"``{levels['zs_part'][kind]['master']}``", kind, levels["zs_part"][kind]["count"],
                    levels["zs_core"][kind]["count"]] for kind in kinds])
    summary = table(["level", "groups", "share of standard cells", "farthest cell from a spare of each kind"],
                    [[f"``{level}``", rows["groups"]["count"], f"{rows['share']['worst_um']}% of {rows['share']['count']}",
                      f"{max(float(rows[kind]['worst_um']) for kind in kinds if rows[kind]['worst_um'] != '-'):.1f} um, "
                      f"bound {rows['groups']['worst_um']} um"] for level, rows in levels.items()])
    return cells + [""] + summary


def main():
    parser = argparse.ArgumentParser(description="generated tables of the integration notes")
    parser.add_argument("--doc", required=True)
    parser.add_argument("--check", action="store_true",
                        help="only check the port windows of the document, as written")
    parser.add_argument("--run", help="name of the run the figures come from")
    parser.add_argument("--handoff", help="folder of make handoff")
    parser.add_argument("--timing", help="logs of make handoff-timing")
    parser.add_argument("--signoff", help="folder of the sign-off runs of both levels")
    parser.add_argument("--limits", help="folder of the locked limits")
    parser.add_argument("--part-chains")
    parser.add_argument("--core-chains")
    parser.add_argument("--release-notes", help="document that holds the sign-off figures")
    parser.add_argument("--spares", help="folder of make check-spares; alone with --run, only its table is written")
    arguments = parser.parse_args()

    if arguments.check:
        try:
            with open(need(arguments.doc)) as stream:
                problems = check_windows(blocks_of(stream.read().splitlines()))
        except (OSError, ValueError) as error:
            print(f"ERROR: {error}")
            return 1
        for problem in problems:
            print(f"FAIL: {problem}")
        if problems:
            return 1
        print(f"PASS: the port windows of {arguments.doc} hold at every corner")
        return 0
    others = ("handoff", "timing", "signoff", "limits", "part_chains", "core_chains", "release_notes")
    if arguments.spares and arguments.run and all(getattr(arguments, name) is None for name in others):
        try:
            block = spare_block(arguments.run, arguments.spares)
        except (OSError, ValueError, KeyError) as error:
            print(f"ERROR: {error}")
            return 1
        return write_blocks({arguments.doc: {"spare cells": block}}, arguments.run)
    missing = [name for name in ("run", "spares") + others if getattr(arguments, name) is None]
    if missing:
        parser.error("the tables need " + ", ".join("--" + name.replace("_", "-") for name in missing))

    lef = os.path.join(arguments.handoff, "zs_core", "zs_core.lef")
    run = arguments.run
    try:
        currents = strap_currents(arguments.signoff, lef)
        volts = {supply_voltage(os.path.join(arguments.signoff, level, "ir")) for level in ("zs_part", "zs_core")}
        if len(volts) != 1:
            raise ValueError(f"the levels' static analyses ran at {sorted(volts)} V")
        volts = volts.pop()
        width, height = die_size(lef)
        func = port_windows(arguments.handoff, "func")
        shift = port_windows(arguments.handoff, "shift")
        blocks = {
            "source": [f"The figures and tables below come from run {run} and are written by ``make "
                       "integration-notes`` from that run's hand-off files, sign-off runs and scan chain reports."],
            "pin table": [f"Run {run}, from the top's LEF abstract, which gives the block as {width:g} x {height:g} um.",
                          ""] + pin_table.render(pin_table.rows(pin_table.read_lef(need(lef)))),
            "antenna": [f"Run {run}, from the LEF views of both levels, which carry the antenna areas of every "
                        "signal pin.", ""] + antenna(arguments.handoff),
            "supply": [f"Run {run}, from the top's LEF abstract.", ""] + supply(lef),
            "strap currents": [f"Run {run}, static analysis of the top's sign-off run, {currents[0]}", ""]
                              + currents[1],
            "static drop": [f"Limits of the sign-off configurations, measured in run {run} in percent of the "
                            f"{volts:g} V of its static analysis.", ""] + drop(arguments.signoff, arguments.limits),
            "clock insertion": [f"Run {run}, both levels linked flat from the hand-off netlists and SPEF, "
                                "without derates.", ""] + insertion(arguments.timing),
            "func windows": [f"Run {run}, from the hand-off SDC of ``func``.", ""] + windows_table(func, False),
            "shift windows": [f"Run {run}, from the hand-off SDC of ``shift``.", ""] + windows_table(shift, True),
            "tester windows": [f"Run {run}, from the hand-off SDC of ``shift``, every port of each clock, in ns after "
                               "the edge that launches the cycle.", ""] + tester_table(shift, "shift"),
            "scan chains": [f"Run {run}, from the scan chain reports of both levels.", ""]
                           + chains(arguments.part_chains, arguments.core_chains, lef),
            "hand-off timing": [f"Run {run}, worst slack of the top.", ""]
                               + hand_off_timing(arguments.timing, arguments.signoff),
            "spare cells": spare_block(run, arguments.spares),
        }
        release_blocks = {
            "sign-off figures": [f"Run {run}, from the sign-off runs of both levels.", ""]
                                + signoff_figures(arguments.signoff),
        }
        documents = {arguments.doc: blocks, arguments.release_notes: release_blocks}
        texts = {}
        for path in documents:
            with open(need(path)) as stream:
                texts[path] = stream.read().splitlines()
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR: {error}")
        return 1

    problems = check_windows(blocks)
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1
    return write_blocks(documents, run, texts)


def spare_block(run, folder):
    return [f"Run {run}, from the tables of ``make check-spares``.", ""] \
        + spares(folder)


def write_blocks(documents, run, texts=None):
    if texts is None:
        texts = {}
        try:
            for path in documents:
                with open(need(path)) as stream:
                    texts[path] = stream.read().splitlines()
        except (OSError, ValueError, KeyError) as error:
            print(f"ERROR: {error}")
            return 1
    for path, named in documents.items():
        lines = texts[path]
        for name, block in named.items():
            begin, end = f".. begin generated {name}", f".. end generated {name}"
            if lines.count(begin) != 1 or lines.count(end) != 1 or lines.index(begin) > lines.index(end):
                print(f"ERROR: {path} has no single block '{name}'")
                return 1
            lines[lines.index(begin) + 1:lines.index(end)] = [""] + block + [""]
    for path, named in documents.items():
        with open(path, "w") as stream:
            stream.write("\n".join(texts[path]) + "\n")
        print(f"wrote {len(named)} tables of run {run} into {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
