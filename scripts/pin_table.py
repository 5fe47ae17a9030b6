#!/usr/bin/env python3
import argparse
import re
import sys

BEGIN = ".. begin generated pin table"
END = ".. end generated pin table"
HEADER = ("pins", "direction", "edge", "layer", "position (um)")


def read_lef(path):
    with open(path) as stream:
        text = stream.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        layers = re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
        if not direction or len(layers) != 1:
            raise ValueError(f"{path}: pin {name} has no direction or not exactly one shape")
        layer, *corners = layers[0]
        left, bottom, right, top = (float(value) for value in corners)
        if left <= 0:
            edge, position = "west", (bottom + top) / 2
        elif right >= width:
            edge, position = "east", (bottom + top) / 2
        elif bottom <= 0:
            edge, position = "south", (left + right) / 2
        elif top >= height:
            edge, position = "north", (left + right) / 2
        else:
            raise ValueError(f"{path}: pin {name} is on no edge")
        pins[name] = (direction.group(1).lower(), edge, layer, position)
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return pins


def ranges(indices):
    indices = sorted(indices, reverse=True)
    runs = []
    start = previous = indices[0]
    for index in indices[1:]:
        if index != previous - 1:
            runs.append((start, previous))
            start = index
        previous = index
    runs.append((start, previous))
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def rows(pins):
    groups = {}
    for name, (direction, edge, layer, position) in pins.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        groups.setdefault((base, direction, edge, layer), []).append((index, position))
    table = []
    for (base, direction, edge, layer), members in groups.items():
        positions = [position for _, position in members]
        indices = [index for index, _ in members if index is not None]
        label = f"{base}[{ranges(indices)}]" if indices else base
        low, high = min(positions), max(positions)
        span = f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}"
        table.append((label, direction, edge, layer, span))
    edges = {"north": 0, "south": 1, "east": 2, "west": 3}
    return sorted(table, key=lambda row: (edges[row[2]], float(row[4].split()[0]), row[0]))


def render(table):
    widths = [max(len(row[column]) + 4 for row in [HEADER] + table) for column in range(len(HEADER))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(HEADER, widths)).rstrip(), rule]
    for row in table:
        cells = [f"``{row[0]}``"] + list(row[1:])
        lines.append(" ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def read_doc(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if BEGIN not in lines or END not in lines:
        raise ValueError(f"{path}: no generated pin table")
    block = lines[lines.index(BEGIN) + 1:lines.index(END)]
    table = []
    for line in block:
        if not line.startswith("``"):
            continue
        name, rest = re.fullmatch(r"``(\S+)``\s+(.*)", line).groups()
        fields = re.fullmatch(r"(\S+)\s+(\S+)\s+(\S+)\s+(\S+(?: to \S+)?)", rest)
        if not fields:
            raise ValueError(f"{path}: unparsed pin table line: {line}")
        table.append((name,) + fields.groups())
    if not table:
        raise ValueError(f"{path}: the pin table is empty")
    return table


def main():
    parser = argparse.ArgumentParser(description="pin table of a LEF abstract")
    parser.add_argument("command", choices=["print", "check"])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--doc", help="document that holds the table, for check")
    arguments = parser.parse_args()
    try:
        built = rows(read_lef(arguments.lef))
        if arguments.command == "print":
            print("\n".join(render(built)))
            return 0
        written = read_doc(arguments.doc)
    except (OSError, ValueError, AttributeError) as error:
        print(f"ERROR: {error}")
        return 1
    missing = sorted(set(built) - set(written))
    extra = sorted(set(written) - set(built))
    for row in missing:
        print(f"DIFF: {arguments.lef} has {' '.join(row)}, which {arguments.doc} lacks")
    for row in extra:
        print(f"DIFF: {arguments.doc} has {' '.join(row)}, which {arguments.lef} lacks")
    if missing or extra:
        print(f"FAIL: the pin table of {arguments.doc} differs from {arguments.lef} in {len(missing) + len(extra)} rows")
        return 1
    print(f"PASS: {len(built)} rows of the pin table of {arguments.doc} equal {arguments.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
