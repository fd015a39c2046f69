#!/usr/bin/env python3
"""Writes the generated tables of doc/integration.rst from the hand-off views."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

EDGES = ("west", "north", "east", "south")
CLOCKS = ("clk", "reg_clk")


def fail(message):
    sys.exit(f"integration tables: {message}")


def read_abstract(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                shapes.append((layer, *(float(value) for value in found.groups())))
            elif re.match(r"\s*(RECT|POLYGON)\b", line):
                fail(f"pin {name}: line not understood: {line.strip()}")
        if not direction or not use or not shapes:
            fail(f"pin {name}: no direction, use or shape")
        pins[name] = {"direction": direction.group(1), "use": use.group(1), "shapes": shapes}
    if not pins:
        fail(f"no pins in {path}")
    return width, height, pins


def read_obstructions(path):
    text = path.read_text()
    section = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not section:
        fail(f"no OBS section in {path}")
    shapes = {}
    layer = None
    for line in section.group(1).splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if found and layer:
            shapes.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
        elif line.strip():
            fail(f"obstruction line not understood: {line.strip()}")
    return shapes


def union_area(rectangles):
    """Area covered by axis-parallel rectangles, by a sweep over x with a segment tree over y."""
    ys = sorted({y for rectangle in rectangles for y in (rectangle[1], rectangle[3])})
    if len(ys) < 2:
        return 0.0
    index = {y: position for position, y in enumerate(ys)}
    size = len(ys) - 1
    count = [0] * (4 * size)
    covered = [0.0] * (4 * size)

    def update(node, low, high, first, last, change):
        if last <= low or high <= first:
            return
        if first <= low and high <= last:
            count[node] += change
        else:
            middle = (low + high) // 2
            update(2 * node, low, middle, first, last, change)
            update(2 * node + 1, middle, high, first, last, change)
        if count[node]:
            covered[node] = ys[high] - ys[low]
        elif high - low == 1:
            covered[node] = 0.0
        else:
            covered[node] = covered[2 * node] + covered[2 * node + 1]

    events = sorted([(x1, 1, y1, y2) for x1, y1, x2, y2 in rectangles] + [(x2, -1, y1, y2) for x1, y1, x2, y2 in rectangles])
    area = 0.0
    previous = events[0][0]
    for x, change, y1, y2 in events:
        area += covered[1] * (x - previous)
        previous = x
        if y2 > y1:
            update(1, 0, size, index[y1], index[y2], change)
    return area


def cover_table(width, height, obstructions, pins):
    rows = []
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
        shapes = obstructions.get(layer, [])
        share = union_area(shapes) / (width * height)
        supply = sum(1 for net in ("VDD", "VSS") for shape in pins.get(net, {}).get("shapes", []) if shape[0] == layer)
        rows.append([layer, str(len(shapes)), f"{100 * share:.1f}%", str(supply) if supply else ""])
    return rst_table(["Layer", "Rectangles", "Outline covered", "Supply straps"], rows)


def band_table(width, height, obstructions):
    shapes = obstructions.get("Metal5", [])
    cover = sorted((y1, y2) for x1, y1, x2, y2 in shapes if x1 <= 0 and x2 >= width)
    if not cover:
        fail("no full-width Metal5 obstruction in the abstract")
    bands = []
    low = 0.0
    for y1, y2 in cover + [(height, height)]:
        if y1 > low:
            bands.append((low, y1))
        low = max(low, y2)
    inner = [(low, high) for low, high in bands if low > 0 and high < height]
    widths = sorted({round(high - low, 3) for low, high in inner})
    if len(widths) != 1:
        fail(f"Metal5 bands of several widths: {widths[:4]}")
    first, pitch, last, count = progression([round((low + high) / 2, 3) for low, high in inner], "Metal5 band centres")
    blocked = sum(1 for x1, y1, x2, y2 in shapes if not (x1 <= 0 and x2 >= width) and any(y1 < high and y2 > low for low, high in bands))
    rows = [["open bands", str(len(bands))],
            ["band centres y (um)", f"{first:.2f} to {last:.2f}, every {pitch:.2f}"],
            ["open width (um)", f"{widths[0]:.2f}"],
            ["bands at the outline edges", ", ".join(f"{low:.2f} to {high:.2f}" for low, high in bands if (low, high) not in inner) or "none"],
            ["block shapes in a band", str(blocked)]]
    return rst_table(["Metal5 in the abstract", "Value"], rows)


def edge_of(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    touched = [edge for edge, hit in (("west", x1 == 0), ("east", x2 == width), ("north", y2 == height), ("south", y1 == 0)) if hit]
    if len(touched) != 1:
        fail(f"pin shape {shape} touches {len(touched)} edges")
    return touched[0]


def number(value):
    return f"{value:.2f}"


def pin_table(width, height, pins):
    ports = {}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {name} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(shape, width, height)
        layer, x1, y1, x2, y2 = shape
        along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        port = ports.setdefault(base, {"edge": edge, "layer": layer, "direction": pin["direction"], "bits": []})
        if (port["edge"], port["layer"]) != (edge, layer):
            fail(f"bus {base} spans edges or layers")
        port["bits"].append((bit, along, x2 - x1, y2 - y1))

    lines = []
    sizes = set()
    for edge in EDGES:
        rows = []
        for base, port in ports.items():
            if port["edge"] != edge:
                continue
            bits = sorted(port["bits"], key=lambda entry: entry[1])
            positions = [entry[1] for entry in bits]
            sizes.update((number(entry[2]), number(entry[3])) for entry in bits)
            if bits[0][0] is None:
                name, count, position, order = f"``{base}``", "1", number(positions[0]), ""
            else:
                indices = [entry[0] for entry in bits]
                name = f"``{base}[{max(indices)}:0]``"
                count = str(len(bits))
                position = f"{number(positions[0])} to {number(positions[-1])}"
                if indices == sorted(indices):
                    order = "bit 0 first"
                elif indices == sorted(indices, reverse=True):
                    order = "bit 0 last"
                else:
                    order = "mixed"
            rows.append((positions[0], [name, port["direction"].lower(), count, port["layer"], position, order]))
        if not rows:
            fail(f"no pins on the {edge} edge")
        axis = "y" if edge in ("west", "east") else "x"
        lines.append(f"{edge.capitalize()} edge ({axis} in um, pin centres)")
        lines.append("")
        lines.extend(rst_table(["Port", "Dir", "Pins", "Layer", "Position", "Order"], [row for position, row in sorted(rows)]))
        lines.append("")
    shapes = ", ".join(f"{width} x {height} um" for width, height in sorted(sizes))
    lines.append(f"Every signal pin is one rectangle at the edge ({shapes}, width by height).")
    return lines


def clock_table(views, corners):
    rows = []
    for corner in corners:
        path = views / f"kdet_{corner}.lib"
        text = path.read_text()
        for clock in CLOCKS:
            start = re.search(rf'\n\s*pin\("{clock}"\)\s*\{{', text)
            if not start:
                fail(f"no pin {clock} in {path}")
            end = re.search(r'\n\s*(pin|bus)\(', text[start.end():])
            body = text[start.end():start.end() + end.start()] if end else text[start.end():]
            delays = {}
            for side, value in re.findall(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-0-9.eE+]+)\"\)", body):
                delays[side] = float(value)
            if set(delays) != {"min", "max"}:
                fail(f"no clock tree delays for {clock} in {path}")
            rows.append([f"``{clock}``", corner, f"{delays['min']:.3f}", f"{delays['max']:.3f}", f"{delays['max'] - delays['min']:.3f}"])
    return rst_table(["Clock", "Corner", "Min (ns)", "Max (ns)", "Spread (ns)"], rows)


def progression(values, what):
    values = sorted(set(values))
    if len(values) < 2:
        fail(f"{what}: fewer than two positions")
    pitch = round(values[1] - values[0], 3)
    for first, second in zip(values, values[1:]):
        if abs(second - first - pitch) > 0.001:
            fail(f"{what}: positions not evenly spaced ({first}, {second})")
    return values[0], pitch, values[-1], len(values)


def feed_table(power_path, pins):
    power = tomllib.loads(power_path.read_text()).get("power", {})
    sources = power.get("sources", {})
    rows = []
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            fail(f"no feed points for {net} in {power_path}")
        straps = [shape for shape in pins.get(net, {}).get("shapes", []) if shape[0] == "TopMetal1"]
        if not straps:
            fail(f"no TopMetal1 straps for {net} in the abstract")
        if any(point[0] != "TopMetal1" for point in points):
            fail(f"{net}: feed point off TopMetal1 in {power_path}")
        x_first, x_pitch, x_last, x_count = progression([point[1] for point in points], f"{net} feed x")
        y_first, y_pitch, y_last, y_count = progression([point[2] for point in points], f"{net} feed y")
        if x_count * y_count != len(points):
            fail(f"{net}: {len(points)} feed points are not a full grid")
        centres = sorted(round((shape[1] + shape[3]) / 2, 3) for shape in straps)
        missing = [x for x in set(point[1] for point in points) if not any(abs(x - centre) < 0.001 for centre in centres)]
        if missing:
            fail(f"{net}: feed points off the abstract's straps at x = {missing[:3]}")
        widths = sorted(set(number(shape[3] - shape[1]) for shape in straps))
        rows.append([net, str(len(straps)), ", ".join(widths), f"{x_first:.2f} to {x_last:.2f}, every {x_pitch:.2f}",
                     f"{y_first:.2f} to {y_last:.2f}, every {y_pitch:.2f}", str(len(points))])
    return rst_table(["Net", "Straps", "Width (um)", "Strap centres x (um)", "Feed points y (um)", "Points"], rows)


INTERFACES = (("sensor", "sensor inputs"), ("ready", "``rpt_ready``"), ("map", "defect map"), ("report", "reports"),
              ("register", "register port"), ("scan", "scan ports"), ("reset", "resets"))


def slack_table(reports, views, corners):
    worst = {}
    notes = []
    for corner in corners:
        path = reports / f"view_check_{corner}.txt"
        if not path.is_file():
            fail(f"{path} missing, run make view-check first")
        lines = path.read_text().splitlines()
        if not lines or lines[0] != f"views {views}, corner {corner}":
            fail(f"{path} is not a report on {views} at {corner}")
        verdict = next((line for line in lines if line.startswith(f"view check {corner}: ")), None)
        least = next((line for line in lines if line.startswith("least slack over the spread: ")), None)
        if not verdict or not least:
            fail(f"{path} has no verdict or no least slack")
        table = [line.split() for line in lines if re.match(r"(top|bottom)\s+\w+\s+(\S+\s+\S+\s+){1}\S+\s+\S+\s*$", line)]
        if len(table) != 2 * len(INTERFACES):
            fail(f"{path}: slack table not understood")
        for face, group, setup, setup_bit, hold, hold_bit in table:
            for side, value in (("setup", setup), ("hold", hold)):
                if value == "-":
                    continue
                key = (group, corner, side)
                worst[key] = min(worst.get(key, float("inf")), float(value))
        notes.append(f"{corner} {verdict.split(': ', 1)[1]}, least slack over the spread {least.split(': ', 1)[1]}")
    rows = []
    for group, title in INTERFACES:
        row = [title]
        for corner in corners:
            for side in ("setup", "hold"):
                value = worst.get((group, corner, side))
                row.append("" if value is None else f"{value:.3f}")
        rows.append(row)
    header = ["Interface"] + [f"{side.capitalize()}, {corner}" for corner in corners for side in ("setup", "hold")]
    return rst_table(header, rows) + ["", "View check: " + "; ".join(notes) + "."]


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def replace_block(text, name, lines, source):
    begin = f".. generated table: {name}"
    end = f".. end of generated table: {name}"
    pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}\n", re.M | re.S)
    if not pattern.search(text):
        fail(f"no markers for the {name} table")
    body = [begin, "", f"Generated by ``scripts/integration_tables.py`` from {source} (``make integration-tables``).", ""]
    block = "\n".join(body + lines + ["", end]) + "\n"
    return pattern.sub(lambda match: block, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--power", type=Path, required=True)
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--document", type=Path, required=True)
    arguments = parser.parse_args()

    for path in [arguments.views / "kdet.lef", arguments.power, arguments.document] + [arguments.views / f"kdet_{corner}.lib" for corner in arguments.corners]:
        if not path.is_file():
            fail(f"{path} missing")
    width, height, pins = read_abstract(arguments.views / "kdet.lef")
    obstructions = read_obstructions(arguments.views / "kdet.lef")
    text = arguments.document.read_text()
    abstract = f"``{arguments.views / 'kdet.lef'}``"
    models = " and ".join(f"``{arguments.views / f'kdet_{corner}.lib'}``" for corner in arguments.corners)
    text = replace_block(text, "pins", pin_table(width, height, pins), abstract)
    text = replace_block(text, "layer cover", cover_table(width, height, obstructions, pins), abstract)
    text = replace_block(text, "reserved tracks", band_table(width, height, obstructions), abstract)
    text = replace_block(text, "port slack", slack_table(arguments.reports, arguments.views, arguments.corners), f"the view check reports in ``{arguments.reports}``")
    text = replace_block(text, "clock insertion", clock_table(arguments.views, arguments.corners), models)
    text = replace_block(text, "feed points", feed_table(arguments.power, pins), f"``{arguments.power}`` and {abstract}")
    arguments.document.write_text(text)
    print(f"integration tables: {arguments.document} written from {arguments.views}")


if __name__ == "__main__":
    main()
