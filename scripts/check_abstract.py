#!/usr/bin/env python3
"""usage: scripts/check_abstract.py [--order] REFERENCE ABSTRACT

Compares a block's LEF abstract with the reference abstract of the block it
replaces in the chip: the macro's name, SIZE and ORIGIN, and each pin's name,
direction, use and port shapes (layer and rectangle). Prints every difference
and exits 1 on any, or where either file can't be read in full.

With --order the abstract may have another die and other pin positions, as a
derivative laid out in an outline of its own: each pin must keep its name,
direction, use and layers, each signal pin the die edge its shapes touch and
its place in the order along that edge, and the die must be 1.5:1 (width over
height within 0.015). The order runs from south to north along the west and
east edges and from west to east along the others, by the centre of a pin's
shapes, and pins at the same place are taken by layer, then by name. A signal
pin that touches no edge, or more than one, is a difference. Supply pins are
stripes over the core and keep their layers only.
"""
import sys
from collections import Counter, defaultdict

# statements of a pin and of its ports that the check passes over
PIN_STATEMENTS = {"SHAPE"}
PORT_STATEMENTS = {"CLASS"}

# The floorplan makes the core 1.5:1 and adds the same pin-access margin on
# every side, which takes the die to 1.491 in the base and 1.490 with four lanes.
ASPECT = 1.5
ASPECT_TOLERANCE = 0.015

SUPPLY_USES = {"POWER", "GROUND"}

# edges in the order of the report, each with the axis it runs along
EDGES = ("west", "east", "south", "north")
ALONG = {"west": "y", "east": "y", "south": "x", "north": "x"}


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


def um(value, units):
    """A length in database units as microns, every digit kept."""
    return f"{value / units:.6f}".rstrip("0").rstrip(".")


def die_box(macro):
    """The die as (left, bottom, right, top)."""
    # LEF puts the macro's lower-left corner at minus its ORIGIN
    x, y = macro["origin"] or (0, 0)
    width, height = macro["size"]
    return -x, -y, width - x, height - y


def pin_edge(pin, box):
    """The edges the pin's shapes touch, each with the span of those shapes along it."""
    left, bottom, right, top = box
    spans = {}
    for _, x1, y1, x2, y2 in pin["shapes"]:
        for edge, touches, low, high in (("west", x1 <= left, y1, y2), ("east", x2 >= right, y1, y2),
                                         ("south", y1 <= bottom, x1, x2), ("north", y2 >= top, x1, x2)):
            if touches:
                have = spans.get(edge, (low, high))
                spans[edge] = (min(have[0], low), max(have[1], high))
    return spans


def layers(pin):
    return sorted({shape[0] for shape in pin["shapes"]})


def edge_pins(role, macro, units, differences):
    """Signal pins by edge as (twice the centre along the edge, layers, name), sorted."""
    box = die_box(macro)
    edges = defaultdict(list)
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in SUPPLY_USES:
            continue
        spans = pin_edge(pin, box)
        if len(spans) != 1:
            shapes = ", ".join(f"{shape[0]} ({' '.join(um(value, units) for value in shape[1:])})"
                               for shape in pin["shapes"])
            where = f"the {' and '.join(spans)} edges" if spans else "no edge"
            die = " ".join(um(value, units) for value in box)
            differences.append(f"{role} pin {name} lies on {where} of the die ({die}), shapes {shapes}")
            continue
        (edge, (low, high)), = spans.items()
        edges[edge].append((low + high, " ".join(layers(pin)), name))
    for pins in edges.values():
        pins.sort()
    return edges


