# Clock tree picture
import os
import pya

reports = os.environ["REPORTS_DIR"]
die = [float(value) for value in os.environ.get("DIE_UM", "162.432 241.380").split()]
colours = ["#000000", "#d62728", "#ff7f0e", "#2ca02c", "#1f77b4", "#9467bd", "#8c564b", "#17becf"]

# read the edges of both trees
edges = {}
with open(os.path.join(reports, "clock_tree_edges.txt")) as source:
    for line in source:
        domain, level, kind, x0, y0, x1, y1 = line.split()
        edges.setdefault(domain, []).append((int(level), kind, float(x0), float(y0), float(x1), float(y1)))
if set(edges) != {"spec", "fit"}:
    raise RuntimeError("clock_tree_picture: expected the spec and fit trees, found %s" % sorted(edges))

# draw each tree with a layer for each level, sinks as short stubs
for domain, items in sorted(edges.items()):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clk_%s" % domain)
    outline = layout.layer(0, 0)
    top.shapes(outline).insert(pya.DPath([pya.DPoint(0, 0), pya.DPoint(die[0], 0), pya.DPoint(die[0], die[1]),
                                          pya.DPoint(0, die[1]), pya.DPoint(0, 0)], 0.4))
    levels = sorted({level for level, *_ in items})
    layers = {level: layout.layer(level + 1, 0) for level in levels}
    for level, kind, x0, y0, x1, y1 in items:
        width = 0.15 if kind == "sink" else 0.8
        top.shapes(layers[level]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1)], width))
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "clk_%s" % domain
    for info in layout.layer_infos():
        node = pya.LayerPropertiesNode()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        colour = colours[info.layer % len(colours)] if info.layer else "#808080"
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(pya.DBox(-2, -2, die[0] + 2, die[1] + 2))
    picture = os.path.join(reports, "clock_tree_%s.png" % domain)
    view.save_image(picture, 500, 750)
    print("Wrote %s with %d edges on %d levels" % (picture, len(items), len(levels)))
