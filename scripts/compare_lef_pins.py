#!/usr/bin/env python3
"""Compare the footprint and pins of two block LEFs (the 1 GHz grade's
against release 1.1's).

The SIZE must be equal, and both must have the same pins. A signal pin must
have the same direction, layers and rectangles. A supply pin must have the
same straps: each rectangle of one matches a rectangle of the other on the
same layer with the same centre line and length, and its width may differ
(the grade's M9 straps are 2.0 um wide where 1.1's are 1.92 um, with every
centre kept). Prints each difference and exits 1 on any; exits 2 when a
file cannot be read or holds no pins.

usage: compare_lef_pins.py REFERENCE.lef CANDIDATE.lef
"""
import re
import sys


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "rects": []}
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                if layer is None:
                    raise ValueError(f"{path}:{number}: RECT before LAYER in pin {pin}")
                values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(values) != 4:
                    raise ValueError(f"{path}:{number}: cannot read {line.strip()}")
                x0, y0, x1, y1 = values
                pins[pin]["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif words[0] == "OBS":
                pin = None
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no PIN found")
    return size, pins


def strap(rect):
    """Layer, centre line and length of a strap, and its width."""
    layer, x0, y0, x1, y1 = rect
    if x1 - x0 <= y1 - y0:
        return (layer, "x", round((x0 + x1) / 2, 4), round(y0, 4), round(y1, 4)), round(x1 - x0, 4)
    return (layer, "y", round((y0 + y1) / 2, 4), round(x0, 4), round(x1, 4)), round(y1 - y0, 4)


def compare(reference, candidate):
    problems = []
    size_a, pins_a = reference
    size_b, pins_b = candidate
    if size_a != size_b:
        problems.append(f"SIZE {size_a[0]} BY {size_a[1]} against {size_b[0]} BY {size_b[1]}")
    for name in sorted(set(pins_a) - set(pins_b)):
        problems.append(f"pin {name} is missing")
    for name in sorted(set(pins_b) - set(pins_a)):
        problems.append(f"pin {name} is new")
    widths = []
    for name in sorted(set(pins_a) & set(pins_b)):
        a, b = pins_a[name], pins_b[name]
        if (a["direction"], a["use"]) != (b["direction"], b["use"]):
            problems.append(f"pin {name}: {a['direction']} {a['use']} against {b['direction']} {b['use']}")
        if a["use"] in ("POWER", "GROUND"):
            straps_a = sorted(strap(rect) for rect in a["rects"])
            straps_b = sorted(strap(rect) for rect in b["rects"])
            if [s for s, _ in straps_a] != [s for s, _ in straps_b]:
                problems.append(f"pin {name}: {len(straps_a)} straps against {len(straps_b)}, "
                                "or a centre line or length moved")
            else:
                widths += [(name, wa, wb) for (_, wa), (_, wb) in zip(straps_a, straps_b) if wa != wb]
        elif sorted(a["rects"]) != sorted(b["rects"]):
            problems.append(f"pin {name}: {sorted(a['rects'])} against {sorted(b['rects'])}")
    return problems, widths


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        reference = read_lef(sys.argv[1])
        candidate = read_lef(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"LEF PINS FAIL: {error}")
        return 2
    problems, widths = compare(reference, candidate)
    for problem in problems:
        print(f"DIFF {problem}")
    signal = sum(1 for pin in reference[1].values() if pin["use"] not in ("POWER", "GROUND"))
    if widths:
        changed = sorted({(name, wa, wb) for name, wa, wb in widths})
        for name, wa, wb in changed:
            count = sum(1 for entry in widths if entry == (name, wa, wb))
            print(f"NOTE pin {name}: {count} straps {wa} um wide against {wb} um, centres and lengths equal")
    if problems:
        print(f"LEF PINS FAIL: {len(problems)} differences between {sys.argv[1]} and {sys.argv[2]}")
        return 1
    print(f"LEF PINS PASS: SIZE {reference[0][0]} BY {reference[0][1]}, {signal} signal pins equal, "
          f"supply straps on the same centres")
    return 0


if __name__ == "__main__":
    sys.exit(main())
