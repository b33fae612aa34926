#!/usr/bin/env python3
"""Compare the pins and size of two LEF abstracts of nls_top.

usage: lef_compare.py REFERENCE_LEF LEF

Every pin of REFERENCE_LEF must be in LEF with the same direction and use and
exactly the same shapes on the same layers, LEF must have no other pin, and
the macro's name, class, origin and size must be the same. Obstructions are
not compared.
"""

import re
import sys
from pathlib import Path


class AbstractError(Exception):
    pass


def parse(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise AbstractError(str(error))
    macros = {}
    macro = None
    pin = None
    port = False
    obstruction = False
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path}:{number}"
        if macro is None:
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "pins": {}, "fields": {}}
                macros[words[1]] = macro
            continue
        if obstruction:
            if words == ["END"]:
                obstruction = False
            continue
        if pin is None:
            if words[0] == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise AbstractError(f"{where}: pin {words[1]} given twice")
                pin = {"DIRECTION": None, "USE": None, "shapes": []}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
            elif words[0] == "OBS":
                obstruction = True
            elif words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                macro["fields"][words[0]] = " ".join(words[1:])
            elif words == ["END", macro["name"]]:
                macro = None
            else:
                raise AbstractError(f"{where}: unparsed line '{raw.strip()}'")
            continue
        if port:
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                try:
                    box = tuple(round(float(value) * 1000) for value in words[1:])
                except ValueError:
                    raise AbstractError(f"{where}: unparsed rectangle '{raw.strip()}'")
                pin["shapes"].append((layer, box))
            elif words == ["END"]:
                port = False
                layer = None
            else:
                raise AbstractError(f"{where}: unparsed port line '{raw.strip()}'")
            continue
        if words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
            pin[words[0]] = words[1]
        elif words == ["PORT"]:
            port = True
        elif words == ["END", pin_name]:
            if not pin["shapes"]:
                raise AbstractError(f"{where}: pin {pin_name} has no shape")
            pin = None
        else:
            raise AbstractError(f"{where}: unparsed pin line '{raw.strip()}'")
    if macro is not None:
        raise AbstractError(f"{path}: macro {macro['name']} is not closed")
    if len(macros) != 1:
        raise AbstractError(f"{path} holds {len(macros)} macros, not one")
    return next(iter(macros.values()))


def describe(shapes):
    return ", ".join(f"{layer} ({' '.join(f'{value / 1000:g}' for value in box)})" for layer, box in sorted(shapes)[:3]) + \
        (f" and {len(shapes) - 3} more" if len(shapes) > 3 else "")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    reference_path, path = sys.argv[1:]
    try:
        reference = parse(reference_path)
        abstract = parse(path)
    except AbstractError as error:
        print(f"FAIL  abstract comparison: {error}")
        return 1

    failures = []
    if reference["name"] != abstract["name"]:
        failures.append(f"macro {abstract['name']} where {reference_path} has {reference['name']}")
    for field in ("CLASS", "ORIGIN", "SIZE"):
        ours, theirs = reference["fields"].get(field), abstract["fields"].get(field)
        if ours != theirs:
            failures.append(f"{field} {theirs} where {reference_path} has {ours}")
    missing = sorted(set(reference["pins"]) - set(abstract["pins"]))
    extra = sorted(set(abstract["pins"]) - set(reference["pins"]))
    for name in missing:
        failures.append(f"pin {name} is missing")
    for name in extra:
        failures.append(f"pin {name} is not in {reference_path}")
    same = 0
    layers = {}
    for name in sorted(set(reference["pins"]) & set(abstract["pins"])):
        ours, theirs = reference["pins"][name], abstract["pins"][name]
        for field in ("DIRECTION", "USE"):
            if ours[field] != theirs[field]:
                failures.append(f"pin {name}: {field} {theirs[field]} where {reference_path} has {ours[field]}")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            moved = sorted(set(ours["shapes"]) ^ set(theirs["shapes"]))
            failures.append(f"pin {name} moved: {describe([shape for shape in moved if shape in theirs['shapes']])} "
                            f"where {reference_path} has {describe([shape for shape in moved if shape in ours['shapes']])}")
        else:
            same += 1
            for layer in {layer for layer, _ in ours["shapes"]}:
                layers[layer] = layers.get(layer, 0) + 1

    print(f"{'layer':<6} {'pins':>5}")
    for layer in sorted(layers):
        print(f"{layer:<6} {layers[layer]:>5}")
    for failure in failures:
        print(f"FAIL  {failure}")
    size = abstract["fields"].get("SIZE", "none")
    verdict = "PASS" if not failures else "FAIL"
    print(f"{verdict}  {path} against {reference_path}: {same} of {len(reference['pins'])} pins at the same "
          f"places on the same layers, size {size}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
