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


def supply(lef):
    with open(need(lef)) as stream:
        text = stream.read()
    width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text).groups())
    rows = []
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
        groups = {}
        for layer, left, bottom, right, top in kept:
            edge = "west" if left <= 0 else "east" if right >= width else "south" if bottom <= 0 \
                else "north" if top >= height else None
            if edge is None:
                raise ValueError(f"{lef}: a {name} shape is on no edge")
            low, high = (bottom, top) if edge in ("east", "west") else (left, right)
            groups.setdefault((layer, round(high - low, 2)), {}).setdefault(edge, []).append(round((low + high) / 2, 2))
        if not groups:
            raise ValueError(f"{lef}: no shapes of {name}")
        for (layer, size), edges in sorted(groups.items(), key=lambda item: -item[0][1]):
            by_centres = {}
            for edge, centres in sorted(edges.items()):
                by_centres.setdefault(tuple(sorted(centres)), []).append(edge)
            for centres, names in by_centres.items():
                pitches = sorted({round(later - earlier, 2) for earlier, later in zip(centres, centres[1:])})
                span = f"{centres[0]:.2f}" if len(centres) == 1 else f"{centres[0]:.2f} to {centres[-1]:.2f}"
                rows.append((name, layer, " and ".join(names), f"{size:.2f}", len(centres),
                             " and ".join(f"{pitch:.2f}" for pitch in pitches) or "-", span))
    if not rows:
        raise ValueError(f"{lef}: no supply pins")
    return table(("net", "layer", "edge", "width (um)", "strap ends per edge", "pitch (um)", "centres (um)"), rows)


def drop(signoff, limits):
    rows = []
    for level in ("zs_core", "zs_part"):
        with open(need(os.path.join(limits, f"{level}.limits.toml"))) as stream:
            limit = re.search(r"^ir_drop_pct\s*=\s*(\S+)", stream.read(), re.M)
        if not limit:
            raise ValueError(f"no ir_drop_pct in {level}.limits.toml")
        measured = read_figures(os.path.join(signoff, level, "report.json"))["ir_drop_pct"]
        rows.append((f"``{level}``", f"{float(limit.group(1)):.1f}%", f"{measured:.3f}%"))
    return table(("level", "static drop limit", "measured"), rows)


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


def windows(handoff, mode, only_scan):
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
            if only_scan:
                ports = [port for port in ports if port.startswith("scan_")]
            if not ports:
                continue
            key = (" ".join(ports), kind, clock)
            limits.setdefault(key, {}).setdefault(corner, {})[bound] = float(value)
    rows = []
    for (ports, kind, clock), corners in limits.items():
        period = PERIODS[mode][clock]
        cells = []
        for corner in CORNERS:
            if set(corners.get(corner, {})) != {"max", "min"}:
                raise ValueError(f"{ports}: no -max and -min delay in {mode} at the {corner} corner")
            high, low = corners[corner]["max"], corners[corner]["min"]
            earliest, latest = (low, high) if kind == "input" else (-low, period - high)
            cells.append(f"{earliest:.2f} to {latest:.2f}")
        rows.append((compress(ports.split()), kind, f"``{clock}``", *cells))
    if not rows:
        raise ValueError(f"no port delays in the {mode} constraints")
    return table(("ports", "direction", "clock", "slow (ns)", "typ (ns)", "fast (ns)"), rows)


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


def main():
    parser = argparse.ArgumentParser(description="generated tables of the integration notes")
    parser.add_argument("--doc", required=True)
    parser.add_argument("--run", required=True, help="name of the run the figures come from")
    parser.add_argument("--handoff", required=True, help="folder of make handoff")
    parser.add_argument("--timing", required=True, help="logs of make handoff-timing")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs of both levels")
    parser.add_argument("--limits", required=True, help="folder of the locked limits")
    parser.add_argument("--part-chains", required=True)
    parser.add_argument("--core-chains", required=True)
    parser.add_argument("--release-notes", required=True, help="document that holds the sign-off figures")
    arguments = parser.parse_args()

    lef = os.path.join(arguments.handoff, "zs_core", "zs_core.lef")
    run = arguments.run
    try:
        blocks = {
            "pin table": [f"Run {run}, from the top's LEF abstract.", ""]
                         + pin_table.render(pin_table.rows(pin_table.read_lef(need(lef)))),
            "supply": [f"Run {run}, from the top's LEF abstract.", ""] + supply(lef),
            "static drop": [f"Limits of the sign-off configurations, measured in run {run}.", ""]
                           + drop(arguments.signoff, arguments.limits),
            "clock insertion": [f"Run {run}, both levels linked flat from the hand-off netlists and SPEF, "
                                "without derates.", ""] + insertion(arguments.timing),
            "func windows": [f"Run {run}, from the hand-off SDC of ``func``.", ""]
                            + windows(arguments.handoff, "func", False),
            "shift windows": [f"Run {run}, from the hand-off SDC of ``shift``.", ""]
                             + windows(arguments.handoff, "shift", True),
            "scan chains": [f"Run {run}, from the scan chain reports of both levels.", ""]
                           + chains(arguments.part_chains, arguments.core_chains, lef),
            "hand-off timing": [f"Run {run}, worst slack of the top.", ""]
                               + hand_off_timing(arguments.timing, arguments.signoff),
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
