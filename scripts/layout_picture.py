"""Draws a placed or routed DEF of tonbridge_sbr as a PNG with its pin bands, registers, macros and clock trunk."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef/"
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeram7_256x32.lef"]

# groups: label, colour, port name pattern, register name prefixes
GROUPS = [
    ("overlap", 0x2ca02c, r"(west|east)_overlap_", ("u_overlap", "east_overlap", "lower_", "upper_")),
    ("ring", 0x8c564b, r"(west|east)_ring_", ("u_config_ring", "east_ring", "u_tap_bank")),
    ("sign", 0xe377c2, r"(west|east)_sign", ("u_adaptation", "east_sign")),
    ("gradient", 0xff7f0e, r"(west|east)_gradient_", ("u_gradient_chain", "gradient", "east_gradient")),
    ("total", 0x17becf, r"(west|east)_total_", ("u_total_hold", "west_total")),
    ("south samples", 0x1f77b4, r"south_", ("south_", "u_skew_aligner", "skew", "u_capture", "capture_")),
    ("north outputs", 0x9467bd, r"north_", ("u_recombiner", "north_")),
    ("scan, reset", 0x000000, r"scan_|rst_core_n", ("u_reset",)),
    ("clock", 0xd62728, r"clk_core$", ()),
    ("FIR registers", 0xbcbd22, None, ("u_matrix_fir", "tap_")),
]
OTHER = 0xd0d0d0
MACRO = 0x505050
PIN_EDGE = 0xffd700
SPARE = 0x66ff00
REVISION = 0xff00ff
CLOCK_LAYER = [label for label, _, _, _ in GROUPS].index("clock")
OTHER_LAYER, MACRO_LAYER, PIN_EDGE_LAYER, SPARE_LAYER, REVISION_LAYER, INK_LAYER = \
    range(len(GROUPS), len(GROUPS) + 6)

# the picture of chosen nets: a faint layout, and the nets' wires by layer
FAINT_CELL = 0xededed
FAINT_MACRO = 0xd8d8d8
WIRE_COLOURS = {"M1": 0x9467bd, "M2": 0x1f77b4, "M3": 0xd62728, "M4": 0x2ca02c, "M5": 0xff7f0e,
                "M6": 0x17becf, "M7": 0x8c564b}

# drawing sizes in um
BAR_GAP = 0.6
BAR_DEPTH = 2.4
BAR_MERGE = 1.5
BAR_MIN = 1.2
EDGE_STRIPE = 1.0
CLOCK_WIDTH = 0.8
CLOCK_LEVELS = 5
SPARE_FRAME = 0.4
SPARE_MARGIN = 0.6
REVISION_MARK = 2.0
WIRE_WIDTH = 0.5
TEXT_HEIGHT = 2.8
IMAGE_WIDTH = 300
NETS_IMAGE_WIDTH = 600


def read_lefs():
    """Cell sizes, and for each macro the side of its outline that holds the signal pins."""
    sizes = {}
    pin_sides = {}
    for name in LEFS:
        text = open(PLATFORM + name).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            width, height = float(size.group(1)), float(size.group(2))
            sizes[macro.group(1)] = (width, height)
            if "CLASS BLOCK" not in body:
                continue
            xs = []
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT ([\d.]+) [\d.]+ ([\d.]+) [\d.]+", pin.group(2)):
                    xs += [float(rect.group(1)), float(rect.group(2))]
            if max(xs) < width / 2:
                pin_sides[macro.group(1)] = "left"
            elif min(xs) > width / 2:
                pin_sides[macro.group(1)] = "right"
            else:
                sys.exit(f"layout_picture: the pins of {macro.group(1)} are not on one side")
    return sizes, pin_sides


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


def register_group(name):
    for index, (_, _, _, prefixes) in enumerate(GROUPS):
        if name.startswith(prefixes) and prefixes:
            return index
    return None


def port_group(name):
    for index, (_, _, pattern, _) in enumerate(GROUPS):
        if pattern and re.match(pattern, name):
            return index
    sys.exit(f"layout_picture: port {name} belongs to no group")


def read_pins(text):
    """Signal pins as name and absolute box."""
    pins = []
    for record in section(text, "PINS").split("\n    - ")[1:]:
        name = record.split()[0]
        if re.search(r"USE (POWER|GROUND)", record):
            continue
        shape = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if not shape or not place or place.group(3) != "N":
            sys.exit(f"layout_picture: cannot read the shape of pin {name}")
        x0, y0, x1, y1 = (int(value) for value in shape.groups())
        x, y = int(place.group(1)), int(place.group(2))
        pins.append((name, (x + x0, y + y0, x + x1, y + y1)))
    return pins


def read_nets(text):
    """Connections of every net, and the routed text of each."""
    connections = {}
    routes = {}
    for record in section(text, "NETS").split("\n    - ")[1:]:
        head, _, rest = record.partition(" + ")
        name = head.split()[0]
        connections[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        routes[name] = rest
    return connections, routes


def clock_nets(connections, masters):
    """Nets of the clock tree from the pin down through CLOCK_LEVELS buffer levels."""
    output_net = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            if pin in ("Y", "GCLK"):
                output_net[inst] = net
    level = [net for net, pins in connections.items() if ("PIN", "clk_core") in pins]
    found = list(level)
    for _ in range(CLOCK_LEVELS):
        following = []
        for net in level:
            for inst, pin in connections[net]:
                master = masters.get(inst.replace("\\", ""), "")
                if pin in ("A", "CLK") and master.startswith(("BUF", "ICG")) and inst in output_net:
                    following.append(output_net[inst])
        found += following
        level = following
    return found


def wire_paths(route, width):
    """Routed segments of one net as layer and path; vias and patches are left out."""
    paths = []
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", route)[1:]:
        layer = statement.split()[0]
        points = []
        for point in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)", statement.split(" RECT ")[0]):
            x = points[-1].x if point[0] == "*" else int(point[0])
            y = points[-1].y if point[1] == "*" else int(point[1])
            points.append(db.Point(x, y))
        if len(points) > 1:
            paths.append((layer, db.Path(points, width)))
    return paths


def bars(boxes, edge, die, units):
    """One bar outside the edge for each run of pins closer than BAR_MERGE."""
    vertical = edge in ("west", "east")
    spans = sorted((box[1], box[3]) if vertical else (box[0], box[2]) for box in boxes)
    runs = []
    for low, high in spans:
        if runs and low - runs[-1][1] < BAR_MERGE * units:
            runs[-1][1] = max(runs[-1][1], high)
        else:
            runs.append([low, high])
    gap, depth = round(BAR_GAP * units), round(BAR_DEPTH * units)
    found = []
    for low, high in runs:
        pad = max(0, (BAR_MIN * units - (high - low)) // 2)
        low, high = low - pad, high + pad
        if edge == "west":
            found.append(db.Box(die[0] - gap - depth, low, die[0] - gap, high))
        elif edge == "east":
            found.append(db.Box(die[2] + gap, low, die[2] + gap + depth, high))
        elif edge == "south":
            found.append(db.Box(low, die[1] - gap - depth, high, die[1] - gap))
        else:
            found.append(db.Box(low, die[3] + gap, high, die[3] + gap + depth))
    return found


def read_cells(text, sizes, pin_sides, units):
    """Placed cells as name, master and box, each macro with the side of its pin edge."""
    cells = []
    macros = []
    pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for match in pattern.finditer(section(text, "COMPONENTS")):
        name = match.group(1).replace("\\", "")
        master = match.group(2)
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cells.append((name, master, None))
            continue
        width, height = sizes[master]
        x, y, orient = int(match.group(3)), int(match.group(4)), match.group(5)
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if master in pin_sides:
            if orient not in ("N", "S", "FN", "FS"):
                sys.exit(f"layout_picture: macro {name} is turned ({orient})")
            side = pin_sides[master]
            if orient in ("S", "FN"):
                side = "right" if side == "left" else "left"
            macros.append((box, side))
            continue
        cells.append((name, master, box))
    return cells, macros


def draw_macros(top, macros, fill, edge, units):
    stripe = round(EDGE_STRIPE * units)
    for box, side in macros:
        top.shapes(fill).insert(box)
        if edge is None:
            continue
        if side == "left":
            top.shapes(edge).insert(db.Box(box.left, box.bottom, box.left + stripe, box.top))
        else:
            top.shapes(edge).insert(db.Box(box.right - stripe, box.bottom, box.right, box.top))


def draw_spares(top, cells, spare, revision, units):
    """Spare cells with a frame around each group, and a mark of a fixed size on each tie cell of the
    revision field, which would be too small to see at its own size."""
    groups = {}
    ties = 0
    for name, master, box in cells:
        if box is None:
            continue
        group = re.match(r"spare_(g\d+)_", name)
        if group:
            top.shapes(spare).insert(box)
            groups[group.group(1)] = groups.get(group.group(1), db.Box()) + box
        elif name.startswith("u_revision.") and master.startswith(("TIEHI", "TIELO")):
            half = round(REVISION_MARK * units / 2)
            centre = box.center()
            top.shapes(revision).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
            ties += 1
    if not groups or not ties:
        sys.exit(f"layout_picture: {len(groups)} spare groups and {ties} revision tie cells found")
    margin, frame = round(SPARE_MARGIN * units), round(SPARE_FRAME * units)
    for box in groups.values():
        outer = box.enlarged(margin + frame, margin + frame)
        top.shapes(spare).insert(db.Region(outer) - db.Region(box.enlarged(margin, margin)))
    return len(groups), ties


def draw_legend(top, layout, entries, layers, die, units, extra=None):
    """Legend under the outline in two columns; extra(layer, x, y, swatch) adds to a swatch."""
    generator = db.TextGenerator.default_generator()
    magnification = TEXT_HEIGHT * units / generator.text("X", layout.dbu).bbox().height()
    rows = (len(entries) + 1) // 2
    row_pitch = round(1.6 * TEXT_HEIGHT * units)
    column_pitch = (die[2] - die[0]) // 2
    swatch = round(TEXT_HEIGHT * units)
    first_row = die[1] - round((BAR_GAP + BAR_DEPTH + 2.0) * units) - swatch
    for position, (label, layer) in enumerate(entries):
        x = die[0] + (position // rows) * column_pitch
        y = first_row - (position % rows) * row_pitch
        top.shapes(layers[layer]).insert(db.Box(x, y, x + swatch, y + swatch))
        if extra:
            extra(layer, x, y, swatch)
        words = generator.text(label, layout.dbu, magnification)
        top.shapes(layers[-1]).insert(words.moved(x + round(1.5 * swatch), y))


def render(layout, top, colours, order, png_path, image_width):
    """Renders at the scale of the outline's width; later layers are drawn over earlier ones."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for index in order:
        colour = colours[index]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    bounds = top.bbox()
    height = round(image_width * bounds.height() / bounds.width())
    view.save_image(png_path, image_width, height)


