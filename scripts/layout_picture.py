#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py   Routed, placed and floorplan pictures of a level
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MEMORIES = ("fakeregfile_64x64", "fakeram7_2048x39", "fakeram7_256x32", "fakeram7_64x21")
KIT_LEFS = ([PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
            + [PLATFORM / "lef" / f"{memory}.lef" for memory in MEMORIES])

# Cell rows dim, then one colour a routing layer; power above M7 is left out
ROUTE_COLOURS = {
    "M1": 0x303030,
    "M2": 0x4060A0,
    "M3": 0x3090C0,
    "M4": 0x30A060,
    "M5": 0xC08030,
    "M6": 0xA040A0,
    "M7": 0xC04040,
}

# Register colours of the placement pictures, given to modules by size
MODULE_COLOURS = [0xE06060, 0x60B0E0, 0x70C070, 0xE0B040, 0xB080E0, 0x40C0B0, 0xE080C0, 0xA0A060]

# Text is drawn in the view's scalable sans font, sized in microns
SANS_FONT = 2


def fail(message):
    sys.exit(f"layout_picture: {message}")


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    """{macro: (width, height, class)} in microns."""
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        name = kind = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, kind = words[1], ""
            elif name and words[0] == "CLASS":
                kind = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]), kind)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if name in sizes:
                    sizes[name] = sizes[name][:2] + (kind,)
                name = None
    return sizes


# DEF orientations as KLayout rotations and mirrors
ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


class Design:
    """Die, placed components and signal pins of a DEF, in microns."""

    def __init__(self, path):
        if not Path(path).is_file():
            fail(f"{path} is missing")
        text = Path(path).read_text()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.scale = 1.0 / int(units.group(1)) if units else 0.001
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = db.DBox(*(int(value) * self.scale for value in die.groups()))
        self.components = []
        self.pins = []
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))

    @staticmethod
    def section(text, name):
        start = text.find(f"\n{name} ")
        end = text.find(f"\nEND {name}", start)
        if start < 0 or end < 0:
            return []
        body = text[text.find(";", start) + 1:end]
        return [entry.split() for entry in body.split(";") if entry.strip().startswith("-")]

    def read_components(self, entries):
        for words in entries:
            for key in ("PLACED", "FIXED"):
                if key in words:
                    at = words.index(key)
                    x, y = int(words[at + 2]) * self.scale, int(words[at + 3]) * self.scale
                    self.components.append((words[1], words[2], x, y, words[at + 5]))
                    break

    def read_pins(self, entries):
        for words in entries:
            if "SPECIAL" in words or "LAYER" not in words:
                continue
            layer = words.index("LAYER")
            corners = [int(words[layer + offset]) for offset in (3, 4, 7, 8)]
            for key in ("PLACED", "FIXED"):
                if key in words:
                    at = words.index(key)
                    origin = db.Trans(ORIENTATIONS[words[at + 5]], int(words[at + 2]), int(words[at + 3]))
                    box = origin * db.Box(*corners)
                    self.pins.append((words[1], db.DBox(box.left * self.scale, box.bottom * self.scale,
                                                        box.right * self.scale, box.top * self.scale)))
                    break

    def boxes(self, sizes, place=db.DCplxTrans()):
        """(name, master, box) of every component with a known size."""
        found = []
        for name, master, x, y, orientation in self.components:
            if master not in sizes:
                continue
            width, height = sizes[master][:2]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            found.append((name, master, place * db.DBox(x, y, x + width, y + height)))
        return found


# DEF orientations of a block as rotation (degrees) and mirror at the x axis
BLOCK_ORIENTATIONS = {"N": (0.0, False), "S": (180.0, False), "FN": (180.0, True), "FS": (0.0, True)}


def block_placement(box, orientation, design):
    """Transformation from a block's own DEF into its placed copy."""
    angle, mirror = BLOCK_ORIENTATIONS[orientation]
    rotation = db.DCplxTrans(1.0, angle, mirror, 0.0, 0.0)
    moved = rotation * design.die
    return db.DCplxTrans(box.left - moved.left, box.bottom - moved.bottom) * rotation


