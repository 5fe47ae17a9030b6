#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

RATIO_LIMIT = 200.0
TIMEOUT_S = 4 * 3600
DIODE_CELL = "sg13g2_antennanp"
METAL_SUMS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}

root = Path(__file__).resolve().parent.parent
mutate = os.environ.get("MUTATE", "")
out = Path(os.environ.get("OUT") or root / "build/antenna_strict" / (mutate if mutate else "final")).resolve()
levels = {"zs_part": Path(os.environ.get("PART_GDS") or root / "build/zs_part/final.gds").resolve(),
          "zs_core": Path(os.environ.get("CORE_GDS") or root / "build/zs_core/final.gds").resolve()}
failures = []


def fail(text):
    print(f"FAIL: {text}")
    print("antenna_strict: FAIL")
    sys.exit(1)


# strict deck
# The kit's notes give these edits: a diode protects a gate at a metal level only where the metal up
# to that level joins it, and no net counts as protected as a whole.
def strict_deck():
    rule_decks = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    source = rule_decks / "antenna.drc"
    if not source.is_file():
        fail(f"no antenna deck at {source}")
    text = source.read_text()
    edits = [
        (re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
        (re.escape("{ var =>"), '{ "d" => diode, var =>'),
        (re.escape("area(#{var})"), "area(d) > 0.16 ? 0 : area(#{var})"),
        (r"(?m)^ *script_dir = .*$", f"script_dir = '{rule_decks}'"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            fail(f"{source} has {count} places for the edit '{pattern}', not one")
    deck = out / "strict.drc"
    deck.write_text(text)
    return deck


# MUTATE=no_diodes: the partition without its antenna diode cells, which must leave nets over the limit
def strip_diodes(gds):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(gds))
    diode = layout.cell(DIODE_CELL)
    if diode is None:
        fail(f"no {DIODE_CELL} cell in {gds}")
    removed = sum(1 for top in layout.top_cells() for inst in top.each_inst() if inst.cell_index == diode.cell_index())
    if removed == 0:
        fail(f"no {DIODE_CELL} instance in {gds}")
    layout.delete_cell(diode.cell_index())
    damaged = out / "zs_part_no_diodes.gds"
    layout.write(str(damaged))
    print(f"mutate: {removed} {DIODE_CELL} instances removed from {gds}")
    return damaged


def start(deck, level, gds):
    report = out / f"{level}.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={level}",
               "-rd", f"report={report}", "-rd", "threads=1", "-rd", f"log={out / (level + '.drc.log')}"]
    log = open(out / f"{level}.log", "w")
    try:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"klayout did not start: {error}")
    return process, log, report


def item_values(item):
    polygon = None
    ratios = {}
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("polygon:") or text.startswith("box:"):
            polygon = text
            continue
        match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
        if not match:
            raise ValueError(f"unparsed value '{text}'")
        ratios[match.group(1)] = float(match.group(2))
    if polygon is None:
        raise ValueError("item without a shape")
    points = [tuple(float(number) for number in point.split(","))
              for point in re.findall(r"-?[\d.]+,-?[\d.]+", polygon)]
    if not points:
        raise ValueError(f"unparsed shape '{polygon}'")
    centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return centre, ratios


