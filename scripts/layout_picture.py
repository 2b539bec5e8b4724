# Floorplan picture for the README: the placed cells by unit over the die, drawn by KLayout from the routed DEF
# klayout -zz -r scripts/layout_picture.py -rd layout=build/pilchard_dpl/6_final.def -rd picture=doc/layout.png
import os
import re

import pya

flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow, "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
)]

# units by top-level instance, in legend order after the lanes
units = [
    ("solver, shared", "#7b4fa8", ["u_solver"]),
    ("frame timing", "#34405a", ["u_frame_timing"]),
    ("pixel in: degamma, current", "#f28e2b", ["u_degamma", "u_current"]),
    ("pixel out: apply, regamma, dither", "#d13b3b", ["u_apply", "u_regamma", "u_dither"]),
    ("accumulator", "#3e9e4a", ["u_accumulator"]),
    ("gain", "#b5b81e", ["u_gain"]),
    ("AXI slave, registers", "#8c5a3c", ["u_axi_slave", "u_registers"]),
]
lane_colors = ["#2f6fd0", "#35c3d5", "#1c3f8a", "#8fd8e6"]
clock = ("clock tree", "#e35fbf")
other = ("other: SRAM port muxes, buffers", "#a8a8a8")
clock_leaf = re.compile(r"(clkbuf|clkload|delaybuf|aclk_delay_buffer|clock_\w*buffer)")
lane_path = re.compile(r"u_solver/g_lane\[(\d+)\]")

# site and macro sizes
sizes = {}
classes = {}
for path in lefs:
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and words[-1] != ";" and current is None:
                current = words[1]
            elif current and words[0] == "CLASS" and current not in classes:
                classes[current] = " ".join(word for word in words[1:] if word != ";")
            elif current and words[0] == "SIZE" and current not in sizes:
                sizes[current] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None


def statements(path):
    words = []
    with open(path) as definition:
        for line in definition:
            words.extend(line.split())
            if words and words[-1] == ";" or words[:1] == ["END"]:
                yield words
                words = []


def points(words):
    return [(int(words[i + 1]), int(words[i + 2])) for i, word in enumerate(words)
            if word == "(" and words[i + 2] != ")" and words[i + 3] == ")"]


def bounds(corners):
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return pya.Box(min(xs), min(ys), max(xs), max(ys))


def location(words):
    for i, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return int(words[i + 2]), int(words[i + 3]), words[i + 5]
    return None


def hierarchy(name):
    return [part.replace("\\", "") for part in re.split(r"(?<!\\)/", name)]


def unit_of(name):
    parts = hierarchy(name)
    if clock_leaf.match(parts[-1]):
        return clock[0]
    lane = lane_path.match("/".join(parts))
    if lane:
        return "solver lane " + lane.group(1)
    for label, _, tops in units:
        if parts[0] in tops:
            return label
    return other[0]


