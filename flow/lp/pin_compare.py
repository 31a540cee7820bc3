#!/usr/bin/env python3
"""Compare every pin of a level's DEF with a base DEF."""

import argparse
import sys
from fractions import Fraction


class DefError(Exception):
    pass


# Keywords of a PIN statement that take the tokens up to the next '+'
PIN_ATTRIBUTES = {
    "NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY",
    "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
    "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
    "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA",
    "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
    "ANTENNAPINMAXCUTCAR",
}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}


def statements(path):
    """Units, die area and the PINS section's statements as token lists."""
    units = None
    die = None
    count = None
    pins = []
    current = None
    in_pins = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split()
            if not tokens:
                continue
            if not in_pins:
                if tokens[0] == "UNITS":
                    if len(tokens) != 5 or tokens[1:3] != ["DISTANCE", "MICRONS"]:
                        raise DefError(f"{path}:{number}: unparsed UNITS line")
                    units = int(tokens[3])
                elif tokens[0] == "DIEAREA":
                    die = tuple(tokens[1:])
                elif tokens[0] == "PINS":
                    if len(tokens) != 3 or not tokens[1].isdigit():
                        raise DefError(f"{path}:{number}: unparsed PINS line")
                    count = int(tokens[1])
                    in_pins = True
                continue
            if tokens[:2] == ["END", "PINS"]:
                if current is not None:
                    raise DefError(f"{path}:{number}: pin statement without its ';'")
                break
            for token in tokens:
                if current is None:
                    if token != "-":
                        raise DefError(f"{path}:{number}: expected '-' to start a pin, found {token!r}")
                    current = []
                elif token == ";":
                    pins.append((number, current))
                    current = None
                else:
                    current.append(token)
        else:
            raise DefError(f"{path}: no END PINS")
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if die is None:
        raise DefError(f"{path}: no DIEAREA line")
    if count is None:
        raise DefError(f"{path}: no PINS section")
    if count != len(pins):
        raise DefError(f"{path}: PINS gives {count} pins, {len(pins)} found")
    return units, die, pins


def microns(value, units, where):
    try:
        return Fraction(int(value), units)
    except ValueError:
        raise DefError(f"{where}: {value!r} is not a coordinate") from None


def points(tokens, start, units, where):
    """Points '( x y )' from tokens[start], as microns; returns them and the next index."""
    found = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise DefError(f"{where}: unparsed point at {' '.join(tokens[index:index + 4])}")
        found.append((microns(tokens[index + 1], units, where), microns(tokens[index + 2], units, where)))
        index += 4
    return found, index


def parse_pin(number, tokens, units, path):
    where = f"{path}:{number}"
    if not tokens:
        raise DefError(f"{where}: pin without a name")
    name = tokens[0]
    attributes = {}
    ports = []
    port = None
    index = 1

    def open_port():
        nonlocal port
        port = {"shapes": [], "placement": None}
        ports.append(port)

    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{where}: pin {name}: expected '+', found {tokens[index]!r}")
        index += 1
        if index >= len(tokens):
            raise DefError(f"{where}: pin {name}: '+' at the end")
        keyword = tokens[index]
        index += 1
        if keyword in PIN_ATTRIBUTES:
            end = index
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            attributes.setdefault(keyword, []).append(" ".join(tokens[index:end]))
            index = end
        elif keyword == "PORT":
            open_port()
        elif keyword in ("LAYER", "POLYGON"):
            if port is None:
                open_port()
            layer = tokens[index]
            index += 1
            rules = []
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rules.append(f"{tokens[index]} {tokens[index + 1]}")
                index += 2
            shape, index = points(tokens, index, units, where)
            if keyword == "LAYER" and len(shape) != 2 or keyword == "POLYGON" and len(shape) < 3:
                raise DefError(f"{where}: pin {name}: unparsed {keyword} shape on {layer}")
            if keyword == "LAYER":
                (x0, y0), (x1, y1) = shape
                shape = ((min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1)))
            else:
                shape = tuple(shape)
            port["shapes"].append((keyword, layer, " ".join(rules), shape))
        elif keyword == "VIA":
            if port is None:
                open_port()
            via = tokens[index]
            index += 1
            rules = []
            if index < len(tokens) and tokens[index] == "MASK":
                rules.append(f"MASK {tokens[index + 1]}")
                index += 2
            shape, index = points(tokens, index, units, where)
            if len(shape) != 1:
                raise DefError(f"{where}: pin {name}: unparsed VIA {via}")
            port["shapes"].append(("VIA", via, " ".join(rules), tuple(shape)))
        elif keyword in PLACEMENTS:
            if port is None:
                open_port()
            if port["placement"] is not None:
                raise DefError(f"{where}: pin {name}: two placements in one port")
            place, index = points(tokens, index, units, where)
            if len(place) != 1 or index >= len(tokens) or tokens[index] == "+":
                raise DefError(f"{where}: pin {name}: unparsed {keyword} placement")
            port["placement"] = (keyword, place[0], tokens[index])
            index += 1
        else:
            raise DefError(f"{where}: pin {name}: unknown keyword {keyword!r}")
    for port in ports:
        port["shapes"].sort(key=repr)
    return name, {"attributes": attributes, "ports": ports}