# Every gate of a net carries the same per-layer ratios, so they name the net. The deck reports a gate
# at a level where the ratio reaches the limit.
def read_report(level, report):
    if not report.is_file():
        failures.append(f"{level}: no report {report}")
        return None
    try:
        database = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        failures.append(f"{level}: unreadable report {report}: {error}")
        return None
    categories = {name.text for name in database.findall("./categories/category/name")}
    if "Ant.b_Metal1" not in categories or "Ant.b_TopMetal2" not in categories:
        failures.append(f"{level}: report {report} lacks the metal ratio rules")
        return None
    items = database.findall("./items/item")
    nets = {}
    others = 0
    try:
        for item in items:
            category = item.findtext("category", "").strip("'")
            centre, ratios = item_values(item)
            rule = re.fullmatch(r"Ant\.[be]_(\w+)", category)
            if not rule or rule.group(1) not in METAL_SUMS:
                others += 1
                continue
            ratio = ratios.get(METAL_SUMS[rule.group(1)])
            if ratio is None:
                raise ValueError(f"{category} item without {METAL_SUMS[rule.group(1)]}")
            key = tuple(sorted((name, round(value, 6)) for name, value in ratios.items() if name.endswith("_ratio")))
            net = nets.setdefault(key, {"ratio": 0.0, "items": 0, "gates": set(), "layers": []})
            net["items"] += 1
            net["gates"].add((round(centre[0], 2), round(centre[1], 2)))
            if ratio > net["ratio"]:
                net["ratio"] = ratio
            if rule.group(1) not in net["layers"]:
                net["layers"].append(rule.group(1))
    except ValueError as error:
        failures.append(f"{level}: {report}: {error}")
        return None
    if others:
        failures.append(f"{level}: {others} items of rules other than the metal ratios")
    over = sorted(nets.values(), key=lambda net: -net["ratio"])
    return {"items": len(items), "over": over}


# arguments LEVEL=GDS run those levels alone
out.mkdir(parents=True, exist_ok=True)
chosen = {}
for argument in sys.argv[1:]:
    level, _, path = argument.partition("=")
    if level not in levels or not path:
        fail(f"argument '{argument}' is not zs_part=GDS or zs_core=GDS")
    chosen[level] = Path(path).resolve()
levels = chosen or levels
if mutate == "no_diodes":
    levels = {"zs_part": strip_diodes(levels["zs_part"])}
elif mutate:
    fail(f"MUTATE must be no_diodes, not {mutate}")
for level, gds in levels.items():
    if not gds.is_file():
        fail(f"no GDS for {level} at {gds}")

deck = strict_deck()
began = time.time()
runs = {level: start(deck, level, gds) for level, gds in levels.items()}
seconds = {}
for level, (process, log, report) in runs.items():
    try:
        code = process.wait(timeout=max(1.0, TIMEOUT_S - (time.time() - began)))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        code = None
    log.close()
    seconds[level] = time.time() - began
    text = (out / f"{level}.log").read_text(errors="replace")
    if code is None:
        failures.append(f"{level}: klayout stopped after {TIMEOUT_S} s")
    elif code != 0 or re.search(r"^(ERROR|Error|.*\bERROR:)", text, re.MULTILINE):
        failures.append(f"{level}: klayout ended with code {code}, see {out / (level + '.log')}")
    elif "Executing rule Ant.i" not in text:
        failures.append(f"{level}: the deck stopped before its last rule, see {out / (level + '.log')}")

results = {level: read_report(level, report) for level, (_, _, report) in runs.items()}

lines = [f"Stricter antenna deck (the kit's antenna.drc with the edits of its notes), ratio limit {RATIO_LIMIT:.0f}",
         "", f"{'level':8} {'items':>6} {'nets over':>10} {'worst':>8} {'seconds':>8}  GDS"]
for level, result in results.items():
    if result is None:
        lines.append(f"{level:8} {'-':>6} {'-':>10} {'-':>8} {seconds[level]:8.0f}  {levels[level]}")
        continue
    worst = f"{result['over'][0]['ratio']:.1f}" if result["over"] else "-"
    lines.append(f"{level:8} {result['items']:6d} {len(result['over']):10d} {worst:>8} {seconds[level]:8.0f}  {levels[level]}")
lines.append("")
for level, result in results.items():
    for net in result["over"] if result else []:
        x, y = min(net["gates"])
        lines.append(f"{level}: ratio {net['ratio']:.1f} from {net['layers'][0]} up, {len(net['gates'])} gates, "
                     f"{net['items']} items, gate at ({x:.2f}, {y:.2f}) um")
(out / "report.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))

for level, result in results.items():
    if result and result["over"]:
        failures.insert(0, f"{level}: {len(result['over'])} nets over {RATIO_LIMIT:.0f}, worst {result['over'][0]['ratio']:.1f}")
for text in failures:
    print(f"FAIL: {text}")
if failures:
    print("antenna_strict: FAIL")
    sys.exit(1)
print("antenna_strict: PASS")
