# Layout picture
import os
import re
import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
design = os.path.join(os.environ["RESULTS_DIR"], os.environ.get("PICTURE_DEF", "3_3_detail_place.def"))
picture = os.environ.get("PICTURE") or os.path.join(os.environ["REPORTS_DIR"], "layout.png")

# units by instance name, first match wins
units = [
    ("lane 0", "#08306b", r"gen_lane\[0\]\."),
    ("lane 1", "#2f6fbf", r"gen_lane\[1\]\."),
    ("lane 2", "#6fa8dc", r"gen_lane\[2\]\."),
    ("lane 3", "#a9c9ec", r"gen_lane\[3\]\."),
    ("lane 4", "#d4e4f7", r"gen_lane\[4\]\."),
    ("bank control", "#e6550d", r"u_bank_control\."),
    ("converter", "#31a354", r"u_converter\."),
    ("fit FIFO", "#8c510a", r"u_fit_fifo\."),
    ("solver", "#756bb1", r"u_solver\."),
    ("trim fit", "#de2d26", r"u_trim_fit\."),
    ("trim spec", "#f768a1", r"u_trim_spec\."),
    ("register file and agents", "#17becf", r"u_(regfile|config_spec|config_fit|read_spec|read_fit)\."),
    ("clock and reset control", "#000000", r"u_(occ_spec|occ_fit|root_gate_spec|root_gate_fit|pclk_mux|reset_control)\."),
]
rest = ("buffers and top-level logic", "#b0b0b0", None)
tap_colour = "#e4e4e4"
outline_colour = "#000000"
matchers = [re.compile(pattern) for _, _, pattern in units]

# pin groups by port name, each drawn in the colour of the unit behind it
pin_groups = [
    ("bins", r"bin_t(data|user|valid)\[", None),
    ("trim bus", r"trim_(data\[|strobe$)", "trim spec"),
    ("resets, scan", r"(rst_spec_n|rst_fit_n|presetn|test_mode|scan_en|scan_in\[|scan_out\[)", "clock and reset control"),
    ("clocks", r"(clk_spec|clk_fit|pclk|scan_clk)$", "clock and reset control"),
    ("APB", r"apb_", "register file and agents"),
]
lane_width = {"bin_tdata": 48, "bin_tuser": 8, "bin_tvalid": 1}