def read_def(path):
    units, die, pins = statements(path)
    where = f"{path}: DIEAREA"
    die_points, index = points(list(die), 0, units, where)
    if index != len(die) - 1 or die[-1] != ";" or len(die_points) < 2:
        raise DefError(f"{where}: unparsed line")
    parsed = {}
    for number, tokens in pins:
        name, pin = parse_pin(number, tokens, units, path)
        if name in parsed:
            raise DefError(f"{path}:{number}: pin {name} given twice")
        parsed[name] = pin
    return die_points, parsed


def text_point(point):
    return f"({float(point[0]):.3f}, {float(point[1]):.3f})"


def text_shape(shape):
    kind, layer, rules, geometry = shape
    words = [kind, layer] + ([rules] if rules else [])
    return " ".join(words + [text_point(point) for point in geometry])


def text_placement(placement):
    if placement is None:
        return "no placement"
    status, point, orient = placement
    return f"{status} {text_point(point)} {orient}"


def compare_pin(name, base, new):
    differences = []
    for keyword in sorted(set(base["attributes"]) | set(new["attributes"])):
        was = base["attributes"].get(keyword)
        now = new["attributes"].get(keyword)
        if was != now:
            differences.append(f"{name}: {keyword} {was} in the base, {now} in the new DEF")
    if len(base["ports"]) != len(new["ports"]):
        differences.append(f"{name}: {len(base['ports'])} ports in the base, {len(new['ports'])} in the new DEF")
    for number, (was, now) in enumerate(zip(base["ports"], new["ports"])):
        label = f"{name} port {number}" if len(base["ports"]) > 1 else name
        if was["placement"] != now["placement"]:
            change = ""
            if was["placement"] and now["placement"]:
                dx = now["placement"][1][0] - was["placement"][1][0]
                dy = now["placement"][1][1] - was["placement"][1][1]
                change = f" (moved by {float(dx):+.3f}, {float(dy):+.3f} um)"
            differences.append(f"{label}: placement {text_placement(was['placement'])} in the base,"
                               f" {text_placement(now['placement'])} in the new DEF{change}")
        if was["shapes"] != now["shapes"]:
            missing = [shape for shape in was["shapes"] if shape not in now["shapes"]]
            added = [shape for shape in now["shapes"] if shape not in was["shapes"]]
            for shape in missing[:5]:
                differences.append(f"{label}: shape {text_shape(shape)} only in the base")
            for shape in added[:5]:
                differences.append(f"{label}: shape {text_shape(shape)} only in the new DEF")
            if len(missing) > 5 or len(added) > 5 or not (missing or added):
                differences.append(f"{label}: shapes differ ({len(was['shapes'])} in the base,"
                                   f" {len(now['shapes'])} in the new DEF)")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base release")
    parser.add_argument("new", help="DEF of the new release")
    parser.add_argument("--shown", type=int, default=200, help="differences printed at most")
    arguments = parser.parse_args()

    try:
        base_die, base_pins = read_def(arguments.base)
        new_die, new_pins = read_def(arguments.new)
    except (OSError, DefError) as error:
        print(f"ERROR: {error}")
        print("FAIL: pin comparison could not read its inputs")
        return 1

    print(f"Base: {arguments.base}, {len(base_pins)} pins")
    print(f"New:  {arguments.new}, {len(new_pins)} pins")
    differences = []
    if base_die != new_die:
        differences.append("die area: " + " ".join(map(text_point, base_die)) + " in the base, "
                           + " ".join(map(text_point, new_die)) + " in the new DEF")
    for name in sorted(set(base_pins) - set(new_pins)):
        differences.append(f"{name}: only in the base")
    for name in sorted(set(new_pins) - set(base_pins)):
        differences.append(f"{name}: only in the new DEF")
    changed = set()
    for name in sorted(set(base_pins) & set(new_pins)):
        found = compare_pin(name, base_pins[name], new_pins[name])
        if found:
            changed.add(name)
        differences.extend(found)

    for line in differences[:arguments.shown]:
        print(f"DIFF {line}")
    if len(differences) > arguments.shown:
        print(f"DIFF ... {len(differences) - arguments.shown} more not shown")
    equal = len(set(base_pins) & set(new_pins)) - len(changed)
    if differences:
        named = sorted(changed | (set(base_pins) ^ set(new_pins)))
        listed = ", ".join(named[:10]) + (", ..." if len(named) > 10 else "")
        print(f"FAIL: {len(differences)} differences, {len(named)} pins differ ({listed}),"
              f" {equal} of {len(base_pins)} equal")
        return 1
    print(f"PASS: all {len(base_pins)} pins and the die area equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