def new_layout(colours, units, die):
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("tonbridge_sbr")
    layers = [layout.layer(index + 1, 0) for index in range(len(colours))]
    corners = [db.Point(die[0], die[1]), db.Point(die[2], die[1]), db.Point(die[2], die[3]),
               db.Point(die[0], die[3]), db.Point(die[0], die[1])]
    top.shapes(layers[-1]).insert(db.Path(corners, units // 2))
    return layout, top, layers


def main(def_path, png_path, nets_path=None, nets_png=None):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes, pin_sides = read_lefs()
    cells, macros = read_cells(text, sizes, pin_sides, units)
    masters = {name: master for name, master, _ in cells}
    connections, routes = read_nets(text)

    # outline, macros with a stripe on the pin edge, registers by group, the rest in grey
    colours = [colour for _, colour, _, _ in GROUPS] + [OTHER, MACRO, PIN_EDGE, SPARE, REVISION, 0x000000]
    layout, top, layers = new_layout(colours, units, die)
    draw_macros(top, macros, layers[MACRO_LAYER], layers[PIN_EDGE_LAYER], units)
    for name, master, box in cells:
        if box is None or name.startswith("spare_"):
            continue
        group = register_group(name) if master.startswith(("SDF", "DFF")) else None
        top.shapes(layers[OTHER_LAYER] if group is None else layers[group]).insert(box)
    groups, ties = draw_spares(top, cells, layers[SPARE_LAYER], layers[REVISION_LAYER], units)

    # pin bands outside the edges, by group
    edges = {}
    for name, box in read_pins(text):
        if box[0] == die[0]:
            edge = "west"
        elif box[2] == die[2]:
            edge = "east"
        elif box[1] == die[1]:
            edge = "south"
        elif box[3] == die[3]:
            edge = "north"
        else:
            sys.exit(f"layout_picture: pin {name} is not on the die edge")
        edges.setdefault((port_group(name), edge), []).append(box)
    for (group, edge), boxes in edges.items():
        for bar in bars(boxes, edge, die, units):
            top.shapes(layers[group]).insert(bar)

    # top of the clock tree, over the cells
    for net in clock_nets(connections, masters):
        for _, path in wire_paths(routes[net], round(CLOCK_WIDTH * units)):
            top.shapes(layers[CLOCK_LAYER]).insert(path)

    entries = [(label, index) for index, (label, _, _, _) in enumerate(GROUPS)] + \
        [("macro, pin edge", MACRO_LAYER), ("spare groups", SPARE_LAYER), ("revision ties", REVISION_LAYER)]

    def pin_edge_swatch(layer, x, y, swatch):
        if layer == MACRO_LAYER:
            top.shapes(layers[PIN_EDGE_LAYER]).insert(db.Box(x, y, x + swatch // 3, y + swatch))

    draw_legend(top, layout, entries, layers, die, units, pin_edge_swatch)
    order = [OTHER_LAYER, MACRO_LAYER] + [index for index in range(len(GROUPS)) if index != CLOCK_LAYER] + \
        [PIN_EDGE_LAYER, SPARE_LAYER, REVISION_LAYER, CLOCK_LAYER, INK_LAYER]
    render(layout, top, colours, order, png_path, IMAGE_WIDTH)
    print(f"layout_picture: {png_path} with {groups} spare groups and {ties} revision tie cells")
    if nets_path:
        draw_nets(nets_path, nets_png, cells, macros, connections, routes, die, units)


def draw_nets(nets_path, png_path, cells, macros, connections, routes, die, units):
    """The wires of the listed nets by layer over a faint layout, with the spares and revision ties."""
    names = [line.strip() for line in open(nets_path) if line.strip() and not line.startswith("#")]
    if not names:
        sys.exit(f"layout_picture: {nets_path} names no net")
    plain = {name.replace("\\", ""): name for name in routes}
    wire_layers = list(WIRE_COLOURS)
    colours = [FAINT_CELL, FAINT_MACRO, SPARE, REVISION] + list(WIRE_COLOURS.values()) + [0x000000]
    layout, top, layers = new_layout(colours, units, die)
    draw_macros(top, macros, layers[1], None, units)
    for name, _, box in cells:
        if box is not None and not name.startswith("spare_"):
            top.shapes(layers[0]).insert(box)
    draw_spares(top, cells, layers[2], layers[3], units)

    used = set()
    for name in names:
        net = plain.get(name.replace("\\", ""))
        if net is None:
            sys.exit(f"layout_picture: net {name} is not in the DEF")
        paths = wire_paths(routes[net], round(WIRE_WIDTH * units))
        if not paths:
            print(f"layout_picture: net {name} has no wire ({len(connections[net])} connections)")
        for layer, path in paths:
            if layer not in WIRE_COLOURS:
                sys.exit(f"layout_picture: net {name} has a wire on {layer}")
            top.shapes(layers[4 + wire_layers.index(layer)]).insert(path)
            used.add(layer)

    entries = [("spare groups", 2), ("revision ties", 3)] + \
        [(layer, 4 + wire_layers.index(layer)) for layer in wire_layers if layer in used]
    draw_legend(top, layout, entries, layers, die, units)
    render(layout, top, colours, list(range(len(colours))), png_path, NETS_IMAGE_WIDTH)
    print(f"layout_picture: {png_path} with the wires of {len(names)} nets on {', '.join(sorted(used)) or 'no layer'}")


if __name__ == "__main__":
    if len(sys.argv) == 3:
        main(sys.argv[1], sys.argv[2])
    elif len(sys.argv) == 6 and sys.argv[3] == "--nets":
        main(sys.argv[1], sys.argv[2], sys.argv[4], sys.argv[5])
    else:
        sys.exit("usage: layout_picture.py DEF PNG [--nets NET_LIST NETS_PNG]")
