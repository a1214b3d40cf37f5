#!/usr/bin/env python3
"""Outline and pin shapes of a hand-off LEF, written as a reference or compared with one."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

NUMBER = r"-?\d+(?:\.\d+)?"
MACRO_STATEMENTS = {
    "CLASS": re.compile(r"CLASS (\w+(?: \w+)?) ;"),
    "FOREIGN": re.compile(rf"FOREIGN (\S+)((?: {NUMBER} {NUMBER}(?: \w+)?)?) ;"),
    "ORIGIN": re.compile(rf"ORIGIN ({NUMBER} {NUMBER}) ;"),
    "SIZE": re.compile(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;"),
    "SYMMETRY": re.compile(r"SYMMETRY ((?:X|Y|R90)(?: (?:X|Y|R90))*) ;"),
}
PIN_STATEMENTS = {
    "DIRECTION": re.compile(r"DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU)(?: TRISTATE)? ;"),
    "USE": re.compile(r"USE (SIGNAL|ANALOG|POWER|GROUND|CLOCK) ;"),
}
LAYER = re.compile(r"LAYER (\S+) ;")
RECT = re.compile(rf"RECT +({NUMBER}) +({NUMBER}) +({NUMBER}) +({NUMBER}) ;")
POLYGON = re.compile(rf"POLYGON((?: {NUMBER})+) ;")
OUTLINE_LAYER = "OVERLAP"


class ParseError(Exception):
    pass


def number(text):
    try:
        value = Decimal(text) + 0
    except InvalidOperation:
        raise ParseError(f"not a number: {text}")
    return format(value.normalize(), "f")


def numbers(text):
    return " ".join(number(value) for value in text.split())


def rectangle(match):
    x1, y1, x2, y2 = (Decimal(value) for value in match.groups())
    corners = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
    return "RECT " + " ".join(number(value) for value in corners)


def polygon(text):
    values = [Decimal(value) for value in text.split()]
    if len(values) % 2 or len(values) < 6:
        raise ParseError(f"a polygon of {len(values)} coordinates")
    points = list(zip(values[0::2], values[1::2]))
    if points[0] == points[-1]:
        points.pop()

    # Counter-clockwise from the lowest, then leftmost, corner
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    if area < 0:
        points.reverse()
    start = points.index(min(points, key=lambda point: (point[1], point[0])))
    points = points[start:] + points[:start]
    return "POLYGON " + " ".join(f"{number(x)} {number(y)}" for x, y in points)


def read_lef(path):
    """Frame lines of the LEF's one macro, grouped by pin name, and by "" for the macro's own."""
    with open(path) as handle:
        lines = handle.read().splitlines()

    state = "top"
    macro = None
    header = {}
    outline = []
    pins = {}
    pin = None
    port = None
    layer = None
    for index, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        try:
            if state == "top":
                if line.startswith("MACRO "):
                    fields = line.split()
                    if len(fields) != 2:
                        raise ParseError("unparsed")
                    macro = fields[1]
                    state = "macro"

            elif state == "macro":
                keyword = line.split()[0]
                if keyword in MACRO_STATEMENTS:
                    match = MACRO_STATEMENTS[keyword].fullmatch(line)
                    if not match or keyword in header:
                        raise ParseError("unparsed" if not match else f"a second {keyword}")
                    if keyword == "SIZE":
                        header[keyword] = f"{number(match[1])} BY {number(match[2])}"
                    elif keyword == "FOREIGN":
                        fields = match[2].split()
                        header[keyword] = " ".join([match[1]] + [number(value) for value in fields[:2]] + fields[2:])
                    elif keyword == "ORIGIN":
                        header[keyword] = numbers(match[1])
                    else:
                        header[keyword] = match[1]
                elif keyword == "PIN" and len(line.split()) == 2:
                    pin = line.split()[1]
                    if pin in pins:
                        raise ParseError(f"a second PIN {pin}")
                    pins[pin] = {"DIRECTION": "none", "USE": "none", "ports": []}
                    state = "pin"
                elif line == "OBS":
                    layer = None
                    state = "obs"
                elif line == f"END {macro}":
                    state = "done"
                else:
                    raise ParseError("unparsed")

            elif state == "pin":
                keyword = line.split()[0]
                if keyword in PIN_STATEMENTS:
                    match = PIN_STATEMENTS[keyword].fullmatch(line)
                    if not match:
                        raise ParseError("unparsed")
                    pins[pin][keyword] = match[1]
                elif line == "PORT":
                    port = []
                    layer = None
                    state = "port"
                elif line == f"END {pin}":
                    if not pins[pin]["ports"]:
                        raise ParseError(f"PIN {pin} has no PORT")
                    state = "macro"
                else:
                    raise ParseError("unparsed")

            elif state == "port":
                if match := LAYER.fullmatch(line):
                    layer = match[1]
                elif (match := RECT.fullmatch(line)) and layer:
                    port.append(f"{layer} {rectangle(match)}")
                elif line == "END":
                    if not port:
                        raise ParseError(f"a PORT of {pin} without shapes")
                    pins[pin]["ports"].append(sorted(port))
                    state = "pin"
                else:
                    raise ParseError("unparsed")

            # Of the obstructions, which change with every route, only the outline is read.
            elif state == "obs":
                if match := LAYER.fullmatch(line):
                    layer = match[1]
                elif line == "END":
                    state = "macro"
                elif layer == OUTLINE_LAYER:
                    if match := POLYGON.fullmatch(line):
                        outline.append(polygon(match[1]))
                    elif match := RECT.fullmatch(line):
                        outline.append(rectangle(match))
                    else:
                        raise ParseError("unparsed")
                elif layer is None:
                    raise ParseError("unparsed")

            elif line.startswith("MACRO "):
                raise ParseError("a second MACRO")
        except ParseError as error:
            raise ParseError(f"{path} line {index}: {error}: {line}")

    if state != "done":
        raise ParseError(f"{path}: " + ("no MACRO" if macro is None else f"no END {macro} after the {state} part"))
    for keyword in ("CLASS", "SIZE"):
        if keyword not in header:
            raise ParseError(f"{path}: MACRO {macro} has no {keyword}")
    if not pins:
        raise ParseError(f"{path}: MACRO {macro} has no PIN")

    # LEF takes a missing ORIGIN as 0 0.
    frame = {"": [
        f"MACRO {macro}",
        f"CLASS {header['CLASS']}",
        f"FOREIGN {header.get('FOREIGN', 'none')}",
        f"ORIGIN {header.get('ORIGIN', '0 0')}",
        f"SIZE {header['SIZE']}",
        f"SYMMETRY {header.get('SYMMETRY', 'none')}",
    ]}
    frame[""] += [f"OUTLINE {OUTLINE_LAYER} {shape}" for shape in sorted(outline)] or ["OUTLINE none"]
    for name in sorted(pins):
        items = [f"PIN {name} DIRECTION {pins[name]['DIRECTION']} USE {pins[name]['USE']}"]
        for port_index, shapes in enumerate(sorted(pins[name]["ports"]), 1):
            items += [f"PORT {name} {port_index} {shape}" for shape in shapes]
        frame[name] = items
    return frame


def read_reference(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    frame = {}
    for index, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] in ("MACRO", "CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "OUTLINE") and len(fields) > 1:
            frame.setdefault("", []).append(line)
        elif fields[0] in ("PIN", "PORT") and len(fields) > 3:
            frame.setdefault(fields[1], []).append(line)
        else:
            raise ParseError(f"{path} line {index}: unparsed: {line}")
    if "" not in frame or len(frame) < 2:
        raise ParseError(f"{path}: no MACRO or no PIN lines")
    return frame


def frame_lines(frame):
    return [line for name in sorted(frame) for line in frame[name]]


def write(arguments):
    frames = [read_lef(path) for path in arguments.lef]
    for path, frame in zip(arguments.lef[1:], frames[1:]):
        if frame != frames[0]:
            raise ParseError(f"{path} has another frame than {arguments.lef[0]}")
    command = " ".join(["python3 scripts/lef_frame.py write", f'--release "{arguments.release}"',
                        f"--output {arguments.output}"] + arguments.lef)
    header = [
        f"# Outline and pin shapes of the hand-off LEF of release {arguments.release}, the same in "
        + ", ".join(arguments.lef),
        "# Generated by scripts/lef_frame.py with:",
        f"#   {command}",
    ]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(header + frame_lines(frames[0])) + "\n")
    pins = len(frames[0]) - 1
    print(f"Wrote {arguments.output}: {pins} pins")
    return 0


def compare(arguments):
    lef = read_lef(arguments.lef)
    reference = read_reference(arguments.reference)
    failures = 0
    for name in sorted(set(lef) | set(reference)):
        item = f"pin {name}" if name else "macro"
        if name not in lef:
            print(f"FAIL {item}: in the reference, missing from the LEF")
            failures += 1
        elif name not in reference:
            print(f"FAIL {item}: in the LEF, not in the reference")
            failures += 1
        elif lef[name] != reference[name]:
            print(f"FAIL {item}: differs from the reference")
            for line in reference[name]:
                if line not in lef[name]:
                    print(f"  reference: {line}")
            for line in lef[name]:
                if line not in reference[name]:
                    print(f"  LEF:       {line}")
            failures += 1
    if failures:
        print(f"LEF FRAME CHECK FAILED: {failures} of {len(set(lef) | set(reference))} items differ")
        return 1
    shapes = sum(line.startswith("PORT ") for line in frame_lines(lef))
    print(f"PASS frame: {lef[''][0]}, {len(lef) - 1} pins and {shapes} pin shapes as in the reference")
    print("LEF FRAME CHECK PASSED")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    actions = parser.add_subparsers(dest="action", required=True)
    writer = actions.add_parser("write", help="write the reference from one or more LEFs of equal frame")
    writer.add_argument("--release", required=True)
    writer.add_argument("--output", required=True)
    writer.add_argument("lef", nargs="+")
    comparer = actions.add_parser("compare", help="compare a LEF with the reference")
    comparer.add_argument("lef")
    comparer.add_argument("reference")
    arguments = parser.parse_args()
    try:
        return write(arguments) if arguments.action == "write" else compare(arguments)
    except OSError as error:
        print(f"FAIL setup: {error}")
        print("LEF FRAME CHECK FAILED")
        return 1
    except ParseError as error:
        print(f"FAIL parse: {error}")
        print("LEF FRAME CHECK FAILED")
        return 1


if __name__ == "__main__":
    sys.exit(main())
