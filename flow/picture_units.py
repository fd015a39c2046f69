# Floorplan pictures by unit, with routing usage or worst paths on top, run with klayout -zz
# Failures raise an error, since klayout ends with status 0 after sys.exit.
import os
import re

import pya

platform = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
output = os.environ["PICTURE_OUT"]
title = os.environ.get("PICTURE_TITLE", "")
design = os.environ.get("PICTURE_DEF", "")
congestion = os.environ.get("PICTURE_CONGESTION", "")
paths = os.environ.get("PICTURE_PATHS", "")
width = int(os.environ.get("PICTURE_WIDTH", "1600"))

# Units in data-flow order for the legend and the colours. Units found in
# the DEF and not listed here follow in name order.
unit_order = [
    "u_input", "u_registration", "u_fusion", "u_labeler", "u_label_table", "u_moments",
    "u_classifier", "u_report", "u_regfile", "u_cfg_port", "u_core_reset_sync", "u_reg_reset_sync",
]
palette = [
    0x1f77b4, 0x17becf, 0x2ca02c, 0xbcbd22, 0xff7f0e, 0xd62728,
    0x9467bd, 0xe377c2, 0x8c564b, 0x393b79, 0x637939, 0x843c39,
    0x7b4173, 0x5254a3, 0x8ca252, 0xbd9e39,
]
clock_colour = 0x000000
other_colour = 0xb4b4b4
macro_fill = 0xf2f2f2
ink = 0x000000


def faint(colour, share):
    parts = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    parts = [round(part * share + 255 * (1 - share)) for part in parts]
    return (parts[0] << 16) | (parts[1] << 8) | parts[2]


def read_masters(files):
    masters = {}
    for path in files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def read_def(path):
    result = {"die": None, "units": 1000, "components": [], "pins": [], "clock_nets": 0, "clock_insts": set()}
    section = None
    statement = []
    net_is_clock = False
    net_insts = []
    collecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    result["units"] = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    result["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif head in ("COMPONENTS", "PINS", "NETS"):
                    section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                statement += words
                if words[-1] != ";":
                    continue
                text, statement = statement, []
                if "PLACED" not in text and "FIXED" not in text:
                    continue
                place = text.index("PLACED") if "PLACED" in text else text.index("FIXED")
                result["components"].append((text[1], text[2], int(text[place + 2]), int(text[place + 3]), text[place + 5]))

            elif section == "PINS":
                statement += words
                if words[-1] != ";":
                    continue
                text, statement = statement, []
                if "SPECIAL" in text or "PLACED" not in text and "FIXED" not in text:
                    continue
                place = text.index("PLACED") if "PLACED" in text else text.index("FIXED")
                result["pins"].append((text[1], int(text[place + 2]), int(text[place + 3])))

            elif section == "NETS":
                # Connections come before the first option of a net, and only
                # nets marked USE CLOCK are kept.
                if head == "-":
                    if net_is_clock:
                        result["clock_nets"] += 1
                        result["clock_insts"].update(net_insts)
                    net_is_clock = False
                    net_insts = []
                    collecting = True
                if collecting:
                    for match in re.finditer(r"\(\s*(\S+)\s+\S+\s*\)", line):
                        if match.group(1) != "PIN":
                            net_insts.append(match.group(1))
                if "+" in words or ";" in words:
                    collecting = False
                if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                    net_is_clock = True
    if net_is_clock:
        result["clock_nets"] += 1
        result["clock_insts"].update(net_insts)
    if result["die"] is None:
        raise RuntimeError(f"no DIEAREA in {path}")
    return result


def unit_of(name):
    first, separator, _ = name.partition(".")
    return first if separator and first.startswith("u_") else None


def macro_label(name, master):
    parts = re.split(r"[./]", name)
    owners = [part for part in parts[:-1] if part.startswith("u_")]
    match = re.match(r"RM_IHPSG13_(\w+?)_(\d+x\d+)", master)
    kind = f"{match.group(1)} {match.group(2)}" if match else master
    return (owners[-1] if owners else name), kind


def pin_group(names):
    bases = {re.sub(r"\[\d+\]$", "", name) for name in names}
    groups = {}
    for base in bases:
        key = base.rsplit("_", 1)[0] if "_" in base else base
        groups.setdefault(key, set()).add(base)
    labels = {}
    for key, members in groups.items():
        for base in members:
            labels[base] = key if len(members) > 1 else base
    return labels


# Picture model
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = []


def new_layer(fill, frame=None, pattern=0, line=1):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, fill, fill if frame is None else frame, pattern, line))
    return index


