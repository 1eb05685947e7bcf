#!/usr/bin/env python3
"""Block abstract against the outline, the reserved tracks and the pin sides"""

import argparse
import re
import sys

RESERVED_LAYERS = ("M6", "M7")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYERS = ("M8", "M9")
RESERVED_EVERY = 4
STRAP_SHARE = 0.9
BLOCK_WORDS = ("UNITS", "MACRO", "PIN", "PORT", "OBS", "END")
EDGES = ("west", "east", "south", "north")
SKIPPED_SECTIONS = ("COMPONENTS", "REGIONS", "GROUPS", "SCANCHAINS", "PROPERTYDEFINITIONS", "PINPROPERTIES")
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+')
DEF_QUOTED = re.compile(r'"[^"]*"|;|[^\s;"]+')
DEF_COMMENT = re.compile(r'(^|\s)#.*')
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


def statements(path):
    """Yield (line number, words) for each statement of a LEF file, comments removed."""
    pending = []
    start = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0]
            if not text.strip():
                continue

            # block openings and ends carry no semicolon
            if not pending and ";" not in text and text.split()[0] in BLOCK_WORDS:
                yield number, text.split()
                continue

            parts = text.split(";")
            for index, part in enumerate(parts):
                pending += part.split()
                if start is None and pending:
                    start = number
                if index < len(parts) - 1:
                    if not pending:
                        raise ParseError(f"line {number}: empty statement")
                    yield start, pending
                    pending = []
                    start = None
    if pending:
        raise ParseError(f"line {start}: statement without an end: {' '.join(pending)}")


def to_units(text, units, number):
    try:
        return round(float(text) * units)
    except ValueError:
        raise ParseError(f"line {number}: not a number: {text}")


def read_abstract(path, units):
    """Read the one macro of an abstract: size, pins with their use and rectangles, obstructions."""
    macro = None
    pins = {}
    obstructions = []
    context = ["library"]
    layer = None
    pin = None
    for number, words in statements(path):
        head = words[0]
        where = context[-1]
        if where == "library":
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if head == "UNITS":
                context.append("units")
            elif head == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise ParseError(f"line {number}: a second macro, {words[1]}")
                macro = {"name": words[1], "size": None}
                context.append("macro")
            elif words == ["END", "LIBRARY"]:
                context.pop()
            else:
                raise ParseError(f"line {number}: unexpected statement: {' '.join(words)}")
        elif where == "units":
            if words[:2] == ["DATABASE", "MICRONS"]:
                continue
            if words == ["END", "UNITS"]:
                context.pop()
            else:
                raise ParseError(f"line {number}: unexpected statement in UNITS: {' '.join(words)}")
        elif where == "macro":
            if head in ("CLASS", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                if head == "ORIGIN" and (len(words) != 3 or float(words[1]) != 0 or float(words[2]) != 0):
                    raise ParseError(f"line {number}: origin other than 0 0: {' '.join(words)}")
                continue
            if head == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (to_units(words[1], units, number), to_units(words[3], units, number))
            elif head == "PIN" and len(words) == 2:
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                pins[words[1]] = pin
                context.append("pin")
            elif words == ["OBS"]:
                layer = None
                context.append("obs")
            elif words == ["END", macro["name"]]:
                context.pop()
            else:
                raise ParseError(f"line {number}: unexpected statement in MACRO: {' '.join(words)}")
        elif where == "pin":
            if head in ("DIRECTION", "SHAPE") or head.startswith("ANTENNA"):
                continue
            if head == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif words == ["PORT"]:
                layer = None
                context.append("port")
            elif words == ["END", pin["name"]]:
                context.pop()
            else:
                raise ParseError(f"line {number}: unexpected statement in PIN {pin['name']}: {' '.join(words)}")
        elif where in ("port", "obs"):
            if head == "LAYER" and len(words) == 2:
                layer = words[1]
            elif head == "RECT" and len(words) == 5:
                if layer is None:
                    raise ParseError(f"line {number}: RECT before any LAYER")
                box = tuple(to_units(word, units, number) for word in words[1:])
                rect = (layer, min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                (pin["rects"] if where == "port" else obstructions).append(rect)
            elif head == "CLASS" and where == "port":
                continue
            elif words == ["END"]:
                context.pop()
            else:
                raise ParseError(f"line {number}: unexpected statement in {where.upper()}: {' '.join(words)}")
    if context:
        raise ParseError(f"the file ends inside {context[-1]}")
    if macro is None or macro["size"] is None:
        raise ParseError("no macro with a size")
    return macro, pins, obstructions



def read_tech(path):
    """Layers and fixed vias of a technology LEF, in microns."""
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in LEF_TOKEN.findall(text) if not token.startswith("#")]
    layers = {}
    vias = {}
    position = 0

    def statement():
        nonlocal position
        try:
            end = tokens.index(";", position)
        except ValueError:
            raise ParseError(f"{path}: statement without an end: {' '.join(tokens[position:position + 8])}")
        words = tokens[position:end]
        position = end + 1
        return words

    # walk the blocks of the library
    while position < len(tokens):
        head = tokens[position]
        if head in ("LAYER", "VIA", "VIARULE", "SITE"):
            name = tokens[position + 1]
            position += 2
            if head == "VIA" and tokens[position].upper() in ("DEFAULT", "GENERATED"):
                position += 1
            settings = {}
            shapes = []
            layer = None
            while tokens[position] != "END":
                words = statement()
                if head == "LAYER" and len(words) == 2 and words[0] in ("TYPE", "DIRECTION", "WIDTH", "SPACING"):
                    settings.setdefault(words[0], words[1])
                elif head == "VIA":
                    if words[0] == "LAYER" and len(words) == 2:
                        layer = words[1]
                    elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                        shapes.append((layer, *sorted_box([float(word) for word in words[1:]])))
                    elif words[0] not in ("RESISTANCE", "PROPERTY"):
                        raise ParseError(f"{path}: VIA {name}: unexpected statement: {' '.join(words)}")
            if tokens[position + 1] != name:
                raise ParseError(f"{path}: {head} {name} ends with END {tokens[position + 1]}")
            position += 2
            if head == "LAYER":
                layers[name] = settings
            elif head == "VIA":
                vias[name] = shapes
        elif head in ("UNITS", "PROPERTYDEFINITIONS"):
            position += 1
            while tokens[position] != "END":
                statement()
            position += 2
        elif tokens[position:position + 2] == ["END", "LIBRARY"]:
            break
        elif head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLEARANCEMEASURE", "USEMINSPACING",
                      "MANUFACTURINGGRID", "NOWIREEXTENSIONATPIN", "FIXEDMASK"):
            statement()
        else:
            raise ParseError(f"{path}: unexpected statement: {' '.join(tokens[position:position + 8])}")

    for name in RESERVED_LAYERS:
        if not {"DIRECTION", "WIDTH", "SPACING"} <= set(layers.get(name, {})):
            raise ParseError(f"{path}: direction, width or spacing of {name} not found")
    return layers, vias


