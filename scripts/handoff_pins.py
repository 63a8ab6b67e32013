#!/usr/bin/env python3
"""Integration pin tables"""

import argparse
import re
import sys
from collections import OrderedDict

BLOCKS = ("pin tables", "supply pin table")
NOTE = "written by scripts/handoff_pins.py from the final DEF of each level; do not edit"


def read_def(path):
    with open(path) as source:
        text = source.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups())
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = []
    for entry in re.split(r"^\s+- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", entry).group(1).lower()
        use = re.search(r"\+ USE (\S+)", entry).group(1).lower()
        shapes = [(layer, *map(int, box)) for layer, *box in
                  re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        x, y = int(place.group(1)), int(place.group(2))
        pins.append({"name": name, "direction": direction, "use": use, "x": x, "y": y, "shapes": shapes})
    return {"design": design, "units": units, "die": (x0, y0, x1, y1), "pins": pins}


def microns(value, units):
    return f"{value / units:.2f}"


def edge_of(pin, layout):
    x0, y0, x1, y1 = layout["die"]
    layer, lx, ly, ux, uy = pin["shapes"][0]
    if pin["y"] + ly <= y0:
        return "south"
    if pin["y"] + uy >= y1:
        return "north"
    if pin["x"] + lx <= x0:
        return "west"
    if pin["x"] + ux >= x1:
        return "east"
    return "inside"


def interface_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    link = re.match(r"rx_\w+?_(\d)$", base)
    if link:
        return f"link {link.group(1)}"
    for prefix, label in (("pix_", "pixel"), ("core_", "core"), ("scan_", "test"), ("rx_", "link"),
                          ("wr_", "write beats"), ("cfg_", "configuration"), ("crop_", "crop"), ("wake_", "wake")):
        if base.startswith(prefix):
            return label
    return base


def bus_label(names):
    buses = OrderedDict()
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(name, None)
    words = []
    for base, bits in buses.items():
        words.append(f"``{base}``" if bits is None else f"``{base}[{max(bits)}:{min(bits)}]``")
    return ", ".join(words)


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def signal_pins(layout, edge):
    pins = [pin for pin in layout["pins"] if pin["use"] not in ("power", "ground") and edge_of(pin, layout) == edge]
    return sorted(pins, key=lambda pin: (pin["x"], pin["name"]))


def summary(layout, edges):
    rows = []
    units = layout["units"]
    for edge in edges:
        groups = OrderedDict()
        for pin in signal_pins(layout, edge):
            groups.setdefault(interface_of(pin["name"]), []).append(pin)
        for label, pins in groups.items():
            layers = sorted({pin["shapes"][0][0] for pin in pins})
            sizes = sorted({f"{microns(ux - lx, units)} x {microns(uy - ly, units)}"
                            for _, lx, ly, ux, uy in (pin["shapes"][0] for pin in pins)})
            rows.append([edge, label, bus_label(sorted(pin["name"] for pin in pins)), str(len(pins)),
                         microns(pins[0]["x"], units), microns(pins[-1]["x"], units), ", ".join(layers),
                         ", ".join(sizes)])
    return rows


def supply(layout):
    units = layout["units"]
    rows = []
    for pin in layout["pins"]:
        if pin["use"] not in ("power", "ground"):
            continue
        groups = OrderedDict()
        for layer, lx, ly, ux, uy in pin["shapes"]:
            dx, dy = ux - lx, uy - ly
            key = (layer, "horizontal" if dx >= dy else "vertical", min(dx, dy))
            groups.setdefault(key, []).append(max(dx, dy))
        for (layer, orientation, width), lengths in groups.items():
            rows.append([f"``{pin['name']}``", layer, orientation, str(len(lengths)), microns(width, units),
                         microns(max(lengths), units) if min(lengths) == max(lengths)
                         else f"{microns(min(lengths), units)} to {microns(max(lengths), units)}"])
    return rows


def generate(top_def, link_def):
    top = read_def(top_def)
    link = read_def(link_def)
    others = [pin["name"] for pin in top["pins"]
              if pin["use"] not in ("power", "ground") and edge_of(pin, top) not in ("south", "north")]
    if others:
        raise SystemExit(f"handoff_pins: {len(others)} pins of {top['design']} are on neither long edge")
    lines = []
    for layout in (top, link):
        x0, y0, x1, y1 = layout["die"]
        units = layout["units"]
        lines.append(f"The outline of ``{layout['design']}`` is {microns(x1 - x0, units)} x "
                     f"{microns(y1 - y0, units)} um, with its origin at the south-west corner.")
        lines.append("")
    header = ["Edge", "Interface", "Pins", "Count", "First x (um)", "Last x (um)", "Layers", "Size (um)"]
    lines.append(f"Interfaces of ``{top['design']}`` from the west, with the x of the first and last pin centre:")
    lines.append("")
    lines += table(header, summary(top, ("south", "north")))
    lines.append(f"Interfaces of ``{link['design']}``, as its abstract places them:")
    lines.append("")
    lines += table(header, summary(link, ("south", "north", "west", "east")))
    units = top["units"]
    for edge in ("south", "north"):
        rows = []
        for order, pin in enumerate(signal_pins(top, edge), 1):
            rows.append([str(order), f"``{pin['name']}``", pin["direction"], microns(pin["x"], units), pin["shapes"][0][0]])
        lines.append(f"Pins of the {edge} edge of ``{top['design']}``, from the west:")
        lines.append("")
        lines += table(["Order", "Pin", "Direction", "x (um)", "Layer"], rows)
    supply_lines = [f"Supply pins of ``{top['design']}``:", ""]
    supply_lines += table(["Net", "Layer", "Direction", "Shapes", "Width (um)", "Length (um)"], supply(top))
    return {"pin tables": lines, "supply pin table": supply_lines}


def wrap(name, lines):
    return "\n".join([f".. begin generated {name}, {NOTE}", ""] + lines + [f".. end generated {name}"]) + "\n"


def split(document, name):
    begin = f".. begin generated {name}"
    start = document.find(begin)
    stop = document.find(f".. end generated {name}")
    if start < 0 or stop < start:
        raise SystemExit(f"handoff_pins: the document has no generated {name}")
    stop = document.index("\n", stop) + 1
    return document[:start], document[start:stop], document[stop:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_def")
    parser.add_argument("link_def")
    parser.add_argument("--output", help="write the tables here")
    parser.add_argument("--check", metavar="RST", help="fail if the document's tables differ")
    parser.add_argument("--write", metavar="RST", help="replace the document's tables")
    arguments = parser.parse_args()

    blocks = {name: wrap(name, lines) for name, lines in generate(arguments.top_def, arguments.link_def).items()}
    if arguments.output:
        with open(arguments.output, "w") as target:
            target.write("\n".join(blocks.values()))
    if arguments.write:
        with open(arguments.write) as source:
            document = source.read()
        for name, text in blocks.items():
            head, _, tail = split(document, name)
            document = head + text + tail
        with open(arguments.write, "w") as target:
            target.write(document)
        print(f"handoff_pins: wrote the generated tables into {arguments.write}")
    if arguments.check:
        with open(arguments.check) as source:
            document = source.read()
        stale = [name for name, text in blocks.items() if split(document, name)[1] != text]
        if stale:
            print(f"handoff_pins: FAIL the {' and '.join(stale)} of {arguments.check} differ from the DEF; "
                  f"run make handoff-doc")
            return 1
        print(f"handoff_pins: the generated tables of {arguments.check} match the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
