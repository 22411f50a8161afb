#!/usr/bin/env python3
import argparse
import re
import sys
import traceback
from pathlib import Path

# x' = xx * x + xy * y, y' = yx * x + yy * y
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FE": (0, -1, -1, 0),
    "FW": (0, 1, 1, 0),
}
ALIASES = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MYR90": "FE", "MXR90": "FW"}
for alias, name in ALIASES.items():
    ORIENTATIONS[alias] = ORIENTATIONS[name]

SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
            "BEGINEXT", "PROPERTYDEFINITIONS"}
KINDS = [("wire", "net wires"), ("via", "net vias"), ("special", "special shapes"), ("special via", "special vias"),
         ("pin", "pin shapes"), ("fill", "fill shapes")]
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s"#;]+')
DEF_TOKEN = re.compile(r'"[^"]*"|\S+')


class CheckError(Exception):
    pass


class Via:
    def __init__(self, name, rects, polygons, metals):
        self.name = name
        self.rects = rects
        self.polygons = polygons
        self.metals = metals


def generated_rects(cut, layers, spacing, enclosure, rowcol, origin, offset):
    rows, columns = rowcol
    width = columns * cut[0] + (columns - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    bottom, cut_layer, top = layers
    rects = []
    for layer, (extra_x, extra_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]),
                                                          (top, enclosure[2:4], offset[2:4])):
        x = origin[0] + shift_x
        y = origin[1] + shift_y
        rects.append((layer, x - width / 2 - extra_x, y - height / 2 - extra_y,
                      x + width / 2 + extra_x, y + height / 2 + extra_y))

    # one box over the whole cut array, so cut layers read conservatively
    rects.append((cut_layer, origin[0] - width / 2, origin[1] - height / 2,
                  origin[0] + width / 2, origin[1] + height / 2))
    return rects


def transform(orient, x, y):
    xx, xy, yx, yy = orient
    return xx * x + xy * y, yx * x + yy * y


def place_rect(orient, origin_x, origin_y, x1, y1, x2, y2):
    ax, ay = transform(orient, x1, y1)
    bx, by = transform(orient, x2, y2)
    return (origin_x + min(ax, bx), origin_y + min(ay, by), origin_x + max(ax, bx), origin_y + max(ay, by))


def overlaps(box, keepout):
    return box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]


def polygon_overlaps(points, keepout):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if not overlaps((min(xs), min(ys), max(xs), max(ys)), keepout):
        return False
    west, south, east, north = keepout

    # an edge that crosses the open box
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        low, high = 0.0, 1.0
        dx, dy = x2 - x1, y2 - y1
        inside = True
        for step, distance in ((-dx, x1 - west), (dx, east - x1), (-dy, y1 - south), (dy, north - y1)):
            if step == 0:
                if distance < 0:
                    inside = False
                    break
                continue
            ratio = distance / step
            if step < 0:
                low = max(low, ratio)
            else:
                high = min(high, ratio)
        if inside and low <= high:
            middle = (low + high) / 2
            x, y = x1 + dx * middle, y1 + dy * middle
            if west < x < east and south < y < north:
                return True

    # otherwise the box lies wholly inside or outside the polygon
    x, y = (west + east) / 2, (south + north) / 2
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


class Library:
    def __init__(self):
        self.layers = {}
        self.widths = {}
        self.vias = {}
        self.macros = {}
        self.rules = {}

    def metals(self, layers):
        found = [layer for layer in dict.fromkeys(layers) if self.layers.get(layer) == "ROUTING"]
        return tuple(found) if len(found) == 2 else None


def lef_number(text, path):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{path}: expected a number, found {text!r}")


def lef_statements(tokens, path):
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise CheckError(f"{path}: statement {' '.join(current[:6])} has no ';'")
    return statements


def block_end(tokens, start, name, path):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    raise CheckError(f"{path}: no END {name}")


def read_lef_via(name, body, path, units, library):
    if body and body[0].upper() == "DEFAULT":
        body = body[1:]
    rects = []
    polygons = []
    generated = {}
    layer = None
    for statement in lef_statements(body, path):
        if not statement:
            continue
        keyword = statement[0]
        values = statement[1:]
        if keyword in ("RECT", "POLYGON") and values and values[0] == "MASK":
            values = values[2:]
        if keyword == "LAYER":
            layer = values[0]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise CheckError(f"{path}: via {name} has a {keyword} before any LAYER")
            numbers = [round(lef_number(value, path) * units) for value in values]
            if keyword == "RECT" and len(numbers) == 4:
                x1, y1, x2, y2 = numbers
                rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword == "POLYGON" and len(numbers) >= 6 and len(numbers) % 2 == 0:
                polygons.append((layer, list(zip(numbers[0::2], numbers[1::2]))))
            else:
                raise CheckError(f"{path}: via {name} has a bad {keyword} statement")
        elif keyword in ("VIARULE", "PATTERN"):
            generated[keyword] = values
        elif keyword in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            scale = 1 if keyword == "ROWCOL" else units
            generated[keyword] = [round(lef_number(value, path) * scale) for value in values]
        elif keyword == "LAYERS":
            generated[keyword] = values
        elif keyword not in ("RESISTANCE", "PROPERTY", "FOREIGN", "TOPOFSTACKONLY"):
            raise CheckError(f"{path}: via {name} has an unknown statement {keyword}")
    if generated:
        rects.extend(generated_via(name, generated, path))
    library.vias[name] = Via(name, rects, polygons, None)


