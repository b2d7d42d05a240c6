#!/usr/bin/env python3
# ==============================================================================
# unit_picture.py : layout picture with units or clock cells highlighted
# ==============================================================================

import argparse
import fnmatch
import math
import os
import re
import statistics
import sys

import klayout.db as db
import klayout.lay as lay

PLACEMENTS       = ("PLACED", "FIXED", "COVER")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
BUFFER_MASTER    = re.compile(r"^(BUF|HB\d|INV|CKINV)")
DEF_SECTIONS     = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
                    "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS",
                    "STYLES", "FILLS")

ORIENTATIONS = {
    "N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FW": db.DTrans.M135, "FS": db.DTrans.M0, "FE": db.DTrans.M45,
}

# ------------------------------------------------------------------------------
# Units of each level
# ------------------------------------------------------------------------------

# The first class whose pattern matches a cell takes it. A label of None puts
# each module instance's name at the median of its cells, a string puts that
# text there for the whole class, and an empty string leaves the class bare.
UNITS = {
    "dqe_channel": [
        ("Lane capture flops",   ("u_capture[01].capture_*",),   0xd62728, ""),
        ("Lane capture, rest",   ("u_capture[01].*",),           0xf2a0a0, None),
        ("Lane buffers",         ("u_buffer[01].*",),            0x1f77b4, None),
        ("Request queues",       ("u_queue[01].*",),             0x2ca02c, None),
        ("Command issue",        ("u_cmd_issue.*",),             0x9467bd, None),
        ("Return FIFOs",         ("u_return[01].*",),            0xff7f0e, None),
        ("SEC-DED",              ("u_secded[01].*",),            0x17becf, None),
        ("Reset control",        ("u_reset_ctrl.*",),            0xbcbd22, None),
    ],
    "yarrow_dqe": [
        ("Write arbiter, grants", ("u_write_xbar.lane_grant*", "u_write_xbar.column_*",
                                   "u_write_xbar.priority_*"),   0xd62728, "arbiter"),
        ("Request stage",        ("u_write_xbar.held_*", "u_write_xbar.grant_before_*"),
                                                                 0x7f0000, "request stage"),
        ("Crossbar bank records", ("u_write_xbar.*",),           0xf2a0a0, "crossbar"),
        ("Bank read registers",  ("u_bank[0-9].*",),             0x8c564b, ""),
        ("Egress",               ("u_egress.*",),                0x1f77b4, None),
        ("Slot table",           ("u_slot_table.*",),            0x2ca02c, None),
        ("Stripe scheduler",     ("u_stripe_sched.*",),          0x9467bd, None),
        ("Credit intake",        ("u_credit_intake.*",),         0xff7f0e, None),
        ("Register port",        ("u_regs.*",),                  0x17becf, None),
    ],
}

# Pins named on the picture besides the groups of their prefix
NAMED_PINS = {
    "dqe_channel": ("core_clk", "rd_clk0", "rd_clk1", "phy_clk", "cmd_clk"),
    "yarrow_dqe": ("core_clk",),
}

PARTITIONS = {"yarrow_dqe": ("dqe_channel",)}

TAP_COLOURS = (0xd62728, 0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x8c564b, 0xe377c2,
               0x17becf, 0xbcbd22, 0x7f7f7f)

# ------------------------------------------------------------------------------
# Sizes in pixels and colours
# ------------------------------------------------------------------------------

WIDTH_PX        = 1600
EDGE_MARGIN_PX  = 84
TICK_PX         = 7
TITLE_PX        = 16
ENTRY_PX        = 13
DETAIL_PX       = 11
LABEL_PX        = 12
PAD_PX          = 12
COLUMN_GAP_PX   = 36
SWATCH_PX       = 16
CHAR_WIDTH      = 0.86

GREY        = 0xcbcbcb
FAINT       = 0xe9e9e9
INK         = 0x202020
PIN_INK     = 0x404040
PARTITION   = 0xf4f4f4
MEMORY      = 0xe3d5a8