def um(value):
    return round(value * 1000)


def text_length(text, height):
    return pya.TextGenerator.default_generator().text(text, 0.001, height).bbox().width() / 1000


def add_text(layer, text, x, y, height, rotate=False):
    region = pya.TextGenerator.default_generator().text(text, 0.001, height)
    if rotate:
        region = region.transformed(pya.Trans(pya.Trans.R90, 0, 0))
    top.shapes(layer).insert(region.moved(um(x), um(y)))


# Stage data
die = None
macros = []
pins = []
cells = []
clock_nets = 0
clock_insts = set()
if design:
    if not os.path.exists(design):
        raise RuntimeError(f"no DEF {design}")
    lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    with open(design) as handle:
        names = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\b", handle.read())))
    lefs += [os.path.join(sram_dir, "lef", name + ".lef") for name in names]
    masters = read_masters(lefs)
    parsed = read_def(design)
    scale = 1.0 / parsed["units"]
    die = tuple(value * scale for value in parsed["die"])
    clock_nets = parsed["clock_nets"]
    for name, master, x, y, orientation in parsed["components"]:
        entry = masters.get(master)
        if entry is None or entry["size"] is None:
            raise RuntimeError(f"no LEF size for {master} ({name})")
        if entry["class"].startswith("CORE SPACER"):
            continue
        w, h = entry["size"]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (x * scale, y * scale, x * scale + w, y * scale + h)
        if entry["class"].startswith("BLOCK"):
            macros.append((name, master, box))
        else:
            cells.append((name, box))
    pins = [(name, x * scale, y * scale) for name, x, y in parsed["pins"]]
    clock_insts = parsed["clock_insts"]

overlay = None
if congestion:
    if not os.path.exists(congestion):
        raise RuntimeError(f"no congestion data {congestion}")
    overlay = {"tiles": [], "layers": "", "grid": "", "overflow": 0}
    congestion_macros = []
    with open(congestion) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                die = tuple(float(word) for word in words[1:5])
            elif words[0] == "macro":
                congestion_macros.append((words[1], words[2], tuple(float(word) for word in words[3:7])))
            elif words[0] == "tile":
                overlay["tiles"].append(tuple(float(word) for word in words[1:7]))
            elif words[0] == "layers":
                overlay["layers"] = words[1:]
            elif words[0] == "grid":
                overlay["grid"] = words[1:5]
            elif words[0] == "overflow":
                overlay["overflow"] = int(words[1])
            else:
                raise RuntimeError(f"unexpected line in {congestion}: {line.strip()}")
    if not overlay["tiles"]:
        raise RuntimeError(f"no tiles in {congestion}")
    if not macros:
        macros = congestion_macros

routes = []
if paths:
    if not os.path.exists(paths):
        raise RuntimeError(f"no path data {paths}")
    with open(paths) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "path":
                routes.append({"rank": int(words[1]), "slack": float(words[2]), "start": words[3], "end": words[4], "points": []})
            elif words[0] == "point" and routes:
                routes[-1]["points"].append((float(words[1]), float(words[2])))
            else:
                raise RuntimeError(f"unexpected line in {paths}: {line.strip()}")
    routes = [route for route in routes if len(route["points"]) >= 2]
    if not routes:
        raise RuntimeError(f"no path with two or more points in {paths}")

if die is None:
    raise RuntimeError("no die area: give PICTURE_DEF or PICTURE_CONGESTION")
if design and not cells:
    raise RuntimeError(f"no placed standard cells in {design}")

# Page geometry, in um
die_width = die[2] - die[0]
text_height = die_width / 90
margin = 2.5 * text_height
legend_width = 0.30 * die_width
line_step = 1.7 * text_height
list_lines = len(routes) + 2 if routes else 0
page = (die[0] - margin, die[1] - margin - list_lines * line_step,
        die[2] + margin + legend_width, die[3] + margin + 2.5 * text_height)
legend_x = die[2] + margin + text_height
legend_y = die[3] - text_height

# Cells by unit
counts = {}
unit_names = set()
if cells:
    for name, box in cells:
        unit = unit_of(name)
        if unit is None and name in clock_insts:
            unit = "clock tree"
        elif unit is None:
            unit = "other"
        else:
            unit_names.add(unit)
        counts[unit] = counts.get(unit, 0) + 1
units = [unit for unit in unit_order if unit in unit_names] + sorted(unit_names - set(unit_order))
colours = {unit: palette[index % len(palette)] for index, unit in enumerate(unit_order + sorted(unit_names - set(unit_order)))}
colours["clock tree"] = clock_colour
colours["other"] = other_colour
strength = 0.35 if (overlay or routes) else 1.0