def sorted_box(values):
    return min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3])


def def_statements(path):
    """Yield (line number, words) for each statement of a DEF file, comments removed."""
    pending = []
    start = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if "#" in line:
                line = DEF_COMMENT.sub("", line)
            if '"' in line:
                if line.count('"') % 2:
                    raise ParseError(f"line {number}: string across lines")
                words = DEF_QUOTED.findall(line)
            else:
                words = line.replace(";", " ; ").split()
            if not words:
                continue

            # section ends carry no semicolon
            if not pending and words[0] == "END" and ";" not in words:
                if len(words) != 2:
                    raise ParseError(f"line {number}: unexpected statement: {' '.join(words)}")
                yield number, words
                continue

            if start is None:
                start = number
            if ";" not in words:
                pending += words
                continue
            for word in words:
                if word == ";":
                    if not pending:
                        raise ParseError(f"line {number}: empty statement")
                    yield start, pending
                    pending = []
                    start = number
                else:
                    pending.append(word)
            if not pending:
                start = None
    if pending:
        raise ParseError(f"line {start}: statement without an end: {' '.join(pending[:8])}")


class Reach:
    """Shapes past each edge of an outline, by layer."""

    def __init__(self, outline):
        self.outline = outline
        self.shapes = 0
        self.past = {}
        self.nearest = {}

    def add(self, layer, xlo, ylo, xhi, yhi, owner):
        self.shapes += 1
        left, bottom, right, top = self.outline
        if xlo >= left and ylo >= bottom and xhi <= right and yhi <= top:
            # distance of a shape inside the outline from each edge, the nearest kept by edge and layer
            for edge, distance in (("west", xlo - left), ("east", right - xhi),
                                   ("south", ylo - bottom), ("north", top - yhi)):
                entry = self.nearest.get((edge, layer))
                if entry is None or distance < entry[0]:
                    self.nearest[(edge, layer)] = (distance, owner)
            return
        for edge, distance in (("west", left - xlo), ("east", xhi - right),
                               ("south", bottom - ylo), ("north", yhi - top)):
            if distance > 0:
                entry = self.past.get((edge, layer))
                if entry is None:
                    self.past[(edge, layer)] = [1, distance, owner, (xlo, ylo, xhi, yhi)]
                else:
                    entry[0] += 1
                    if distance > entry[1]:
                        entry[1:] = [distance, owner, (xlo, ylo, xhi, yhi)]


