#!/usr/bin/env python3
"""usage: scripts/check_abstract.py REFERENCE ABSTRACT

Compares a block's LEF abstract with the reference abstract of the block it
replaces in the chip: the macro's name, SIZE and ORIGIN, and each pin's name,
direction, use and port shapes (layer and rectangle). Prints every difference
and exits 1 on any, or where either file can't be read in full.
"""
import sys
from collections import Counter

# statements of a pin and of its ports that the check passes over
PIN_STATEMENTS = {"SHAPE"}
PORT_STATEMENTS = {"CLASS"}


class ParseError(Exception):
    pass


def statements(text):
    """LEF statements as token lists, comments dropped, each ended by ';' or a line end."""
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for part in line.split(";"):
            tokens = part.split()
            if tokens:
                yield number, tokens


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    units = 1000
    macros = {}
    macro = pin = None
    in_port = in_obs = False
    for number, tokens in statements(text):
        keyword = tokens[0]
        where = f"{path}:{number}"
        if macro is None:
            if keyword == "DATABASE" and len(tokens) == 3 and tokens[1] == "MICRONS":
                units = int(tokens[2])
            elif keyword == "MACRO" and len(tokens) == 2:
                macro = {"name": tokens[1], "size": None, "origin": None, "pins": {}}
                macros[tokens[1]] = macro
            continue
        if pin is not None:
            if in_port:
                if keyword == "END" and len(tokens) == 1:
                    in_port = False
                elif keyword == "LAYER" and len(tokens) >= 2:
                    layer = tokens[1]
                elif keyword == "RECT":
                    numbers = tokens[3:] if tokens[1:2] == ["MASK"] else tokens[1:]
                    if len(numbers) != 4 or layer is None:
                        raise ParseError(f"{where}: pin {pin['name']}: unread shape {' '.join(tokens)}")
                    x1, y1, x2, y2 = (round(float(value) * units) for value in numbers)
                    pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif keyword not in PORT_STATEMENTS:
                    raise ParseError(f"{where}: pin {pin['name']}: unread port statement {' '.join(tokens)}")
            elif keyword == "END" and tokens[1:] == [pin["name"]]:
                if not pin["shapes"]:
                    raise ParseError(f"{where}: pin {pin['name']} has no port shapes")
                macro["pins"][pin["name"]] = pin
                pin = None
            elif keyword == "PORT" and len(tokens) == 1:
                in_port = True
                layer = None
            elif keyword in ("DIRECTION", "USE") and len(tokens) >= 2:
                pin[keyword.lower()] = " ".join(tokens[1:])
            elif keyword not in PIN_STATEMENTS:
                raise ParseError(f"{where}: pin {pin['name']}: unread statement {' '.join(tokens)}")
            continue
        if in_obs:
            in_obs = not (keyword == "END" and len(tokens) == 1)
        elif keyword == "PIN" and len(tokens) == 2:
            if tokens[1] in macro["pins"]:
                raise ParseError(f"{where}: pin {tokens[1]} given twice")
            pin = {"name": tokens[1], "direction": None, "use": None, "shapes": []}
        elif keyword == "OBS" and len(tokens) == 1:
            in_obs = True
        elif keyword == "SIZE" and len(tokens) == 4 and tokens[2] == "BY":
            macro["size"] = (round(float(tokens[1]) * units), round(float(tokens[3]) * units))
        elif keyword == "ORIGIN" and len(tokens) == 3:
            macro["origin"] = (round(float(tokens[1]) * units), round(float(tokens[2]) * units))
        elif keyword == "END" and tokens[1:] == [macro["name"]]:
            macro = None
    if pin is not None or macro is not None:
        raise ParseError(f"{path}: ends inside {'pin ' + pin['name'] if pin else 'macro ' + macro['name']}")
    return units, macros


def microns(values, units, separator=" "):
    return separator.join(f"{value / units:g}" for value in values)