frame_layer = new_layer(0xffffff, ink, pattern=1, line=1)
top.shapes(frame_layer).insert(pya.Box(um(die[0]), um(die[1]), um(die[2]), um(die[3])))

unit_layers = {}
if cells and not overlay:
    for unit in units + ["other", "clock tree"]:
        if unit in counts:
            unit_layers[unit] = new_layer(faint(colours[unit], strength))
    for name, box in cells:
        unit = unit_of(name) or ("clock tree" if name in clock_insts else "other")
        top.shapes(unit_layers[unit]).insert(pya.Box(*(um(value) for value in box)))

# Congestion tiles
bins = [
    (0.0, 0.4, 0xe8eef8, "BELOW 0.40"),
    (0.4, 0.5, 0xc6dbef, "0.40 TO 0.50"),
    (0.5, 0.6, 0x9ecae1, "0.50 TO 0.60"),
    (0.6, 0.7, 0xa1d99b, "0.60 TO 0.70"),
    (0.7, 0.8, 0xffeda0, "0.70 TO 0.80"),
    (0.8, 0.9, 0xfeb24c, "0.80 TO 0.90"),
    (0.9, 1.0, 0xf03b20, "0.90 TO 1.00"),
    (1.0, 1.0, 0x99000d, "FULL (1.00)"),
    (1.0, None, 0xff00ff, "OVER CAPACITY"),
]
drawn_tiles = 0
if overlay:
    bin_layers = [new_layer(colour) for _, _, colour, _ in bins]
    for x0, y0, x1, y1, horizontal, vertical in overlay["tiles"]:
        ratio = max(horizontal, vertical)
        if ratio < 0:
            continue
        if ratio > 1.0:
            index = len(bins) - 1
        elif ratio >= 1.0:
            index = len(bins) - 2
        else:
            index = next(index for index, (low, high, _, _) in enumerate(bins) if low <= ratio < high)
        top.shapes(bin_layers[index]).insert(pya.Box(um(x0), um(y0), um(x1), um(y1)))
        drawn_tiles += 1
    if drawn_tiles == 0:
        raise RuntimeError(f"no tile with capacity in {congestion}")

# Macros, outlined in their unit's colour, or hollow over the routing usage
macro_layers = {}
text_layer = new_layer(ink)
label_height = 1.3 * text_height
for name, master, box in macros:
    colour = ink if overlay else colours.get(unit_of(name), ink)
    if colour not in macro_layers:
        if overlay:
            macro_layers[colour] = new_layer(ink, ink, pattern=1, line=3)
        else:
            macro_layers[colour] = new_layer(macro_fill, colour, line=3)
    top.shapes(macro_layers[colour]).insert(pya.Box(*(um(value) for value in box)))
    label, kind = macro_label(name, master)
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    add_text(text_layer, label, x - text_length(label, label_height) / 2, y + 0.3 * label_height, label_height)
    add_text(text_layer, kind, x - text_length(kind, text_height) / 2, y - 1.2 * text_height, text_height)

# Ports, named by group outside the die edge
pin_layer = new_layer(0x404040)
if pins:
    labels = pin_group([name for name, _, _ in pins])
    groups = {}
    mark = text_height / 3
    for name, x, y in pins:
        top.shapes(pin_layer).insert(pya.Box(um(x - mark), um(y - mark), um(x + mark), um(y + mark)))
        groups.setdefault(labels[re.sub(r"\[\d+\]$", "", name)], []).append((x, y))
    # Labels of one edge are pushed apart along it where their groups sit close
    sides = {}
    for group, points in groups.items():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        length = text_length(group, text_height)
        centre = y if side in ("west", "east") else x
        sides.setdefault(side, []).append([centre - length / 2, length, group])
    for side, entries in sides.items():
        entries.sort()
        for previous, entry in zip(entries, entries[1:]):
            entry[0] = max(entry[0], previous[0] + previous[1] + text_height)
        for start, length, group in entries:
            if side == "west":
                add_text(text_layer, group, die[0] - 0.6 * text_height, start, text_height, rotate=True)
            elif side == "east":
                add_text(text_layer, group, die[2] + 1.6 * text_height, start, text_height, rotate=True)
            elif side == "south":
                add_text(text_layer, group, start, die[1] - 1.8 * text_height, text_height)
            else:
                add_text(text_layer, group, start, die[3] + 0.6 * text_height, text_height)

