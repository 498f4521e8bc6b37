#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_dropin.py
# Final DEF and abstract against the release 1.0 reference
# ----------------------------------------------------------------------

import argparse
import json
import sys

SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 5


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------
# DEF up to the end of the PINS section
# ----------------------------------------------------------------------

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA", "ROW",
          "TRACKS", "GCELLGRID", "HISTORY")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
                    "COMPONENTMASKSHIFT", "COMPONENTS")
LATER_SECTIONS = ("PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
                  "BEGINEXT")


def def_statements(path):
    words = []
    skipping = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # The components are most of the file before the pins
            if skipping:
                if line.startswith("END ") and line.split()[:2] == ["END", skipping]:
                    skipping = None
                continue
            line = line.split("#", 1)[0]
            tokens = line.split()
            if not tokens:
                continue
            if not words and tokens[0] in SKIPPED_SECTIONS:
                skipping = tokens[0]
                continue
            if not words and tokens[0] == "END":
                yield number, tokens
                if tokens == ["END", "PINS"]:
                    return
                continue
            words.extend(tokens)
            if words[-1] == ";":
                yield number, words[:-1]
                words = []
    if skipping:
        raise Unparsed(f"{path}: no END {skipping}")
    raise Unparsed(f"{path}: no END PINS")


def numbers(words, path, number):
    try:
        return [int(word) for word in words]
    except ValueError:
        raise Unparsed(f"{path}:{number}: not a number in {' '.join(words)}") from None


def point(words, index, path, number):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise Unparsed(f"{path}:{number}: no point at {' '.join(words[index:index + 4])}")
    return numbers(words[index + 1:index + 3], path, number)


def read_def_pin(words, path, number):
    name = words[1]
    direction = None
    use = "SIGNAL"
    ports = []
    index = 2
    while index < len(words):
        if words[index] != "+" or index + 1 == len(words):
            raise Unparsed(f"{path}:{number}: pin {name}: unread {' '.join(words[index:index + 4])}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            value = words[index]
            direction = value if keyword == "DIRECTION" else direction
            use = value if keyword == "USE" else use
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            ports.append({"placement": None, "shapes": []})
        elif keyword == "LAYER":
            if not ports:
                ports.append({"placement": None, "shapes": []})
            layer = words[index]
            x0, y0 = point(words, index + 1, path, number)
            x1, y1 = point(words, index + 5, path, number)
            ports[-1]["shapes"].append([layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)])
            index += 9
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if not ports:
                ports.append({"placement": None, "shapes": []})
            x, y = point(words, index, path, number)
            ports[-1]["placement"] = [keyword, x, y, words[index + 4]]
            index += 5
        else:
            raise Unparsed(f"{path}:{number}: pin {name}: unread + {keyword}")
    if direction is None:
        raise Unparsed(f"{path}:{number}: pin {name} has no DIRECTION")
    for port in ports:
        if port["placement"] is None or not port["shapes"]:
            raise Unparsed(f"{path}:{number}: pin {name} has a port without placement or shapes")
    rows = sorted([port["placement"] + [sorted(port["shapes"])] for port in ports])
    return [name, direction, use, rows]


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "tracks": [], "pins": None}
    declared = None
    in_pins = False
    for number, words in def_statements(path):
        keyword = words[0]
        if in_pins:
            if words == ["END", "PINS"]:
                break
            if keyword != "-" or len(words) < 2:
                raise Unparsed(f"{path}:{number}: unread in PINS: {' '.join(words[:6])}")
            pin = read_def_pin(words, path, number)
            if pin[0] in design["pins"]:
                raise Unparsed(f"{path}:{number}: pin {pin[0]} twice")
            design["pins"][pin[0]] = pin
        elif keyword == "PINS":
            in_pins = True
            declared = numbers(words[1:2], path, number)[0] if len(words) == 2 else None
            design["pins"] = {}
        elif keyword == "END":
            raise Unparsed(f"{path}:{number}: {' '.join(words)} before the pins")
        elif keyword in LATER_SECTIONS:
            raise Unparsed(f"{path}:{number}: {keyword} before any PINS section")
        elif keyword not in HEADER:
            raise Unparsed(f"{path}:{number}: unread statement {keyword}")
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = numbers(words[3:4], path, number)[0]
        elif keyword == "DIEAREA":
            if len(words) != 9:
                raise Unparsed(f"{path}:{number}: DIEAREA is no rectangle")
            x0, y0 = point(words, 1, path, number)
            x1, y1 = point(words, 5, path, number)
            design["die"] = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
        elif keyword == "ROW":
            design["rows"].append(read_row(words, path, number))
        elif keyword == "TRACKS":
            if len(words) < 9 or words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
                raise Unparsed(f"{path}:{number}: unread TRACKS {' '.join(words[1:])}")
            start, count, step = numbers([words[2], words[4], words[6]], path, number)
            for layer in words[8:]:
                design["tracks"].append([layer, words[1], start, count, step])
    if design["pins"] is None:
        raise Unparsed(f"{path}: no PINS section")
    if declared is not None and declared != len(design["pins"]):
        raise Unparsed(f"{path}: PINS declares {declared} pins and holds {len(design['pins'])}")
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise Unparsed(f"{path}: no UNITS, DIEAREA or ROW before the pins")
    return design


