#!/usr/bin/env python3
"""Pins by edge from a level's abstract LEF, checked against the floorplan's plan.

Reads the MACRO of one level from its LEF (as make handoff writes it), puts
each signal pin on the die edge that its shapes touch, and writes an
reStructuredText table: edge, layer, ports (buses as name[hi:lo]), pin count
and the span along the edge in um.

It fails, and writes nothing, when the file has no such MACRO or no SIZE,
when a pin has no shape, when a signal pin touches no edge, or when a port
sits on an edge other than the one the plan gives its prefix (--plan
PREFIX=EDGE, first matching prefix wins, * matches every port; a port that no
prefix matches fails too).

usage: pin_edges.py LEF MACRO OUT.rst [--plan PREFIX=EDGE ...]
"""
import argparse
import re
import sys
from collections import defaultdict

EDGES = ("north", "east", "south", "west")


class LefError(Exception):
    pass


def parse_macro(path, macro):
    """Return (width, height, pins); pins maps name -> (use, [(layer, rect)])."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    inside = False
    size = None
    pins = {}
    pin = None
    layer = None
    depth_obs = False
    for number, raw in enumerate(lines, 1):
        words = raw.split()
        if not words:
            continue
        if not inside:
            if words[:2] == ["MACRO", macro]:
                inside = True
            continue
        key = words[0]
        if key == "END" and len(words) > 1 and words[1] == macro:
            break
        if depth_obs:
            if key == "END" and len(words) == 1:
                depth_obs = False
            continue
        if key == "OBS":
            depth_obs = True
            continue
        if key == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise LefError(f"{path}:{number}: unparsed SIZE line: {raw.strip()}")
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = ["SIGNAL", []]
        elif pin is not None and key == "USE":
            pins[pin][0] = words[1]
        elif pin is not None and key == "LAYER":
            layer = words[1]
        elif pin is not None and key == "RECT":
            try:
                rect = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise LefError(f"{path}:{number}: unparsed RECT line: {raw.strip()}")
            if len(rect) != 4 or layer is None:
                raise LefError(f"{path}:{number}: unparsed RECT line: {raw.strip()}")
            pins[pin][1].append((layer, rect))
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            layer = None
        elif key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "DIRECTION",
                     "PORT", "END", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                     "POLYGON", "VIA", "PROPERTY"):
            if key in ("POLYGON", "VIA") and pin is not None and pins[pin][0] not in ("POWER", "GROUND"):
                raise LefError(f"{path}:{number}: pin {pin} has a {key}, which is not read")
        else:
            raise LefError(f"{path}:{number}: unparsed line: {raw.strip()}")
    if not inside:
        raise LefError(f"{path}: no MACRO {macro}")
    if size is None:
        raise LefError(f"{path}: MACRO {macro} has no SIZE")
    return size[0], size[1], pins


def pin_edge(name, shapes, width, height, tolerance):
    edges = set()
    for _layer, (x0, y0, x1, y1) in shapes:
        if min(y0, y1) <= tolerance:
            edges.add("south")
        if max(y0, y1) >= height - tolerance:
            edges.add("north")
        if min(x0, x1) <= tolerance:
            edges.add("west")
        if max(x0, x1) >= width - tolerance:
            edges.add("east")
    if len(edges) != 1:
        where = ", ".join(sorted(edges)) or "no edge"
        raise LefError(f"pin {name} touches {where}")
    return edges.pop()


def bus_ranges(names):
    """Collapse name[i] bits into name[hi:lo] runs, in name order."""
    buses = defaultdict(list)
    scalars = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            scalars.append(name)
    parts = []
    for base in sorted(buses):
        bits = sorted(buses[base])
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if bit is not None:
                start = previous = bit
    return parts + sorted(scalars)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("macro")
    parser.add_argument("out")
    parser.add_argument("--plan", action="append", default=[], metavar="PREFIX=EDGE")
    parser.add_argument("--tolerance", type=float, default=0.5, help="um from the edge")
    args = parser.parse_args()

    plan = []
    for item in args.plan:
        prefix, _, edge = item.partition("=")
        if edge not in EDGES or not prefix:
            parser.error(f"bad --plan {item}")
        plan.append((prefix, edge))

    try:
        width, height, pins = parse_macro(args.lef, args.macro)
        groups = defaultdict(list)
        misplaced = []
        signal_count = 0
        for name, (use, shapes) in pins.items():
            if use in ("POWER", "GROUND"):
                continue
            if not shapes:
                raise LefError(f"pin {name} has no shape")
            signal_count += 1
            edge = pin_edge(name, shapes, width, height, args.tolerance)
            if plan:
                planned = next((e for prefix, e in plan if prefix == "*" or name.startswith(prefix)), None)
                if planned != edge:
                    misplaced.append(f"{name} on {edge}, plan {planned or 'none'}")
            layers = sorted({layer for layer, _ in shapes})
            along = [(x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
                     for _, (x0, y0, x1, y1) in shapes]
            groups[(edge, " ".join(layers))].append((name, min(along), max(along)))
        if signal_count == 0:
            raise LefError(f"{args.lef}: MACRO {args.macro} has no signal pin")
        if misplaced:
            raise LefError(f"{len(misplaced)} pins off their planned edge: " + "; ".join(misplaced[:10]))
    except (LefError, OSError) as error:
        print(f"pin_edges: FAIL: {error}", file=sys.stderr)
        return 1

    # One row per edge and port prefix (the name up to its first underscore),
    # with the pins on each layer counted
    by_prefix = defaultdict(list)
    for (edge, layers), members in groups.items():
        for name, low, high in members:
            prefix = name.split("_")[0] if "_" in name else name
            by_prefix[(edge, prefix)].append((name, layers, low, high))
    rows = []
    for (edge, prefix), items in sorted(by_prefix.items(), key=lambda item: (EDGES.index(item[0][0]), item[0][1])):
        names = bus_ranges([name for name, _, _, _ in items])
        layer_counts = defaultdict(int)
        for _, layers, _, _ in items:
            layer_counts[layers] += 1
        layer_text = ", ".join(f"{layers} ({count})" for layers, count in sorted(layer_counts.items()))
        low = min(low for _, _, low, _ in items)
        high = max(high for _, _, _, high in items)
        rows.append((edge, layer_text, ", ".join(f"``{name}``" for name in names), len(items),
                     f"{low:.2f} to {high:.2f}"))

    axis = {"north": "x", "south": "x", "east": "y", "west": "y"}
    lines = [
        f".. Generated by scripts/pin_edges.py from {args.lef} (make pin-edges-doc); do not edit.",
        "",
        f"{args.macro}: {width:g} x {height:g} um, {signal_count} signal pins. The span is the",
        "pins' centres along the edge, in um from the die's south-west corner",
        "(x on the north and south edges, y on the east and west edges).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Edge",
        "     - Layers (pins)",
        "     - Ports",
        "     - Pins",
        "     - Span (um)",
    ]
    for edge, layers, names, count, span in rows:
        lines += [f"   * - {edge}", f"     - {layers}", f"     - {names}", f"     - {count}",
                  f"     - {axis[edge]} = {span}"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_edges: {args.macro}: {signal_count} signal pins on "
          f"{len({edge for edge, _ in groups})} edges, every one on its planned edge"
          if plan else f"pin_edges: {args.macro}: {signal_count} signal pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