# Worst paths
route_colours = [0xb2182b, 0x2166ac, 0x1b7837, 0x762a83, 0xe08214, 0x01665e, 0x8c510a, 0xc51b7d, 0x4d4d4d, 0x35978f]
if routes:
    wire = text_height / 4
    for route in routes:
        colour = route_colours[(route["rank"] - 1) % len(route_colours)]
        layer = new_layer(colour)
        points = [pya.Point(um(x), um(y)) for x, y in route["points"]]
        top.shapes(layer).insert(pya.Path(points, um(wire)))
        x, y = route["points"][0]
        top.shapes(layer).insert(pya.Box(um(x - 1.5 * wire), um(y - 1.5 * wire), um(x + 1.5 * wire), um(y + 1.5 * wire)))
        x, y = route["points"][-1]
        top.shapes(layer).insert(pya.Polygon.ellipse(pya.Box(um(x - 2 * wire), um(y - 2 * wire), um(x + 2 * wire), um(y + 2 * wire)), 16))
        add_text(layer, str(route["rank"]), x + 2.5 * wire, y + wire, text_height)
        route["layer"] = layer

# Legend
y = legend_y
swatch = text_height


def legend_entry(colour_layer, text):
    global y
    box = pya.Box(um(legend_x), um(y - swatch), um(legend_x + 1.6 * swatch), um(y))
    top.shapes(colour_layer).insert(box)
    add_text(text_layer, text, legend_x + 2.2 * swatch, y - swatch, text_height)
    y -= line_step


def legend_heading(text):
    global y
    y -= 0.4 * line_step
    add_text(text_layer, text, legend_x, y - swatch, text_height)
    y -= line_step


if overlay:
    legend_heading("USAGE OVER CAPACITY")
    for layer, (_, _, _, text) in zip(bin_layers, bins):
        legend_entry(layer, text)
    columns, rows, tile, pitch = overlay["grid"]
    legend_heading(f"{columns} X {rows} GCELLS OF {pitch} UM")
    legend_heading(f"TILES OF {tile} X {tile} GCELLS, EACH")
    legend_heading("THE LARGER RATIO OF THE")
    legend_heading("HORIZONTAL AND VERTICAL LAYERS")
    legend_heading(" ".join(overlay["layers"]).upper())
    legend_heading("USAGE INCLUDES BLOCKAGES")
    legend_heading(f"GCELL LAYERS OVER CAPACITY {overlay['overflow']}")
    y -= 0.4 * line_step
    macro_key = new_layer(ink, ink, pattern=1, line=3)
    legend_entry(macro_key, "SRAM MACRO")
else:
    legend_heading("CELLS BY UNIT")
    for unit in units + ["clock tree", "other"]:
        if unit in counts:
            text = "NO UNIT PREFIX" if unit == "other" else unit.upper()
            legend_entry(unit_layers[unit], f"{text}  {counts[unit]:,}")
    if macros:
        macro_key = new_layer(macro_fill, ink, line=3)
        legend_entry(macro_key, "SRAM MACRO (OUTLINE IN UNIT COLOUR)")
    if pins:
        legend_entry(pin_layer, "PORT")
    if routes:
        legend_heading(f"{len(routes)} WORST SETUP ENDPOINTS")
        legend_heading("SQUARE START, DOT END")

if routes:
    y_list = die[1] - margin - line_step
    add_text(text_layer, "RANK  SLACK NS  STARTPOINT  >  ENDPOINT", die[0], y_list, text_height)
    for route in routes:
        y_list -= line_step
        add_text(route["layer"], f"{route['rank']:>3}  {route['slack']:7.3f}  {route['start']}  >  {route['end']}", die[0], y_list, text_height)

if title:
    add_text(text_layer, title.upper(), die[0], die[3] + margin + 0.3 * text_height, 1.5 * text_height)

# Rendering
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.clear_layers()

# Text goes on top of every shape
layers.sort(key=lambda entry: entry[0] == text_layer)
for layer_index, fill, frame, pattern, line in layers:
    info = layout.get_info(layer_index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
target = pya.DBox(*page)
height = round(width * target.height() / target.width())
view.save_image_with_options(output, width, height, 0, 1, 0, target, False)
if not os.path.exists(output) or os.path.getsize(output) == 0:
    raise RuntimeError(f"no picture written to {output}")
print(f"{output}: {len(cells)} cells in {len(units)} units, {len(macros)} macros, {len(pins)} ports, "
      f"{clock_nets} clock nets, {drawn_tiles} tiles, {len(routes)} paths")
