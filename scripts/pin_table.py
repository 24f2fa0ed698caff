#!/usr/bin/env python3
"""Write the top's pin table by interface from its routed DEF, as reStructuredText.

Exit 1 when the DEF can't be read, a pin line is not understood, or a pin
belongs to no interface.
"""

import argparse
import collections
import re
import sys

INTERFACES = [
    ("Lanes", ["lane_data"]),
    ("Reference", ["ref_data", "ref_valid"]),
    ("Output", ["out_data", "out_valid"]),
    ("AHB-Lite", ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]),
    ("Clocks and resets", ["clk_smp", "rst_smp_n", "hclk", "hresetn"]),
    ("Test and scan", ["scan_en", "test_mode", "scan_in", "scan_out"]),
    ("Supplies", ["VDD", "VSS"]),
]

EDGES = ["north", "south", "west", "east"]


class DefError(Exception):
    pass


def read_pins(path):
    """Return the die (x0, y0, x1, y1) in um and {pin: [(layer, x0, y0, x1, y1)]} in um."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise DefError("no UNITS, rectangular DIEAREA or PINS section")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())

    pins = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        shapes = []
        layer_shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer_shapes or len(places) != 1 or entry.count("+ PORT") > 1:
            raise DefError(f"pin {name}: expected one port with shapes and one placement")
        x, y, orientation = places[0]
        if orientation != "N":
            raise DefError(f"pin {name}: orientation {orientation} is not handled")
        for layer, *corners in layer_shapes:
            x0, y0, x1, y1 = (int(value) for value in corners)
            shapes.append((layer, (int(x) + x0) / scale, (int(y) + y0) / scale,
                           (int(x) + x1) / scale, (int(y) + y1) / scale))
        pins[name] = shapes
    if len(pins) != int(section.group(1)):
        raise DefError(f"PINS says {section.group(1)} pins, {len(pins)} read")
    return die_box, pins


def edges_of(shape, die):
    _, x0, y0, x1, y1 = shape
    touched = []
    if y1 >= die[3]:
        touched.append("north")
    if y0 <= die[1]:
        touched.append("south")
    if x0 <= die[0]:
        touched.append("west")
    if x1 >= die[2]:
        touched.append("east")
    return tuple(touched)


def contained(inner, outer):
    return inner[0] == outer[0] and outer[1] <= inner[1] and outer[2] <= inner[2] \
        and inner[3] <= outer[3] and inner[4] <= outer[4] and inner != outer


def port_family(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def port_text(names):
    """Names of the ports in the interfaces' order, buses as ranges."""
    bits = collections.defaultdict(list)
    for name in names:
        family, bit = port_family(name)
        bits[family].append(bit)
    listed = [family for _, families in INTERFACES for family in families]
    parts = []
    for family in sorted(bits, key=listed.index):
        indices = bits[family]
        if indices == [None]:
            parts.append(f"``{family}``")
        elif sorted(indices) == list(range(min(indices), max(indices) + 1)):
            parts.append(f"``{family}[{max(indices)}:{min(indices)}]``")
        else:
            parts.append(f"``{family}[{','.join(str(bit) for bit in sorted(indices, reverse=True))}]``")
    return ", ".join(parts)


def position_text(edges, shapes):
    """Range of the shapes' centres along the edge: x on the north and south
    edges, y on the west and east edges, and both for shapes inside."""
    def span(axis):
        centres = [(shape[1 + axis] + shape[3 + axis]) / 2 for shape in shapes]
        if not edges:
            low = min(shape[1 + axis] for shape in shapes)
            high = max(shape[3 + axis] for shape in shapes)
            centres = [low, high]
        low, high = min(centres), max(centres)
        label = "x" if axis == 0 else "y"
        return f"{label} {low:.2f}" if low == high else f"{label} {low:.2f} to {high:.2f}"

    if not edges:
        return f"{span(0)}, {span(1)}"
    return span(0 if edges[0] in ("north", "south") else 1)


def table_rows(die, pins):
    order = {family: group for group, families in INTERFACES for family in families}
    rows = collections.OrderedDict()
    for group, _ in INTERFACES:
        rows[group] = collections.defaultdict(lambda: ([], []))
    for name in pins:
        family, _ = port_family(name)
        if family not in order:
            raise DefError(f"pin {name} belongs to no interface")
        shapes = pins[name]
        # A supply strap's end pieces lie inside the strap itself
        shapes = [shape for shape in shapes if not any(contained(shape, other) for other in shapes)]
        for shape in shapes:
            edges = edges_of(shape, die)
            supply = name if order[family] == "Supplies" else ""
            names, places = rows[order[family]][(edges, shape[0], supply)]
            if name not in names:
                names.append(name)
            places.append(shape)
    return rows


def write_table(rows, output):
    lines = [
        ".. Generated by scripts/pin_table.py from the top's routed DEF; do not edit.",
        "",
        ".. list-table:: Pins of tieq_top by interface",
        "   :header-rows: 1",
        "",
        "   * - Interface",
        "     - Ports",
        "     - Pins",
        "     - Edge",
        "     - Layer",
        "     - Position (um)",
    ]
    for group, places in rows.items():
        keys = sorted(places, key=lambda key: (key[2], [EDGES.index(edge) for edge in key[0]] or [len(EDGES)], key[1]))
        for edges, layer, supply in keys:
            names, shapes = places[(edges, layer, supply)]
            edge_text = " and ".join(edges) if edges else "none (inside the outline)"
            if supply:
                count = f"{len(shapes)} {'straps' if edges else 'pieces'}"
            else:
                count = len(names)
            lines += [
                f"   * - {group}",
                f"     - {port_text(names)}",
                f"     - {count}",
                f"     - {edge_text}",
                f"     - {layer}",
                f"     - {position_text(edges, shapes)}",
            ]
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        die, pins = read_pins(args.def_file)
        rows = table_rows(die, pins)
    except (OSError, DefError) as error:
        print(f"pin_table: {args.def_file}: {error}", file=sys.stderr)
        return 1
    write_table(rows, args.output)
    print(f"pin_table: {len(pins)} pins of {args.def_file} written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
