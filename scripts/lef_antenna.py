#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = "pin\tdirection\tcells\titem\tlayer\tarea_um2"
ROW = re.compile(r"(\S+)\t(INPUT|OUTPUT|INOUT)\t(\d+)\t(gate|diff|metal|cut)\t(\S+)\t(\d+\.\d+)")

# statements of an abstract LEF, by the block they stand in
STATEMENTS = {
    "library": r"(VERSION|BUSBITCHARS|DIVIDERCHAR|NAMESCASESENSITIVE)\s.*;",
    "units": r"DATABASE\s+MICRONS\s+\d+\s*;",
    "macro": r"(CLASS|FOREIGN|ORIGIN|SIZE|SYMMETRY|SITE|PROPERTY)\s.*;",
    "pin": r"(DIRECTION|USE|SHAPE|NETEXPR|MUSTJOIN)\s.*;",
    "port": r"(LAYER|RECT|POLYGON|VIA|WIDTH|CLASS)\s.*;",
    "obs": r"(LAYER|RECT|POLYGON|VIA|WIDTH)\s.*;",
}


class Refusal(Exception):
    pass


def read_table(path):
    pins = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    header = [line_number for line_number, line in enumerate(lines, 1) if line == HEADER]
    if len(header) != 1:
        raise Refusal(f"{path} has no single header line")
    for line_number, line in enumerate(lines, 1):
        if line.startswith("#") or line_number == header[0]:
            continue
        match = ROW.fullmatch(line)
        if not match:
            raise Refusal(f"{path}:{line_number}: unparsed line '{line}'")
        name, direction, cells, item, layer, area = match.groups()
        pin = pins.setdefault(name, {"direction": direction, "cells": int(cells), "gate": {}, "diff": {},
                                     "metal": {}, "cut": {}})
        if (pin["direction"], pin["cells"]) != (direction, int(cells)):
            raise Refusal(f"{path}:{line_number}: {name} is listed with another direction or cell count above")
        if layer in pin[item]:
            raise Refusal(f"{path}:{line_number}: a second {item} row of {name} on {layer}")
        pin[item][layer] = float(area)
    if not pins:
        raise Refusal(f"{path} lists no pins")
    for name, pin in pins.items():
        if not pin["gate"] or set(pin["gate"]) != set(pin["diff"]):
            raise Refusal(f"{path}: {name} has no gate and diffusion row on each of its layers")
        gate, diff = max(pin["gate"].values()), max(pin["diff"].values())
        if pin["direction"] == "OUTPUT" and diff == 0:
            raise Refusal(f"output {name} has no diffusion area (cell pins on its net: {pin['cells']})")
        if gate == 0 and diff == 0 and pin["cells"] > 0:
            raise Refusal(f"{name} has no gate or diffusion area (cell pins on its net: {pin['cells']})")
    return pins


def area_text(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


def antenna_lines(name, pin, layers, indent):
    if set(pin["gate"]) != layers:
        raise Refusal(f"pin {name} is on {', '.join(sorted(layers))} in the LEF and on "
                      f"{', '.join(sorted(pin['gate']))} in the table")
    gate = max(pin["gate"].values())
    diff = max(pin["diff"].values())
    lines = [f"{indent}ANTENNAPARTIALMETALAREA {area_text(area)} LAYER {layer} ;"
             for layer, area in pin["metal"].items() if area > 0]
    lines += [f"{indent}ANTENNAPARTIALCUTAREA {area_text(area)} LAYER {layer} ;"
              for layer, area in pin["cut"].items() if area > 0]
    if diff > 0:
        lines += [f"{indent}ANTENNADIFFAREA {area_text(diff)} LAYER {layer} ;" for layer in sorted(layers)]
    if gate > 0:
        lines.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
        lines += [f"{indent}  ANTENNAGATEAREA {area_text(gate)} LAYER {layer} ;" for layer in sorted(layers)]
    return lines


def annotate(path, pins):
    with open(path) as stream:
        lines = stream.read().splitlines()
    output = []
    blocks = ["library"]
    names = []
    done = set()
    unread = []
    pin = None
    for line_number, line in enumerate(lines, 1):
        text = line.strip()
        words = text.split()
        if not text or text.startswith("#"):
            output.append(line)
            continue
        if not blocks:
            raise Refusal(f"{path}:{line_number}: unparsed line '{text}' after END LIBRARY")
        block = blocks[-1]
        if block == "library" and words[0] == "UNITS" and len(words) == 1:
            blocks.append("units")
        elif block == "library" and words[0] == "MACRO" and len(words) == 2:
            blocks.append("macro")
            names.append(words[1])
        elif block == "library" and text == "END LIBRARY":
            blocks.pop()
        elif block == "units" and text == "END UNITS":
            blocks.pop()
        elif block == "macro" and words[0] == "PIN" and len(words) == 2:
            blocks.append("pin")
            names.append(words[1])
            pin = {"name": words[1], "insert": None, "direction": None, "use": "SIGNAL",
                   "layers": set(), "indent": None}
        elif block == "macro" and text == "OBS":
            blocks.append("obs")
        elif block == "macro" and words == ["END", names[-1]]:
            blocks.pop()
            names.pop()
        elif block == "pin" and words[0].startswith("ANTENNA"):
            raise Refusal(f"{path}:{line_number}: pin {pin['name']} already carries antenna areas")
        elif block == "pin" and text == "PORT":
            blocks.append("port")
        elif block == "pin" and words == ["END", names[-1]]:
            blocks.pop()
            names.pop()
            if pin["use"] not in ("POWER", "GROUND"):
                name = pin["name"]
                if name not in pins:
                    raise Refusal(f"pin {name} of the LEF is not in the table")
                if pin["insert"] is None:
                    raise Refusal(f"pin {name} has no DIRECTION line")
                if pins[name]["direction"] != pin["direction"]:
                    raise Refusal(f"pin {name} is {pin['direction']} in the LEF and {pins[name]['direction']} "
                                  "in the table")
                if pins[name]["cells"] == 0:
                    unread.append(name)
                output[pin["insert"]:pin["insert"]] = antenna_lines(name, pins[name], pin["layers"], pin["indent"])
                done.add(name)
        elif block in ("port", "obs") and text == "END":
            blocks.pop()
        elif block in STATEMENTS and re.fullmatch(STATEMENTS[block], text):
            if block == "pin" and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
                pin["insert"] = len(output) + 1
                pin["indent"] = line[:len(line) - len(line.lstrip())]
            if block == "port" and words[0] == "LAYER":
                pin["layers"].add(words[1])
        else:
            raise Refusal(f"{path}:{line_number}: unparsed line '{text}' in a {block} block")
        output.append(line)
    if blocks:
        raise Refusal(f"{path} ends inside a {blocks[-1]} block")
    missing = sorted(set(pins) - done)
    if missing:
        raise Refusal(f"pins of the table that the LEF lacks: {', '.join(missing[:5])}"
                      + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))
    return output, done, unread


def main():
    parser = argparse.ArgumentParser(description="antenna areas of a routed block written into its LEF abstract")
    parser.add_argument("--lef", required=True, help="abstract without antenna areas")
    parser.add_argument("--table", required=True, help="pin areas from scripts/lef_antenna.tcl")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        pins = read_table(arguments.table)
        lines, done, unread = annotate(arguments.lef, pins)
    except (OSError, Refusal) as error:
        print(f"FAIL: {error}")
        return 1
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"lef_antenna: {len(done)} pins of {arguments.lef} annotated into {arguments.output}")
    if unread:
        print(f"lef_antenna: {len(unread)} inputs reach no cell and carry their metal area only: {', '.join(unread)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