def is_physical(master, sizes):
    kind = sizes.get(master, (0, 0, ""))[2]
    return (kind.startswith(("CORE WELLTAP", "CORE SPACER", "ENDCAP"))
            or master.startswith(("TAPCELL", "FILLER", "DECAP")))


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF"))


def module_of(name):
    parts = re.split(r"[./]", name)
    return parts[0] if len(parts) > 1 else None


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

class Canvas:
    """Boxes and text on styled layers, drawn by KLayout's view."""

    def __init__(self, background):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("PICTURE")
        self.background = background
        self.styles = []

    def style(self, fill, frame=None, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame if frame is not None else fill, width))
        return index

    def box(self, style, box):
        self.cell.shapes(style).insert(box)

    def outline(self, style, box, line):
        for edge in (db.DBox(box.left - line, box.bottom - line, box.right + line, box.bottom),
                     db.DBox(box.left - line, box.top, box.right + line, box.top + line),
                     db.DBox(box.left - line, box.bottom, box.left, box.top),
                     db.DBox(box.right, box.bottom, box.right + line, box.top)):
            self.box(style, edge)

    def text(self, style, string, x, y, size, align="left", upright=False):
        text = db.DText(string, db.DTrans(db.DTrans.R90 if upright else db.DTrans.R0, x, y))
        text.size = size
        text.font = SANS_FONT
        text.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[align]
        text.valign = db.VAlign.VAlignCenter
        self.cell.shapes(style).insert(text)

    @staticmethod
    def text_width(string, size):
        """Estimated width of a string in the sans font."""
        widths = [0.5 if char in "ijlrtf1 ._" else 1.1 if char in "mwMW" else 0.85 for char in string]
        return size * sum(widths)

    def legend(self, label, entries, x, y, size, right=None):
        """Swatches with their names, in a row that wraps at right, or in a
        column without it. Returns the lowest y used."""
        left = x
        for style, string in entries:
            step = 2.0 * size + self.text_width(string, size)
            if right is not None and x + step > right and x > left:
                x, y = left, y - 1.8 * size
            # The text starts at the swatch's edge, where the view's dot
            # that marks a text origin is hidden.
            self.box(style, db.DBox(x, y - size / 2, x + size, y + size / 2))
            self.text(label, string, x + size, y, size)
            if right is None:
                y -= 1.8 * size
            else:
                x += step + 1.5 * size
        return y

    def save(self, png, area, width):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        for key, value in (("background-color", f"#{self.background:06x}"), ("grid-visible", "false"),
                           ("apply-text-trans", "true"), ("text-font", str(SANS_FONT)),
                           ("cell-box-visible", "false")):
            view.set_config(key, value)
        for index, fill, frame, line in self.styles:
            props = lay.LayerPropertiesNode()
            props.source_layer_index = index
            props.fill_color = fill
            props.frame_color = frame
            props.width = line
            props.dither_pattern = 0
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        height = round(width * area.height() / area.width())
        view.zoom_box(area)
        view.save_image(str(png), width, height)
        print(f"layout_picture: wrote {png} ({width} x {height})")


def pin_mark(box, die, length):
    """A mark of the given length that stands out from the die edge at a pin."""
    centre = box.center()
    half = max(box.width(), box.height(), 1.2) / 2
    if abs(centre.x - die.left) < 1:
        return db.DBox(die.left - length, centre.y - half, die.left, centre.y + half)
    if abs(centre.x - die.right) < 1:
        return db.DBox(die.right, centre.y - half, die.right + length, centre.y + half)
    if abs(centre.y - die.bottom) < 1:
        return db.DBox(centre.x - half, die.bottom - length, centre.x + half, die.bottom)
    return db.DBox(centre.x - half, die.top, centre.x + half, die.top + length)


# ------------------------------------------------------------------------------
# Routed level
# ------------------------------------------------------------------------------