# DEF up to the nets
microns = 1000
die = None
rows = []
cells = {}
macros = []
pins = []
blockages = []
regions = []
missing = set()
section = None
for words in statements(layout):
    keyword = words[0]
    if keyword in ("SPECIALNETS", "NETS"):
        break
    if keyword == "UNITS":
        microns = int(words[3])
    elif keyword == "DIEAREA":
        die = bounds(points(words))
    elif keyword == "ROW":
        site_width, site_height = sizes[words[2]]
        x, y = int(words[3]), int(words[4])
        count_x, count_y, step_x, step_y = int(words[7]), int(words[9]), int(words[11]), int(words[12])
        rows.append(pya.Box(x, y, x + (count_x - 1) * step_x + round(site_width * microns),
                            y + (count_y - 1) * step_y + round(site_height * microns)))
    elif keyword in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS"):
        section = keyword
    elif keyword == "END":
        section = None
    elif keyword == "-" and section == "COMPONENTS":
        name, master = words[1], words[2]
        placed = location(words)
        if placed is None:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        kind = classes.get(master, "")
        if kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
            continue
        x, y, orient = placed
        width, height = (round(size * microns) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.Box(x, y, x + width, y + height)
        if kind.startswith("BLOCK"):
            macros.append((hierarchy(name)[0], box))
        else:
            cells.setdefault(unit_of(name), []).append(box)
    elif keyword == "-" and section == "PINS":
        if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
            continue
        placed = location(words)
        if placed:
            pins.append((words[1].replace("\\", ""), placed[0], placed[1]))
    elif keyword == "-" and section == "BLOCKAGES":
        corners = points(words)
        for i in range(0, len(corners) - 1, 2):
            blockages.append(bounds(corners[i:i + 2]))
    elif keyword == "-" and section == "REGIONS":
        corners = points(words)
        for i in range(0, len(corners) - 1, 2):
            regions.append(bounds(corners[i:i + 2]))

if missing:
    print("layout_picture: no LEF size for " + ", ".join(sorted(missing)))
core = rows[0]
for row in rows[1:]:
    core = core + row

# port groups by die edge
edges = {"west": [], "east": [], "south": [], "north": []}
for name, x, y in pins:
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edges[min(distances, key=distances.get)].append((name, x, y))


def group_of(base, bases):
    words = base.split("_")
    for length in range(len(words) - 1, 0, -1):
        prefix = "_".join(words[:length]) + "_"
        if any(other_base != base and other_base.startswith(prefix) for other_base in bases):
            return prefix + "*"
    return base


edge_labels = {}
for edge, members in edges.items():
    bases = {name.split("[")[0] for name, _, _ in members}
    groups = {}
    for name, x, y in members:
        groups.setdefault(group_of(name.split("[")[0], bases), []).append(x if edge in ("south", "north") else y)
    ordered = sorted(groups.items(), key=lambda item: sum(item[1]) / len(item[1]))
    if edge in ("west", "east"):
        ordered.reverse()
    edge_labels[edge] = [label for label, _ in ordered]

# legend entries
lanes = sorted((label for label in cells if label.startswith("solver lane")), key=lambda label: int(label.split()[-1]))
legend = [(label, lane_colors[number % len(lane_colors)]) for number, label in enumerate(lanes)]
legend += [(label, color) for label, color, _ in units if label in cells]
legend += [clock, other]
outlines = [label for label, present in (("placement region", regions), ("keep-out", blockages), ("SRAM macro", macros))
            if present]

# picture frame in pixels, with KLayout's fixed font 0 at 8 x 16 pixels a character
character, line_height = 8, 16
tick = 7
width_pixels, height_limit = 1200, 700
side = {edge: tick + 16 + character * max([len(label) for label in edge_labels[edge]] + [2]) for edge in ("west", "east")}
places = []
column, row = 0, 0
for label in [label for label, _ in legend] + outlines:
    needed = 20 + character * len(label)
    if column and side["west"] + column + needed > width_pixels - side["east"]:
        column, row = 0, row + 1
    places.append((label, column, row))
    column += needed + 26
top, bottom = 30, 26 + (row + 1) * (line_height + 4) + 16
scale = min((width_pixels - side["west"] - side["east"]) / die.width(), (height_limit - top - bottom) / die.height())
height_pixels = round(top + bottom + die.height() * scale)


def span(pixels):
    return round(pixels / scale)


frame = pya.Box(die.left - span(side["west"]), die.bottom - span(bottom),
                die.right + span(side["east"]), die.top + span(top))

picture_layout = pya.Layout()
picture_layout.dbu = 1.0 / microns
canvas = picture_layout.create_cell("picture")
styles = []


def layer(fill, frame_color=None, pattern=0, line=1):
    index = picture_layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame_color or fill, pattern, line))
    return canvas.shapes(index)


