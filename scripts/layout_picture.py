# ==================================================================
# layout_picture.py    PNG pictures of a block, drawn with Qt
# ==================================================================

# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd data=FILE -rd png=FILE
#   [-rd gds=FILE] -r scripts/layout_picture.py
# The data file is written by layout_picture.tcl and names its view.
# A GDS given to the route view supplies the metals in place of the
# database's wires, supply straps included.

import os
import sys
import traceback

import pya

WIDTH  = 1000
HEIGHT = 600
PLOT   = pya.QRectF(14, 58, 810, 528)
KEY    = 842

# ------------------------------------------------------------------
# Canvas
# ------------------------------------------------------------------


def qcolour(text, alpha=255):
    result = pya.QColor(text)
    result.setAlpha(alpha)
    return result


def ramp(anchors, value):
    value = min(max(value, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(anchors, anchors[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            start, end = pya.QColor(low_colour), pya.QColor(high_colour)
            return pya.QColor(round(start.red + share * (end.red - start.red)),
                              round(start.green + share * (end.green - start.green)),
                              round(start.blue + share * (end.blue - start.blue)))
    return pya.QColor(anchors[-1][1])


# Shares are shown in steps of 5%
def step(share):
    return min(int(share * 20), 19) / 19


def font(pixels, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(pixels)
    result.setBold(bold)
    return result


class Canvas:

    def __init__(self, header, title, subtitle):
        self.die = [int(value) for value in header["die"]]
        left, bottom, right, top = self.die
        self.scale = min(PLOT.width / (right - left), PLOT.height / (top - bottom))
        self.left, self.top = left, top

        self.image = pya.QImage(WIDTH, HEIGHT, pya.QImage.Format_ARGB32_Premultiplied)
        self.image.fill(pya.QColor("#ffffff"))
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.text(14, 8, title, font(16, True))
        self.text(14, 32, subtitle, font(12), "#404040")
        self.key_y = PLOT.top

    def x(self, value):
        return PLOT.left + (value - self.left) * self.scale

    def y(self, value):
        return PLOT.top + (self.top - value) * self.scale

    def rect(self, x0, y0, x1, y1):
        return pya.QRectF(self.x(x0), self.y(y1), (x1 - x0) * self.scale, (y1 - y0) * self.scale)

    def point(self, x, y):
        return pya.QPointF(self.x(x), self.y(y))

    def text(self, x, y, words, face, colour="#000000"):
        self.painter.setFont(face)
        self.painter.setPen(pya.QPen(pya.QColor(colour)))
        self.painter.drawText(pya.QRectF(x, y, WIDTH - x, face.pixelSize + 6),
                              int(pya.Qt.AlignLeft) | int(pya.Qt.AlignVCenter), words)

    def die_outline(self):
        pen = pya.QPen(pya.QColor("#000000"))
        pen.setWidthF(1.5)
        self.painter.setPen(pen)
        self.painter.setBrush(pya.QBrush())
        self.painter.drawRect(self.rect(*self.die))

    # Macro names are short (vsid_bank3 for u_vsid_bank3.u_macro) and
    # run along the macro, since the macros are tall and narrow.
    def macros(self, macros, outline, fill=None, label="#000000"):
        pen = pya.QPen(pya.QColor(outline))
        pen.setWidthF(1.5)
        for name, *corners in macros:
            box = self.rect(*map(int, corners))
            self.painter.setPen(pen)
            self.painter.setBrush(pya.QBrush(fill) if fill else pya.QBrush())
            self.painter.drawRect(box)

            short = name.split(".")[0].removeprefix("u_")
            self.painter.save()
            self.painter.translate(box.center())
            self.painter.rotate(-90)
            self.painter.setFont(font(11, True))
            width = pya.QFontMetrics(font(11, True)).horizontalAdvance(short) + 6
            if fill is None:
                self.painter.setPen(pya.Qt.NoPen)
                self.painter.setBrush(pya.QBrush(qcolour("#ffffff", 210)))
                self.painter.drawRect(pya.QRectF(-width / 2, -8, width, 16))
            self.painter.setPen(pya.QPen(pya.QColor(label)))
            self.painter.drawText(pya.QRectF(-width / 2, -8, width, 16), int(pya.Qt.AlignCenter), short)
            self.painter.restore()

    def key_title(self, words):
        self.text(KEY, self.key_y, words, font(12, True))
        self.key_y += 22

    def key(self, colour, words, shape="box", edge=None):
        centre = pya.QPointF(KEY + 8, self.key_y + 9)
        self.painter.setPen(pya.QPen(pya.QColor(edge or colour)))
        self.painter.setBrush(pya.QBrush(pya.QColor(colour)))
        if shape == "box":
            self.painter.drawRect(pya.QRectF(KEY, self.key_y + 3, 16, 12))
        elif shape == "line":
            pen = pya.QPen(pya.QColor(colour))
            pen.setWidthF(2.5)
            self.painter.setPen(pen)
            self.painter.drawLine(pya.QLineF(KEY, self.key_y + 9, KEY + 16, self.key_y + 9))
        else:
            self.marker(shape, centre, colour, edge)
        self.text(KEY + 24, self.key_y, words, font(12))
        self.key_y += 20

    def key_note(self, words):
        self.text(KEY, self.key_y, words, font(11), "#404040")
        self.key_y += 16

    def marker(self, shape, centre, colour, edge=None, size=4.0):
        self.painter.setPen(pya.QPen(pya.QColor(edge)) if edge else pya.Qt.NoPen)
        self.painter.setBrush(pya.QBrush(pya.QColor(colour)))
        x, y = centre.x, centre.y
        if shape == "dot":
            self.painter.drawEllipse(centre, size * 0.6, size * 0.6)
        elif shape == "diamond":
            self.painter.drawPolygon(pya.QPolygonF([pya.QPointF(x, y - size), pya.QPointF(x + size, y),
                                                    pya.QPointF(x, y + size), pya.QPointF(x - size, y)]))
        elif shape == "square":
            self.painter.drawRect(pya.QRectF(x - size * 0.8, y - size * 0.8, size * 1.6, size * 1.6))
        elif shape == "triangle":
            self.painter.drawPolygon(pya.QPolygonF([pya.QPointF(x, y - size * 1.5), pya.QPointF(x + size * 1.5, y + size),
                                                    pya.QPointF(x - size * 1.5, y + size)]))

    def colour_bar(self, anchors, ticks):
        height = 240
        top = self.key_y + 4
        for row in range(height):
            self.painter.setPen(pya.QPen(ramp(anchors, step(1 - row / height))))
            self.painter.drawLine(pya.QLineF(KEY, top + row, KEY + 22, top + row))
        self.painter.setPen(pya.QPen(pya.QColor("#000000")))
        self.painter.setBrush(pya.QBrush())
        self.painter.drawRect(pya.QRectF(KEY, top, 22, height))
        for value, words in ticks:
            y = top + (1 - value) * (height - 1)
            self.painter.drawLine(pya.QLineF(KEY + 22, y, KEY + 27, y))
            self.text(KEY + 31, y - 9, words, font(11))
        self.key_y = top + height + 14

    def save(self, png):
        self.painter.end()
        self.image.convertToFormat(pya.QImage.Format_RGB32).save(png)


# ------------------------------------------------------------------
# Placed cells by unit
# ------------------------------------------------------------------

UNITS = [
    ("Intake, queue state",    "#20a020", ["u_intake", "u_queue_state"]),
    ("Translation, rewrite",   "#e08000", ["u_translate", "u_rewrite"]),
    ("Buffer, arbiter, issue", "#8040c0", ["u_cmdbuf", "u_arbiter", "u_issue"]),
    ("Sync, completion",       "#00a0a0", ["u_completion", "u_sync_tracker"]),
    ("Register port, resets",  "#c00060", ["u_regs", "u_regport", "u_core_reset", "u_mgmt_reset"]),
    ("Memory collars",         "#c0a000", []),
]
UNNAMED = "#cfcfcf"


def draw_place(header, records):
    cells = records.get("cell", [])
    canvas = Canvas(header, f"{header['design'][0]} placed, cells coloured by unit",
                    f"{header['source'][0]}, {len(cells):,} cells, {len(records.get('macro', []))} macros, "
                    f"{len(records.get('pin', [])):,} pins")
    painter = canvas.painter

    # Each macro wrapper holds its collar, so it is named after its macro
    colours = {unit: colour for _, colour, units in UNITS for unit in units}
    for name, *_ in records.get("macro", []):
        colours[name.split(".")[0]] = UNITS[-1][1]

    # Unnamed logic first, so that the units lie on top
    painter.setRenderHint(pya.QPainter.Antialiasing, False)
    painter.setPen(pya.Qt.NoPen)
    for named in (False, True):
        for unit, *corners in cells:
            colour = colours.get(unit)
            if (colour is not None) == named:
                painter.fillRect(canvas.rect(*map(int, corners)), pya.QColor(colour or UNNAMED))
    painter.setRenderHint(pya.QPainter.Antialiasing, True)

    canvas.macros(records.get("macro", []), "#1f3f8f", qcolour("#a8bde8"), "#10204a")
    for _, *corners in records.get("pin", []):
        canvas.marker("square", canvas.rect(*map(int, corners)).center(), "#e00000", size=1.6)

    # Spare cells are a few um across, so each is drawn as a dot on top
    spares = [corners for unit, *corners in cells if unit == "spare"]
    for corners in spares:
        canvas.marker("dot", canvas.rect(*map(int, corners)).center(), "#000000", size=2.4)
    canvas.die_outline()

    canvas.key_title("Unit")
    for words, colour, _ in UNITS:
        canvas.key(colour, words)
    canvas.key(UNNAMED, "Unnamed logic")
    if spares:
        canvas.key("#000000", "Spare cell", "dot")
    canvas.key("#a8bde8", "Macro", edge="#1f3f8f")
    canvas.key("#e00000", "Pin", "square")
    canvas.key_y += 8
    canvas.key_note("Unnamed logic lost its")
    canvas.key_note("unit name in flattening.")
    return canvas


# ------------------------------------------------------------------
# Routed metals
# ------------------------------------------------------------------

# Name, colour, GDS layer and opacity. The dense lower metals are
# fainter, so that the upper ones stand out over them.
METALS = [
    ("M2", "#1f5fe0", 20, 0.30), ("M3", "#e02828", 30, 0.35), ("M4", "#18a038", 40, 0.50),
    ("M5", "#f08800", 50, 0.60), ("M6", "#9038d0", 60, 0.65), ("M7", "#008c8c", 70, 0.75),
]


def metal_shapes(records, gds):
    # (layer, x0, y0, x1, y1) in database units
    if gds:
        layout = pya.Layout()
        layout.read(gds)
        top = layout.top_cell()
        for name, _, number, _ in METALS:
            index = layout.find_layer(number, 0)
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
                yield name, box.left * DBU, box.bottom * DBU, box.right * DBU, box.top * DBU
                shapes.next()
        return

    for name, *corners in records.get("wire", []):
        yield (name, *map(int, corners))

    # A guide covers whole GCells, so it is drawn as a line from its
    # first to its last GCell. The line sits at a height in the GCell
    # that depends on the layer, so that the three metals of one
    # direction do not fall on the same pixels. Guides of one GCell are
    # vias and pin access, and are left out.
    for name, *corners in records.get("guide", []):
        x0, y0, x1, y1 = map(int, corners)
        width, height = x1 - x0, y1 - y0
        share = {"M2": 0.2, "M3": 0.2, "M4": 0.5, "M5": 0.5, "M6": 0.8, "M7": 0.8}.get(name, 0.5)
        if width > 1.5 * height:
            y = y0 + share * height
            yield name, x0 + height / 2, y, x1 - height / 2, y
        elif height > 1.5 * width:
            x = x0 + share * width
            yield name, x, y0 + width / 2, x, y1 - width / 2


def draw_route(header, records, gds):
    source = gds.split("/")[-1] if gds else header["source"][0]
    if gds:
        title, what = "routed, signal and supply metals M2 to M7", "metals from the GDS"
    elif "wire" in records:
        title, what = "routed, signal metals M2 to M7", f"{len(records['wire']):,} wire segments"
    else:
        title, what = "global route, guides on M2 to M7", f"{len(records.get('guide', [])):,} route guides"
    canvas = Canvas(header, f"{header['design'][0]} {title}", f"{source}, {what}, drawn as lines at low opacity")

    # Each metal is drawn on a sheet of its own, and the sheets are
    # multiplied onto the page, so that no metal hides another and the
    # order of the sheets does not matter.
    sheets = {}
    for name, colour, *_ in METALS:
        sheet = pya.QImage(WIDTH, HEIGHT, pya.QImage.Format_ARGB32_Premultiplied)
        sheet.fill(pya.QColor(0, 0, 0, 0))
        painter = pya.QPainter(sheet)
        painter.setPen(pya.QPen(pya.QColor(colour)))
        painter.setBrush(pya.QBrush(pya.QColor(colour)))
        sheets[name] = (sheet, painter)

    for name, x0, y0, x1, y1 in metal_shapes(records, gds):
        if name not in sheets:
            continue
        painter = sheets[name][1]
        box = canvas.rect(x0, y0, x1, y1)
        if box.width < 1.5 or box.height < 1.5:
            painter.drawLine(pya.QLineF(canvas.x(x0), canvas.y(y0), canvas.x(x1), canvas.y(y1)))
        else:
            painter.fillRect(box, painter.brush)

    canvas.painter.setCompositionMode(pya.QPainter.CompositionMode_Multiply)
    for name, _, _, opacity in METALS:
        sheet, painter = sheets[name]
        painter.end()
        canvas.painter.setOpacity(opacity)
        canvas.painter.drawImage(pya.QPointF(0, 0), sheet)
    canvas.painter.setOpacity(1.0)
    canvas.painter.setCompositionMode(pya.QPainter.CompositionMode_SourceOver)

    canvas.macros(records.get("macro", []), "#000000")
    canvas.die_outline()

    canvas.key_title("Layer")
    for name, colour, *_ in METALS:
        canvas.key(colour, f"{name}  {'horizontal' if name in ('M2', 'M4', 'M6') else 'vertical'}", "line")
    canvas.key("#ffffff", "Macro", edge="#000000")
    canvas.key_y += 8
    canvas.key_note("M1 and the M8, M9 grid")
    canvas.key_note("are not drawn.")
    return canvas


# ------------------------------------------------------------------
# Global-route usage
# ------------------------------------------------------------------

HEAT = [(0.0, "#fffbe0"), (0.3, "#fed976"), (0.55, "#fd8d3c"), (0.75, "#e31a1c"), (1.0, "#67000d")]


def draw_congestion(header, records):
    gcells = [[int(value) for value in fields[:4]] + [float(value) for value in fields[4:]]
              for fields in records["gcell"]]
    ratios = [usage / capacity for *_, usage, capacity, _ in gcells if capacity > 0]
    overflowing = [cell for cell in gcells if cell[6] > 0]
    pitch = (gcells[0][2] - gcells[0][0]) / DBU
    layers = header["layers"]
    canvas = Canvas(header, f"{header['design'][0]} global-route usage per GCell, {layers[0]} to {layers[-1]}",
                    f"{header['source'][0]}, router usage over capacity summed over the layers, "
                    f"GCell {pitch:.2f} um")
    painter = canvas.painter

    painter.setRenderHint(pya.QPainter.Antialiasing, False)
    for x0, y0, x1, y1, usage, capacity, _ in gcells:
        share = usage / capacity if capacity > 0 else 0.0
        painter.fillRect(canvas.rect(x0, y0, x1, y1), ramp(HEAT, step(share)))
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    for x0, y0, x1, y1, *_ in overflowing:
        canvas.marker("square", canvas.rect(x0, y0, x1, y1).center(), "#00c0ff", "#003060", 2.5)

    canvas.macros(records.get("macro", []), "#000000")
    canvas.die_outline()

    canvas.key_title("Usage")
    canvas.colour_bar(HEAT, [(0, "0%"), (0.25, "25%"), (0.5, "50%"), (0.75, "75%"), (1, "100%")])
    canvas.key_note(f"Mean {100 * sum(ratios) / len(ratios):.0f}%, peak {100 * max(ratios):.0f}%")
    canvas.key_note(f"{sum(share > 0.9 for share in ratios):,} GCells above 90%")
    canvas.key_note(f"{len(overflowing):,} GCells overflow")
    canvas.key_y += 6
    canvas.key("#00c0ff", "Overflow", "square", "#003060")
    canvas.key("#ffffff", "Macro", edge="#000000")
    canvas.key_y += 8
    canvas.key_note("The router counts blocked")
    canvas.key_note("tracks (macros, supply")
    canvas.key_note("straps) as used.")
    return canvas


# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

LEVELS = [(0.0, "#08306b"), (0.3, "#2171b5"), (0.55, "#31a354"), (0.8, "#e69500"), (1.0, "#d7301f")]


def draw_clock(header, records):
    clock, *root = header["root"]
    root = tuple(map(int, root))
    nodes = {0: (0, "root", *root)}
    for number, parent, level, kind, x, y in records["node"]:
        nodes[int(number)] = (int(level), kind, int(x), int(y))
    sinks = records.get("sink", [])
    flops = [sink for sink in sinks if sink[0] == "flop"]
    pins = [sink for sink in sinks if sink[0] == "macro"]
    depth = max(level for level, *_ in nodes.values())
    buffers = sum(kind == "buffer" for _, kind, *_ in nodes.values())
    gates = sum(kind == "gate" for _, kind, *_ in nodes.values())
    canvas = Canvas(header, f"{header['design'][0]} {clock} tree, drawn from driver to load",
                    f"{header['source'][0]}, {buffers:,} buffers and inverters, {gates} clock gates, {depth} levels, "
                    f"{len(flops):,} flops and latches, {len(pins)} macro clock pins")
    painter = canvas.painter

    def level_colour(level):
        return ramp(LEVELS, (level - 1) / max(depth - 1, 1))

    def place(number):
        return canvas.point(*nodes[number][2:])

    painter.setRenderHint(pya.QPainter.Antialiasing, False)
    painter.setPen(pya.QPen(pya.QColor("#e4e4e4")))
    for _, parent, x, y in flops:
        painter.drawLine(pya.QLineF(place(int(parent)), canvas.point(int(x), int(y))))
    for _, parent, x, y in flops:
        painter.fillRect(pya.QRectF(canvas.x(int(x)) - 1, canvas.y(int(y)) - 1, 2, 2), pya.QColor("#a8a8a8"))

    for number, parent, level, *_ in records["node"]:
        pen = pya.QPen(level_colour(int(level)))
        pen.setWidthF(2.4 - 0.15 * int(level))
        painter.setPen(pen)
        painter.drawLine(pya.QLineF(place(int(parent)), place(int(number))))
    pen = pya.QPen(pya.QColor("#000000"))
    pen.setWidthF(1.2)
    painter.setPen(pen)
    for _, parent, x, y, _ in pins:
        painter.drawLine(pya.QLineF(place(int(parent)), canvas.point(int(x), int(y))))
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    canvas.macros(records.get("macro", []), "#7f8fb0", label="#404a60")

    for number in sorted(nodes, key=lambda number: nodes[number][0]):
        level, kind, *_ = nodes[number]
        if kind == "buffer":
            canvas.marker("dot", place(number), level_colour(level), size=4.0)
        elif kind == "gate":
            canvas.marker("diamond", place(number), level_colour(level), "#000000", 4.0)
    for _, parent, x, y, _ in pins:
        canvas.marker("square", canvas.point(int(x), int(y)), "#ffffff", "#000000", 3.5)
    canvas.marker("triangle", place(0), "#000000", size=5.0)
    canvas.text(canvas.x(root[0]) + 10, canvas.y(root[1]) - 22, clock, font(12, True))
    canvas.die_outline()

    canvas.key_title("Level from the pin")
    for level in range(1, depth + 1):
        painter.setPen(pya.Qt.NoPen)
        painter.setBrush(pya.QBrush(level_colour(level)))
        painter.drawRect(pya.QRectF(KEY + (level - 1) * 13, canvas.key_y, 13, 14))
    canvas.text(KEY, canvas.key_y + 16, "1", font(11))
    canvas.text(KEY + (depth - 1) * 13 + 2, canvas.key_y + 16, str(depth), font(11))
    canvas.key_y += 44
    canvas.key("#2171b5", "Buffer, inverter", "dot")
    canvas.key("#2171b5", "Clock gate", "diamond", "#000000")
    canvas.key("#a0a0a0", "Flop, latch", "dot")
    canvas.key("#ffffff", "Macro clock pin", "square", "#000000")
    canvas.key("#000000", "Root pin", "triangle")
    return canvas


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

header = {}
records = {}
for line in open(data):
    kind, *fields = line.split()
    if kind in ("view", "design", "source", "dbu", "die", "layers", "root"):
        header[kind] = fields
    else:
        records.setdefault(kind, []).append(fields)
DBU = int(header["dbu"][0])

# A painter left open by an error crashes KLayout before the error is
# printed, so the error is printed here and the process ends at once.
try:
    view = header["view"][0]
    if view == "place":
        canvas = draw_place(header, records)
    elif view == "route":
        canvas = draw_route(header, records, globals().get("gds"))
    elif view == "congestion":
        canvas = draw_congestion(header, records)
    elif view == "clock":
        canvas = draw_clock(header, records)
    canvas.save(png)
except Exception:
    traceback.print_exc()
    sys.stderr.flush()
    os._exit(1)
