#!/usr/bin/python3
# ============================================================================
# freeze_outline.py : outline and pin data from a finished DEF
# ============================================================================

import argparse
import re
import sys
import textwrap
from pathlib import Path

EDGE_ORDER = ["W", "N", "E", "S"]
EDGE_NAMES = {"W": "west", "N": "north", "E": "east", "S": "south"}


def fail(message):
    print("freeze_outline: " + message, file=sys.stderr)
    sys.exit(1)


# ============================================================================
# LEF
# ============================================================================


def read_sites(paths):
    sites = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                name = words[1]
            elif words[0] == "SIZE" and name:
                sites[name] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sites


# ============================================================================
# DEF
# ============================================================================


def read_def(path):
    units = None
    die = None
    rows = []
    pin_text = []
    in_pins = False
    with open(path, errors="replace") as stream:
        for line in stream:
            if in_pins:
                if line.startswith("END PINS"):
                    break
                pin_text.append(line)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    fail("%s: the die is not a rectangle: %s" % (path, line.strip()))
                die = [int(value) for point in points for value in point]
            elif line.startswith("ROW "):
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
                if not match:
                    fail("%s: unread row: %s" % (path, line.strip()))
                site, x, y, count_x, count_y, step_x, step_y = match.groups()
                rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
            elif re.match(r"PINS\s+\d+\s*;", line):
                in_pins = True
    if units is None or die is None or not rows or not pin_text:
        fail("%s: units, die, rows or pins are missing" % path)
    if not in_pins:
        fail("%s: the PINS section has no end" % path)
    return units, die, rows, "".join(pin_text)


def core_of(rows, sites, units):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail("no LEF gives the size of site %s" % site)
        width, height = (round(size * units) for size in sites[site])
        right = x + (count_x - 1) * step_x + width
        top = y + (count_y - 1) * step_y + height
        boxes.append((x, y, right, top))
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


def read_pins(text):
    pins = []
    for statement in re.split(r";\s*\n", text):
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if len(shapes) != 1 or len(places) != 1:
            fail("pin %s has %d shapes and %d places, not one of each" % (name, len(shapes), len(places)))
        layer, x0, y0, x1, y1 = shapes[0]
        x, y, orientation = places[0]
        if orientation != "N":
            fail("pin %s is placed %s; only N is read" % (name, orientation))
        pins.append((name, layer, int(x) + int(x0), int(y) + int(y0), int(x) + int(x1), int(y) + int(y1)))
    return pins


# Edge that a pin lies nearest, and its place along that edge
def edge_of(pin, die):
    name, layer, x0, y0, x1, y1 = pin
    distances = {"W": x0 - die[0], "E": die[2] - x1, "S": y0 - die[1], "N": die[3] - y1}
    edge = min(distances, key=distances.get)
    along = (y0 + y1) if edge in ("W", "E") else (x0 + x1)
    return edge, along


# ============================================================================
# Data
# ============================================================================


def microns(values, units):
    return " ".join("%.3f" % (value / units) for value in values)


def write_data(args, units, die, core, pins):
    by_edge = {edge: [] for edge in EDGE_ORDER}
    for pin in pins:
        edge, along = edge_of(pin, die)
        by_edge[edge].append((along, pin))
    width = max(len(pin[0]) for pin in pins)

    lines = [
        "# " + "=" * 76,
        "# %s : %s outline and pins of release 1.2" % (Path(args.out).name, args.level),
        "# " + "=" * 76,
        "",
    ]
    note = ("Generated by scripts/freeze_outline.py from %s of %s. Do not edit by hand. "
            "The supply pins come from the power grid." % (args.def_file, args.source))
    lines += ["# " + line for line in textwrap.wrap(note, 76)]
    lines += [
        "",
        "# Die and core in microns (x0 y0 x1 y1)",
        "set fixed_die  {%s}" % microns(die, units),
        "set fixed_core {%s}" % microns(core, units),
        "",
        "# Signal pins edge by edge, west and east from the south end, north and",
        "# south from the west end: port, edge, layer and rectangle in microns",
        "set fixed_pins {",
    ]
    counts = []
    for edge in EDGE_ORDER:
        if not by_edge[edge]:
            continue
        counts.append("%s %d" % (EDGE_NAMES[edge], len(by_edge[edge])))
        for along, pin in sorted(by_edge[edge], key=lambda entry: entry[0]):
            name, layer = pin[0], pin[1]
            lines.append("  {%-*s %s %s %s}" % (width, name, edge, layer, microns(pin[2:], units)))
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("%s: die %s, core %s, pins %s" % (args.out, microns(die, units), microns(core, units), ", ".join(counts)))


def main():
    parser = argparse.ArgumentParser(description="outline and pin data of a level from its finished DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's finished DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the row sites")
    parser.add_argument("--level", required=True, help="the level's top module")
    parser.add_argument("--source", required=True, help="release, commit and layout of the DEF, for the header")
    parser.add_argument("--out", required=True, help="Tcl data file to write")
    args = parser.parse_args()

    units, die, rows, pin_text = read_def(args.def_file)
    core = core_of(rows, read_sites(args.lef), units)
    pins = read_pins(pin_text)
    if not pins:
        fail("%s holds no signal pin" % args.def_file)
    names = [pin[0] for pin in pins]
    if len(set(names)) != len(names):
        fail("a port has more than one pin")
    write_data(args, units, die, core, pins)


if __name__ == "__main__":
    main()