# read the cell sizes from the kit's LEF
sizes = {}
lef_files = [os.path.join(kit, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in ("L", "R", "SL")]
lef_files += [os.path.join(kit, name + ".lef") for name in ("fakeregfile_128x64", "fakeregfile_32x46")]
for path in lef_files:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
print("Read %d cell sizes from the kit" % len(sizes))

# read the die, the placed components and the pins from the DEF
print("Reading %s" % design)
die = None
design_name = "design"
scale = 1000.0
components = []
pins = []
section = None
statement = ""
with open(design) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design_name = words[1]
        elif words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            die = pya.DBox(float(words[2]) / scale, float(words[3]) / scale, float(words[6]) / scale, float(words[7]) / scale)
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and words[1] == section:
            section = None
            if words[1] == "PINS":
                break
        elif section:
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            tokens = statement.split()
            statement = ""
            if "PLACED" in tokens:
                at = tokens.index("PLACED")
            elif "FIXED" in tokens:
                at = tokens.index("FIXED")
            else:
                continue
            x, y = float(tokens[at + 2]) / scale, float(tokens[at + 3]) / scale
            name = tokens[1].replace("\\", "")
            if section == "COMPONENTS":
                components.append((name, tokens[2], x, y, tokens[at + 5]))
            elif tokens[tokens.index("USE") + 1] == "SIGNAL":
                pins.append((name, x, y))
if die is None or not components or not pins:
    raise RuntimeError("layout_picture: no die area, components or pins in %s" % design)
missing = sorted({master for _, master, *_ in components if master not in sizes})
if missing:
    raise RuntimeError("layout_picture: no size for %s" % ", ".join(missing))
print("Read %d components and %d pins, die %.3f x %.3f um" % (len(components), len(pins), die.width(), die.height()))

# sort the cells into units, leaving out the fill
boxes = {label: [] for label in [unit[0] for unit in units + [rest]] + ["taps", "macros"]}
rest_names = {}
for name, master, x, y, orientation in components:
    if master.startswith(("FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    if master.startswith("fakeregfile"):
        boxes["macros"].append((name, box))
    elif master.startswith("TAPCELL"):
        boxes["taps"].append(box)
    else:
        for (label, _, _), matcher in zip(units, matchers):
            if matcher.match(name):
                boxes[label].append(box)
                break
        else:
            boxes[rest[0]].append(box)
            stem = re.sub(r"\d+", "N", name.split(".")[0])
            rest_names[stem] = rest_names.get(stem, 0) + 1

# Leave a lane that the design lacks out of the report and the legend.
shown = [unit for unit in units if boxes[unit[0]] or not unit[0].startswith("lane")]

# report the counts the legend shows
print("Cells by unit:")
for label, _, _ in shown + [rest]:
    print("  %-28s %7d" % (label, len(boxes[label])))
print("  %-28s %7d" % ("taps", len(boxes["taps"])))
print("  %-28s %7d" % ("macros", len(boxes["macros"])))
print("Largest name groups in %s: %s" % (rest[0], ", ".join(
    "%s %d" % (stem, count) for stem, count in sorted(rest_names.items(), key=lambda item: -item[1])[:8])))

# build a layout with one layer for each colour
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def layer(colour, hollow=False, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, colour, hollow, width))
    return index


def merged(box_list):
    region = pya.Region()
    for box in box_list:
        region.insert(box.to_itype(layout.dbu))
    return region.merged()


font = pya.TextGenerator.default_generator()


def text(string, x, y, height, rotate=False, anchor="left"):
    shapes = font.text(string, layout.dbu, height / font.dheight())
    box = shapes.bbox()
    shift_x = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[anchor]
    shapes.move(shift_x, 0)
    if rotate:
        shapes.transform(pya.Trans(pya.Trans.R90))
    return shapes.moved(pya.Point(round(x / layout.dbu), round(y / layout.dbu)))


# draw the taps faint, then every unit
unit_layers = {"taps": layer(tap_colour)}
top.shapes(unit_layers["taps"]).insert(merged(boxes["taps"]))
for label, colour, _ in units + [rest]:
    unit_layers[label] = layer(colour)
    top.shapes(unit_layers[label]).insert(merged(boxes[label]))

# outline and label the macros
macro_layer = layer(outline_colour, hollow=True, width=2)
label_layer = layer(outline_colour)
for name, box in boxes["macros"]:
    top.shapes(macro_layer).insert(box)
    parts = name.split(".")
    words = "FIFO" if parts[0] == "u_fit_fifo" else parts[-2][2:].replace("_", " ")
    if box.height() > box.width():
        top.shapes(label_layer).insert(text(words, box.center().x + 1.4, box.center().y, 3.2, rotate=True, anchor="centre"))
    else:
        top.shapes(label_layer).insert(text(words, box.center().x, box.center().y - 1.6, 3.2, anchor="centre"))

# outline the die
die_layer = layer(outline_colour, hollow=True, width=2)
top.shapes(die_layer).insert(die)

# mark the pins on their edges and name each group
tick = 2.5
spans = {}
for name, x, y in pins:
    group, unit = "other", rest[0]
    for label, pattern, owner in pin_groups:
        if re.match(pattern, name):
            group, unit = label, owner
            break
    if group == "bins":
        base, index = re.match(r"(\w+)\[(\d+)\]", name).groups()
        unit = "lane %d" % (int(index) // lane_width[base])
        group = unit + " bins"
    if x <= die.left + 1:
        side, mark = "west", pya.DBox(die.left - tick, y - 0.15, die.left, y + 0.15)
    elif x >= die.right - 1:
        side, mark = "east", pya.DBox(die.right, y - 0.15, die.right + tick, y + 0.15)
    elif y <= die.bottom + 1:
        side, mark = "south", pya.DBox(x - 0.15, die.bottom - tick, x + 0.15, die.bottom)
    else:
        side, mark = "north", pya.DBox(x - 0.15, die.top, x + 0.15, die.top + tick)
    key = (side, group, unit)
    spans[key] = spans.get(key, pya.DBox()) + mark
for (side, group, unit), span in sorted(spans.items(), key=lambda item: (item[1].left, -item[1].top)):
    top.shapes(unit_layers[unit]).insert(span)
    if side == "west":
        top.shapes(label_layer).insert(text(group, span.left - 1.2, span.center().y, 3.2, rotate=True, anchor="centre"))
    elif side == "east":
        top.shapes(label_layer).insert(text(group, span.right + 4.4, span.center().y, 3.2, rotate=True, anchor="centre"))
    elif side == "south":
        depth = 9.4 if group == "clocks" else 4.4
        top.shapes(label_layer).insert(text(group, span.center().x, span.bottom - depth, 3.2, anchor="centre"))
    else:
        top.shapes(label_layer).insert(text(group, span.center().x, span.top + 1.2, 3.2, anchor="centre"))
    print("Pins %-5s %-14s %6.1f to %6.1f um" % (side, group, span.bottom if side in ("west", "east") else span.left,
                                                  span.top if side in ("west", "east") else span.right))

# add the legend east of the die
legend_x = die.right + 12
legend_y = die.top - 4
unit_layers["macros"] = macro_layer
for label in [unit[0] for unit in shown + [rest]] + ["taps", "macros"]:
    top.shapes(unit_layers[label]).insert(pya.DBox(legend_x, legend_y, legend_x + 4, legend_y + 3.2))
    top.shapes(label_layer).insert(text("%s (%d)" % (label, len(boxes[label])), legend_x + 6, legend_y, 3.2))
    legend_y -= 6

# spell out the data flow under the legend
legend_y -= 6
for line in ("data flow, west to east", "bins > lanes > converter", "> fit FIFO > solver", "> trim fit > trim spec", "> trim bus"):
    top.shapes(label_layer).insert(text(line, legend_x, legend_y, 3.2))
    legend_y -= 5
title = os.environ.get("PICTURE_TITLE") or "%s, %s" % (design_name, os.path.basename(design))
top.shapes(label_layer).insert(text(title, die.left, die.top + 4, 4.0))

# render with solid fills and no grid
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
for number, colour, hollow, width in styles:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
frame = top.dbbox().enlarged(3, 3)
pixels = 4.2

# save without oversampling, because smoothed cell edges more than double the PNG
view.save_image_with_options(picture, round(frame.width() * pixels), round(frame.height() * pixels), 0, 1, 0, frame, False)
print("Wrote %s, %d bytes" % (picture, os.path.getsize(picture)))