class Layout:
    """Every shape of a DEF that has a layer: wires, special wires, vias, pins, blockages and fills."""

    def __init__(self, path, tech_layers, tech_vias):
        self.path = path
        self.tech_layers = tech_layers
        self.tech_vias = tech_vias
        self.units = None
        self.die = None
        self.tracks = {}
        self.vias = {}
        self.rules = {}
        self.pins = []
        self.reach = None
        self.counts = {}

    def fail(self, number, text):
        raise ParseError(f"{self.path}: line {number}: {text}")

    def number(self, word, number):
        try:
            return int(word)
        except ValueError:
            try:
                value = float(word)
            except ValueError:
                self.fail(number, f"not a number: {word}")
            return round(value) if value == round(value) else value

    def point(self, words, index, number):
        """Read ( x y [ext] ) at index; return x, y, extension or None, and the index after it."""
        if words[index] != "(":
            self.fail(number, f"point expected, found {words[index]}")
        if words[index + 3] == ")":
            return words[index + 1], words[index + 2], None, index + 4
        if words[index + 4] == ")":
            return words[index + 1], words[index + 2], self.number(words[index + 3], number), index + 5
        self.fail(number, f"point not closed: {' '.join(words[index:index + 6])}")

    def via_shapes(self, name, number):
        shapes = self.vias.get(name)
        if shapes is None:
            if name not in self.tech_vias:
                self.fail(number, f"via {name} not defined in the DEF or the technology LEF")
            shapes = [(layer, *(round(value * self.units) for value in box))
                      for layer, *box in self.tech_vias[name]]
            if not shapes:
                self.fail(number, f"via {name} has no shapes")
            self.vias[name] = shapes
        return shapes

    def via_layers(self, name, number):
        routing = [layer for layer, *box in self.via_shapes(name, number)
                   if self.tech_layers.get(layer, {}).get("TYPE") == "ROUTING"]
        return set(routing)

    def place_via(self, name, orient, x, y, owner, number):
        transform = ORIENTATIONS.get(orient)
        if transform is None:
            self.fail(number, f"orientation {orient}")
        for layer, xlo, ylo, xhi, yhi in self.via_shapes(name, number):
            corners = [transform(xlo, ylo), transform(xhi, yhi)]
            self.reach.add(layer, min(corner[0] for corner in corners) + x, min(corner[1] for corner in corners) + y,
                           max(corner[0] for corner in corners) + x, max(corner[1] for corner in corners) + y, owner)

    def walk(self, words, index, layer, wire, owner, number):
        """Read the routing points of one path from index; add its shapes and return the index after it."""
        width, extension = wire(layer)
        half = width / 2 if width % 2 else width // 2
        x, y, given, index = self.point(words, index, number)
        x = self.number(x, number)
        y = self.number(y, number)
        count = len(words)
        while index < count:
            word = words[index]
            if word in ("NEW", "+"):
                break
            if word == "(":
                if width is None:
                    width, extension = wire(layer)
                    half = width / 2 if width % 2 else width // 2
                next_x, next_y, next_given, index = self.point(words, index, number)
                next_x = x if next_x == "*" else self.number(next_x, number)
                next_y = y if next_y == "*" else self.number(next_y, number)
                ext = extension if given is None else given
                next_ext = extension if next_given is None else next_given
                if next_x == x and next_y == y:
                    reach = max(ext, next_ext, half)
                    self.reach.add(layer, x - reach, y - reach, x + reach, y + reach, owner)
                elif next_x == x:
                    low, high = (y - ext, next_y + next_ext) if y <= next_y else (next_y - next_ext, y + ext)
                    self.reach.add(layer, x - half, low, x + half, high, owner)
                elif next_y == y:
                    low, high = (x - ext, next_x + next_ext) if x <= next_x else (next_x - next_ext, x + ext)
                    self.reach.add(layer, low, y - half, high, y + half, owner)
                else:
                    self.fail(number, f"diagonal wire on {layer} of {owner}")
                x, y, given = next_x, next_y, next_given
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    self.fail(number, f"RECT of {owner} not read")
                box = sorted_box([self.number(value, number) for value in words[index + 2:index + 6]])
                self.reach.add(layer, x + box[0], y + box[1], x + box[2], y + box[3], owner)
                index += 7
            elif word == "VIRTUAL":
                next_x, next_y, given, index = self.point(words, index + 1, number)
                x = x if next_x == "*" else self.number(next_x, number)
                y = y if next_y == "*" else self.number(next_y, number)
            elif word in ("STYLE", "TAPER", "TAPERRULE"):
                self.fail(number, f"{word} inside a path of {owner}")
            else:
                name = word
                index += 1
                orient = "N"
                if index < count and words[index] in ORIENTATIONS:
                    orient = words[index]
                    index += 1
                columns = rows = 1
                step_x = step_y = 0
                if index < count and words[index] == "DO":
                    if words[index + 2] != "BY" or words[index + 4] != "STEP":
                        self.fail(number, f"via array of {owner} not read")
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = self.number(words[index + 5], number), self.number(words[index + 6], number)
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        self.place_via(name, orient, x + column * step_x, y + row * step_y, owner, number)
                self.counts["vias"] = self.counts.get("vias", 0) + columns * rows
                others = self.via_layers(name, number) - {layer}
                if len(others) != 1:
                    self.fail(number, f"via {name} of {owner} does not land on {layer}")
                layer = others.pop()
                width = None
        return index

    def read(self):
        section = None
        handlers = {"VIAS": self.read_via, "NONDEFAULTRULES": self.read_rule, "PINS": self.read_pin,
                    "BLOCKAGES": self.read_blockage, "SPECIALNETS": self.read_special_net, "NETS": self.read_net,
                    "FILLS": self.read_fill}
        finished = False
        for number, words in def_statements(self.path):
            head = words[0]
            if finished:
                self.fail(number, f"statement after END DESIGN: {' '.join(words[:8])}")
            if section is not None:
                if words == ["END", section]:
                    print(f"check-abstract: {section} read, {self.reach.shapes if self.reach else 0} shapes so far",
                          flush=True)
                    section = None
                elif section in handlers:
                    if head != "-":
                        self.fail(number, f"unexpected statement in {section}: {' '.join(words[:8])}")
                    handlers[section](words, number)
                continue

            # header and section openings
            if head in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "ROW", "GCELLGRID",
                        "HISTORY", "COMPONENTMASKSHIFT"):
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 4:
                self.units = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    self.fail(number, f"DIEAREA is not a rectangle: {' '.join(words)}")
                self.die = sorted_box(numbers)
                self.reach = Reach(self.die)
            elif head == "TRACKS":
                axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
                for name in words[words.index("LAYER") + 1:]:
                    positions = self.tracks.setdefault((name, axis), set())
                    positions.update(start + index * step for index in range(count))
            elif head in handlers or head in SKIPPED_SECTIONS:
                if self.units is None or self.reach is None:
                    self.fail(number, f"{head} before the units and the die area")
                section = head
            elif words == ["END", "DESIGN"]:
                finished = True
            else:
                self.fail(number, f"unexpected statement: {' '.join(words[:8])}")
        if not finished:
            raise ParseError(f"{self.path}: no END DESIGN, the file is cut short")
        if self.units is None or self.die is None:
            raise ParseError(f"{self.path}: units or die area not found")

    def groups(self, words, number):
        """Split a statement after its name at each +."""
        groups = []
        for word in words[2:]:
            if word == "+":
                groups.append([])
            elif not groups:
                self.fail(number, f"{words[1]}: {word} before the first +")
            else:
                groups[-1].append(word)
        return groups

    def read_via(self, words, number):
        name = words[1]
        settings = {}
        shapes = []
        for group in self.groups(words, number):
            key = group[0]
            if key == "RECT" and len(group) == 10 and group[2] == "(" and group[6] == "(":
                box = sorted_box([self.number(group[index], number) for index in (3, 4, 7, 8)])
                shapes.append((group[1], *box))
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                settings[key] = group[1:]
            else:
                self.fail(number, f"via {name}: + {' '.join(group)} not read")
        if "VIARULE" in settings:
            if shapes or not {"CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"} <= set(settings):
                self.fail(number, f"via {name}: incomplete via rule parameters")
            cut_x, cut_y = (self.number(value, number) for value in settings["CUTSIZE"])
            bottom, cut, top = settings["LAYERS"]
            space_x, space_y = (self.number(value, number) for value in settings["CUTSPACING"])
            enclosure = [self.number(value, number) for value in settings["ENCLOSURE"]]
            rows, columns = (int(value) for value in settings.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (self.number(value, number) for value in settings.get("ORIGIN", ["0", "0"]))
            offset = [self.number(value, number) for value in settings.get("OFFSET", ["0", "0", "0", "0"])]
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            shapes = [(cut, origin_x - span_x / 2, origin_y - span_y / 2, origin_x + span_x / 2, origin_y + span_y / 2)]
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                shapes.append((layer, origin_x + shift_x - span_x / 2 - enclose_x,
                               origin_y + shift_y - span_y / 2 - enclose_y,
                               origin_x + shift_x + span_x / 2 + enclose_x,
                               origin_y + shift_y + span_y / 2 + enclose_y))
        elif not shapes or settings:
            self.fail(number, f"via {name}: neither rectangles nor via rule parameters")
        self.vias[name] = shapes

    def read_rule(self, words, number):
        layers = {}
        for group in self.groups(words, number):
            if group[0] == "LAYER":
                settings = dict(zip(group[2::2], group[3::2]))
                if not set(settings) <= {"WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"} or "WIDTH" not in settings:
                    self.fail(number, f"rule {words[1]}: + {' '.join(group)} not read")
                layers[group[1]] = (self.number(settings["WIDTH"], number),
                                    self.number(settings["WIREEXT"], number) if "WIREEXT" in settings else None)
            elif group[0] not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                self.fail(number, f"rule {words[1]}: + {' '.join(group)} not read")
        self.rules[words[1]] = layers

    def read_pin(self, words, number):
        name = words[1]
        use = "SIGNAL"
        ports = []
        for group in self.groups(words, number):
            key = group[0]
            if key == "PORT":
                ports.append({"shapes": [], "vias": [], "place": None})
                continue
            if key in ("LAYER", "VIA", "PLACED", "FIXED", "COVER", "UNPLACED") and not ports:
                ports.append({"shapes": [], "vias": [], "place": None})
            if key == "USE":
                use = group[1]
            elif key in ("NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") \
                    or key.startswith("ANTENNA"):
                continue
            elif key == "LAYER":
                rest = group[2:]
                while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    rest = rest[2:]
                if len(rest) != 8 or rest[0] != "(" or rest[4] != "(":
                    self.fail(number, f"pin {name}: + {' '.join(group)} not read")
                box = sorted_box([self.number(rest[index], number) for index in (1, 2, 5, 6)])
                ports[-1]["shapes"].append((group[1], *box))
            elif key == "VIA":
                rest = group[2:]
                if rest[:1] == ["MASK"]:
                    rest = rest[2:]
                if len(rest) != 4 or rest[0] != "(":
                    self.fail(number, f"pin {name}: + {' '.join(group)} not read")
                ports[-1]["vias"].append((group[1], self.number(rest[1], number), self.number(rest[2], number)))
            elif key in ("PLACED", "FIXED", "COVER"):
                if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENTATIONS:
                    self.fail(number, f"pin {name}: + {' '.join(group)} not read")
                ports[-1]["place"] = (self.number(group[2], number), self.number(group[3], number), group[5])
            elif key == "UNPLACED":
                ports[-1]["place"] = None
            else:
                self.fail(number, f"pin {name}: + {' '.join(group)} not read")

        # place the port shapes
        for port in ports:
            if port["place"] is None:
                self.counts["unplaced pins"] = self.counts.get("unplaced pins", 0) + 1
                continue
            x, y, orient = port["place"]
            transform = ORIENTATIONS[orient]
            for layer, xlo, ylo, xhi, yhi in port["shapes"]:
                corners = [transform(xlo, ylo), transform(xhi, yhi)]
                box = (min(corner[0] for corner in corners) + x, min(corner[1] for corner in corners) + y,
                       max(corner[0] for corner in corners) + x, max(corner[1] for corner in corners) + y)
                self.reach.add(layer, *box, f"pin {name}")
                self.pins.append((name, use, layer, *box))
            for via, via_x, via_y in port["vias"]:
                via_x, via_y = transform(via_x, via_y)
                self.place_via(via, "N", x + via_x, y + via_y, f"pin {name}", number)

    def read_rects(self, words, index, layer, owner, number):
        """Read RECT pt pt entries from index to the end of the statement."""
        while index < len(words):
            if words[index] != "RECT" or len(words) < index + 9 or words[index + 1] != "(" or words[index + 5] != "(":
                self.fail(number, f"{owner}: {' '.join(words[index:index + 8])} not read")
            box = sorted_box([self.number(words[index + offset], number) for offset in (2, 3, 6, 7)])
            self.reach.add(layer, *box, owner)
            index += 9

    def read_blockage(self, words, number):
        index = 2
        if words[1] == "LAYER":
            layer = words[2]
            index = 3
        elif words[1] != "PLACEMENT":
            self.fail(number, f"blockage {' '.join(words[:8])} not read")
        while index < len(words) and words[index] == "+":
            key = words[index + 1]
            if key in ("SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET", "SOFT"):
                index += 2
            elif key in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK", "PARTIAL"):
                index += 3
            else:
                self.fail(number, f"blockage + {key} not read")
        if words[1] == "LAYER":
            self.read_rects(words, index, layer, "blockage", number)

    def read_fill(self, words, number):
        if words[1] != "LAYER":
            self.fail(number, f"fill {' '.join(words[:8])} not read")
        index = 3
        while index < len(words) and words[index] == "+":
            index += 3 if words[index + 1] == "MASK" else 2
        self.read_rects(words, index, words[2], "fill", number)

    def connections(self, words, number):
        """Index after the net's name and its connections."""
        index = 2
        count = len(words)
        while index < count and words[index] == "(":
            try:
                index = words.index(")", index) + 1
            except ValueError:
                self.fail(number, f"net {words[1]}: connection not closed")
        return index

    def read_special_net(self, words, number):
        owner = words[1]
        index = self.connections(words, number)
        count = len(words)
        while index < count:
            if words[index] != "+" or index + 1 >= count:
                self.fail(number, f"net {owner}: {' '.join(words[index:index + 8])} not read")
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                while True:
                    layer, width = words[index], self.number(words[index + 1], number)
                    index += 2
                    while index + 1 < count and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        if words[index + 1] == "STYLE":
                            self.fail(number, f"net {owner}: wire STYLE not read")
                        index += 3
                    index = self.walk(words, index, layer, self.special_wire(layer, width, owner, number), owner,
                                      number)
                    if index < count and words[index] == "NEW":
                        index += 1
                        continue
                    break
            elif key == "RECT":
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
                    self.fail(number, f"net {owner}: + RECT {layer} not read")
                box = sorted_box([self.number(words[index + offset], number) for offset in (1, 2, 5, 6)])
                self.reach.add(layer, *box, owner)
                index += 8
            elif key == "VIA":
                name = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                orient = "N"
                if words[index] in ORIENTATIONS:
                    orient = words[index]
                    index += 1
                while index < count and words[index] == "(":
                    x, y, ext, index = self.point(words, index, number)
                    self.place_via(name, orient, self.number(x, number), self.number(y, number), owner, number)
            elif key in ("USE", "SOURCE", "PATTERN", "ORIGINAL", "WEIGHT", "ESTCAP", "VOLTAGE", "SHAPE"):
                index += 1
            elif key == "FIXEDBUMP":
                continue
            elif key == "PROPERTY":
                while index < count and words[index] != "+":
                    index += 1
            else:
                self.fail(number, f"net {owner}: + {key} not read")

    def read_net(self, words, number):
        owner = words[1]
        net_rule = None
        if "NONDEFAULTRULE" in words:
            net_rule = words[words.index("NONDEFAULTRULE") + 1]
        index = self.connections(words, number)
        count = len(words)
        while index < count:
            if words[index] != "+" or index + 1 >= count:
                self.fail(number, f"net {owner}: {' '.join(words[index:index + 8])} not read")
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER"):
                while True:
                    layer = words[index]
                    index += 1
                    rule = net_rule
                    if words[index] == "TAPER":
                        rule = None
                        index += 1
                    elif words[index] == "TAPERRULE":
                        rule = words[index + 1]
                        index += 2
                    if words[index] == "STYLE":
                        self.fail(number, f"net {owner}: wire STYLE not read")
                    index = self.walk(words, index, layer,
                                      lambda name, rule=rule: self.wire_width(name, rule, owner, number), owner, number)
                    if index < count and words[index] == "NEW":
                        index += 1
                        continue
                    break
            elif key in ("USE", "SOURCE", "PATTERN", "ORIGINAL", "WEIGHT", "ESTCAP", "XTALK", "FREQUENCY",
                         "NONDEFAULTRULE", "SHIELDNET"):
                index += 1
            elif key == "FIXEDBUMP":
                continue
            elif key == "PROPERTY":
                while index < count and words[index] != "+":
                    index += 1
            else:
                self.fail(number, f"net {owner}: + {key} not read")

    def special_wire(self, first, width, owner, number):
        """Width of a special wire, which has no end extension and no meaning on another layer."""
        def wire(layer):
            if layer != first:
                self.fail(number, f"net {owner}: special wire continues on {layer} after a via")
            return width, 0
        return wire

    def wire_width(self, layer, rule, owner, number):
        """Width and end extension of a routed wire on a layer, under a nondefault rule if any."""
        if rule is not None:
            if rule not in self.rules:
                self.fail(number, f"net {owner}: rule {rule} not defined")
            if layer in self.rules[rule]:
                width, extension = self.rules[rule][layer]
                return width, width / 2 if extension is None else extension
        settings = self.tech_layers.get(layer)
        if settings is None or "WIDTH" not in settings:
            self.fail(number, f"net {owner}: no width of {layer} in the technology LEF")
        width = round(float(settings["WIDTH"]) * self.units)
        return width, width / 2 if width % 2 else width // 2


def union_area(rects):
    """Area of the union of rectangles (xlo, ylo, xhi, yhi)."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(rect, window):
    xlo, ylo = max(rect[0], window[0]), max(rect[1], window[1])
    xhi, yhi = min(rect[2], window[2]), min(rect[3], window[3])
    return (xlo, ylo, xhi, yhi) if xlo < xhi and ylo < yhi else None

def microns(value, units):
    return f"{value / units:.3f}"


def reach_text(entry, units):
    if entry is None:
        return "inside"
    return f"{microns(entry[1], units)} um past the edge ({entry[0]} shapes)"


def known_fault(text):
    parts = text.split(":")
    if len(parts) != 3 or parts[0] not in EDGES or not all(parts[1].split(",")):
        raise argparse.ArgumentTypeError(f"{text}: not EDGE:LAYERS:DISTANCE, with EDGE one of {', '.join(EDGES)}")
    try:
        distance = float(parts[2])
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text}: distance {parts[2]} is not a number of um")
    return parts[0], tuple(parts[1].split(",")), distance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the kit")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the layout")
    parser.add_argument("--known-outside", metavar="EDGE:LAYERS:DISTANCE", action="append", default=[],
                        type=known_fault, help="shapes past an edge that the release keeps, for example "
                        "south:M1,M2,V1:0.009; repeat for more edges")
    args = parser.parse_args()
    failed = []

    def fail(rule, text):
        print(f"FAIL {rule}: {text}")
        failed.append(rule)

    # read the inputs
    print(f"check-abstract: {args.lef} against {args.def_path}")
    try:
        layers, tech_vias = read_tech(args.tech_lef)
        layout = Layout(args.def_path, layers, tech_vias)
        layout.read()
        units, die, tracks = layout.units, layout.die, layout.tracks
        macro, pins, obstructions = read_abstract(args.lef, units)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL check-abstract: {error}")
        sys.exit(1)
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"check-abstract: layout, {layout.reach.shapes} shapes on layers, "
          + ", ".join(f"{count} {name}" for name, count in sorted(layout.counts.items())))
    print(f"check-abstract: macro {macro['name']}, {len(pins)} pins, {len(obstructions)} obstruction rectangles")
    for (edge, layer), (distance, owner) in sorted(layout.reach.nearest.items()):
        print(f"check-abstract: nearest inside the {edge} edge on {layer}: {distance / units:.3f} um ({owner})")

    # compare the size with the die
    if macro["size"] != (width, height):
        fail("size", f"SIZE {macro['size'][0] / units} by {macro['size'][1] / units} um, "
                     f"die {width / units} by {height / units} um")

    # find the open bands of the reserved tracks, in the abstract's coordinates
    bands = {}
    for name in RESERVED_LAYERS:
        direction = layers[name]["DIRECTION"]
        wire_width, spacing = float(layers[name]["WIDTH"]), float(layers[name]["SPACING"])
        axis = "Y" if direction == "HORIZONTAL" else "X"
        positions = sorted(tracks.get((name, axis), ()))
        if not positions:
            fail("track", f"no {axis} tracks of {name} in the DEF")
            continue
        # The pattern goes on into the abutting slices, whose first band reaches into this one.
        offset, end = (die[1], die[3]) if axis == "Y" else (die[0], die[2])
        reach = round((wire_width / 2 + spacing) * units)
        reserved = positions[::RESERVED_EVERY]
        step = reserved[1] - reserved[0] if len(reserved) > 1 else end - offset
        while reserved[-1] + step - reach < end:
            reserved.append(reserved[-1] + step)
        bands[name] = (direction, [(track - offset - reach, track - offset + reach) for track in reserved])
        print(f"check-abstract: {name} {direction}, {len(reserved)} open bands every {step / units} um "
              f"from {reserved[0] / units} um, {reach / units} um on each side of the track")

    # look for shapes in the open bands
    shapes = [("OBS", rect) for rect in obstructions]
    shapes += [(f"pin {pin['name']}", rect) for pin in pins.values() for rect in pin["rects"]]
    blocked = 0
    checked = 0
    for owner, rect in shapes:
        if rect[0] not in bands:
            continue
        checked += 1
        direction, open_bands = bands[rect[0]]
        low, high = (rect[2], rect[4]) if direction == "HORIZONTAL" else (rect[1], rect[3])
        for band in open_bands:
            if low < band[1] and high > band[0]:
                blocked += 1
                if blocked <= 20:
                    print(f"  {owner}: {rect[0]} " + " ".join(str(value / units) for value in rect[1:])
                          + f" covers the reserved track at {(band[0] + band[1]) / 2 / units} um")
                break
    if blocked:
        fail("track", f"{blocked} of {checked} rectangles on M6 and M7 reach into a reserved track's open band")
    elif "track" not in failed:
        print(f"PASS track: none of {checked} rectangles on M6 and M7 reaches into an open band")

    # check the obstructions cover the rest of M1 to M7
    for name in SIGNAL_LAYERS:
        windows = [(0, 0, width, height)]
        if name in bands:
            direction, open_bands = bands[name]
            edges = [0] + [edge for band in open_bands for edge in band] + [height if direction == "HORIZONTAL"
                                                                              else width]
            windows = []
            for low, high in zip(edges[::2], edges[1::2]):
                low, high = max(low, 0), min(high, height if direction == "HORIZONTAL" else width)
                if high > low:
                    windows.append((0, low, width, high) if direction == "HORIZONTAL" else (low, 0, high, height))
        layer_rects = sorted(rect[1:] for rect in obstructions if rect[0] == name)
        missing = 0
        for window in windows:
            pieces = [piece for piece in (clip(rect, window) for rect in layer_rects) if piece]
            missing += (window[2] - window[0]) * (window[3] - window[1]) - union_area(pieces)
        if missing > 0:
            fail("cover", f"{name}: {missing / units / units:.3f} um2 outside the open bands not obstructed")
    if "cover" not in failed:
        print(f"PASS cover: {', '.join(SIGNAL_LAYERS)} obstructed outside the open bands")

    # check the supply straps are pins on M8 and M9
    for use in ("POWER", "GROUND"):
        supply = [pin for pin in pins.values() if pin["use"] == use]
        if not supply:
            fail("supply", f"no {use} pin")
            continue
        # A strap runs across the block, which leaves out pin stubs at its edges.
        for pin in supply:
            counts = {name: sum(1 for rect in pin["rects"] if rect[0] == name and
                                max((rect[3] - rect[1]) / width, (rect[4] - rect[2]) / height) >= STRAP_SHARE)
                      for name in SUPPLY_LAYERS}
            if min(counts.values()) == 0:
                fail("supply", f"{pin['name']}: " + ", ".join(f"{count} straps on {name}" for name, count in counts.items()))
            else:
                print(f"check-abstract: {pin['name']} ({use}), "
                      + ", ".join(f"{count} straps on {name}" for name, count in counts.items()))
    if "supply" not in failed:
        print("PASS supply: both supplies have M8 and M9 straps as pins")

    # check the signal pins stand on the west, east and north edges
    sides = {"west": 0, "east": 0, "north": 0}
    misplaced = 0
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["rects"]:
            misplaced += 1
            print(f"  pin {pin['name']}: no shape")
            continue
        for layer, xlo, ylo, xhi, yhi in pin["rects"]:
            touches = []
            if xlo <= 0:
                touches.append("west")
            if xhi >= width:
                touches.append("east")
            if yhi >= height:
                touches.append("north")
            if ylo <= 0:
                touches.append("south")
            if not touches or "south" in touches:
                misplaced += 1
                if misplaced <= 20:
                    where = "on the south side" if touches else "away from every side"
                    print(f"  pin {pin['name']}: {layer} {xlo / units} {ylo / units} {xhi / units} {yhi / units} {where}")
            else:
                sides[touches[0]] += 1
    if misplaced:
        fail("side", f"{misplaced} signal pin shapes not on the west, east or north side")
    else:
        print("PASS side: signal pin shapes, " + ", ".join(f"{count} {side}" for side, count in sides.items()))

    # look for shapes past the outline, in the layout and in the abstract
    abstract_reach = Reach((0, 0, width, height))
    for layer, *box in obstructions:
        abstract_reach.add(layer, *box, "OBS")
    for pin in pins.values():
        for layer, *box in pin["rects"]:
            abstract_reach.add(layer, *box, f"pin {pin['name']}")
    known = {}
    for edge, names, distance in args.known_outside:
        for name in names:
            if name not in layers:
                fail("known", f"{edge}:{name} names no layer of the technology LEF")
            known[(edge, name)] = round(distance * units)
    order = {name: index for index, name in enumerate(layers)}

    def in_order(item):
        edge, layer = item[0]
        return EDGES.index(edge), order.get(layer, len(order)), layer

    if not layout.reach.shapes:
        fail("outline", f"no shape with a layer in {args.def_path}")
    beyond = []
    listed = []
    for source, reach, origin in (("layout", layout.reach, die[:2]), ("abstract", abstract_reach, (0, 0))):
        for (edge, layer), (count, worst, owner, box) in sorted(reach.past.items(), key=in_order):
            allowed = known.get((edge, layer))
            verdict = "known, listed" if allowed is not None and worst <= allowed else "outside"
            (listed if verdict == "known, listed" else beyond).append((source, edge, layer, worst))
            where = " ".join(microns(value - origin[index % 2], units) for index, value in enumerate(box))
            print(f"  {source} {edge} {layer}: {count} shapes past the edge, worst {microns(worst, units)} um "
                  f"({owner}, {where}), {verdict}")
    if beyond:
        fail("outline", f"{len(beyond)} layers past an edge beyond the listed faults: "
                        + ", ".join(f"{source} {edge} {layer} {microns(worst, units)} um"
                                    for source, edge, layer, worst in beyond))
    elif listed:
        print("KNOWN outline: shapes past the outline, known, listed: "
              + ", ".join(f"{source} {edge} {layer} {microns(worst, units)} um"
                          for source, edge, layer, worst in listed))
    else:
        print(f"PASS outline: {layout.reach.shapes} shapes of the layout and {abstract_reach.shapes} of the abstract "
              f"lie inside the outline")
    for (edge, name), allowed in known.items():
        if (edge, name) not in layout.reach.past and (edge, name) not in abstract_reach.past:
            fail("known", f"{edge} {name} is listed, but nothing lies past that edge on {name}")

    # compare the layout and the abstract at each edge
    # Layers are compared by their worst distance and not by count, because the abstract merges
    # obstructions and gives each supply strap once, as a pin.
    def edge_shapes(shapes):
        found = {edge: set() for edge in EDGES}
        for shape in shapes:
            name, layer, xlo, ylo, xhi, yhi = shape
            for edge, touches in (("west", xlo <= 0), ("east", xhi >= width), ("south", ylo <= 0),
                                  ("north", yhi >= height)):
                if touches:
                    found[edge].add(shape)
        return found

    layout_pins = edge_shapes((name, layer, xlo - die[0], ylo - die[1], xhi - die[0], yhi - die[1])
                              for name, use, layer, xlo, ylo, xhi, yhi in layout.pins
                              if use not in ("POWER", "GROUND"))
    abstract_pins = edge_shapes((pin["name"], *rect) for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")
                                for rect in pin["rects"])
    for edge in EDGES:
        differences = []
        known_differences = []
        missing = len(layout_pins[edge] - abstract_pins[edge])
        extra = len(abstract_pins[edge] - layout_pins[edge])
        print(f"edge {edge}: {len(layout_pins[edge])} signal pin shapes in the layout, {len(abstract_pins[edge])} "
              f"in the abstract, {missing} missing from the abstract, {extra} not in the layout")
        if missing or extra:
            differences.append("signal pins")
        names = {layer for side, layer in list(layout.reach.past) + list(abstract_reach.past) if side == edge}
        for name in sorted(names, key=lambda layer: (order.get(layer, len(order)), layer)):
            ours = layout.reach.past.get((edge, name))
            theirs = abstract_reach.past.get((edge, name))
            text = f"edge {edge} {name}: layout {reach_text(ours, units)}, abstract {reach_text(theirs, units)}"
            worst = max(entry[1] for entry in (ours, theirs) if entry)
            if (ours and ours[1]) == (theirs and theirs[1]):
                print(f"{text}, alike")
            elif (edge, name) in known and worst <= known[(edge, name)]:
                print(f"{text}, differs, known, listed")
                known_differences.append(name)
            else:
                print(f"{text}, differs")
                differences.append(name)
        if differences:
            fail("edge", f"{edge}: the abstract differs from the layout in {', '.join(differences)}")
        elif known_differences:
            print(f"KNOWN edge {edge}: the abstract differs from the layout in {', '.join(known_differences)}, "
                  f"known, listed")
        else:
            print(f"PASS edge {edge}: the abstract shows what the layout has at the edge")

    # sum up
    if failed:
        print(f"FAIL check-abstract: {' '.join(sorted(set(failed)))}")
        sys.exit(1)
    if listed:
        print("PASS check-abstract, with the known faults listed above")
    else:
        print("PASS check-abstract")


if __name__ == "__main__":
    main()
