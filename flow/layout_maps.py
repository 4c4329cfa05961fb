"""Layout reading and map drawing shared by the analysis scripts in flow/."""

import csv
import re
from pathlib import Path

RESULTS = "flow/results/asap7/mcg/base"
REPORTS = "flow/reports/asap7/mcg/base"
LOGS = "flow/logs/asap7/mcg/base"
SUPPLIES = ("VDD", "VDD_CMP", "VSS")
SUPPLY_VOLTS = 0.7

# DEF orientations as (xx, xy, yx, yy) of the linear map before the shift
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}


class LayoutError(Exception):
    pass


def build_path(build, *parts):
    path = Path(build).joinpath(*parts)
    if not path.is_file():
        raise LayoutError(f"missing {path}")
    return path


def placed_rect(rect, size, origin, orientation):
    """A rectangle of a master, in the master's frame, placed on the die."""
    xx, xy, yx, yy = ORIENTATIONS[orientation]
    width, height = size

    def apply(x, y):
        return xx * x + xy * y, yx * x + yy * y

    corners = [apply(x, y) for x, y in ((0, 0), (width, height))]
    shift_x = origin[0] - min(c[0] for c in corners)
    shift_y = origin[1] - min(c[1] for c in corners)
    (ax, ay), (bx, by) = apply(rect[0], rect[1]), apply(rect[2], rect[3])
    return (min(ax, bx) + shift_x, min(ay, by) + shift_y,
            max(ax, bx) + shift_x, max(ay, by) + shift_y)