# layers from the top of the stack, where the text frame colour marks each text origin with a dot
text_layer = layer("#000000", "#ffffff")
pin_layer = layer("#202020")
die_layer = layer("#ffffff", "#202020", 1, 2)
keepout_layer = layer("#c02020", "#c02020", 9, 2)
macro_layer = layer("#e6e6e6", "#303030", 0, 2)
region_layer = layer("#ffffff", "#6a6a6a", 1, 1)
core_layer = layer("#ffffff", "#a0a0a0", 1, 1)


def write(text, x, y, align=pya.HAlign.HAlignLeft):
    label = pya.Text(text, pya.Trans(x, y))
    label.halign = align
    label.valign = pya.VAlign.VAlignCenter
    text_layer.insert(label)


# cells by unit
swatches = {}
for label, color in legend:
    swatches[label] = layer(color)
    for box in cells.get(label, []):
        swatches[label].insert(box)

# die, core, lane regions and keep-out
die_layer.insert(die)
core_layer.insert(core)
for box in regions:
    region_layer.insert(box)
for box in blockages:
    keepout_layer.insert(box)
    if box.right == die.right and box.top == die.top:
        write("keep-out", box.center().x, box.center().y, pya.HAlign.HAlignCenter)
swatches.update({"placement region": region_layer, "keep-out": keepout_layer, "SRAM macro": macro_layer})

# SRAMs, names broken at underscores to fit
for name, box in macros:
    macro_layer.insert(box)
    fit = max(4, int(box.width() * scale / character))
    lines = [""]
    for word in re.findall(r"^[^_]*_?[^_]*|_[^_]*", name):
        if lines[-1] and len(lines[-1]) + len(word) > fit:
            lines.append("")
        lines[-1] += word
    for number, text in enumerate(lines):
        offset = span(((len(lines) - 1) / 2 - number) * line_height)
        write(text, box.center().x, box.center().y + offset, pya.HAlign.HAlignCenter)

# pins and their groups
thickness = span(0.8)
for edge, members in edges.items():
    for name, x, y in members:
        if edge == "west":
            pin_layer.insert(pya.Box(die.left - span(tick), y - thickness, die.left, y + thickness))
        elif edge == "east":
            pin_layer.insert(pya.Box(die.right, y - thickness, die.right + span(tick), y + thickness))
        elif edge == "south":
            pin_layer.insert(pya.Box(x - thickness, die.bottom - span(tick), x + thickness, die.bottom))
        else:
            pin_layer.insert(pya.Box(x - thickness, die.top, x + thickness, die.top + span(tick)))
    if not members:
        continue
    along = [y for _, _, y in members] if edge in ("west", "east") else [x for _, x, _ in members]
    middle = (min(along) + max(along)) // 2
    labels = edge_labels[edge]
    if edge == "south":
        write(", ".join(labels), middle, die.bottom - span(tick + 12), pya.HAlign.HAlignCenter)
    elif edge == "north":
        write(", ".join(labels), middle, die.top + span(tick + 10), pya.HAlign.HAlignCenter)
    else:
        for number, text in enumerate(labels):
            y = middle + span(((len(labels) - 1) / 2 - number) * line_height)
            if edge == "west":
                write(text, die.left - span(tick + 5), y, pya.HAlign.HAlignRight)
            else:
                write(text, die.right + span(tick + 5), y, pya.HAlign.HAlignLeft)

write("die %.2f x %.2f um" % (die.width() / microns, die.height() / microns),
      die.right, die.top + span(tick + 10), pya.HAlign.HAlignRight)

# legend
for label, column, row in places:
    x = frame.left + span(side["west"] + column)
    y = die.bottom - span(26 + line_height + row * (line_height + 4))
    swatches[label].insert(pya.Box(x, y - span(6), x + span(12), y + span(6)))
    write(label, x + span(18), y)

# render
view = pya.LayoutView()
view.show_layout(picture_layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", "0")
view.clear_layers()

# KLayout draws the last layer of the list on top
for index, fill, frame_color, pattern, line in reversed(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % picture_layout.get_info(index).layer
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame_color[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(picture, width_pixels, height_pixels, 0, 1, 0, frame.to_dtype(picture_layout.dbu), False)
