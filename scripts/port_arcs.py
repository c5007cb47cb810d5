#!/usr/bin/env python3
"""Port arcs of a block timing model against the clk pin, in ps.

    port_arcs.py LIB [LIB ...]

For each timing type of the arcs related to clk (rising_edge, setup_rising,
hold_rising), prints per port group the largest table value at the first
index (least load or slew), so two views can be set side by side.
"""
import re
import sys
from collections import defaultdict


def groups(text, keyword):
    for match in re.finditer(keyword + r'\("?([^")]*)"?\)\s*\{', text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), text[match.end():index]
                    break


def port_group(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def read(path):
    text = open(path).read()
    table = defaultdict(lambda: None)
    for pin, body in groups(text, r"\n\s*pin"):
        for _, timing in groups(body, r"timing"):
            related = re.search(r'related_pin\s*:\s*"(\w+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            if not related or related.group(1) != "clk" or not kind:
                continue
            if kind.group(1) not in ("rising_edge", "setup_rising", "hold_rising"):
                continue
            for edge in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                values = re.search(edge + r'\([^)]*\)\s*\{.*?values\("([^"]+)"', timing, re.S)
                if not values:
                    continue
                first = float(values.group(1).split(",")[0])
                key = (kind.group(1), port_group(pin))
                table[key] = first if table[key] is None else max(table[key], first)
    return table


def main(argv):
    if len(argv) < 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    views = [read(path) for path in argv[1:]]
    keys = sorted(set().union(*[set(view) for view in views]))
    for key in keys:
        row = [view.get(key) for view in views]
        cells = ["%9s" % ("-" if value is None else "%.1f" % value) for value in row]
        delta = ""
        if len(row) > 1 and None not in row:
            delta = "  " + "  ".join("%+.1f" % (value - row[0]) for value in row[1:])
        print("%-13s %-22s %s%s" % (key[0], key[1], " ".join(cells), delta))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
