#!/usr/bin/env python3
# Held-net reroute on DEF files. hold marks the wires of every net that did
# not change as FIXED, so that the router keeps them and checks the new wires
# against them; splice puts the changed nets' new wires back among the others.

import re
import sys

LEF_WIDTH_RE = re.compile(r"^\s*WIDTH\s+([\d.]+)\s*;")


def layer_widths(tech_lef, units):
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            match = re.match(r"^LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
                continue
            match = LEF_WIDTH_RE.match(line)
            if match and layer and layer not in widths:
                widths[layer] = round(float(match.group(1)) * units)
    return widths


def sections(lines):
    """Index of the first and last line of each DEF section by name."""
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(NETS|SPECIALNETS|VIAS)\s+(\d+)\s*;", line)
        if match:
            found[match.group(1)] = [index, None]
        match = re.match(r"^END\s+(NETS|SPECIALNETS|VIAS)\s*$", line)
        if match:
            found[match.group(1)][1] = index
    return found


def entries(lines, start, end):
    """Entries of a section as (name, [lines])."""
    result = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            if not line.strip():
                continue
            match = re.match(r"^\s*-\s+(\S+)", line)
            if not match:
                sys.exit(f"unparsed line in section: {line.rstrip()}")
            current = (match.group(1), [])
        current[1].append(line)
        if line.rstrip().endswith(";"):
            result.append(current)
            current = None
    if current is not None:
        sys.exit(f"entry {current[0]} has no end")
    return result


TOKEN_RE = re.compile(r"\(|\)|[^\s()]+")


def special_wiring(name, text, widths):
    """Special wiring statements for the routing of one regular net."""
    routing = text[text.index("+ ROUTED") + len("+ ROUTED"):]
    routing = routing.rstrip().rstrip(";")
    statements = re.split(r"\bNEW\b", routing)
    out = []
    for statement in statements:
        tokens = TOKEN_RE.findall(statement)
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in widths:
            sys.exit(f"net {name}: unknown layer {layer}")
        width = widths[layer]
        position = 1
        items = []
        last = [None, None]
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                if len(values) not in (2, 3):
                    sys.exit(f"net {name}: unparsed point {values}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) == 3 else width // 2
                last = [x, y]
                items.append(("point", x, y, ext))
                position = close + 1
            elif token == "RECT":
                if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                    sys.exit(f"net {name}: unparsed RECT")
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:position + 6])
                items.append(("rect", last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                position += 7
            elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                sys.exit(f"net {name}: {token} is not handled")
            else:
                items.append(("via", token))
                position += 1
        path = [item for item in items if item[0] != "rect"]
        if path:
            words = [layer, str(width)]
            for item in path:
                if item[0] == "point":
                    words.append(f"( {item[1]} {item[2]} {item[3]} )")
                else:
                    words.append(item[1])
            out.append(" ".join(words))
        for item in items:
            if item[0] != "rect":
                continue
            _, x1, y1, x2, y2 = item
            if x2 - x1 >= y2 - y1:
                thick = y2 - y1
                centre = (y1 + y2) // 2
                thick += (y1 + y2) % 2
                out.append(f"{layer} {thick} ( {x1} {centre} 0 ) ( {x2} {centre} 0 )")
            else:
                thick = x2 - x1
                centre = (x1 + x2) // 2
                thick += (x1 + x2) % 2
                out.append(f"{layer} {thick} ( {centre} {y1} 0 ) ( {centre} {y2} 0 )")
    return out


def crosses(statements, boxes, layers):
    """True where a wire on one of the layers overlaps one of the boxes."""
    for statement in statements:
        words = statement.split()
        if words[0] not in layers:
            continue
        half = int(words[1]) // 2
        points = [tuple(int(value) for value in point.split()) for point in re.findall(r"\(\s*([-\d]+ [-\d]+ [-\d]+)\s*\)", statement)]
        for index, point in enumerate(points):
            other = points[index + 1] if index + 1 < len(points) else point
            x1 = min(point[0], other[0]) - half
            x2 = max(point[0], other[0]) + half
            y1 = min(point[1], other[1]) - half
            y2 = max(point[1], other[1]) + half
            for box in boxes:
                if x1 < box[2] and x2 > box[0] and y1 < box[3] and y2 > box[1]:
                    return True
    return False


def hold(def_in, changed_file, tech_lef, def_out, boxes_file):
    lines = open(def_in).read().split("\n")
    changed = set(open(changed_file).read().split())
    boxes = [tuple(int(value) for value in line.split()) for line in open(boxes_file) if line.strip()]
    freed = []
    units = 1000
    for line in lines:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
    widths = layer_widths(tech_lef, units)
    found = sections(lines)
    nets_start, nets_end = found["NETS"]
    kept = []
    held = []
    for name, entry in entries(lines, nets_start, nets_end):
        text = " ".join(line.strip() for line in entry)
        if "+ ROUTED" not in text:
            kept.append(entry)
            continue
        # A net to route again keeps no wires, since the router breaks
        # nets that come with routed wires of their own.
        if name in changed:
            kept.append([f"    {text[:text.index('+ ROUTED')].rstrip()} ;"])
            continue
        statements = special_wiring(name, text, widths)
        # A net whose low-metal wires cross a new cell's place would block its
        # pins, so it is routed again too.
        if crosses(statements, boxes, ("M1", "M2", "M3")):
            freed.append(name)
            kept.append([f"    {text[:text.index('+ ROUTED')].rstrip()} ;"])
            continue
        # Special nets would keep their wires too, but the router then skips
        # the corner spacing rules against them (M2.S.6 and M3.S.6 at sign-off).
        kept.append([line.replace("+ ROUTED", "+ FIXED") for line in entry])
        held.append(name)
    output = lines[:nets_start]
    output.append(f"NETS {len(kept)} ;")
    for entry in kept:
        output += entry
    output += lines[nets_end:]
    open(def_out, "w").write("\n".join(output))
    with open(changed_file, "a") as handle:
        for name in freed:
            handle.write(name + "\n")
    print(f"Held nets: {len(held)}, nets left to route: {len(kept) - len(held)}, nets freed over new cells: {len(freed)}")


def splice(def_unrouted, def_routed, changed_file, def_out):
    changed = set(open(changed_file).read().split())
    lines = open(def_unrouted).read().split("\n")
    routed_lines = open(def_routed).read().split("\n")
    found = sections(lines)
    routed_found = sections(routed_lines)
    # Names from the router's report may be special nets, which stay as
    # they are.
    changed &= {name for name, _ in entries(lines, *found["NETS"])}
    routed = {name: entry for name, entry in entries(routed_lines, *routed_found["NETS"]) if name in changed}
    missing = changed - set(routed)
    if missing:
        sys.exit(f"{len(missing)} changed nets are not in {def_routed}, such as {sorted(missing)[:3]}")
    unrouted = []
    for name, entry in routed.items():
        text = " ".join(entry)
        header = text.split("+", 1)[0]
        if "+ ROUTED" not in text and header.count("(") > 1:
            unrouted.append(name)
    vias_start, vias_end = found["VIAS"]
    known = {name for name, _ in entries(lines, vias_start, vias_end)}
    new_vias = []
    if "VIAS" in routed_found:
        new_vias = [entry for name, entry in entries(routed_lines, *routed_found["VIAS"]) if name not in known]
    nets_start, nets_end = found["NETS"]
    output = lines[:vias_start]
    output.append(f"VIAS {len(known) + len(new_vias)} ;")
    output += lines[vias_start + 1:vias_end]
    for entry in new_vias:
        output += entry
    output += lines[vias_end:nets_start + 1]
    replaced = 0
    for name, entry in entries(lines, nets_start, nets_end):
        if name in routed:
            output += routed[name]
            replaced += 1
        else:
            output += entry
    output += lines[nets_end:]
    open(def_out, "w").write("\n".join(output))
    print(f"Nets rerouted: {replaced}, left without wires: {len(unrouted)}, vias added: {len(new_vias)}")
    if unrouted:
        sys.exit(f"changed nets without wires: {unrouted[:5]}")


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        sys.exit("usage: def_held.py hold DEF CHANGED TECH_LEF OUT BOXES | splice UNROUTED ROUTED CHANGED OUT")
