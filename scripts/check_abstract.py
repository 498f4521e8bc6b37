#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_abstract.py
# Reserved cluster tracks in the block's abstract
# ----------------------------------------------------------------------

import argparse
import re
import sys


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    layers = re.search(r"^set\s+reserved_layers\s+\{([^}]*)\}", text, re.M)
    period = re.search(r"^set\s+reserved_period\s+(\d+)", text, re.M)
    if not layers or not period:
        raise CheckError(f"{path} sets no reserved_layers or reserved_period")
    return layers.group(1).split(), int(period.group(1))


# Direction, width and spacing of each routing layer, in microns
def read_technology(path, names):
    layers = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = words[1]
                layers[current] = {}
            elif current and words[0] == "END" and len(words) >= 2 and words[1] == current:
                current = None
            elif current and words[0] == "DIRECTION":
                layers[current]["direction"] = words[1]
            elif current and words[0] == "WIDTH" and "width" not in layers[current]:
                layers[current]["width"] = float(words[1])
            elif current and words[0] == "SPACING" and len(words) == 3 and "spacing" not in layers[current]:
                layers[current]["spacing"] = float(words[1])
    for name in names:
        missing = {"direction", "width", "spacing"} - set(layers.get(name, {}))
        if missing:
            raise CheckError(f"{path} gives no {', '.join(sorted(missing))} for {name}")
    return layers


# Units, die and track patterns from the header of the DEF
def read_tracks(path):
    units = None
    die = None
    tracks = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise CheckError(f"{path}: DIEAREA is no rectangle")
                die = tuple(numbers)
            elif words[0] == "TRACKS":
                match = re.match(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(.+?)\s*;",
                                 line.strip())
                if not match:
                    raise CheckError(f"{path}: unread TRACKS statement: {line.strip()}")
                axis, start, count, step, layers = match.groups()
                for layer in layers.split():
                    tracks.append((layer, axis, int(start), int(count), int(step)))
    if units is None or die is None or not tracks:
        raise CheckError(f"{path}: no UNITS, DIEAREA or TRACKS before the components")
    return units, die, tracks


# Rectangles on the given layers, in microns, as (x0, y0, x1, y1, kind)
def read_abstract(path, names):
    units = None
    size = None
    origin = (0.0, 0.0)
    shapes = {name: [] for name in names}
    kind = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = int(float(words[2]))
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                kind = "PIN " + words[1]
            elif words[0] == "OBS":
                kind = "OBS"
            elif words[0] == "LAYER" and kind:
                layer = words[1]
            elif words[0] == "END" and len(words) == 1 and kind == "OBS":
                kind = None
                layer = None
            elif words[0] == "END" and kind and kind.startswith("PIN") and len(words) == 2:
                kind = None
                layer = None
            elif layer in shapes and words[0] == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4:
                    raise CheckError(f"{path}:{number}: unread RECT: {line.strip()}")
                x0, y0, x1, y1 = (float(value) for value in values)
                shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), kind))
            elif layer in shapes and words[0] in ("POLYGON", "PATH", "VIA"):
                raise CheckError(f"{path}:{number}: {words[0]} on {layer} is not read by this check")
    if units is None or size is None:
        raise CheckError(f"{path}: no DATABASE MICRONS or SIZE")
    return units, size, origin, shapes


# ----------------------------------------------------------------------
# Open intervals across the preferred direction
# ----------------------------------------------------------------------

# Free intervals [low, high] of the cross axis in one slab along the track
def free_intervals(blocked, low, high):
    free = []
    position = low
    for start, end in sorted(blocked):
        if start > position:
            free.append((position, start))
        position = max(position, end)
    if position < high:
        free.append((position, high))
    return free