def generated_via(name, values, where):
    try:
        return generated_rects(values["CUTSIZE"], values["LAYERS"], values["CUTSPACING"], values["ENCLOSURE"],
                               values.get("ROWCOL", (1, 1)), values.get("ORIGIN", (0, 0)),
                               values.get("OFFSET", (0, 0, 0, 0)))
    except (KeyError, ValueError, IndexError):
        raise CheckError(f"{where}: via {name} lacks a complete VIARULE description")


def read_lef_layer(name, body, path, library):
    kind = None
    width = None
    table = False
    for statement in lef_statements(body, path):
        if not statement:
            continue
        keyword = statement[0]

        # current density tables carry their own WIDTH lines
        if keyword in ("ACCURRENTDENSITY", "DCCURRENTDENSITY"):
            table = len(statement) < 3
        elif table:
            table = keyword != "TABLEENTRIES"
        elif keyword == "TYPE":
            kind = statement[1]
        elif keyword == "WIDTH" and len(statement) == 2 and width is None:
            width = lef_number(statement[1], path)
    library.layers[name] = kind
    if width is not None:
        library.widths[name] = width


def read_lef_macro(name, body, path, library):
    index = 0
    size = None
    while index < len(body):
        word = body[index]
        if word == "PIN":
            index = block_end(body, index + 2, body[index + 1], path) + 2
        elif word in ("OBS", "DENSITY"):
            index = body.index("END", index + 1) + 1
        else:
            try:
                end = body.index(";", index)
            except ValueError:
                raise CheckError(f"{path}: macro {name} has a statement without ';'")
            if word == "SIZE":
                if end - index != 4 or body[index + 2] != "BY":
                    raise CheckError(f"{path}: macro {name} has a bad SIZE statement")
                size = (lef_number(body[index + 1], path), lef_number(body[index + 3], path))
            index = end + 1
    if size is None:
        raise CheckError(f"{path}: macro {name} has no SIZE")
    library.macros[name] = size


def read_lef_rule(name, body, path, units, library):
    rule = {}
    index = 0
    while index < len(body):
        word = body[index]
        if word in ("LAYER", "VIA"):
            end = block_end(body, index + 2, body[index + 1], path)
            inner = body[index + 2:end]
            if word == "VIA":
                read_lef_via(body[index + 1], inner, path, units, library)
            else:
                width = extension = None
                for statement in lef_statements(inner, path):
                    if statement and statement[0] == "WIDTH":
                        width = round(lef_number(statement[1], path) * units)
                    elif statement and statement[0] == "WIREEXTENSION":
                        extension = round(lef_number(statement[1], path) * units)
                if width is None:
                    raise CheckError(f"{path}: rule {name} gives layer {body[index + 1]} no WIDTH")
                rule[body[index + 1]] = (width, extension)
            index = end + 2
        else:
            index = body.index(";", index) + 1
    library.rules[name] = rule


def read_lef(path, units, library):
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    tokens = [token for token in LEF_TOKEN.findall(text) if token[0] != "#"]
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
            break
        if word in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE", "ARRAY"):
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name, path)
            body = tokens[index + 2:end]
            if word == "LAYER":
                read_lef_layer(name, body, path, library)
            elif word == "VIA":
                read_lef_via(name, body, path, units, library)
            elif word == "MACRO":
                read_lef_macro(name, body, path, library)
            elif word == "NONDEFAULTRULE":
                read_lef_rule(name, body, path, units, library)
            index = end + 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE", "IRDROP"):
            index = block_end(tokens, index + 1, word, path) + 2
        elif word == "BEGINEXT":
            index = tokens.index("ENDEXT", index) + 1
        else:
            try:
                index = tokens.index(";", index) + 1
            except ValueError:
                raise CheckError(f"{path}: statement {word} has no ';'")


