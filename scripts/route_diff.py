#!/usr/bin/env python3
"""Route diff"""
# Compares the routing of two DEF files of one design, net by net, and lists the nets and layers that changed.

import argparse
import re
import sys
from collections import defaultdict


def read_routes(path):
    """Return each net's routed segments and vias, keyed by net, as a set of (layer, text) pairs."""
    routes = {}
    fills = defaultdict(set)
    section = None
    net = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS", "FILLS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "FILLS":
                match = re.match(r"-\s+LAYER\s+(\S+)", text)
                if match:
                    fills[match.group(1)].add(text)
                continue
            match = re.match(r"-\s+(\S+)", text)
            if not match:
                continue
            net = (section, match.group(1))
            routes[net] = split_layers(text)
    return routes, fills


def split_layers(text):
    """Split a net's wiring into pieces, each tagged with its layer or via."""
    pieces = set()
    for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
        part = part.strip().rstrip(";").strip()
        for cut in re.split(r"\s+\+\s+", part)[:1]:
            words = cut.split()
            if not words:
                continue
            layer = words[0]
            vias = [word for word in words[1:] if not word.startswith(("(", ")", "*")) and not re.match(r"^-?\d+$", word)
                    and word not in ("MASK", "RECT", "SHAPE", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE",
                                     "FILLWIRE", "RING", "PADRING", "BLOCKRING", "DRCFILL", "VIRTUAL")]
            pieces.add((layer, cut))
            for via in vias:
                pieces.add((via, cut))
    return pieces


def points(text):
    """Return the absolute points of a routing statement, leaving out via rectangles."""
    text = re.sub(r"RECT\s*\([^)]*\)", "", text)
    result = []
    x = y = None
    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
        x = x if match.group(1) == "*" else int(match.group(1))
        y = y if match.group(2) == "*" else int(match.group(2))
        result.append((x, y))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", help="file for the list of changed nets")
    arguments = parser.parse_args()

    print(f"route_diff: reading {arguments.before}")
    before, fills_before = read_routes(arguments.before)
    print(f"route_diff: reading {arguments.after}")
    after, fills_after = read_routes(arguments.after)

    changed = []
    layers = defaultdict(int)
    boxes = {}
    for net in sorted(set(before) | set(after)):
        old = before.get(net, set())
        new = after.get(net, set())
        if old == new:
            continue
        changed.append(net)
        for layer, text in old ^ new:
            layers[layer] += 1
            for x, y in points(text):
                low_x, low_y, high_x, high_y = boxes.get(layer, (x, y, x, y))
                boxes[layer] = (min(low_x, x), min(low_y, y), max(high_x, x), max(high_y, y))
    for layer in sorted(set(fills_before) | set(fills_after)):
        if fills_before[layer] != fills_after[layer]:
            layers["fill " + layer] += 1

    signal = [name for section, name in changed if section == "NETS"]
    special = [name for section, name in changed if section == "SPECIALNETS"]
    print(f"route_diff: {len(before)} nets before, {len(after)} after")
    print(f"route_diff: {len(signal)} signal nets and {len(special)} supply nets routed differently")
    for layer in sorted(layers):
        box = boxes.get(layer)
        where = f", within x {box[0] / 1000:.3f} to {box[2] / 1000:.3f} um, y {box[1] / 1000:.3f} to {box[3] / 1000:.3f} um" if box else ""
        print(f"route_diff: layer {layer}: {layers[layer]} pieces added or removed{where}")
    print("route_diff: layers changed: " + (" ".join(sorted(layers)) or "none"))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            for section, name in changed:
                handle.write(f"{section} {name}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