def route_view(gds):
    """A view of a GDS with the routing layers M1 to M7 shown in their colours."""
    if not gds.exists():
        fail(f"{gds} is missing")
    view = lay.LayoutView()
    view.load_layout(str(gds), True)
    view.load_layer_props(str(PLATFORM / "KLayout" / "asap7.lyp"))
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("cell-box-visible", "false")

    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        words = props.name.split()
        name = words[-2] if len(words) >= 2 and words[-1] == "drawing" else None
        props.visible = name in ROUTE_COLOURS
        if props.visible:
            props.fill_color = ROUTE_COLOURS[name]
            props.frame_color = ROUTE_COLOURS[name]
            props.dither_pattern = 0
            shown += 1
        view.set_layer_properties(layer, props)
        layer.next()
    if shown != len(ROUTE_COLOURS):
        fail(f"{shown} of {len(ROUTE_COLOURS)} layers found in the layer properties")
    return view


def routed(args):
    view = route_view(args.gds)

    # Height follows the die's aspect ratio
    box = view.active_cellview().layout().top_cell().dbbox()
    height = round(args.width * box.height() / box.width())
    view.zoom_fit()
    view.save_image(str(args.png), args.width, height)
    print(f"layout_picture: wrote {args.png} ({args.width} x {height})")


# ------------------------------------------------------------------------------
# ECO region
# ------------------------------------------------------------------------------

def eco_region(args):
    """Routed layers around the cells that an ECO added, with those cells framed."""
    sizes = read_lef_sizes(KIT_LEFS)
    start = {name for name, _, _, _, _ in Design(args.start_def).components}
    final = Design(args.final_def)
    added = [(name, master, box) for name, master, box in final.boxes(sizes)
             if name not in start and not is_physical(master, sizes)]
    if not added:
        fail(f"no cell of {args.final_def} is new against {args.start_def}")
    region = db.DBox()
    for _, _, box in added:
        region += box
    region = region.enlarged(args.margin, args.margin)

    view = route_view(args.gds)

    # The new cells are framed on a layer of their own: flops, the clock
    # buffer and the other gates in three colours.
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    frames = {}
    for kind, colour in (("flop", 0xFFFFFF), ("clock", 0xFFE000), ("gate", 0x00FFFF)):
        index = layout.layer(db.LayerInfo(1000 + len(frames), 0, f"eco {kind}"))
        frames[kind] = index
        props = lay.LayerPropertiesNode()
        props.source_layer_index = index
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 1
        props.width = 2
        view.insert_layer(view.end_layers(), props)
    for name, master, box in added:
        kind = "flop" if is_register(master) else "clock" if name.startswith("clkbuf") else "gate"
        top.shapes(frames[kind]).insert(box)
    height = round(args.width * region.height() / region.width())
    view.zoom_box(region)
    view.save_image(str(args.png), args.width, height)
    print(f"layout_picture: wrote {args.png} ({args.width} x {height}), {len(added)} new cells in "
          f"{region.left:.1f} to {region.right:.1f} by {region.bottom:.1f} to {region.top:.1f} um")


# ------------------------------------------------------------------------------
# Placed level
# ------------------------------------------------------------------------------