def def_statements(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    tokens = []
    start = 0
    with handle:
        for number, line in enumerate(handle, 1):
            fields = DEF_TOKEN.findall(line) if '"' in line else line.split()
            if "#" in line:
                for index, field in enumerate(fields):
                    if field[0] == "#":
                        fields = fields[:index]
                        break
            if not fields:
                continue
            if not tokens:
                start = number
                if fields[0] in ("END", "PROPERTYDEFINITIONS", "BEGINEXT", "ENDEXT") and ";" not in fields:
                    yield number, fields
                    continue
            if fields[-1] == ";" and fields.count(";") == 1:
                tokens.extend(fields[:-1])
                yield start, tokens
                tokens = []
                continue
            for field in fields:
                if field == ";":
                    if not tokens:
                        raise CheckError(f"line {number}: empty statement")
                    yield start, tokens
                    tokens = []
                    start = number
                else:
                    tokens.append(field)
    if tokens:
        raise CheckError(f"line {start}: the file ends inside a statement")


class Cursor:
    def __init__(self, line, tokens):
        self.line = line
        self.tokens = tokens
        self.index = 0
        self.x = None
        self.y = None

    def fail(self, message):
        raise CheckError(f"statement from line {self.line}: {message}")

    def more(self):
        return self.index < len(self.tokens)

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def next(self):
        if self.index >= len(self.tokens):
            self.fail(f"statement {' '.join(self.tokens[:3])} ends early")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, word):
        token = self.next()
        if token != word:
            self.fail(f"expected {word}, found {token}")

    def number(self):
        token = self.next()
        try:
            return int(token)
        except ValueError:
            try:
                return float(token)
            except ValueError:
                self.fail(f"expected a number, found {token}")

    def point(self, extension=False):
        self.expect("(")
        x = self.next()
        y = self.next()
        if x == "*":
            x = self.x
        if y == "*":
            y = self.y
        if x is None or y is None:
            self.fail("a point repeats '*' with no point before it")
        try:
            self.x = int(x)
            self.y = int(y)
        except ValueError:
            self.fail(f"bad point ( {x} {y} )")
        value = None
        if extension and self.peek() != ")":
            value = self.number()
        self.expect(")")
        return self.x, self.y, value

    def points(self):
        found = []
        while self.peek() == "(":
            x, y, _ = self.point()
            found.append((x, y))
        return found

    def option_is(self, *words):
        return self.peek() == "+" and self.index + 1 < len(self.tokens) and self.tokens[self.index + 1] in words

    def skip_to_option(self):
        while self.more() and self.peek() != "+":
            self.index += 1

    def options(self):
        while self.more():
            self.expect("+")
            yield self.next()