def read_lef(paths):
    """{master: {"size": (w, h), "supply": {pin: [(layer, rect)]}}} in um."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        supply = False
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "supply": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                supply = False
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                supply = True
                master["supply"][pin] = []
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and supply:
                numbers = [float(w) for w in words[1:] if w not in (";", "MASK")][-4:]
                master["supply"][pin].append((layer, tuple(numbers)))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


class Def:
    """The parts of a DEF that the analyses need, in um."""

    def __init__(self, path, special=False, supply_connections=False):
        self.path = Path(path)
        self.units = None
        self.die = None
        self.regions = {}
        self.components = {}
        self.supply_pins = {net: [] for net in SUPPLIES}
        self.vias = {}
        self.wires = {net: [] for net in SUPPLIES}
        self.via_uses = {net: [] for net in SUPPLIES}
        self.connections = {net: set() for net in SUPPLIES}
        self._read(special, supply_connections)

    def um(self, value):
        return int(value) / self.units

    def _read(self, special, supply_connections):
        section = None
        statement = []
        skipping = False
        with open(self.path) as file:
            for line in file:
                stripped = line.strip()
                if section is None:
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(stripped.split()[3])
                    elif stripped.startswith("DIEAREA"):
                        numbers = re.findall(r"-?\d+", stripped)
                        self.die = tuple(self.um(n) for n in numbers[:4])
                    elif stripped.split(" ")[0] in ("VIAS", "REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                        section = stripped.split(" ")[0]
                        if section == "NETS" and not supply_connections:
                            break
                        if section == "SPECIALNETS" and not special and not supply_connections:
                            break
                    continue
                if stripped.startswith("END " + section):
                    section = None
                    continue

                # Of the NETS section only the supply nets matter
                if section == "NETS" and not statement and stripped.startswith("- "):
                    skipping = stripped.split()[1] not in SUPPLIES
                if skipping:
                    skipping = not stripped.endswith(";")
                    continue

                statement.append(stripped)
                if stripped.endswith(";"):
                    self._statement(section, " ".join(statement), special)
                    statement = []
        if self.units is None or self.die is None:
            raise LayoutError(f"{self.path} has no units or die area")

    def _statement(self, section, text, special):
        words = text.split()
        if not words or words[0] != "-":
            return
        name = words[1]
        if section == "COMPONENTS":
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if match:
                self.components[name] = (words[2], self.um(match[1]), self.um(match[2]), match[3])
        elif section == "REGIONS":
            numbers = re.findall(r"\( (-?\d+) (-?\d+) \)", text)
            self.regions[name] = tuple(self.um(v) for v in numbers[0] + numbers[1])
        elif section == "PINS":
            net = re.search(r"\+ NET (\S+)", text)
            if net and net[1] in SUPPLIES:
                for port in text.split("+ PORT")[1:] or [text]:
                    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", port)
                    if layer and place:
                        x, y = self.um(place[1]), self.um(place[2])
                        box = [self.um(v) for v in layer.groups()[1:]]
                        self.supply_pins[net[1]].append(
                            (layer[1], (x + box[0], y + box[1], x + box[2], y + box[3])))
        elif section == "VIAS":
            self.vias[name] = self._via(text)
        elif section in ("SPECIALNETS", "NETS") and name in SUPPLIES:
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0]):
                self.connections[name].add((instance, pin))
            if section == "SPECIALNETS" and special:
                self._routes(name, text)

    def _via(self, text):
        """{layer: rect} of a via's metal and cut shapes, about its origin."""
        shapes = {}
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            rect = tuple(self.um(v) for v in (x0, y0, x1, y1))
            old = shapes.get(layer, rect)
            shapes[layer] = (min(old[0], rect[0]), min(old[1], rect[1]), max(old[2], rect[2]), max(old[3], rect[3]))
        if "+ VIARULE" in text:
            numbers = lambda key, count: [int(v) for v in re.search(rf"\+ {key}((?: -?\d+){{{count}}})", text)[1].split()]
            cut_w, cut_h = numbers("CUTSIZE", 2)
            space_x, space_y = numbers("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
            rows, columns = numbers("ROWCOL", 2) if "+ ROWCOL" in text else (1, 1)
            bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
            width = columns * cut_w + (columns - 1) * space_x
            height = rows * cut_h + (rows - 1) * space_y
            shapes[cut] = (-width / 2, -height / 2, width / 2, height / 2)
            shapes[bottom] = (-width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y)
            shapes[top] = (-width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y)
            shapes = {layer: tuple(v / self.units for v in rect) for layer, rect in shapes.items()}
        return shapes

    def _routes(self, net, text):
        """Wires and via uses of one special net."""
        for segment in re.split(r" (?:\+ ROUTED|NEW) ", text)[1:]:
            words = segment.replace(";", " ").split()
            layer, width = words[0], self.um(words[1])
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
            tail = segment.split(")")[-1].split()
            via = tail[0] if tail and tail[0] in self.vias else None
            if len(points) >= 2:
                (x0, y0), (x1, y1) = points[0], points[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                x0, y0, x1, y1 = (self.um(v) for v in (x0, y0, x1, y1))
                half = width / 2
                if x0 == x1:
                    rect = (x0 - half, min(y0, y1) - half, x0 + half, max(y0, y1) + half)
                else:
                    rect = (min(x0, x1) - half, y0 - half, max(x0, x1) + half, y0 + half)
                # STRIPE and FOLLOWPIN wires end flush at their points, as
                # the grid generator writes them
                if "SHAPE STRIPE" in segment or "SHAPE FOLLOWPIN" in segment:
                    if x0 == x1:
                        rect = (rect[0], rect[1] + half, rect[2], rect[3] - half)
                    else:
                        rect = (rect[0] + half, rect[1], rect[2] - half, rect[3])
                self.wires[net].append((layer, rect))
            elif points and via:
                self.via_uses[net].append((via, self.um(points[0][0]), self.um(points[0][1])))
            elif points:
                raise LayoutError(f"{self.path}: unread special wire of {net}: {segment[:80]}")

    def macros(self, masters):
        """[(name, master, rect)] of the block macros."""
        found = []
        for name, (master, x, y, orientation) in self.components.items():
            if master in masters and master.startswith("fakeram"):
                width, height = masters[master]["size"]
                rect = placed_rect((0, 0, width, height), (width, height), (x, y), orientation)
                found.append((name.replace("\\", ""), master, rect))
        return sorted(found)


def read_bumps(path):
    with open(path) as file:
        return [dict(row, x=float(row["x_um"]), y=float(row["y_um"]), pad=float(row["pad_um"]))
                for row in csv.DictReader(file)]


def platform_lefs(flow_home):
    lefs = sorted(Path(flow_home, "platforms/asap7/lef").glob("*.lef"))
    if not lefs:
        raise LayoutError(f"no LEF files under {flow_home}/platforms/asap7/lef")
    return lefs


class Picture:
    """A map in um, drawn by KLayout's layout view, one layer per colour."""

    def __init__(self):
        import klayout.db as db
        self.db = db
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("map")
        self.colours = {}

    def _shapes(self, colour, depth=2):
        """Shapes of one colour at one depth. The view draws later layers
        over earlier ones, so depth 0 lies under depth 1 and so on."""
        key = (depth, colour)
        if key not in self.colours:
            self.colours[key] = self.layout.layer(len(self.colours) + 1, 0)
        return self.top.shapes(self.colours[key])

    def box(self, colour, rect, depth=2):
        self._shapes(colour, depth).insert(self.db.DBox(*rect))

    def boxes(self, colour, rects, depth=0):
        region = self.db.Region()
        for rect in rects:
            region.insert(self.db.Box(*(round(v * 1000) for v in rect)))
        region.merge()
        self._shapes(colour, depth).insert(region)

    def frame(self, colour, rect, width=0.4):
        outer = self.db.Region(self.db.DBox(*rect).to_itype(0.001))
        inner = outer.sized(-round(width * 1000))
        self._shapes(colour).insert(outer - inner)

    def line(self, colour, points, width=0.4):
        path = self.db.DPath([self.db.DPoint(x, y) for x, y in points], width)
        self._shapes(colour).insert(path)

    def text(self, colour, string, x, y, size=4.0, align="left"):
        # Font 3 is KLayout's scalable sans-serif stroke font, the only one
        # with lower case that the view scales by the text's size
        text = self.db.DText(string, x, y)
        text.size = size
        text.font = 3
        text.halign = {"left": 0, "center": 1, "right": 2}[align]
        text.valign = 1
        self._shapes(colour).insert(text)

    def save(self, path, view, width_px):
        import klayout.lay as lay
        layout_view = lay.LayoutView()
        layout_view.set_config("background-color", "#ffffff")
        layout_view.set_config("grid-visible", "false")
        layout_view.set_config("apply-text-trans", "true")
        cellview = layout_view.show_layout(self.layout, False)

        # The view makes a default entry for every layer, which would draw
        # each shape again in a colour of its own
        layout_view.clear_layers()
        for (depth, colour), index in sorted(self.colours.items()):
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = cellview
            node.fill_color = colour
            node.frame_color = colour
            node.text_color = colour
            node.dither_pattern = 0
            node.width = 0
            layout_view.insert_layer(layout_view.end_layers(), node)
        layout_view.max_hier()
        x0, y0, x1, y1 = view
        height_px = round(width_px * (y1 - y0) / (x1 - x0))
        box = self.db.DBox(x0, y0, x1, y1)
        layout_view.zoom_box(box)
        layout_view.save_image_with_options(str(path), width_px, height_px, 0, 2, 0, box, False)


def ramp(fraction):
    """Colour of a fraction from 0 to 1: blue, cyan, green, yellow, red."""
    stops = [(0.0, (40, 60, 200)), (0.25, (0, 170, 220)), (0.5, (40, 180, 70)),
             (0.75, (240, 210, 0)), (1.0, (220, 30, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            r, g, b = (round(a + (b_ - a) * t) for a, b_ in zip(c0, c1))
            return (r << 16) | (g << 8) | b
    return 0xdc1e14


def colour_scale(picture, x0, y0, width, height, steps, labels, title):
    """A horizontal colour bar with its labels below and title above."""
    for step in range(steps):
        left = x0 + width * step / steps
        picture.box(ramp((step + 0.5) / steps), (left, y0, left + width / steps, y0 + height), 0)
    picture.frame(0x000000, (x0, y0, x0 + width, y0 + height), 0.2)
    for fraction, label in labels:
        x = x0 + width * fraction
        picture.box(0x000000, (x - 0.15, y0 - 1.2, x + 0.15, y0))
        picture.text(0x000000, label, x, y0 - 3.5, 3.0, "center")
    picture.text(0x000000, title, x0, y0 + height + 3.0, 3.2)