# ROW name site x y orient DO nx BY 1 STEP sx 0, as x0 y x1
def read_row(words, path, number):
    if len(words) != 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP" or words[9] != "1":
        raise Unparsed(f"{path}:{number}: unread ROW {' '.join(words[1:])}")
    x, y, count, step = numbers([words[3], words[4], words[7], words[11]], path, number)
    if step <= 0:
        raise Unparsed(f"{path}:{number}: ROW {words[1]} gives no site width")
    return [x, y, x + count * step]


# The rows' bounding box, one row height above the top row
def core_area(design):
    rows = design["rows"]
    levels = sorted({row[1] for row in rows})
    if len(levels) < 2:
        raise Unparsed("the rows give no row height")
    height = min(upper - lower for lower, upper in zip(levels, levels[1:]))
    return [min(row[0] for row in rows), levels[0], max(row[2] for row in rows), levels[-1] + height]


# Every period-th track across a layer's preferred direction, from its first
def def_reserved(design, layer, axis, period):
    statements = sorted([start, count, step] for name, direction, start, count, step in design["tracks"]
                        if name == layer and direction == axis)
    if not statements:
        raise Unparsed(f"no TRACKS {axis} for {layer}")
    centres = sorted({start + index * step for start, count, step in statements for index in range(count)})
    return {"layer": layer, "axis": axis, "period": period, "tracks": statements,
            "reserved": runs([[centre, centre] for centre in centres[::period]])}


# Equally spaced intervals as [low, high, step, count]
def runs(intervals):
    result = []
    for low, high in intervals:
        if result:
            first_low, first_high, step, count = result[-1]
            if high - low == first_high - first_low and (count == 1 or low - first_low == count * step):
                result[-1] = [first_low, first_high, low - first_low if count == 1 else step, count + 1]
                continue
        result.append([low, high, 0, 1])
    return result


# ----------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------