class Design:
    def __init__(self, path, layers):
        self.path = path
        self.checked = set(layers)
        self.units = None
        self.die = None
        self.vias = {}
        self.rules = {}
        self.placement = []
        self.routing = []
        self.library = Library()
        self.lef = False

    # header, vias, rules and blockages
    def read_first(self):
        section = None
        handlers = {"VIAS": self.def_via, "NONDEFAULTRULES": self.def_rule, "BLOCKAGES": self.blockage}
        for line, tokens in def_statements(self.path):
            if section:
                if section == "BEGINEXT":
                    if tokens[0] == "ENDEXT":
                        section = None
                elif tokens[0] == "END":
                    if tokens[1:] != [section]:
                        raise CheckError(f"line {line}: expected END {section}")
                    section = None
                elif section in handlers:
                    handlers[section](Cursor(line, tokens))
            elif tokens[0] in SECTIONS:
                section = tokens[0]
            elif tokens[0] == "UNITS":
                if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 4 or not tokens[3].isdigit():
                    raise CheckError(f"line {line}: bad UNITS statement")
                self.units = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                cursor = Cursor(line, tokens[1:])
                points = cursor.points()
                if cursor.more() or len(points) < 2:
                    cursor.fail("bad DIEAREA statement")
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif tokens[0] == "END" and tokens[1:] == ["DESIGN"]:
                break
        if section:
            raise CheckError(f"{self.path.name} ends inside {section}")
        if self.units is None:
            raise CheckError(f"{self.path.name} has no UNITS DISTANCE MICRONS")
        if self.die is None:
            raise CheckError(f"{self.path.name} has no DIEAREA")

    def def_via(self, cursor):
        cursor.expect("-")
        name = cursor.next()
        rects = []
        polygons = []
        generated = {}
        for keyword in cursor.options():
            if keyword in ("RECT", "POLYGON"):
                layer = cursor.next()
                if cursor.option_is("MASK"):
                    cursor.index += 3
                points = cursor.points()
                if keyword == "RECT" and len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif keyword == "POLYGON" and len(points) >= 3:
                    polygons.append((layer, points))
                else:
                    cursor.fail(f"via {name} has a bad {keyword}")
            elif keyword in ("VIARULE", "PATTERN"):
                generated[keyword] = cursor.next()
            elif keyword == "LAYERS":
                generated[keyword] = [cursor.next() for _ in range(3)]
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN", "OFFSET", "ENCLOSURE"):
                count = 4 if keyword in ("OFFSET", "ENCLOSURE") else 2
                generated[keyword] = [cursor.number() for _ in range(count)]
            else:
                cursor.fail(f"via {name} has an unknown option {keyword}")
        if generated:
            rects.extend(generated_via(name, generated, f"line {cursor.line}"))
        metals = (generated["LAYERS"][0], generated["LAYERS"][2]) if generated else None
        self.vias[name] = Via(name, rects, polygons, metals)

    def def_rule(self, cursor):
        cursor.expect("-")
        name = cursor.next()
        rule = {}
        for keyword in cursor.options():
            if keyword == "LAYER":
                layer = cursor.next()
                width = extension = None
                while cursor.more() and cursor.peek() != "+":
                    word = cursor.next()
                    value = cursor.number()
                    if word == "WIDTH":
                        width = value
                    elif word == "WIREEXT":
                        extension = value
                    elif word not in ("DIAGWIDTH", "SPACING"):
                        cursor.fail(f"rule {name} has an unknown layer setting {word}")
                if width is None:
                    cursor.fail(f"rule {name} gives layer {layer} no WIDTH")
                rule[layer] = (width, extension)
            elif keyword in ("VIA", "VIARULE"):
                cursor.next()
            elif keyword == "MINCUTS":
                cursor.next()
                cursor.number()
            elif keyword == "PROPERTY":
                cursor.skip_to_option()
            elif keyword != "HARDSPACING":
                cursor.fail(f"rule {name} has an unknown option {keyword}")
        self.rules[name] = rule

    def blockage(self, cursor):
        cursor.expect("-")
        kind = cursor.next()
        if kind == "LAYER":
            layer = cursor.next()
        elif kind != "PLACEMENT":
            cursor.fail(f"unknown blockage type {kind}")
        hard = True
        while cursor.more():
            word = cursor.next()
            if word == "+":
                option = cursor.next()
                if option in ("SOFT", "PARTIAL"):
                    hard = False
                    if option == "PARTIAL":
                        cursor.number()
                elif option in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                    cursor.next()
                elif option not in ("SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET"):
                    cursor.fail(f"unknown blockage option {option}")
            elif word in ("RECT", "POLYGON"):
                points = cursor.points()
                if word == "RECT" and len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                elif word == "POLYGON" and len(points) >= 3:
                    box = None
                else:
                    cursor.fail(f"bad blockage {word}")
                if kind == "PLACEMENT" and hard:
                    self.placement.append(box)
                elif kind == "LAYER":
                    self.routing.append((layer, box, points))
            else:
                cursor.fail(f"unexpected {word} in a blockage")

    def read_lefs(self, paths):
        for path in paths:
            read_lef(path, self.units, self.library)
        self.lef = bool(paths)
        for name, via in self.library.vias.items():
            self.vias.setdefault(name, via)
        for via in self.vias.values():
            if via.metals is None and self.lef:
                via.metals = self.library.metals([layer for layer, *_ in via.rects] +
                                                 [layer for layer, _ in via.polygons])
        for name, rule in self.library.rules.items():
            self.rules.setdefault(name, rule)

        # per via, the shapes on checked layers only
        self.shapes = {}
        for name, via in self.vias.items():
            rects = [rect for rect in via.rects if rect[0] in self.checked]
            polygons = [polygon for polygon in via.polygons if polygon[0] in self.checked]
            self.shapes[name] = (rects, polygons)

    # instances and shapes
    def read_second(self, tally):
        section = None
        handlers = {"COMPONENTS": self.component, "PINS": self.pin, "FILLS": self.fill,
                    "SPECIALNETS": self.special_net, "NETS": self.net}
        for line, tokens in def_statements(self.path):
            if section:
                if tokens[0] == ("ENDEXT" if section == "BEGINEXT" else "END"):
                    section = None
                elif section in handlers:
                    handlers[section](Cursor(line, tokens), tally)
            elif tokens[0] in SECTIONS:
                section = tokens[0]
            elif tokens[0] == "END" and tokens[1:] == ["DESIGN"]:
                break

    def component(self, cursor, tally):
        cursor.expect("-")
        name = cursor.next()
        macro = cursor.next()
        location = None
        for keyword in cursor.options():
            if keyword in ("PLACED", "FIXED", "COVER"):
                x, y, _ = cursor.point()
                orient = cursor.next()
                if orient not in ORIENTATIONS:
                    cursor.fail(f"unknown orientation {orient}")
                location = (x, y, orient)
            elif keyword in ("EEQMASTER", "SOURCE", "WEIGHT", "REGION", "MASKSHIFT"):
                cursor.next()
            elif keyword == "HALO":
                if cursor.peek() == "SOFT":
                    cursor.next()
                for _ in range(4):
                    cursor.number()
            elif keyword == "ROUTEHALO":
                cursor.number()
                cursor.next()
                cursor.next()
            elif keyword in ("PROPERTY", "GENERATE"):
                cursor.skip_to_option()
            elif keyword != "UNPLACED":
                cursor.fail(f"component {name} has an unknown option {keyword}")
        tally.instances += 1
        if location is None:
            tally.unplaced.append(name)
            return
        x, y, orient = location
        if self.lef:
            if macro not in self.library.macros:
                cursor.fail(f"macro {macro} of {name} is in none of the LEF files")
            # the DEF location is the lower left of the oriented box, so the LEF ORIGIN does not move it
            width, height = (round(value * self.units) for value in self.library.macros[macro])
            if ORIENTATIONS[orient][1]:
                width, height = height, width
            box = (x, y, x + width, y + height)
        else:
            box = (x, y, x, y)
            if tally.keepout[0] < x < tally.keepout[2] and tally.keepout[1] < y < tally.keepout[3]:
                tally.inside.append(name)
            return
        if overlaps(box, tally.keepout):
            tally.inside.append(name)

    def pin(self, cursor, tally):
        cursor.expect("-")
        name = cursor.next()
        ports = [[[], None]]
        for keyword in cursor.options():
            if keyword == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif keyword in ("LAYER", "POLYGON", "VIA"):
                layer = cursor.next()
                while cursor.option_is("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    cursor.index += 3
                points = cursor.points()
                if (keyword == "LAYER" and len(points) != 2 or keyword == "POLYGON" and len(points) < 3
                        or keyword == "VIA" and len(points) != 1):
                    cursor.fail(f"pin {name} has a bad {keyword}")
                ports[-1][0].append((keyword, layer, points))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, _ = cursor.point()
                orient = cursor.next()
                if orient not in ORIENTATIONS:
                    cursor.fail(f"unknown orientation {orient}")
                ports[-1][1] = (x, y, ORIENTATIONS[orient])
            elif keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                             "ANTENNAMODEL"):
                cursor.next()
            elif keyword.startswith("ANTENNA"):
                cursor.number()
                if cursor.peek() == "LAYER":
                    cursor.index += 2
            elif keyword != "SPECIAL" and keyword != "UNPLACED":
                cursor.fail(f"pin {name} has an unknown option {keyword}")
        for shapes, placement in ports:
            if shapes and placement is None:
                cursor.fail(f"pin {name} has shapes but no placement")
            for keyword, layer, points in shapes:
                x, y, orient = placement
                if keyword == "VIA":
                    px, py = transform(orient, *points[0])
                    self.via(self.lookup(layer, cursor), orient, x + px, y + py, "pin", name, tally)
                elif layer in self.checked:
                    placed = [transform(orient, px, py) for px, py in points]
                    placed = [(x + px, y + py) for px, py in placed]
                    if keyword == "LAYER":
                        tally.check("pin", layer, name, bounds(placed), "rect")
                    else:
                        tally.check_polygon("pin", layer, name, placed, "polygon")

    def fill(self, cursor, tally):
        cursor.expect("-")
        kind = cursor.next()
        name = cursor.next()
        while cursor.peek() == "+":
            cursor.next()
            if cursor.next() == "MASK":
                cursor.next()
        if kind == "VIA":
            via = self.lookup(name, cursor)
            for x, y in cursor.points():
                self.via(via, ORIENTATIONS["N"], x, y, "fill", "-", tally)
        elif kind == "LAYER":
            while cursor.more():
                word = cursor.next()
                points = cursor.points()
                if word == "RECT" and len(points) == 2:
                    if name in self.checked:
                        tally.check("fill", name, "-", bounds(points), "rect")
                elif word == "POLYGON" and len(points) >= 3:
                    if name in self.checked:
                        tally.check_polygon("fill", name, "-", points, "polygon")
                else:
                    cursor.fail(f"bad fill {word}")
        else:
            cursor.fail(f"unknown fill type {kind}")
        if cursor.more():
            cursor.fail(f"unexpected {cursor.peek()} in a fill")

    def lookup(self, name, cursor):
        if name not in self.vias:
            where = "the DEF or the LEF files" if self.lef else "the DEF, and no LEF was given"
            cursor.fail(f"via {name} is not defined in {where}")
        return self.vias[name]

    def via(self, via, orient, x, y, kind, net, tally):
        rects, polygons = self.shapes[via.name]
        for layer, x1, y1, x2, y2 in rects:
            tally.check(kind, layer, net, place_rect(orient, x, y, x1, y1, x2, y2), via.name)
        for layer, points in polygons:
            placed = [transform(orient, px, py) for px, py in points]
            placed = [(x + px, y + py) for px, py in placed]
            tally.check_polygon(kind, layer, net, placed, via.name)

    def next_layer(self, via, layer, cursor):
        if via.metals is None:
            return None
        if layer not in via.metals:
            cursor.fail(f"via {via.name} does not reach layer {layer}")
        return via.metals[1] if via.metals[0] == layer else via.metals[0]

    def segment(self, start, end, layer, width, default, kind, net, tally, cursor):
        if layer is None:
            cursor.fail("the layer after a via is unknown without LEF layer types")
        if layer not in self.checked:
            return
        (x1, y1, extension1), (x2, y2, extension2) = start, end
        half = width / 2
        extension1 = default if extension1 is None else extension1
        extension2 = default if extension2 is None else extension2
        if x1 > x2 or y1 > y2:
            x1, y1, extension1, x2, y2, extension2 = x2, y2, extension2, x1, y1, extension1
        if y1 == y2:
            box = (x1 - extension1, y1 - half, x2 + extension2, y1 + half)
            if x1 == x2:
                box = (x1 - max(extension1, extension2), y1 - half, x1 + max(extension1, extension2), y1 + half)
        elif x1 == x2:
            box = (x1 - half, y1 - extension1, x1 + half, y2 + extension2)
        else:
            cursor.fail(f"net {net} has a diagonal segment on {layer}")
        tally.check(kind, layer, net, box, width)

    def special_net(self, cursor, tally):
        cursor.expect("-")
        name = cursor.next()
        while cursor.peek() == "(":
            while cursor.next() != ")":
                pass
        for keyword in cursor.options():
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    cursor.next()
                if cursor.peek() == "+":
                    continue
                while True:
                    self.special_path(cursor, name, tally)
                    if cursor.peek() != "NEW":
                        break
                    cursor.next()
            elif keyword in ("RECT", "POLYGON"):
                layer = cursor.next()
                if cursor.option_is("MASK"):
                    cursor.index += 3
                points = cursor.points()
                if keyword == "RECT" and len(points) == 2:
                    if layer in self.checked:
                        tally.check("special", layer, name, bounds(points), "rect")
                elif keyword == "POLYGON" and len(points) >= 3:
                    if layer in self.checked:
                        tally.check_polygon("special", layer, name, points, "polygon")
                else:
                    cursor.fail(f"net {name} has a bad {keyword}")
            elif keyword == "VIA":
                via = self.lookup(cursor.next(), cursor)
                if cursor.option_is("MASK"):
                    cursor.index += 3
                orient = "N"
                if cursor.peek() in ORIENTATIONS:
                    orient = cursor.next()
                points = cursor.points()
                if not points:
                    cursor.fail(f"net {name} has a VIA with no points")
                for x, y in points:
                    self.via(via, ORIENTATIONS[orient], x, y, "special via", name, tally)
            elif keyword in ("SHAPE", "MASK", "VOLTAGE", "SOURCE", "ORIGINAL", "USE", "PATTERN", "ESTCAP",
                             "WEIGHT"):
                cursor.next()
            elif keyword == "PROPERTY":
                cursor.skip_to_option()
            elif keyword != "FIXEDBUMP":
                cursor.fail(f"net {name} has an unknown option {keyword}")

    def special_path(self, cursor, name, tally):
        layer = cursor.next()
        width = cursor.number()
        while cursor.peek() == "+":
            if cursor.option_is("STYLE"):
                cursor.fail(f"net {name} uses a wire STYLE, which is not read")
            if not cursor.option_is("SHAPE", "MASK"):
                break
            cursor.index += 3
        previous = None
        while cursor.more():
            token = cursor.peek()
            if token == "(":
                point = cursor.point(extension=True)
                if previous is not None:
                    self.segment(previous, point, layer, width, 0, "special", name, tally, cursor)
                previous = point
            elif token == "MASK":
                cursor.index += 2
            elif token in ("NEW", "+"):
                break
            else:
                via = self.lookup(cursor.next(), cursor)
                if previous is None:
                    cursor.fail(f"net {name} places via {via.name} before any point")
                columns = rows = 1
                step_x = step_y = 0
                if cursor.peek() == "DO":
                    cursor.next()
                    columns = cursor.number()
                    cursor.expect("BY")
                    rows = cursor.number()
                    cursor.expect("STEP")
                    step_x = cursor.number()
                    step_y = cursor.number()
                for column in range(columns):
                    for row in range(rows):
                        self.via(via, ORIENTATIONS["N"], previous[0] + column * step_x, previous[1] + row * step_y,
                                 "special via", name, tally)
                layer = self.next_layer(via, layer, cursor)
        if previous is None:
            cursor.fail(f"net {name} has a path on {layer} with no points")

    def net(self, cursor, tally):
        cursor.expect("-")
        name = cursor.next()
        while cursor.peek() == "(" or cursor.peek() == "MUSTJOIN":
            if cursor.next() == "MUSTJOIN":
                continue
            while cursor.next() != ")":
                pass
        rule = None
        if "NONDEFAULTRULE" in cursor.tokens:
            rule = cursor.tokens[cursor.tokens.index("NONDEFAULTRULE") + 1]
            if rule not in self.rules:
                cursor.fail(f"net {name} uses rule {rule}, which is not defined")
        for keyword in cursor.options():
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                while True:
                    self.net_path(cursor, name, rule, tally)
                    if cursor.peek() != "NEW":
                        break
                    cursor.next()
            elif keyword in ("SHIELDNET", "NONDEFAULTRULE", "XTALK", "SOURCE", "FREQUENCY", "ORIGINAL", "USE",
                             "PATTERN", "ESTCAP", "WEIGHT"):
                cursor.next()
            elif keyword == "PROPERTY":
                cursor.skip_to_option()
            elif keyword != "FIXEDBUMP":
                cursor.fail(f"net {name} has an option {keyword}, which is not read")

    def net_width(self, layer, rule, cursor):
        settings = self.rules[rule].get(layer) if rule else None
        if settings:
            width, extension = settings
            return width, width / 2 if extension is None else extension
        if layer not in self.library.widths:
            cursor.fail(f"no default width for layer {layer}, so the LEF files are needed")
        width = round(self.library.widths[layer] * self.units)
        return width, width / 2

    def net_path(self, cursor, name, rule, tally):
        layer = cursor.next()
        if cursor.peek() == "TAPER":
            cursor.next()
            rule = None
        elif cursor.peek() == "TAPERRULE":
            cursor.next()
            rule = cursor.next()
            if rule not in self.rules:
                cursor.fail(f"net {name} tapers to rule {rule}, which is not defined")
        if cursor.peek() == "STYLE":
            cursor.fail(f"net {name} uses a wire STYLE, which is not read")
        previous = None
        width = extension = None
        while cursor.more():
            token = cursor.peek()
            if token in ("NEW", "+"):
                break
            if token == "MASK":
                cursor.index += 2
                continue
            if token == "(":
                point = cursor.point(extension=True)
                if previous is not None and layer is None:
                    cursor.fail("the layer after a via is unknown without LEF layer types")
                if previous is not None and layer in self.checked:
                    if width is None:
                        width, extension = self.net_width(layer, rule, cursor)
                    self.segment(previous, point, layer, width, extension, "wire", name, tally, cursor)
                previous = point
                continue
            cursor.next()
            if previous is None:
                cursor.fail(f"net {name} has {token} before any point")
            if token == "VIRTUAL":
                previous = cursor.point()
            elif token == "RECT":
                cursor.expect("(")
                x1, y1, x2, y2 = (cursor.number() for _ in range(4))
                cursor.expect(")")
                if layer is None:
                    cursor.fail("the layer after a via is unknown without LEF layer types")
                if layer in self.checked:
                    box = bounds([(previous[0] + x1, previous[1] + y1), (previous[0] + x2, previous[1] + y2)])
                    tally.check("wire", layer, name, box, "rect")
            else:
                via = self.lookup(token, cursor)
                orient = "N"
                if cursor.peek() in ORIENTATIONS:
                    orient = cursor.next()
                self.via(via, ORIENTATIONS[orient], previous[0], previous[1], "via", name, tally)
                layer = self.next_layer(via, layer, cursor)
                width = None
        if previous is None:
            cursor.fail(f"net {name} has a path on {layer} with no points")