def placed(args):
    sizes = read_lef_sizes(KIT_LEFS + args.lef)
    design = Design(args.def_file)
    die = design.die
    blocks = {master: Design(path) for master, path in (pair.split("=", 1) for pair in args.block_def)}

    # Registers keep their module's name, and the rest of the logic is flat,
    # so only registers are coloured by module.
    canvas = Canvas(0x000000)
    block = canvas.style(0x161C2C, 0x8090C0, width=2)
    inner = canvas.style(0x3C4660)
    logic = canvas.style(0x505050)
    modules = Counter(module_of(name) for name, master, _ in design.boxes(sizes)
                      if module_of(name) and is_register(master))
    chosen = [module for module, _ in modules.most_common(len(MODULE_COLOURS))]
    colours = {module: canvas.style(colour) for module, colour in zip(chosen, MODULE_COLOURS)}
    memory = canvas.style(0x8C8C8C, 0xD0D0D0)
    pins = canvas.style(0xF0F0F0)
    frame = canvas.style(0xB0B0B0)
    label = canvas.style(0xE0E0E0)

    for name, master, box in design.boxes(sizes):
        kind = sizes[master][2]
        if is_physical(master, sizes):
            continue
        if master in MEMORIES:
            canvas.box(memory, box)
        elif kind == "BLOCK":
            canvas.box(block, box)
            if master in blocks:
                orientation = next(entry[4] for entry in design.components if entry[0] == name)
                place = block_placement(box, orientation, blocks[master])
                for _, inner_master, inner_box in blocks[master].boxes(sizes, place):
                    if inner_master in MEMORIES:
                        canvas.box(memory, inner_box)
                    elif not is_physical(inner_master, sizes):
                        canvas.box(inner, inner_box)
        elif is_register(master):
            canvas.box(colours.get(module_of(name), logic), box)
        else:
            canvas.box(logic, box)

    mark = 0.02 * die.width()
    for _, box in design.pins:
        canvas.box(pins, pin_mark(box, die, mark))
    canvas.outline(frame, die, 0.003 * die.width())

    # Legend to the east of the die
    entries = [(colours[module], module) for module in chosen]
    entries += [(logic, "other logic"), (memory, "memory macros")]
    if blocks:
        entries += [(block, "slice outline"), (inner, "slice cells")]
    size = 0.035 * die.height()
    x = die.right + 0.06 * die.width()
    heading = "Registers by module"
    widest = max(canvas.text_width(text, size) for text in [heading] + [text for _, text in entries])
    canvas.text(label, heading, x + canvas.text_width(heading, size) / 2, die.top - size, size, "centre")
    canvas.legend(label, entries, x, die.top - 2.8 * size, size)
    area = db.DBox(die.left - 0.03 * die.width(), die.bottom - 0.03 * die.height(),
                   x + 2.0 * size + widest, die.top + 0.03 * die.height())
    canvas.save(args.png, area, args.width)


# ------------------------------------------------------------------------------
# Floorplan of the top
# ------------------------------------------------------------------------------

# Names of the top's memories and port groups on the picture
MEMORY_NAMES = {"u_ram_matrix": "matrix 2048x39", "u_ram_llr": "LLR", "u_ram_hist": "histogram",
                "u_ram_pivot": "pivot"}
PORT_GROUPS = [("bp_", "BP stream", 0x2060C0), ("clk", "clk", 0xD00000), ("rst_n", "rst_n", 0x404040),
               ("reg_", "register port", 0x208040), ("corr_", "correction", 0xC04020),
               ("bist_", "BIST", 0x8040A0), ("scan_", "scan", 0x806020)]
ORIENTATION_NAMES = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