def read_abstract(path, reserved_layers):
    abstract = {"units": None, "macro": None, "class": None, "foreign": None, "origin": [0, 0],
                "size": None, "pins": {}, "reserved": {layer: [] for layer in reserved_layers}}
    block = []
    pin = None
    port = None
    layer = None

    def to_dbu(values, number):
        if abstract["units"] is None:
            raise Unparsed(f"{path}:{number}: geometry before DATABASE MICRONS")
        try:
            return [round(float(value) * abstract["units"]) for value in values]
        except ValueError:
            raise Unparsed(f"{path}:{number}: not a number in {' '.join(values)}") from None

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            where = block[-1] if block else None
            ended = words[-1] == ";"
            values = words[1:-1] if ended else words[1:]
            keyword = words[0]

            # Library level
            if where is None and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and ended:
                continue
            if where is None and words == ["UNITS"]:
                block.append("UNITS")
            elif where == "UNITS" and keyword == "DATABASE" and values[:1] == ["MICRONS"] and ended:
                abstract["units"] = int(float(values[1]))
            elif where == "UNITS" and words == ["END", "UNITS"]:
                block.pop()
            elif where is None and keyword == "MACRO" and len(words) == 2:
                if abstract["macro"] is not None:
                    raise Unparsed(f"{path}:{number}: a second MACRO {words[1]}")
                abstract["macro"] = words[1]
                block.append("MACRO")
            elif where is None and words == ["END", "LIBRARY"]:
                break

            # Macro level
            elif where == "MACRO" and keyword == "CLASS" and ended:
                abstract["class"] = " ".join(values)
            elif where == "MACRO" and keyword == "FOREIGN" and ended:
                abstract["foreign"] = [values[0]] + to_dbu(values[1:3], number)
            elif where == "MACRO" and keyword == "ORIGIN" and ended and len(values) == 2:
                abstract["origin"] = to_dbu(values, number)
            elif where == "MACRO" and keyword == "SIZE" and ended and len(values) == 3 and values[1] == "BY":
                abstract["size"] = to_dbu([values[0], values[2]], number)
            elif where == "MACRO" and keyword in ("SYMMETRY", "SITE") and ended:
                continue
            elif where == "MACRO" and keyword == "PIN" and len(words) == 2:
                if words[1] in abstract["pins"]:
                    raise Unparsed(f"{path}:{number}: pin {words[1]} twice")
                pin = [words[1], None, "SIGNAL", []]
                abstract["pins"][words[1]] = pin
                block.append("PIN")
            elif where == "MACRO" and words == ["OBS"]:
                block.append("OBS")
                layer = None
            elif where == "MACRO" and words == ["END", abstract["macro"]]:
                block.pop()

            # Pin level
            elif where == "PIN" and keyword == "DIRECTION" and ended:
                pin[1] = " ".join(values)
            elif where == "PIN" and keyword == "USE" and ended:
                pin[2] = " ".join(values)
            elif where == "PIN" and words == ["PORT"]:
                port = []
                pin[3].append(port)
                layer = None
                block.append("PORT")
            elif where == "PIN" and words == ["END", pin[0]]:
                if pin[1] is None or not pin[3] or not all(pin[3]):
                    raise Unparsed(f"{path}:{number}: pin {pin[0]} has no DIRECTION or an empty port")
                pin[3] = sorted(sorted(shapes) for shapes in pin[3])
                block.pop()

            # Geometry of a port or of the obstructions
            elif where in ("PORT", "OBS") and keyword == "LAYER" and ended and len(values) == 1:
                layer = values[0]
            elif where in ("PORT", "OBS") and keyword == "RECT" and ended and layer:
                corners = values[2:] if values[:1] == ["MASK"] else values
                if len(corners) != 4:
                    raise Unparsed(f"{path}:{number}: unread RECT {' '.join(values)}")
                x0, y0, x1, y1 = to_dbu(corners, number)
                shape = [layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
                if where == "PORT":
                    port.append(shape)
                if layer in abstract["reserved"]:
                    abstract["reserved"][layer].append(shape[1:])
            elif where in ("PORT", "OBS") and words == ["END"]:
                block.pop()
            else:
                raise Unparsed(f"{path}:{number}: unread line: {line.strip()}")
    if block:
        raise Unparsed(f"{path}: ends inside {block[-1]}")
    if abstract["units"] is None or abstract["macro"] is None or abstract["size"] is None:
        raise Unparsed(f"{path}: no DATABASE MICRONS, MACRO or SIZE")
    return abstract


# Bands across the layer that no pin or obstruction touches along the whole
# die, which is where the cluster can route over the block
def abstract_reserved(abstract, layer, axis):
    width, height = abstract["size"]
    low_edge, high_edge = (0, height) if axis == "Y" else (0, width)
    covered = sorted((y0, y1) if axis == "Y" else (x0, x1)
                     for x0, y0, x1, y1 in abstract["reserved"].get(layer, []))
    bands = []
    position = low_edge
    for start, end in covered:
        if start > position:
            bands.append([position, min(start, high_edge)])
        position = max(position, end)
    if position < high_edge:
        bands.append([position, high_edge])
    return {"layer": layer, "axis": axis, "open": runs(bands)}


# ----------------------------------------------------------------------
# Records compared with the reference
# ----------------------------------------------------------------------

def def_record(path, reserved):
    design = read_def(path)
    pins = design["pins"].values()
    return {
        "units": design["units"],
        "die": design["die"],
        "core": core_area(design),
        "signal_pins": sorted(pin for pin in pins if pin[2] not in SUPPLY_USES),
        "supply_pins": sorted(pin for pin in pins if pin[2] in SUPPLY_USES),
        "reserved_tracks": [def_reserved(design, item["layer"], item["axis"], item["period"])
                            for item in reserved],
    }


def abstract_record(path, reserved):
    abstract = read_abstract(path, [item["layer"] for item in reserved])
    pins = abstract["pins"].values()
    return {
        "units": abstract["units"],
        "outline": {"macro": abstract["macro"], "class": abstract["class"], "foreign": abstract["foreign"],
                    "origin": abstract["origin"], "size": abstract["size"]},
        "signal_pins": sorted(pin for pin in pins if pin[2] not in SUPPLY_USES),
        "supply_pins": sorted(pin for pin in pins if pin[2] in SUPPLY_USES),
        "reserved_tracks": [abstract_reserved(abstract, item["layer"], item["axis"]) for item in reserved],
    }


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

class Checker:
    def __init__(self):
        self.passes = 0
        self.failures = 0

    def result(self, name, differences, detail):
        status = "FAIL" if differences else "PASS"
        print(f"{status}  {name:26s} {detail}")
        for difference in differences[:SHOWN]:
            print(f"      {difference}")
        if len(differences) > SHOWN:
            print(f"      and {len(differences) - SHOWN} more")
        if differences:
            self.failures += 1
        else:
            self.passes += 1

    def failed(self, name, error):
        print(f"FAIL  {name:26s} {error}")
        self.failures += 1


def compact(value):
    return json.dumps(value, separators=(",", ":"))


def compare_values(checker, name, built, reference, detail):
    if built == reference:
        checker.result(name, [], detail)
    else:
        checker.result(name, [f"built {compact(built)}", f"reference {compact(reference)}"],
                       "differs from the reference")


# A DEF port is [status, x, y, orient, shapes], an abstract port its shapes
def port_shapes(port):
    return port[4] if isinstance(port[0], str) else port


def shape_counts(pin):
    counts = {}
    for port in pin[3]:
        for shape in port_shapes(port):
            counts[shape[0]] = counts.get(shape[0], 0) + 1
    return " ".join(f"{count} {layer}" for layer, count in sorted(counts.items()))


# Supply pins hold hundreds of shapes, so only the first changed ones are shown
def shape_difference(built, reference):
    if [port[:4] for port in built[3] if isinstance(port[0], str)] != \
            [port[:4] for port in reference[3] if isinstance(port[0], str)] or built[1:3] != reference[1:3] \
            or len(built[3]) != len(reference[3]):
        return f"{built[0]} is {compact([built[1], built[2]] + [port[:4] for port in built[3]])}, reference " \
               f"{compact([reference[1], reference[2]] + [port[:4] for port in reference[3]])}"
    built_shapes = {tuple(shape) for port in built[3] for shape in port_shapes(port)}
    reference_shapes = {tuple(shape) for port in reference[3] for shape in port_shapes(port)}
    added = sorted(built_shapes - reference_shapes)
    removed = sorted(reference_shapes - built_shapes)
    text = f"{built[0]}: {len(added)} new and {len(removed)} lacking shapes"
    if added:
        text += f", first new {compact(list(added[0]))}"
    if removed:
        text += f", first lacking {compact(list(removed[0]))}"
    return text


def compare_pins(checker, name, built, reference, shapes=False):
    built_pins = {pin[0]: pin for pin in built}
    reference_pins = {pin[0]: pin for pin in reference}
    missing = sorted(set(reference_pins) - set(built_pins))
    extra = sorted(set(built_pins) - set(reference_pins))
    changed = sorted(pin for pin in set(built_pins) & set(reference_pins) if built_pins[pin] != reference_pins[pin])
    differences = [f"{pin} missing" for pin in missing] + [f"{pin} not in the reference" for pin in extra]
    for pin in changed:
        if shapes:
            differences.append(shape_difference(built_pins[pin], reference_pins[pin]))
        else:
            differences.append(f"{pin} is {compact(built_pins[pin][1:])}, reference "
                               f"{compact(reference_pins[pin][1:])}")
    if differences:
        detail = f"{len(changed)} of {len(reference_pins)} differ, {len(missing)} missing, {len(extra)} extra"
    elif shapes:
        detail = ", ".join(f"{pin[0]} {shape_counts(pin)} shapes" for pin in reference)
    else:
        detail = f"{len(reference_pins)} pins"
    checker.result(name, differences, detail)


# One difference line for each layer whose tracks differ
def compare_tracks(checker, name, built, reference, detail):
    built_layers = {item["layer"]: item for item in built}
    differences = []
    for item in reference:
        if built_layers.get(item["layer"]) != item:
            differences.append(f"{item['layer']} built {compact(built_layers.get(item['layer']))}")
            differences.append(f"{item['layer']} reference {compact(item)}")
    checker.result(name, differences, "differs from the reference" if differences else detail)


def describe_tracks(items, key):
    parts = []
    for item in items:
        first, _, step, count = item[key][0]
        parts.append(f"{item['layer']} {item['axis']} {count} from {first} every {step}")
    return ", ".join(parts)


def check_def(checker, path, reference):
    try:
        built = def_record(path, reference["reserved_tracks"])
    except (Unparsed, OSError, ValueError, IndexError) as error:
        checker.failed("DEF read", error)
        return
    units = reference["units"]
    die = reference["die"]
    compare_values(checker, "DEF die area", [built["units"], built["die"]], [units, die],
                   f"{' '.join(map(str, die))} ({(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um)")
    compare_values(checker, "DEF core area", built["core"], reference["core"],
                   " ".join(map(str, reference["core"])))
    compare_pins(checker, "DEF signal pins", built["signal_pins"], reference["signal_pins"])
    compare_pins(checker, "DEF supply pins", built["supply_pins"], reference["supply_pins"], shapes=True)
    compare_tracks(checker, "DEF reserved tracks", built["reserved_tracks"], reference["reserved_tracks"],
                   describe_tracks(reference["reserved_tracks"], "reserved"))


def check_abstract(checker, path, reference, reserved):
    try:
        built = abstract_record(path, reserved)
    except (Unparsed, OSError, ValueError, IndexError) as error:
        checker.failed("abstract read", error)
        return
    outline = reference["outline"]
    compare_values(checker, "abstract outline", [built["units"], built["outline"]], [reference["units"], outline],
                   f"{outline['macro']} {outline['class']} {outline['size'][0] / reference['units']:.3f} x "
                   f"{outline['size'][1] / reference['units']:.3f} um")
    compare_pins(checker, "abstract signal pins", built["signal_pins"], reference["signal_pins"])
    compare_pins(checker, "abstract supply pins", built["supply_pins"], reference["supply_pins"], shapes=True)
    compare_tracks(checker, "abstract reserved tracks", built["reserved_tracks"], reference["reserved_tracks"],
                   ", ".join(f"{item['layer']} {sum(run[3] for run in item['open'])} open bands"
                             for item in reference["reserved_tracks"]))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Final DEF and abstract against the release 1.0 reference")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the build")
    parser.add_argument("--lef", required=True, help="abstract LEF of the build")
    parser.add_argument("--reference", required=True, help="reference written by dropin_reference.py")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        with open(arguments.reference) as handle:
            reference = json.load(handle)
        source = reference["source"]
        reference_def = reference["def"]
        reference_abstract = reference["abstract"]
        reserved = [{"layer": item["layer"], "axis": item["axis"], "period": item["period"]}
                    for item in reference_def["reserved_tracks"]]
        if not reserved:
            raise ValueError("no reserved tracks")
    except (OSError, ValueError, KeyError, TypeError) as error:
        checker.failed("reference read", f"{arguments.reference}: {error}")
    else:
        print(f"reference: {source}")
        check_def(checker, arguments.def_path, reference_def)
        check_abstract(checker, arguments.lef, reference_abstract, reserved)

    print(f"{checker.passes} passed, {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