def bounds(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


class Tally:
    def __init__(self, keepout, layers, limit):
        self.keepout = keepout
        self.limit = limit
        self.counts = {layer: {kind: 0 for kind, _ in KINDS} for layer in layers}
        self.read = {kind: 0 for kind, _ in KINDS}
        self.examples = []
        self.nets = {}
        self.instances = 0
        self.inside = []
        self.unplaced = []

    def check(self, kind, layer, net, box, detail):
        self.read[kind] += 1
        if overlaps(box, self.keepout):
            self.add(kind, layer, net, box, detail)

    def check_polygon(self, kind, layer, net, points, detail):
        self.read[kind] += 1
        if polygon_overlaps(points, self.keepout):
            self.add(kind, layer, net, bounds(points), detail)

    def add(self, kind, layer, net, box, detail):
        self.counts[layer][kind] += 1
        per_net = self.nets.setdefault(net, {})
        per_net[layer] = per_net.get(layer, 0) + 1
        if sum(1 for example in self.examples if example[:2] == (layer, kind)) < self.limit:
            self.examples.append((layer, kind, net, box, detail))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4"])
    parser.add_argument("--size", type=float, default=20.0)
    parser.add_argument("--at", type=float, nargs=2, default=[0.45, 0.55], metavar=("XFRACTION", "YFRACTION"))
    parser.add_argument("--lef", type=Path, nargs="+", default=[])
    parser.add_argument("--examples", type=int, default=3)
    parser.add_argument("--tolerance", type=float, default=0.1)
    args = parser.parse_args()

    try:
        design = Design(args.def_file, args.layers)
        design.read_first()
        design.read_lefs(args.lef)
        units = design.units
        for layer in args.layers:
            if design.lef and design.library.layers.get(layer) != "ROUTING":
                raise CheckError(f"layer {layer} is not a routing layer of the LEF files")

        # keep-out from the hard placement blockages
        west, south, east, north = design.die
        centre_x = west + args.at[0] * (east - west)
        centre_y = south + args.at[1] * (north - south)
        size = args.size * units
        slack = args.tolerance * units
        if not design.placement:
            raise CheckError(f"{args.def_file.name} has no hard placement blockage")
        keepout = None
        for box in design.placement:
            if box is None:
                continue
            if (abs(box[2] - box[0] - size) <= slack and abs(box[3] - box[1] - size) <= slack
                    and abs((box[0] + box[2]) / 2 - centre_x) <= slack
                    and abs((box[1] + box[3]) / 2 - centre_y) <= slack):
                keepout = box
                break
        matched = keepout is not None
        if not matched:
            keepout = tuple(round(value) for value in (centre_x - size / 2, centre_y - size / 2,
                                                       centre_x + size / 2, centre_y + size / 2))

        tally = Tally(keepout, args.layers, args.examples)
        design.read_second(tally)
        if tally.unplaced:
            raise CheckError(f"{len(tally.unplaced)} instances are unplaced, first {tally.unplaced[0]}")
    except CheckError as error:
        print(f"keepout_shapes: ERROR {error}", file=sys.stderr)
        return 2

    def microns(value):
        text = f"{value / units:.4f}"
        return text[:-1] if text.endswith("0") else text

    def span(box):
        return f"x {microns(box[0])}..{microns(box[2])} y {microns(box[1])}..{microns(box[3])}"

    print(f"keep-out shapes in {args.def_file.name}, {units} database units per um")
    print(f"die {span(design.die)} um, keep-out {span(keepout)} um, "
          f"{args.size:g} um square at {args.at[0]:g} {args.at[1]:g} of the die")
    if matched:
        print("keep-out matches a hard placement blockage")
    else:
        found = ", ".join(span(box) if box else "polygon" for box in design.placement)
        print(f"keep-out matches none of the hard placement blockages ({found}), so the nominal square is checked")
    routing = sorted({layer for layer, box, points in design.routing
                      if (polygon_overlaps(points, keepout) if box is None else overlaps(box, keepout))})
    print(f"routing blockages over the keep-out: {' '.join(routing) or 'none'}")
    print("Regular wires extend half their width past each end point unless the point or the net's rule gives "
          "another extension. Special wires end at their points. Shapes touching the keep-out edge do not count.")
    print()

    how = "footprints from LEF sizes" if design.lef else "taken as their origin points because no LEF was given"
    print(f"instances {tally.instances}, {how}, inside the keep-out {len(tally.inside)}")
    if tally.inside:
        print(f"  first: {' '.join(tally.inside[:5])}")
    print()

    headings = [heading for _, heading in KINDS]
    print(f"{'layer':6}" + "".join(f"{heading:>16}" for heading in headings) + f"{'total':>9}")
    total = 0
    for layer in args.layers:
        counts = [tally.counts[layer][kind] for kind, _ in KINDS]
        total += sum(counts)
        print(f"{layer:6}" + "".join(f"{count:16d}" for count in counts) + f"{sum(counts):9d}")
    counts = [tally.read[kind] for kind, _ in KINDS]
    print(f"{'design':6}" + "".join(f"{count:16d}" for count in counts) + f"{sum(counts):9d}")
    print("The design row counts every shape read on these layers, inside the keep-out or not.")

    if tally.nets:
        print()
        print(f"nets with shapes in the keep-out: {len(tally.nets)}")
        ranked = sorted(tally.nets.items(), key=lambda item: (-sum(item[1].values()), item[0]))
        for net, layers in ranked[:10]:
            print(f"  {net:24} " + "  ".join(f"{layer} {layers[layer]}" for layer in args.layers if layer in layers))
        print()
        print("examples")
        for layer, kind, net, box, detail in tally.examples:
            if not isinstance(detail, str):
                detail = f"width {microns(detail)}"
            print(f"  {layer} {kind} {net} {detail} {span(box)}")

    passed = matched and total == 0 and not tally.inside
    print(f"keepout_shapes: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    # a crash must not read as a FAIL of the layout, so it exits 2 like unreadable input
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("keepout_shapes: ERROR the check crashed", file=sys.stderr)
        sys.exit(2)