class CannotDraw(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def lines_of(path):
    try:
        with open(path) as text:
            yield from text
    except OSError as error:
        raise CannotDraw(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    """Size, class and origin of every macro, with the pin shapes of blocks."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        properties = False
        for line in lines_of(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = {"size": None, "class": "", "origin": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and len(words) >= 3:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN" and len(words) >= 2 and macro["class"].startswith("BLOCK"):
                pin = macro["pins"].setdefault(words[1], [])
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                if len(numbers) >= 4:
                    pin.append((layer, db.DBox(*numbers[-4:])))
            elif words[0] == "END" and len(words) >= 2:
                if words[1] == name:
                    macro = pin = None
                elif pin is not None and words[1] != "PORT":
                    pin = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise CannotDraw(f"MACRO {name} has no SIZE")
    if not macros:
        raise CannotDraw(f"no MACRO in {' '.join(paths)}")
    return macros


def def_statements(path, wanted, stop_after):
    """Section and text of each statement, the section None for the header."""
    section = None
    pending = []
    seen = set()
    for line in lines_of(path):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if not pending:
            words = stripped.split()
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                seen.add(section)
                section = None
                if stop_after <= seen:
                    return
                continue
            if section is None and words[0] in DEF_SECTIONS and stripped.endswith(";"):
                section = words[0]
                continue
        if section is not None and section not in wanted:
            continue
        pending.append(stripped)
        if stripped.endswith(";"):
            yield section, " ".join(pending)
            pending = []
    missing = stop_after - seen
    if missing:
        raise CannotDraw(f"{path}: no {' or '.join(sorted(missing))} section")


def placement(words, dbu):
    for index, word in enumerate(words):
        if word in PLACEMENTS and index + 5 < len(words) and words[index + 1] == "(":
            return float(words[index + 2]) / dbu, float(words[index + 3]) / dbu, words[index + 5]
    return None


def read_def(path, with_nets):
    design = {"name": None, "dbu": None, "die": None, "regions": [], "components": {},
              "pins": [], "nets": {}, "outputs": {}, "wires": {}}
    sections = {"REGIONS", "COMPONENTS", "PINS"} | ({"NETS"} if with_nets else set())
    stop_after = {"COMPONENTS", "PINS"} | ({"NETS"} if with_nets else set())
    for section, text in def_statements(path, sections, stop_after):
        words = text.split()
        if section is None:
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(word) for word in words if re.match(r"^-?\d+$", word)]
            continue
        if design["dbu"] is None:
            raise CannotDraw(f"{path}: {section} comes before UNITS DISTANCE MICRONS")
        dbu = design["dbu"]
        if section == "REGIONS" and words[0] == "-":
            numbers = [int(word) / dbu for word in words if re.match(r"^-?\d+$", word)]
            boxes = [db.DBox(*numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
            kind = words[words.index("TYPE") + 1] if "TYPE" in words else "GUIDE"
            design["regions"].append((words[1], kind, boxes))
        elif section == "COMPONENTS" and words[0] == "-":
            design["components"][words[1]] = (words[2], placement(words, dbu))
        elif section == "PINS" and words[0] == "-":
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            place = placement(words, dbu)
            if use in ("POWER", "GROUND") or place is None:
                continue
            design["pins"].append((words[1], place[0], place[1]))
        elif section == "NETS" and words[0] == "-":
            read_net(design, words, dbu)

    if design["dbu"] is None or design["die"] is None:
        raise CannotDraw(f"{path}: no UNITS or DIEAREA")
    corners = design["die"]
    if len(corners) == 4:
        corners = [corners[0], corners[1], corners[0], corners[3],
                   corners[2], corners[3], corners[2], corners[1]]
    design["die"] = db.DPolygon([db.DPoint(corners[index] / design["dbu"], corners[index + 1] / design["dbu"])
                                 for index in range(0, len(corners), 2)])
    if not design["components"]:
        raise CannotDraw(f"{path}: no components")
    return design


def read_net(design, words, dbu):
    """Connections of a net, and its routed segments in um."""
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append((words[index + 1], words[index + 2]))
        index = close + 1
    design["nets"][name] = connections
    for instance, pin in connections:
        if pin == "Y":
            design["outputs"][instance] = name

    segments = []
    routing = False
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word == "+":
            routing = index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if routing:
                layer = words[index + 2]
                last = None
                index += 3
                continue
        elif routing and word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
            continue
        elif routing and word in ("RECT", "VIRTUAL"):
            close = words.index(")", index)
            if word == "VIRTUAL" and last is not None:
                last = point_of(words[index + 2:close], last, dbu)
            index = close + 1
            continue
        elif routing and word == "(":
            close = words.index(")", index)
            point = point_of(words[index + 1:close], last, dbu)
            if last is not None and point != last:
                segments.append((layer, last, point))
            last = point
            index = close + 1
            continue
        index += 1
    if segments:
        design["wires"][name] = segments


def point_of(numbers, last, dbu):
    x = last[0] if numbers[0] == "*" else float(numbers[0]) / dbu
    y = last[1] if numbers[1] == "*" else float(numbers[1]) / dbu
    return x, y


# ------------------------------------------------------------------------------
# Geometry of the layout
# ------------------------------------------------------------------------------

def macro_transform(macro, place):
    """Transformation of a macro's LEF coordinates to its DEF place."""
    x, y, orient = place
    if orient not in ORIENTATIONS:
        raise CannotDraw(f"unknown orientation {orient}")
    rotation = ORIENTATIONS[orient]
    width, height = macro["size"]
    box = rotation * db.DBox(0, 0, width, height)
    return db.DTrans(x - box.left, y - box.bottom) * rotation * db.DTrans(*macro["origin"])


def cell_box(macro, place):
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    return macro_transform(macro, place) * db.DBox(-origin_x, -origin_y, width - origin_x, height - origin_y)


def placed_cells(design, macros):
    """Every logic cell and block with its box; fillers, taps and decaps left out."""
    cells = []
    missing = {}
    unplaced = []
    for name, (master, place) in design["components"].items():
        macro = macros.get(master)
        if macro is None:
            missing.setdefault(master, name)
            continue
        if macro["class"].startswith(PHYSICAL_CLASSES):
            continue
        if place is None:
            unplaced.append(name)
            continue
        cells.append((name, master, macro, cell_box(macro, place)))
    if missing:
        listed = ", ".join(f"{master} ({name})" for master, name in sorted(missing.items())[:5])
        raise CannotDraw(f"no LEF macro for {len(missing)} masters: {listed}")
    if unplaced:
        raise CannotDraw(f"{len(unplaced)} cells are not placed, {unplaced[0]} first")
    return cells


def edges_of(die):
    points = list(die.each_point_hull())
    return [(points[index], points[(index + 1) % len(points)]) for index in range(len(points))]


def nearest_edge(die, edges, x, y):
    """Nearest die edge of a point, with its outward unit normal."""
    best = None
    for start, end in edges:
        length = start.distance(end)
        if length == 0:
            continue
        along = ((x - start.x) * (end.x - start.x) + (y - start.y) * (end.y - start.y)) / length ** 2
        along = min(1.0, max(0.0, along))
        foot = db.DPoint(start.x + along * (end.x - start.x), start.y + along * (end.y - start.y))
        distance = foot.distance(db.DPoint(x, y))
        if best is None or distance < best[0]:
            normal = db.DVector((end.y - start.y) / length, -(end.x - start.x) / length)
            probe = foot + normal * 0.01
            if die.inside(probe):
                normal = -normal
            best = (distance, foot, normal)
    return best[1], best[2]


# ------------------------------------------------------------------------------
# Canvas: shapes on numbered layers, painted in the order they were made
# ------------------------------------------------------------------------------

class Canvas:
    def __init__(self):
        self.scale = None
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.paints = []
        self.taken = []
        self.anchors = []

    def px(self, pixels):
        return pixels / self.scale

    def paint(self, fill, frame=None, width=1):
        layer = self.layout.layer(len(self.paints) + 1, 0)
        self.paints.append((fill, fill if frame is None else frame, width))
        return self.top.shapes(layer)

    def text(self, shapes, string, x, y, size_px, halign="left", valign="bottom", vertical=False):
        trans = db.DTrans(1 if vertical else 0, False, x, y)
        text = db.DText(string, trans, self.px(size_px), 2)
        text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[halign]
        text.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter,
                       "top": db.VAlign.VAlignTop}[valign]
        shapes.insert(text)
        if (halign, valign) != ("center", "center"):
            self.anchors.append(db.DPoint(x, y))

    def text_width(self, string, size_px):
        return self.px(len(string) * CHAR_WIDTH * size_px)

    def label(self, halo, shapes, string, x, y, size_px, vertical=False, avoid=True):
        """Centred label on a halo box, or None where it would cover another label."""
        half_width = self.text_width(string, size_px) / 2 + self.px(4)
        above = self.px(size_px * 0.8 + 3)
        below = self.px(size_px * 0.8 + 6)
        box = db.DBox(x - half_width, y - below, x + half_width, y + above)
        if vertical:
            box = db.DBox(x - above, y - half_width, x + below, y + half_width)
        if avoid and any(box.overlaps(other) for other in self.taken):
            return None
        self.taken.append(box)
        if halo is not None:
            halo.insert(box)
        self.text(shapes, string, x, y, size_px, "center", "center", vertical)
        return box

    def marker(self, shapes, shape, x, y, size_px):
        half = self.px(size_px) / 2
        if shape == "square":
            shapes.insert(db.DBox(x - half, y - half, x + half, y + half))
        elif shape == "diamond":
            shapes.insert(db.DPolygon([db.DPoint(x - half, y), db.DPoint(x, y + half),
                                       db.DPoint(x + half, y), db.DPoint(x, y - half)]))
        elif shape == "circle":
            shapes.insert(db.DPolygon([db.DPoint(x + half * math.cos(step * math.pi / 8),
                                                 y + half * math.sin(step * math.pi / 8)) for step in range(16)]))
        elif shape == "triangle":
            shapes.insert(db.DPolygon([db.DPoint(x - half, y - half * 0.8), db.DPoint(x + half, y - half * 0.8),
                                       db.DPoint(x, y + half)]))
        elif shape == "cross":
            bar = db.DBox(-half, -half / 4, half, half / 4)
            for angle in (45, 135):
                shapes.insert(db.DCplxTrans(1, angle, False, x, y) * db.DPolygon(bar))
        else:
            raise CannotDraw(f"unknown marker {shape}")

    def outline(self, shapes, polygon, width_px):
        """Ring of the given width just outside a polygon."""
        inner = db.Region(polygon.to_itype(self.layout.dbu))
        grown = inner.sized(int(round(self.px(width_px) / self.layout.dbu)))
        shapes.insert(grown - inner)

    def render(self, path, box):
        """Writes the PNG of the box, WIDTH_PX wide, and gives its height."""
        # The viewer marks every text origin with a dot. Off-centre texts stand
        # on white, so a white square hides it.
        cover = self.paint(0xffffff)
        for anchor in self.anchors:
            cover.insert(db.DBox(anchor, anchor).enlarged(self.px(1.5), self.px(1.5)))

        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.max_hier()
        for number, (fill, frame, width) in enumerate(self.paints, 1):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        height_px = int(round(box.height() * self.scale))
        try:
            view.save_image_with_options(path, WIDTH_PX, height_px, 0, 2, 0, box, False)
        except RuntimeError as error:
            raise CannotDraw(f"cannot write {path}: {error}")
        return height_px


# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------

class Legend:
    """Entries of a swatch, a name, a detail line and a count, in columns."""

    def __init__(self, title, subtitle, notes):
        self.title = title
        self.subtitle = subtitle
        self.notes = notes
        self.entries = []

    def add(self, swatch, name, detail="", count=None):
        self.entries.append((swatch, name, detail, count))

    def entry_height(self):
        return ENTRY_PX * 1.5 + DETAIL_PX * 1.5 + 6

    def column_width(self):
        width = 0
        for _, name, detail, count in self.entries:
            name_text = name + (f"    {count:,}" if count is not None else "")
            width = max(width, len(name_text) * CHAR_WIDTH * ENTRY_PX, len(detail) * CHAR_WIDTH * DETAIL_PX)
        return SWATCH_PX + 10 + width + COLUMN_GAP_PX

    def wrapped_notes(self, width_px):
        per_line = max(20, int(width_px / (CHAR_WIDTH * DETAIL_PX)))
        lines = []
        for paragraph in self.notes:
            line = ""
            for word in paragraph.split():
                if line and len(line) + 1 + len(word) > per_line:
                    lines.append(line)
                    line = word
                else:
                    line = f"{line} {word}".strip()
            lines.append(line)
        return lines

    def size(self, columns):
        """Width and height in pixels."""
        rows = math.ceil(len(self.entries) / columns)
        width = max(columns * self.column_width() + PAD_PX,
                    len(self.title) * CHAR_WIDTH * TITLE_PX + 2 * PAD_PX,
                    len(self.subtitle) * CHAR_WIDTH * DETAIL_PX + 2 * PAD_PX)
        notes = self.wrapped_notes(width - 2 * PAD_PX)
        height = (PAD_PX + TITLE_PX * 1.6 + DETAIL_PX * 1.8 + rows * self.entry_height()
                  + len(notes) * DETAIL_PX * 1.5 + PAD_PX)
        return width, height

    def draw(self, canvas, paints, left, top, columns):
        frame, ink, soft = paints
        width, height = self.size(columns)
        px = canvas.px
        frame.insert(db.DBox(left, top - px(height), left + px(width), top))
        y = top - px(PAD_PX)
        canvas.text(ink, self.title, left + px(PAD_PX), y, TITLE_PX, valign="top")
        y -= px(TITLE_PX * 1.6)
        canvas.text(soft, self.subtitle, left + px(PAD_PX), y, DETAIL_PX, valign="top")
        y -= px(DETAIL_PX * 1.8)
        rows = math.ceil(len(self.entries) / columns)
        for index, (swatch, name, detail, count) in enumerate(self.entries):
            column, row = divmod(index, rows)
            x = left + px(PAD_PX + column * self.column_width())
            entry_top = y - px(row * self.entry_height())
            swatch(x + px(SWATCH_PX / 2), entry_top - px(ENTRY_PX * 0.6), SWATCH_PX)
            canvas.text(ink, name, x + px(SWATCH_PX + 10), entry_top, ENTRY_PX, valign="top")
            if count is not None:
                canvas.text(ink, f"{count:,}", x + px(self.column_width() - COLUMN_GAP_PX), entry_top, ENTRY_PX,
                            halign="right", valign="top")
            canvas.text(soft, detail, x + px(SWATCH_PX + 10), entry_top - px(ENTRY_PX * 1.5),
                        DETAIL_PX, valign="top")
        y -= px(rows * self.entry_height())
        for line in self.wrapped_notes(width - 2 * PAD_PX):
            canvas.text(soft, line, left + px(PAD_PX), y, DETAIL_PX, valign="top")
            y -= px(DETAIL_PX * 1.5)
        canvas.taken.append(db.DBox(left, top - px(height), left + px(width), top))


def frame_picture(canvas, die, legend):
    """Sets the canvas scale and gives the picture box, the legend corner and
    its columns. The legend goes into an empty corner of the outline where it
    fits, else under a wide die and beside any other."""
    bounds = die.bbox()
    canvas.scale = (WIDTH_PX - 2 * EDGE_MARGIN_PX) / bounds.width()
    margin = canvas.px(EDGE_MARGIN_PX)
    box = bounds.enlarged(margin, margin)

    # Corners of the bounding box outside the die need no pin margin on their outer sides
    empty = db.Region(bounds.to_itype(0.001)) - db.Region(die.to_itype(0.001))
    for polygon in sorted(empty.merged().each(), key=lambda polygon: -polygon.area()):
        if not polygon.is_box():
            continue
        room = polygon.bbox().to_dtype(0.001)
        room = db.DBox(room.left + (0 if room.left <= bounds.left else margin),
                       room.bottom + (0 if room.bottom <= bounds.bottom else margin),
                       room.right - (0 if room.right >= bounds.right else margin),
                       room.top - (0 if room.top >= bounds.top else margin))
        for columns in range(1, len(legend.entries) + 1):
            width, height = (canvas.px(size) for size in legend.size(columns))
            if width <= room.width() and height <= room.height():
                left = room.right - width if room.right >= bounds.right else room.left
                top = room.top if room.top >= bounds.top else room.bottom + height
                return box, db.DPoint(left, top), columns

    if bounds.width() > 1.6 * bounds.height():
        columns = max(1, min(len(legend.entries), int((WIDTH_PX - 2 * EDGE_MARGIN_PX) // legend.column_width())))
        width, height = (canvas.px(size) for size in legend.size(columns))
        corner = db.DPoint(bounds.left, bounds.bottom - margin)
        return box + db.DBox(corner.x, corner.y - height - margin / 2, corner.x + width, corner.y), corner, columns

    width_px, height_px = legend.size(1)
    canvas.scale = (WIDTH_PX - 2.5 * EDGE_MARGIN_PX - width_px) / bounds.width()
    margin = canvas.px(EDGE_MARGIN_PX)
    corner = db.DPoint(bounds.right + margin, bounds.top)
    box = bounds.enlarged(margin, margin) + db.DBox(corner.x, corner.y - canvas.px(height_px) - margin,
                                                    corner.x + canvas.px(width_px), corner.y)
    return box, corner, 1


# ------------------------------------------------------------------------------
# Parts common to both pictures
# ------------------------------------------------------------------------------

def draw_die_and_pins(canvas, design, level, outline_paint, tick_paint, halo, ink):
    canvas.outline(outline_paint, design["die"], 2)
    edges = edges_of(design["die"])
    groups = {}
    named = []
    for name, x, y in design["pins"]:
        foot, normal = nearest_edge(design["die"], edges, x, y)
        tip = foot + normal * canvas.px(TICK_PX)
        across = db.DVector(-normal.y, normal.x) * canvas.px(0.8)
        tick = db.DPolygon([foot - across, foot + across, tip + across, tip - across])
        tick_paint.insert(tick)
        if name in NAMED_PINS.get(level, ()):
            named.append((name, foot, normal))
        prefix = name.split("_")[0] if "_" in name else name.rstrip("0123456789[]")
        groups.setdefault((prefix, normal.x, normal.y), []).append(foot)

    for name, foot, normal in named:
        place_edge_label(canvas, halo, ink, name, foot, normal, 1)
    for (prefix, normal_x, normal_y), feet in sorted(groups.items(), key=lambda item: -len(item[1])):
        if len(feet) < 4:
            continue
        foot = db.DPoint(statistics.median(point.x for point in feet), statistics.median(point.y for point in feet))
        place_edge_label(canvas, halo, ink, f"{prefix}_*", foot, db.DVector(normal_x, normal_y), 2)


def place_edge_label(canvas, halo, ink, text, foot, normal, row):
    vertical = abs(normal.x) > 0.5
    depth = 2 * LABEL_PX * 0.8 + 9
    centre = foot + normal * canvas.px(TICK_PX + 3 + LABEL_PX * 0.8 + 6 + (row - 1) * (depth + 4))
    canvas.label(halo, ink, text, centre.x, centre.y, LABEL_PX, vertical=vertical)


def place_label(canvas, halo, leader, ink, text, x, y, off_point=False):
    """Label at a point, or above or below it on a leader where that is taken."""
    for attempt in range(1 if off_point else 0, 16):
        step = canvas.px(LABEL_PX * 2.4) * ((attempt + 1) // 2) * (1 if attempt % 2 else -1)
        box = canvas.label(halo, ink, text, x, y + step, LABEL_PX)
        if box is None:
            continue
        if step:
            end = db.DPoint(x, box.bottom if step > 0 else box.top)
            leader.insert(db.DPath([db.DPoint(x, y), end], canvas.px(1.5)))
            canvas.marker(leader, "circle", x, y, 6)
        return


def pattern_text(patterns):
    heads = {pattern.split(".", 1)[0] for pattern in patterns}
    if len(patterns) > 1 and len(heads) == 1 and all("." in pattern for pattern in patterns):
        return f"{heads.pop()}.{{{', '.join(pattern.split('.', 1)[1] for pattern in patterns)}}}"
    return ", ".join(patterns)


def block_label(block):
    match = re.match(r"u_bank(\d+)\.", block)
    return f"bank {match.group(1)}" if match else block


def subtitle_of(args):
    where = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(args.def_file))),
                         os.path.basename(args.def_file))
    return f"{args.caption}, {where}" if args.caption else where


# ------------------------------------------------------------------------------
# Units picture
# ------------------------------------------------------------------------------

def unit_picture(args, design, macros):
    level = args.level
    classes = UNITS[level]
    partitions = PARTITIONS.get(level, ())
    matchers = [re.compile("|".join(fnmatch.translate(pattern) for pattern in patterns))
                for _, patterns, _, _ in classes]

    # Cells by class
    blocks = []
    members = [[] for _ in classes]
    others = []
    for name, master, macro, box in placed_cells(design, macros):
        if macro["class"].startswith("BLOCK"):
            blocks.append((name, master, box))
            continue
        for index, matcher in enumerate(matchers):
            if matcher.match(name):
                members[index].append((name, box))
                break
        else:
            others.append(box)
    for (title, patterns, _, _), found in zip(classes, members):
        if not found:
            raise CannotDraw(f"no cell of {title} matches {' '.join(patterns)}")
    fences = [(name, boxes) for name, kind, boxes in design["regions"] if kind == "FENCE"]
    masters = sorted({master for _, master, _ in blocks})

    # Paints, bottom first
    canvas = Canvas()
    legend_frame = canvas.paint(0xffffff, 0x909090, 1)
    grey = canvas.paint(GREY)
    partition_fill = canvas.paint(PARTITION, 0x707070, 2)
    memory_fill = canvas.paint(MEMORY, 0x8a7443, 1)
    unit_paints = [canvas.paint(colour) for _, _, colour, _ in classes]
    fence_paint = canvas.paint(0x8b0000)
    outline_paint = canvas.paint(INK)
    tick_paint = canvas.paint(PIN_INK)
    block_ink = canvas.paint(0x505050)
    leaders = [canvas.paint(colour) for _, _, colour, _ in classes]
    halos = [canvas.paint(0xffffff, colour, 2) for _, _, colour, _ in classes]
    plain_halo = canvas.paint(0xffffff, 0x909090, 1)
    ink = canvas.paint(INK)
    soft = canvas.paint(0x555555)

    # Legend
    legend = Legend(f"{design['name']}: units", subtitle_of(args), [
        "Only registers and clock gates keep their module path after synthesis, so they alone "
        "carry a unit's colour. Combinational cells (named _12345_) and the buffers that the "
        "flow inserted are grey. Fillers, tap cells and decaps are not drawn.",
        "A cell takes the first class of the list that matches its name, and the "
        "counts are cells of each class."])
    for (title, patterns, _, _), paint, found in zip(classes, unit_paints, members):
        legend.add(square_swatch(canvas, paint), title, pattern_text(patterns), len(found))
    legend.add(square_swatch(canvas, grey), "Other logic cells", "combinational, buffers, clock tree", len(others))
    if fences:
        legend.add(lambda x, y, size: canvas.outline(fence_paint, db.DPolygon(
                       db.DBox(x, y, x, y).enlarged(canvas.px(size / 2 - 1.5), canvas.px(size / 2 - 1.5))), 1.5),
                   "Fence regions", ", ".join(name for name, _ in fences))
    for master in masters:
        count = sum(1 for _, block_master, _ in blocks if block_master == master)
        if master in partitions:
            legend.add(square_swatch(canvas, partition_fill), "Partitions", master, count)
        else:
            legend.add(square_swatch(canvas, memory_fill), "Macros", master, count)
    legend.add(lambda x, y, size: pin_swatch(canvas, tick_paint, outline_paint, x, y, size),
               "Pins and die outline", "pin groups named by prefix")
    box, corner, columns = frame_picture(canvas, design["die"], legend)
    legend.draw(canvas, (legend_frame, ink, soft), corner.x, corner.y, columns)

    # Cells and blocks; a small unit stays visible at its smallest size
    minimum = canvas.px(2.5)
    for cell in others:
        grey.insert(cell)
    for paint, found in zip(unit_paints, members):
        for _, cell in found:
            paint.insert(db.DBox(cell.center(), cell.center()).enlarged(
                max(cell.width(), minimum) / 2, max(cell.height(), minimum) / 2))
    for name, master, block in blocks:
        (partition_fill if master in partitions else memory_fill).insert(block)
    for name, boxes in fences:
        for fence in boxes:
            canvas.outline(fence_paint, db.DPolygon(fence), 1.5)

    # Die, pins and their labels
    draw_die_and_pins(canvas, design, level, outline_paint, tick_paint, plain_halo, ink)

    # Labels of blocks, fences and units
    for name, master, block in blocks:
        centre = block.center()
        if master in partitions:
            canvas.label(None, block_ink, name, centre.x, centre.y, 18, avoid=False)
        else:
            canvas.label(None, block_ink, block_label(name), centre.x, centre.y, LABEL_PX,
                         vertical=block.height() > block.width(), avoid=False)
    for name, boxes in fences:
        whole = db.DBox()
        for fence in boxes:
            whole += fence
        canvas.label(plain_halo, ink, name, whole.center().x, whole.top + canvas.px(LABEL_PX + 6), LABEL_PX)
    for (_, _, _, label), halo, leader, found in zip(classes, halos, leaders, members):
        if label == "":
            continue
        groups = {}
        for name, cell in found:
            groups.setdefault(label or name.split(".", 1)[0], []).append(cell.center())
        for text, centres in sorted(groups.items()):
            x = statistics.median(point.x for point in centres)
            y = statistics.median(point.y for point in centres)
            place_label(canvas, halo, leader, ink, text, x, y)

    height_px = canvas.render(args.output, box)
    for (title, patterns, _, _), found in zip(classes, members):
        print(f"{title:<26} {len(found):>7}  {' '.join(patterns)}")
    print(f"{'Other logic cells':<26} {len(others):>7}")
    for name, master, block in blocks:
        print(f"{'Block ' + name:<26} {master}")
    print(f"picture {args.output} {WIDTH_PX} x {height_px} px, {canvas.scale:.2f} px/um")


def square_swatch(canvas, paint):
    return lambda x, y, size: canvas.marker(paint, "square", x, y, size)


def pin_swatch(canvas, tick_paint, outline_paint, x, y, size):
    half = canvas.px(size) / 2
    outline_paint.insert(db.DBox(x - half, y - canvas.px(1), x + half, y + canvas.px(1)))
    for step in (-0.6, 0, 0.6):
        tick_paint.insert(db.DBox(x + step * half - canvas.px(0.8), y, x + step * half + canvas.px(0.8),
                                  y + canvas.px(TICK_PX)))


# ------------------------------------------------------------------------------
# Clock picture
# ------------------------------------------------------------------------------

def trace_clock(design, port):
    """Buffers reached from the port through buffers, with their driver and
    depth, the sinks where the trace stops and the buffers that drive them."""
    components = design["components"]
    start = [name for name, connections in design["nets"].items() if ("PIN", port) in connections]
    if not start:
        raise CannotDraw(f"no net connects the port {port}")
    buffers = {}
    sinks = []
    drives_sink = set()
    frontier = [(start[0], None, 0)]
    while frontier:
        net, driver, depth = frontier.pop()
        for instance, pin in design["nets"][net]:
            if instance in ("PIN", driver):
                continue
            master = components[instance][0] if instance in components else ""
            if BUFFER_MASTER.match(master) and pin == "A":
                if instance in buffers:
                    continue
                output = design["outputs"].get(instance)
                if output is None:
                    raise CannotDraw(f"buffer {instance} on the {port} tree drives no net")
                buffers[instance] = {"driver": driver, "depth": depth + 1, "output": output}
                frontier.append((output, instance, depth + 1))
            else:
                sinks.append((instance, pin))
                drives_sink.add(driver)
    return start[0], buffers, sinks, drives_sink


def tap_of(name, taps):
    for prefix in ("clk_branch_", "clk_tap_", "pad_clk_tap_", "pad_clk_", "trim_clk_", "trim_", "clk_"):
        if name.startswith(prefix):
            rest = name[len(prefix):]
            for tap in sorted(taps, key=len, reverse=True):
                if rest == tap or rest.startswith(tap + "_"):
                    return tap
    return None


def kind_of(name, taps, leaf):
    for prefix, kind in (("clk_trunk_", "trunk"), ("clk_branch_", "branch"), ("clk_tap_", "tap"),
                         ("pad_clk_", "pad"), ("trim_", "trim")):
        if name.startswith(prefix):
            return kind
    if name.startswith("clk_") and tap_of(name, taps):
        return "root"
    return "leaf" if leaf else "tree"


CLOCK_KINDS = (
    ("trunk",  "square",   11, "Trunk buffers",    "clk_trunk_*"),
    ("branch", "diamond",  11, "Branch buffers",   "clk_branch_<tap>_*"),
    ("pad",    "triangle",  8, "Balancing pads",   "pad_clk_*"),
    ("trim",   "triangle",  8, "Trim pads (ECO)",  "trim_*"),
    ("tap",    "square",   17, "Taps",             "clk_tap_<tap>"),
    ("root",   "circle",    9, "Tap roots",        "clk_<tap>*"),
    ("tree",   "circle",    5, "Tree buffers",     "below the taps"),
    ("leaf",   "square",    5, "Leaf buffers",     "drive flops, gates or macros"),
)


def clock_picture(args, design, macros):
    level = args.level
    port = args.clock
    partitions = PARTITIONS.get(level, ())
    cells = placed_cells(design, macros)
    boxes = {name: box for name, _, _, box in cells}
    port_net, buffers, sinks, drives_sink = trace_clock(design, port)

    # Every cell named after the trunk must hang on the traced tree
    taps = sorted(name[len("clk_tap_"):] for name in design["components"] if name.startswith("clk_tap_"))
    if not taps:
        raise CannotDraw(f"no tap (clk_tap_*) in {args.def_file}")
    named = [name for name in design["components"]
             if name.startswith(("clk_trunk_", "clk_branch_", "clk_tap_")) or
             (name.startswith("clk_") and tap_of(name, taps))]
    unreached = sorted(name for name in named if name not in buffers)
    if unreached:
        raise CannotDraw(f"{len(unreached)} clock cells are not on the {port} tree, {unreached[0]} first")

    # Tap of every buffer, from its own name or else from its driver
    by_depth = sorted(buffers, key=lambda name: buffers[name]["depth"])
    tap = {}
    above_tap = {}
    for name in by_depth:
        driver = buffers[name]["driver"]
        tap[name] = tap_of(name, taps) or tap.get(driver)
        above_tap[name] = driver is None or (above_tap[driver] and not driver.startswith("clk_tap_"))
    kinds = {name: kind_of(name, taps, name in drives_sink) for name in buffers}
    counts = {kind: sum(1 for name in kinds if kinds[name] == kind) for kind, *_ in CLOCK_KINDS}

    # Routed nets from the port down to the tap outputs
    trunk_nets = {port_net: None}
    trunk_nets.update({buffers[name]["output"]: tap[name] for name in by_depth if above_tap[name]})
    wired = {name: owner for name, owner in trunk_nets.items() if name in design["wires"]}

    # Clock pins of partitions and macros
    pin_marks = []
    gates = 0
    for instance, pin in sinks:
        master, place = design["components"].get(instance, ("", None))
        gates += "ICG" in master
        if not macros.get(master, {"class": ""})["class"].startswith("BLOCK"):
            continue
        shapes = macros[master]["pins"].get(pin)
        if not shapes:
            raise CannotDraw(f"LEF of {master} has no pin {pin}")
        centre = (macro_transform(macros[master], place) * shapes[0][1]).center()
        pin_marks.append((instance, pin, master in partitions, centre))

    # Paints, bottom first
    canvas = Canvas()
    colours = {name: TAP_COLOURS[index % len(TAP_COLOURS)] for index, name in enumerate(taps)}
    legend_frame = canvas.paint(0xffffff, 0x909090, 1)
    faint = canvas.paint(FAINT)
    partition_fill = canvas.paint(0xfafafa, 0x909090, 2)
    memory_fill = canvas.paint(0xf1ead2, 0xa89868, 1)
    block_ink = canvas.paint(0x808080)
    outline_paint = canvas.paint(INK)
    tick_paint = canvas.paint(PIN_INK)
    trunk_wire = canvas.paint(INK)
    tap_wires = {name: canvas.paint(colour) for name, colour in colours.items()}
    trunk_mark = canvas.paint(INK)
    neutral_mark = canvas.paint(0xa0a0a0, INK, 1)
    neutral_dot = canvas.paint(0x808080)
    tap_dots = {name: canvas.paint(colour) for name, colour in colours.items()}
    tap_marks = {name: canvas.paint(colour, INK, 1) for name, colour in colours.items()}
    pin_ink = canvas.paint(0x000000)
    plain_halo = canvas.paint(0xffffff, 0x909090, 1)
    ink = canvas.paint(INK)
    soft = canvas.paint(0x555555)

    # Legend
    notes = [f"The {port} tree is traced from its port through buffers and inverters. The trace "
             f"stops at flops, clock gates ({gates}) and macro pins, so the trees below the clock "
             f"gates are not drawn. A cell takes the colour of its tap, from its name or else from its "
             f"driver, and the trunk above the taps is black."]
    if not wired:
        notes.append("This DEF has no routed wires on the trunk.")
    legend = Legend(f"{design['name']}: {port} trunk and taps", subtitle_of(args), notes)
    for kind, shape, size, title, detail in CLOCK_KINDS:
        paint = trunk_mark if kind == "trunk" else neutral_mark if size > 6 else neutral_dot
        legend.add(lambda x, y, swatch, paint=paint, shape=shape, size=size: canvas.marker(paint, shape, x, y, size),
                   title, detail, counts[kind])
    legend.add(lambda x, y, swatch: canvas.marker(pin_ink, "cross", x, y, 16),
               f"Partition {port} pins", "", sum(1 for mark in pin_marks if mark[2]))
    legend.add(lambda x, y, swatch: canvas.marker(pin_ink, "cross", x, y, 9),
               "Macro clock pins", "", sum(1 for mark in pin_marks if not mark[2]))
    legend.add(lambda x, y, swatch: canvas.marker(pin_ink, "triangle", x, y, 16), f"Port {port}", "")
    legend.add(lambda x, y, swatch: trunk_wire.insert(db.DPath(
                   [db.DPoint(x - canvas.px(swatch / 2), y), db.DPoint(x + canvas.px(swatch / 2), y)], canvas.px(2.5))),
               "Routed wires to the taps", "port, trunk, branches and taps", len(wired))
    for name in taps:
        legend.add(square_swatch(canvas, tap_marks[name]), f"Tap {name}", f"clk_tap_{name}")
    box, corner, columns = frame_picture(canvas, design["die"], legend)
    legend.draw(canvas, (legend_frame, ink, soft), corner.x, corner.y, columns)

    # Cells and blocks
    for name, master, macro, cell in cells:
        if macro["class"].startswith("BLOCK"):
            (partition_fill if master in partitions else memory_fill).insert(cell)
        elif name not in buffers:
            faint.insert(cell)

    # Wires
    for name, owner in wired.items():
        paint = tap_wires[owner] if owner else trunk_wire
        for _, start, end in design["wires"][name]:
            paint.insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], canvas.px(2.5)))

    # Die and pins
    draw_die_and_pins(canvas, design, level, outline_paint, tick_paint, plain_halo, ink)

    # Buffers, the large markers last
    shapes_of = {kind: (shape, size) for kind, shape, size, _, _ in CLOCK_KINDS}
    for name in sorted(buffers, key=lambda name: shapes_of[kinds[name]][1]):
        shape, size = shapes_of[kinds[name]]
        paint = (tap_marks if size > 6 else tap_dots)[tap[name]] if tap[name] else trunk_mark
        centre = boxes[name].center()
        canvas.marker(paint, shape, centre.x, centre.y, size)

    # Clock pins and the port
    for _, _, is_partition, centre in pin_marks:
        canvas.marker(pin_ink, "cross", centre.x, centre.y, 16 if is_partition else 9)
    for name, x, y in design["pins"]:
        if name == port:
            canvas.marker(pin_ink, "triangle", x, y, 16)

    # Labels
    for name, master, macro, cell in cells:
        if macro["class"].startswith("BLOCK") and master in partitions:
            canvas.label(None, block_ink, name, cell.center().x, cell.center().y, 18, avoid=False)
    for name in taps:
        centre = boxes[f"clk_tap_{name}"].center()
        place_label(canvas, plain_halo, tap_dots[name], ink, f"clk_tap_{name}", centre.x, centre.y, off_point=True)

    height_px = canvas.render(args.output, box)
    print(f"{port} tree: {len(buffers)} buffers, {len(drives_sink - {None})} driving sinks, {len(sinks)} sinks, "
          f"{gates} clock gates, depth up to {max(buffers[name]['depth'] for name in buffers)}")
    for kind, _, _, title, detail in CLOCK_KINDS:
        print(f"{title:<26} {counts[kind]:>6}  {detail}")
    for instance, pin, _, centre in pin_marks:
        print(f"{'pin ' + instance + '/' + pin:<40} {centre.x:9.3f} {centre.y:9.3f}")
    print(f"routed trunk nets {len(wired)} of {len(trunk_nets)}")
    print(f"picture {args.output} {WIDTH_PX} x {height_px} px, {canvas.scale:.2f} px/um")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Layout picture with units or clock cells highlighted")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--output", required=True, help="PNG file")
    parser.add_argument("--mode", choices=("units", "clock"), default="units")
    parser.add_argument("--clock", default="core_clk", help="clock port of the clock picture")
    parser.add_argument("--caption", default="", help="run or stage named under the title")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_file, args.mode == "clock")
        if design["name"] != args.level:
            raise CannotDraw(f"{args.def_file} holds {design['name']}, not {args.level}")
        if args.mode == "units":
            unit_picture(args, design, macros)
        else:
            clock_picture(args, design, macros)
    except CannotDraw as error:
        print(f"ERROR  {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