def shape_text(shape, units):
    return f"{shape[0]} ({microns(shape[1:], units)})"


def compare(reference, abstract, units):
    """The differences between two macros, one line each."""
    differences = []
    if abstract["size"] != reference["size"]:
        differences.append(f"SIZE {microns(abstract['size'], units, ' x ')} um, reference {microns(reference['size'], units, ' x ')} um")
    # LEF's ORIGIN is 0 0 where a macro gives none
    reference_origin = reference["origin"] or (0, 0)
    origin = abstract["origin"] or (0, 0)
    if origin != reference_origin:
        differences.append(f"ORIGIN {microns(origin, units)}, reference {microns(reference_origin, units)}")
    for name in sorted(set(reference["pins"]) - set(abstract["pins"])):
        differences.append(f"pin {name} missing")
    for name in sorted(set(abstract["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name} not in the reference")
    for name in sorted(set(reference["pins"]) & set(abstract["pins"])):
        want = reference["pins"][name]
        have = abstract["pins"][name]
        for field in ("direction", "use"):
            if have[field] != want[field]:
                differences.append(f"pin {name}: {field.upper()} {have[field]}, reference {want[field]}")
        extra = Counter(have["shapes"]) - Counter(want["shapes"])
        lost = Counter(want["shapes"]) - Counter(have["shapes"])
        if extra or lost:
            differences.append(
                f"pin {name}: shapes {', '.join(shape_text(s, units) for s in sorted(extra.elements())) or 'none'}"
                f", reference {', '.join(shape_text(s, units) for s in sorted(lost.elements())) or 'none'}")
    return differences


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[0])
        print("check_abstract: failed, no files given")
        return 1
    reference_path, abstract_path = sys.argv[1:]
    read = {}
    for role, path in (("reference", reference_path), ("abstract", abstract_path)):
        try:
            read[role] = read_abstract(path)
        except OSError as error:
            print(f"check_abstract: failed, no {role} {path} ({error.strerror})")
            return 1
        except (ParseError, ValueError) as error:
            print(f"check_abstract: failed, {role} not read: {error}")
            return 1

    reference_units, reference_macros = read["reference"]
    units, macros = read["abstract"]
    if len(reference_macros) != 1:
        print(f"check_abstract: failed, the reference holds {len(reference_macros)} macros, not one")
        return 1
    reference = next(iter(reference_macros.values()))
    if reference["name"] not in macros:
        print(f"check_abstract: failed, no macro {reference['name']} in {abstract_path}")
        return 1
    abstract = macros[reference["name"]]
    for role, macro in (("reference", reference), ("abstract", abstract)):
        if macro["size"] is None:
            print(f"check_abstract: failed, the {role} macro {macro['name']} has no SIZE")
            return 1
        if not macro["pins"]:
            print(f"check_abstract: failed, the {role} macro {macro['name']} has no pins")
            return 1
    # both in the reference's units
    if units != reference_units:
        scale = reference_units / units
        abstract["size"] = tuple(round(value * scale) for value in abstract["size"])
        if abstract["origin"]:
            abstract["origin"] = tuple(round(value * scale) for value in abstract["origin"])
        for pin in abstract["pins"].values():
            pin["shapes"] = [(shape[0], *(round(value * scale) for value in shape[1:])) for shape in pin["shapes"]]

    for role, path, macro in (("reference", reference_path, reference), ("abstract ", abstract_path, abstract)):
        width, height = (value / reference_units for value in macro["size"])
        shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
        print(f"{role} {path}: macro {macro['name']}, {width:g} x {height:g} um, {len(macro['pins'])} pins, {shapes} shapes")
    differences = compare(reference, abstract, reference_units)
    for line in differences:
        print(f"FAIL {line}")
    if differences:
        print(f"check_abstract: failed, {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        return 1
    print(f"check_abstract: passed, {len(reference['pins'])} pins match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
