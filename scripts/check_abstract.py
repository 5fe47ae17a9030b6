#!/usr/bin/env python3
import argparse
import sys

# antenna areas follow the routing behind a pin and are not part of the chip floorplan
IGNORED_PIN_WORDS = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL", "ANTENNAGATEAREA",
                     "ANTENNADIFFAREA", "ANTENNAPARTIALMETALSIDEAREA")


class LefError(Exception):
    pass


def parse(path):
    macros = {}
    macro = None
    pin = None
    port = None
    layer = None
    in_obs = False
    with open(path) as lef:
        lines = lef.readlines()
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path}:{number}"

        # outside a macro only the header is expected
        if macro is None:
            if words[0] == "MACRO":
                macro = {"name": words[1], "size": None, "class": None, "foreign": None, "origin": None,
                         "pins": []}
            elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "NAMESCASESENSITIVE"):
                pass
            else:
                raise LefError(f"{where}: unparsed line '{line}'")
            continue

        # obstructions change with the routing and are not compared
        if in_obs:
            if words == ["END"]:
                in_obs = False
            continue

        if pin is None:
            if words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shape": None, "ports": []}
            elif words[0] == "SIZE":
                macro["size"] = " ".join(words[1:])
            elif words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif words[0] == "FOREIGN":
                macro["foreign"] = " ".join(words[1:])
            elif words[0] == "ORIGIN":
                macro["origin"] = " ".join(words[1:])
            elif words[0] in ("SYMMETRY", "SITE"):
                macro[words[0].lower()] = " ".join(words[1:])
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) == 2 and words[1] == macro["name"]:
                macros[macro["name"]] = macro
                macro = None
            else:
                raise LefError(f"{where}: unparsed line '{line}'")
            continue

        if port is not None:
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    raise LefError(f"{where}: shape before a LAYER in pin {pin['name']}")
                port.append((layer, words[0], tuple(round(float(value), 4) for value in words[1:])))
            elif words == ["END"]:
                pin["ports"].append(port)
                port = None
                layer = None
            else:
                raise LefError(f"{where}: unparsed line '{line}'")
            continue

        if words[0] == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif words[0] == "USE":
            pin["use"] = " ".join(words[1:])
        elif words[0] == "SHAPE":
            pin["shape"] = " ".join(words[1:])
        elif words[0] in IGNORED_PIN_WORDS:
            pass
        elif words[0] == "PORT":
            port = []
        elif words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
            macro["pins"].append(pin)
            pin = None
        else:
            raise LefError(f"{where}: unparsed line '{line}'")
    if macro is not None or pin is not None:
        raise LefError(f"{path}: ends inside a MACRO or PIN")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return macros


def compare(reference, built, name):
    differences = []
    if name not in reference:
        return [f"macro {name} is not in the reference"]
    if name not in built:
        return [f"macro {name} is not in the built LEF"]
    old = reference[name]
    new = built[name]
    for key in ("size", "class", "foreign", "origin", "symmetry", "site"):
        if old.get(key) != new.get(key):
            differences.append(f"{key}: {old.get(key)} in the reference, {new.get(key)} built")

    old_names = [pin["name"] for pin in old["pins"]]
    new_names = [pin["name"] for pin in new["pins"]]
    for missing in sorted(set(old_names) - set(new_names)):
        differences.append(f"pin {missing}: missing from the built LEF")
    for extra in sorted(set(new_names) - set(old_names)):
        differences.append(f"pin {extra}: not in the reference")
    common_old = [pin for pin in old_names if pin in new_names]
    common_new = [pin for pin in new_names if pin in old_names]
    if common_old != common_new:
        first = next(index for index, (a, b) in enumerate(zip(common_old, common_new)) if a != b)
        differences.append(f"pin order: position {first} holds {common_old[first]} in the reference, "
                           f"{common_new[first]} built")

    new_pins = {pin["name"]: pin for pin in new["pins"]}
    for pin in old["pins"]:
        other = new_pins.get(pin["name"])
        if other is None:
            continue
        for key in ("direction", "use", "shape"):
            if pin[key] != other[key]:
                differences.append(f"pin {pin['name']}: {key} {pin[key]} in the reference, {other[key]} built")
        if pin["ports"] != other["ports"]:
            old_shapes = sorted(shape for port in pin["ports"] for shape in port)
            new_shapes = sorted(shape for port in other["ports"] for shape in port)
            gone = [shape for shape in old_shapes if shape not in new_shapes]
            added = [shape for shape in new_shapes if shape not in old_shapes]
            text = lambda shape: f"{shape[0]} {shape[1]} {' '.join(f'{value:g}' for value in shape[2])}"
            if gone or added:
                differences.append(f"pin {pin['name']}: shapes {'; '.join(text(s) for s in gone) or 'none'} in the "
                                   f"reference, {'; '.join(text(s) for s in added) or 'none'} built")
            else:
                differences.append(f"pin {pin['name']}: the same shapes in other ports or order")
    return differences


def main():
    parser = argparse.ArgumentParser(description="compare a built LEF abstract with a reference abstract")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()
    try:
        reference = parse(args.reference)
        built = parse(args.lef)
    except (OSError, LefError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1

    differences = compare(reference, built, args.macro)
    macro = built.get(args.macro)
    pins = len(macro["pins"]) if macro else 0
    shapes = sum(len(port) for pin in macro["pins"] for port in pin["ports"]) if macro else 0
    for difference in differences:
        print(f"DIFF: {args.macro}: {difference}")
    if differences:
        print(f"FAIL: {args.macro}: {len(differences)} differences from {args.reference}")
        return 1
    print(f"abstract: {args.macro}: outline {macro['size']}, {pins} pins with {shapes} shapes, "
          f"their layers and order equal to {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