def compare_order(reference, abstract, units):
    """The differences of the order comparison, one line each, and a report line per edge."""
    differences = []
    report = []
    width, height = abstract["size"]
    aspect = width / height if height > 0 else float("inf")
    report.append(f"die {um(width, units)} x {um(height, units)} um, aspect {aspect:.4f}, reference "
                  f"{um(reference['size'][0], units)} x {um(reference['size'][1], units)} um")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        differences.append(f"die aspect {aspect:.4f}, wanted {ASPECT:g} +/- {ASPECT_TOLERANCE:g}")

    # names, direction, use and layers
    for name in sorted(set(reference["pins"]) - set(abstract["pins"])):
        differences.append(f"pin {name} missing")
    for name in sorted(set(abstract["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name} not in the reference")
    common = set(reference["pins"]) & set(abstract["pins"])
    for name in sorted(common):
        want = reference["pins"][name]
        have = abstract["pins"][name]
        for field in ("direction", "use"):
            if have[field] != want[field]:
                differences.append(f"pin {name}: {field.upper()} {have[field]}, reference {want[field]}")
        if layers(have) != layers(want):
            differences.append(f"pin {name}: LAYER {' '.join(layers(have))}, reference {' '.join(layers(want))}")

    # edges
    reference_edges = edge_pins("reference", reference, units, differences)
    edges = edge_pins("abstract", abstract, units, differences)
    reference_edge = {pin[2]: edge for edge, pins in reference_edges.items() for pin in pins}
    edge_of = {pin[2]: edge for edge, pins in edges.items() for pin in pins}
    for name in sorted(common & set(reference_edge) & set(edge_of)):
        if edge_of[name] != reference_edge[name]:
            differences.append(f"pin {name} on the {edge_of[name]} edge, reference {reference_edge[name]}")

    # order along each edge, of the pins on it in both
    for edge in EDGES:
        pins = edges.get(edge, [])
        reference_pins = reference_edges.get(edge, [])
        kept = {pin[2] for pin in pins} & {pin[2] for pin in reference_pins}
        reference_pins = [pin for pin in reference_pins if pin[2] in kept]
        pins = [pin for pin in pins if pin[2] in kept]
        rank = {pin[2]: index for index, pin in enumerate(reference_pins)}
        centre = {pin[2]: um(pin[0] / 2, units) for pin in pins}
        reference_centre = {pin[2]: um(pin[0] / 2, units) for pin in reference_pins}
        crossed = 0
        for before, after in zip(pins, pins[1:]):
            if rank[before[2]] > rank[after[2]]:
                crossed += 1
                first, second = before[2], after[2]
                differences.append(
                    f"{edge} edge: {first} at {ALONG[edge]} {centre[first]} um before {second} at {centre[second]} um, "
                    f"reference {second} at {reference_centre[second]} um before {first} at {reference_centre[first]} um")
        if pins:
            report.append(
                f"{edge} edge: {len(pins)} pins on {', '.join(sorted({pin[1] for pin in pins}))}, "
                f"{ALONG[edge]} {centre[pins[0][2]]} to {centre[pins[-1][2]]} um, reference "
                f"{reference_centre[reference_pins[0][2]]} to {reference_centre[reference_pins[-1][2]]} um, "
                f"{f'{crossed} out of order' if crossed else 'order as the reference'}")
    return differences, report


def main():
    arguments = sys.argv[1:]
    order = arguments[:1] == ["--order"]
    if order:
        arguments = arguments[1:]
    if len(arguments) != 2:
        print(__doc__.strip().splitlines()[0])
        print("check_abstract: failed, no files given")
        return 1
    reference_path, abstract_path = arguments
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
        width, height = (um(value, reference_units) for value in macro["size"])
        shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
        print(f"{role} {path}: macro {macro['name']}, {width} x {height} um, {len(macro['pins'])} pins, {shapes} shapes")
    if order:
        differences, report = compare_order(reference, abstract, reference_units)
        for line in report:
            print(line)
    else:
        differences = compare(reference, abstract, reference_units)
    for line in differences:
        print(f"FAIL {line}")
    if differences:
        print(f"check_abstract: failed, {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        return 1
    if order:
        supply = sum(pin["use"] in SUPPLY_USES for pin in reference["pins"].values())
        width, height = abstract["size"]
        print(f"check_abstract: passed, {len(reference['pins']) - supply} signal pins on the reference's edges, "
              f"layers and order, {supply} supply pins on its layers, die {width / height:.3f}:1")
        return 0
    print(f"check_abstract: passed, {len(reference['pins'])} pins match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
