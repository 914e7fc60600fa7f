# ==============================================================================
# layout_png.py  Layout picture with macros and units in colour
# ==============================================================================
# LAYOUT_DB=final.odb LAYOUT_TABLE=FILE.tsv openroad -exit -no_init -python scripts/layout_png.py
# LAYOUT_TABLE=FILE.tsv LAYOUT_PNG=FILE.png klayout -zz -r scripts/layout_png.py
#
# Run by OpenROAD the script writes the shapes to the table, run by KLayout it
# draws the table.
import collections
import os

UNITS = ["u_ingress", "u_context", "u_crc_check", "u_parser", "u_residence",
         "u_rewrite", "u_crc_regen", "u_counters", "u_apb", "u_regs"]

# A net with more pins than this is a control or broadcast net, and a gate
# on it says nothing about its unit
GROUP_FANOUT = 16

STRAP_LAYERS = ("M8", "M9")


# ------------------------------------------------------------------------------
# Shapes from the database
# ------------------------------------------------------------------------------
def extract(database, table_path, marked_path=None):
    if not os.path.isfile(database):
        raise RuntimeError(f"layout_png: cannot read {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def box_um(box):
        return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]

    # Clock tree cells drive the nets that CTS marked as clock
    tree = set()
    for net in block.getNets():
        if net.getSigType() == "CLOCK":
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    tree.add(iterm.getInst().getId())

    # Cells named in the marked list (first word of each line) are drawn as
    # marked, over every unit colour
    marked = set()
    if marked_path:
        with open(marked_path) as listing:
            marked = {line.split()[0].replace("\\", "") for line in listing if line.strip()}
        found = {inst.getName().replace("\\", "") for inst in block.getInsts()} & marked
        if found != marked:
            raise RuntimeError(f"layout_png: {len(marked - found)} marked cells are not in {database}")

    # Cells and seeds
    drawn_types = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
    cells = {}
    unit_of = {}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        prefix = inst.getName().split(".")[0]
        if master.isBlock():
            macros.append(inst)
            if prefix in UNITS:
                unit_of[inst.getId()] = prefix
            continue
        if master.getType() not in drawn_types:
            continue
        register = any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())
        if inst.getId() in tree:
            kind = "clock"
        elif register:
            kind = "flop"
        else:
            kind = "gate"
        cells[inst.getId()] = (kind, box_um(inst.getBBox()))
        if kind == "flop" and prefix in UNITS:
            unit_of[inst.getId()] = prefix

    if not any(cells[key][0] == "flop" for key in unit_of if key in cells):
        raise RuntimeError(f"layout_png: no flop of {database} carries a unit name")

    # Netlist graph without clock, power and broadcast nets
    neighbours = collections.defaultdict(set)
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        iterms = net.getITerms()
        if len(iterms) > GROUP_FANOUT:
            continue
        members = {iterm.getInst().getId() for iterm in iterms}
        members = {member for member in members if member in cells or member in unit_of}
        for member in members:
            neighbours[member].update(members - {member})

    # Every gate takes the unit most common among the labelled cells at the
    # fewest nets from it, one level at a time from the flops and macros
    frontier = set(unit_of)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for member in frontier:
            for neighbour in neighbours[member]:
                if neighbour in cells and neighbour not in unit_of and cells[neighbour][0] != "clock":
                    votes[neighbour][unit_of[member]] += 1
        for neighbour, counts in votes.items():
            unit_of[neighbour] = max(sorted(counts), key=counts.get)
        frontier = set(votes)

    # Table
    with open(table_path, "w") as table:
        outline = block.getDieAreaPolygon()
        points = [f"{point.getX() / scale:.3f} {point.getY() / scale:.3f}" for point in outline.getPoints()]
        table.write("die " + " ".join(points) + "\n")
        for inst in macros:
            values = " ".join(f"{value:.3f}" for value in box_um(inst.getBBox()))
            table.write(f"macro {inst.getName()} {values}\n")
        marked_ids = {inst.getId() for inst in block.getInsts() if inst.getName().replace("\\", "") in marked}
        for key, (kind, box) in cells.items():
            unit = "marked" if key in marked_ids else unit_of.get(key, "none")
            values = " ".join(f"{value:.3f}" for value in box)
            table.write(f"cell {kind} {unit} {values}\n")
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for wire in swire.getWires():
                    layer = wire.getTechLayer()
                    if wire.isVia() or layer is None or layer.getName() not in STRAP_LAYERS:
                        continue
                    values = " ".join(f"{value:.3f}" for value in box_um(wire))
                    table.write(f"strap {layer.getName()} {values}\n")

    counts = collections.Counter(unit_of.get(key, "none") for key, (kind, box) in cells.items() if kind != "clock")
    print("layout_png: cells by unit " + " ".join(f"{unit}={counts[unit]}" for unit in UNITS + ["none"]))


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
def render(table_path, png_path):
    import pya

    # Layers are drawn in this order, each over the ones before it
    colours = {
        "strap":       0xF0F0F0,
        "none":        0xBEBEBE,
        "u_ingress":   0x1F77B4,
        "u_context":   0x2CA02C,
        "u_crc_check": 0xBCBD22,
        "u_parser":    0xFF7F0E,
        "u_residence": 0xD62728,
        "u_rewrite":   0x9467BD,
        "u_crc_regen": 0x17BECF,
        "u_counters":  0x8C564B,
        "u_apb":       0xE377C2,
        "u_regs":      0x393B79,
        "clock":       0x000000,
        "marked":      0xFF0000,
        "macro":       0x505050,
        "die":         0x000000,
        "label":       0xFFFFFF,
        "text":        0x000000,
    }

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("grodno_tc")
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(colours)}

    def text(layer, string, x, y, size, vertical=False, centre=False):
        label = pya.DText(string, pya.DTrans(pya.DTrans.R90 if vertical else pya.DTrans.R0, pya.DVector(x, y)))
        label.size = size
        if centre:
            label.halign = pya.HAlign.HAlignCenter
            label.valign = pya.VAlign.VAlignCenter
        else:
            label.valign = pya.VAlign.VAlignBottom
        top.shapes(layers[layer]).insert(label)

    die = None
    counts = collections.Counter()
    with open(table_path) as table:
        for line in table:
            fields = line.split()
            if fields[0] == "die":
                values = [float(value) for value in fields[1:]]
                die = pya.DPolygon([pya.DPoint(x, y) for x, y in zip(values[0::2], values[1::2])])
            elif fields[0] == "macro":
                x0, y0, x1, y1 = (float(value) for value in fields[2:6])
                top.shapes(layers["macro"]).insert(pya.DBox(x0, y0, x1, y1))
                name = fields[1].split(".")[1].removeprefix("u_")
                vertical = y1 - y0 > x1 - x0
                length, across = sorted((x1 - x0, y1 - y0), reverse=True)
                size = min(2.4, 0.85 * length / len(name), 0.85 * across)
                text("label", name, (x0 + x1) / 2, (y0 + y1) / 2, size, vertical=vertical, centre=True)
                counts["macro"] += 1
            elif fields[0] == "cell":
                kind, unit = fields[1:3]
                x0, y0, x1, y1 = (float(value) for value in fields[3:7])
                if unit == "marked":
                    # Marked cells are drawn 0.6 um larger all round to be seen
                    top.shapes(layers["marked"]).insert(pya.DBox(x0 - 0.6, y0 - 0.6, x1 + 0.6, y1 + 0.6))
                    counts["marked"] += 1
                else:
                    top.shapes(layers["clock" if kind == "clock" else unit]).insert(pya.DBox(x0, y0, x1, y1))
                counts["cell"] += 1
            elif fields[0] == "strap":
                x0, y0, x1, y1 = (float(value) for value in fields[2:6])
                top.shapes(layers["strap"]).insert(pya.DBox(x0, y0, x1, y1))
                counts["strap"] += 1
            else:
                raise RuntimeError(f"layout_png: cannot read line of {table_path}: {line.strip()}")
    missing = [group for group in ("macro", "cell", "strap") if counts[group] == 0]
    if die is None or missing:
        raise RuntimeError(f"layout_png: {table_path} has no die outline or no {' or '.join(missing)} shapes")
    hull = list(die.each_point_hull())
    top.shapes(layers["die"]).insert(pya.DPath(hull + hull[:1], 0.4))

    # Legend
    bounds = die.bbox()
    entries = UNITS + ["none", "clock", "macro", "strap"] + (["marked"] if counts["marked"] else [])
    names = {"none": "no unit", "clock": "clock tree", "macro": "SRAM macro", "marked": "ECO cell",
             "strap": "/".join(STRAP_LAYERS) + " straps"}
    columns = 5
    pitch_x = bounds.width() / columns
    row_y = bounds.bottom - 5.0
    for index, entry in enumerate(entries):
        x = bounds.left + (index % columns) * pitch_x
        y = row_y - (index // columns) * 4.2
        swatch = pya.DBox(x, y, x + 2.6, y + 2.6)
        top.shapes(layers[entry]).insert(swatch)
        if entry == "strap":
            top.shapes(layers["none"]).insert(pya.DPath([swatch.p1, pya.DPoint(swatch.right, swatch.bottom), swatch.p2,
                                                         pya.DPoint(swatch.left, swatch.top), swatch.p1], 0.3))
        text("text", names.get(entry, entry), x + 4.0, y, 2.4)
    bottom = row_y - 3 * 4.2 - 0.6
    text("text", "Flops by name, other cells by the unit of the nearest flops or macros through the netlist",
         bounds.left, bottom, 2.4)

    # View
    # Font 2 is a stroke font that follows the text size. The default font is
    # a bitmap of fixed size.
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.add_missing_layers()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        name = view.cellview(index).layout().get_info(properties.layer_index()).name
        properties.fill_color = colours[name]
        properties.dither_pattern = 0
        properties.frame_color = colours[name]
        properties.width = 0

        # Abutted macros need an edge between them
        if name == "macro":
            properties.frame_color = 0xFFFFFF
            properties.width = 1
        view.set_layer_properties(layer, properties)
        layer.next()
    view.max_hier()

    # No oversampling, because the blended cell edges more than double the file
    width = 900
    target = pya.DBox(bounds.left, bottom, bounds.right, bounds.top).enlarged(2.0, 2.0)
    height = round(width * target.height() / target.width())
    view.save_image_with_options(png_path, width, height, 0, 1, 0, target, False)


try:
    import odb
except ImportError:
    odb = None

if odb is not None:
    extract(os.environ["LAYOUT_DB"], os.environ["LAYOUT_TABLE"], os.environ.get("LAYOUT_MARK"))
else:
    render(os.environ["LAYOUT_TABLE"], os.environ["LAYOUT_PNG"])