def floorplan(args):
    sizes = read_lef_sizes(KIT_LEFS + args.lef)
    design = Design(args.def_file)
    inside = Design(args.slice_def)
    die = design.die
    size = args.text * die.width()

    canvas = Canvas(0xFFFFFF)
    core = canvas.style(0xF4F4F0, 0x202020, width=2)
    slice_area = canvas.style(0xD8E4F4, 0x304878, width=2)
    regfile = canvas.style(0x7890C0, 0x304878)
    spine = canvas.style(0xF0C070, 0x906010)
    # Buses first, so that the lone pins beside them (rst_n) are drawn on top
    groups = {prefix: canvas.style(colour) for prefix, _, colour in reversed(PORT_GROUPS)}
    label = canvas.style(0x101010)
    small = canvas.style(0x304878)

    # The slice's logic lies between its macros and its spine edge
    macros = [box for _, master, box in inside.boxes(sizes) if master == "fakeregfile_64x64"]
    logic_left = max(box.right for box in macros)
    logic_centre = db.DPoint((logic_left + inside.die.right) / 2, inside.die.center().y)
    logic_width = inside.die.right - logic_left

    canvas.box(core, die)
    for name, master, box in design.boxes(sizes):
        if master == "osd_slice":
            orientation = next(entry[4] for entry in design.components if entry[0] == name)
            canvas.box(slice_area, box)
            place = block_placement(box, orientation, inside)
            for macro in macros:
                canvas.box(regfile, place * macro)
            centre = place * logic_centre
            fitted = min(size, 0.85 * logic_width * size / canvas.text_width(name, size))
            canvas.text(label, name, centre.x, centre.y + 0.7 * fitted, fitted, "centre")
            canvas.text(small, ORIENTATION_NAMES[orientation], centre.x, centre.y - 0.7 * fitted,
                        0.8 * fitted, "centre")
        elif master in MEMORIES:
            canvas.box(spine, box)
            text = MEMORY_NAMES.get(module_of(name), master)
            fitted = min(0.8 * size, 0.7 * box.width(),
                         0.9 * box.height() * size / canvas.text_width(text, size))
            if fitted > 0.5 * size:
                canvas.text(label, text, box.center().x, box.center().y, fitted, "centre", upright=True)
            else:
                canvas.text(label, text, box.left, box.center().y, 0.7 * size, "right")

    # Pins by group, with a caption on the west edge and a key below the die
    mark = 1.2 * size
    found = set()
    for name, box in design.pins:
        prefix = next((prefix for prefix, _, _ in PORT_GROUPS if name.startswith(prefix)), None)
        if prefix is None:
            fail(f"pin {name} belongs to no group")
        canvas.box(groups[prefix], pin_mark(box, die, mark))
        found.add(prefix)
    missing = [prefix for prefix, _, _ in PORT_GROUPS if prefix not in found]
    if missing:
        fail(f"no pins of {', '.join(missing)}")
    west = [box.center().y for name, box in design.pins if name.startswith("bp_")]
    canvas.text(label, "BP stream", die.left - mark - 0.8 * size, sum(west) / len(west), 0.9 * size, "centre",
                upright=True)
    key = [(groups[prefix], text) for prefix, text, _ in PORT_GROUPS]
    key += [(regfile, "64x64 regfile"), (spine, "top memory")]
    key_size = 0.8 * size
    bottom = canvas.legend(label, key, die.left, die.bottom - mark - 1.6 * key_size, key_size, die.right)

    area = db.DBox(die.left - mark - 2.2 * size, bottom - 1.4 * key_size, die.right + 0.6 * size,
                   die.top + 0.6 * size)
    canvas.save(args.png, area, args.width)


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pictures of a routed, placed or planned level")
    kinds = parser.add_subparsers(dest="kind", required=True)

    route = kinds.add_parser("route", help="routed level from its GDS")
    route.add_argument("gds", type=Path)
    route.add_argument("png", type=Path)
    route.add_argument("--width", type=int, default=700)
    route.set_defaults(draw=routed)

    place = kinds.add_parser("place", help="placed level from its DEF")
    place.add_argument("def_file", type=Path)
    place.add_argument("png", type=Path)
    place.add_argument("--lef", type=Path, action="append", default=[], help="LEF of a hardened block")
    place.add_argument("--block-def", action="append", default=[], help="MASTER=DEF drawn inside each copy")
    place.add_argument("--width", type=int, default=700)
    place.set_defaults(draw=placed)

    plan = kinds.add_parser("floorplan", help="top floorplan from its DEF and the slice's")
    plan.add_argument("def_file", type=Path)
    plan.add_argument("png", type=Path)
    plan.add_argument("--slice-def", type=Path, required=True)
    plan.add_argument("--lef", type=Path, action="append", default=[], help="LEF of the slice")
    plan.add_argument("--text", type=float, default=0.022, help="text height as a share of the die width")
    plan.add_argument("--width", type=int, default=800)
    plan.set_defaults(draw=floorplan)

    eco = kinds.add_parser("eco", help="routed region of an ECO's new cells")
    eco.add_argument("gds", type=Path)
    eco.add_argument("start_def", type=Path)
    eco.add_argument("final_def", type=Path)
    eco.add_argument("png", type=Path)
    eco.add_argument("--margin", type=float, default=3.0, help="microns around the new cells")
    eco.add_argument("--width", type=int, default=800)
    eco.set_defaults(draw=eco_region)

    args = parser.parse_args()
    args.draw(args)


if __name__ == "__main__":
    main()