def check_layer(name, technology, tracks, die, shapes, period, to_dbu):
    horizontal = technology["direction"] == "HORIZONTAL"
    width = to_dbu(technology["width"])
    spacing = to_dbu(technology["spacing"])
    keep = width // 2 + spacing
    axis = "Y" if horizontal else "X"

    # Track centres across the preferred direction, every period-th reserved
    patterns = [track for track in tracks if track[0] == name and track[1] == axis]
    if not patterns:
        raise CheckError(f"the DEF has no TRACKS {axis} for {name}")
    centres = sorted({start + index * step for _, _, start, count, step in patterns for index in range(count)})
    reserved = centres[::period]

    # Along is the preferred direction, across the other one
    along_low, along_high = (die[0], die[2]) if horizontal else (die[1], die[3])
    across_low, across_high = (die[1], die[3]) if horizontal else (die[0], die[2])
    rectangles = []
    for x0, y0, x1, y1, kind in shapes:
        x0, y0, x1, y1 = (to_dbu(value) for value in (x0, y0, x1, y1))
        if horizontal:
            rectangles.append((x0, x1, y0, y1, kind))
        else:
            rectangles.append((y0, y1, x0, x1, kind))

    edges = {along_low, along_high}
    for start, end, _, _, _ in rectangles:
        edges.update(edge for edge in (start, end) if along_low < edge < along_high)
    edges = sorted(edges)

    failures = []
    for slab_low, slab_high in zip(edges, edges[1:]):
        covering = [(low, high, kind) for start, end, low, high, kind in rectangles
                    if start <= slab_low and end >= slab_high]
        free = free_intervals([(low, high) for low, high, _ in covering], across_low, across_high)
        where = f"{name} from {slab_low / to_dbu(1.0):.3f} to {slab_high / to_dbu(1.0):.3f} um"

        # Every reserved track keeps its band open, with the layer's spacing
        for track in reserved:
            band = (max(track - keep, across_low), min(track + keep, across_high))
            if not any(low <= band[0] and band[1] <= high for low, high in free):
                intruders = sorted({kind for low, high, kind in covering if low < band[1] and high > band[0]})
                failures.append(f"{where}: reserved track at {track / to_dbu(1.0):.3f} um is covered by "
                                f"{', '.join(intruders[:3])}")

        # Outside the bands, no opening is wide enough for a wire and its
        # spacing to the shapes beside it
        for low, high in free:
            bands = [(track - keep, track + keep) for track in reserved if low <= track <= high]
            pieces = free_intervals(bands, low, high)
            for piece_low, piece_high in pieces:
                room = piece_high - piece_low
                room -= spacing if piece_low == low and low > across_low else 0
                room -= spacing if piece_high == high and high < across_high else 0
                if room >= width:
                    failures.append(f"{where}: open gap from {piece_low / to_dbu(1.0):.3f} to "
                                    f"{piece_high / to_dbu(1.0):.3f} um holds a wire off the reserved tracks")
    return len(reserved), len(edges) - 1, failures


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def add_input_arguments(parser):
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the track grid")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--settings", required=True, help="layout settings with the reserved tracks")


def main():
    parser = argparse.ArgumentParser(description="Reserved cluster tracks in the block's abstract")
    add_input_arguments(parser)
    arguments = parser.parse_args()

    passes = 0
    failures = 0
    try:
        names, period = read_settings(arguments.settings)
        technology = read_technology(arguments.tech_lef, names)
        def_units, die, tracks = read_tracks(arguments.def_path)
        _, size, origin, shapes = read_abstract(arguments.lef, names)

        def to_dbu(microns):
            return round(microns * def_units)

        outline = (to_dbu(-origin[0]), to_dbu(-origin[1]),
                   to_dbu(size[0] - origin[0]), to_dbu(size[1] - origin[1]))
        if outline != die:
            raise CheckError(f"the abstract's outline {outline} differs from the DEF's die {die}")

        for name in names:
            count, slabs, problems = check_layer(name, technology[name], tracks, die, shapes[name],
                                                 period, to_dbu)
            if count == 0:
                problems.append(f"{name} has no reserved track")
            status = "FAIL" if problems else "PASS"
            print(f"{status}  {name}: {count} reserved tracks, every {period}th, in {slabs} slabs "
                  f"over {len(shapes[name])} shapes")
            for problem in problems[:20]:
                print(f"      {problem}")
            if len(problems) > 20:
                print(f"      and {len(problems) - 20} more")
            if problems:
                failures += 1
            else:
                passes += 1
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        failures += 1

    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
