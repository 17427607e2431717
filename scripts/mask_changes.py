#!/usr/bin/env python3
import argparse
import collections
import hashlib
import math
import os
import re
import sys
import time

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# DEF orientations as maps of a point about the origin. FW mirrors about
# the line y = x and FE about y = -x.
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

QUOTED = re.compile(r'"[^"]*"|[^\s"]+')


class ParseError(Exception):
    pass


def default_lef():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        return None
    return os.path.join(flow_home, "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")


def transform_box(orient, x1, y1, x2, y2, dx=0, dy=0):
    corner_a = TRANSFORMS[orient](x1, y1)
    corner_b = TRANSFORMS[orient](x2, y2)
    return (min(corner_a[0], corner_b[0]) + dx, min(corner_a[1], corner_b[1]) + dy,
            max(corner_a[0], corner_b[0]) + dx, max(corner_a[1], corner_b[1]) + dy)


def generated_via(cut_size, cut_spacing, enclosure, rows_columns, origin, offset):
    """Pad and cut-array boxes of a via given by via-rule parameters."""
    rows, columns = rows_columns
    width = columns * cut_size[0] + (columns - 1) * cut_spacing[0]
    height = rows * cut_size[1] + (rows - 1) * cut_spacing[1]
    bottom = (origin[0] + offset[0] - width / 2 - enclosure[0], origin[1] + offset[1] - height / 2 - enclosure[1],
              origin[0] + offset[0] + width / 2 + enclosure[0], origin[1] + offset[1] + height / 2 + enclosure[1])
    top = (origin[0] + offset[2] - width / 2 - enclosure[2], origin[1] + offset[3] - height / 2 - enclosure[3],
           origin[0] + offset[2] + width / 2 + enclosure[2], origin[1] + offset[3] + height / 2 + enclosure[3])
    cuts = (origin[0] - width / 2, origin[1] - height / 2, origin[0] + width / 2, origin[1] + height / 2)
    return bottom, cuts, top


class Via:
    def __init__(self, name, shapes, order):
        """shapes: [(layer, x1, y1, x2, y2)] in database units."""
        self.name = name
        self.shapes = shapes
        layers = sorted({shape[0] for shape in shapes}, key=order.index)
        if len(layers) != 3:
            raise ParseError("via %s has shapes on %s, not on two metals and a cut" % (name, " ".join(layers)))
        self.bottom, self.cut, self.top = layers
        digest = hashlib.sha1(repr(sorted(shapes)).encode()).hexdigest()[:12]
        self.signature = "%s@%s" % (name, digest)


# TECHNOLOGY LEF

class Technology:
    def __init__(self, path):
        self.path = path
        self.order = []                # routing and cut layers, bottom up
        self.kind = {}
        self.direction = {}
        self.width = {}                # microns
        self.spacing = {}              # least spacing, microns
        self.extension = {}
        self.vias = {}                 # name: [(layer, x1, y1, x2, y2)] in microns
        self.via_rules = {}            # name: via-rule parameters in microns
        with open(path) as handle:
            text = handle.read()
        tokens = [token for token in re.findall(r'"[^"]*"|#[^\n]*|[^\s"]+', text) if not token.startswith("#")]
        self._parse(tokens)
        if not self.order:
            raise ParseError("%s defines no routing or cut layer" % path)

    def _block(self, tokens, i, name):
        """Statements of a LAYER or VIA block up to its END line."""
        statements = []
        statement = []
        while i < len(tokens):
            if not statement and tokens[i] == "END" and i + 1 < len(tokens) and tokens[i + 1] == name:
                return statements, i + 2
            if tokens[i] == ";":
                statements.append(statement)
                statement = []
            else:
                statement.append(tokens[i])
            i += 1
        raise ParseError("%s: block %s has no END" % (self.path, name))

    def _parse(self, tokens):
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token == "LAYER":
                name = tokens[i + 1]
                statements, i = self._block(tokens, i + 2, name)
                self._layer(name, statements)
            elif token == "VIA":
                name = tokens[i + 1]
                i += 2
                if tokens[i].upper() in ("DEFAULT", "GENERATED"):
                    i += 1
                statements, i = self._block(tokens, i, name)
                self._via(name, statements)
            elif token in ("VIARULE", "MACRO", "SITE", "UNITS", "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "SPACING"):
                name = tokens[i + 1] if token in ("VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") else token
                _, i = self._block(tokens, i + 2 if name != token else i + 1, name)
            elif token == "END" and i + 1 < len(tokens) and tokens[i + 1] == "LIBRARY":
                return
            else:
                while i < len(tokens) and tokens[i] != ";":
                    i += 1
                i += 1

    def _layer(self, name, statements):
        kind = None
        spacings = []
        for words in statements:
            if not words:
                continue
            if words[0] == "TYPE":
                kind = words[1]
            elif words[0] == "DIRECTION":
                self.direction[name] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2:
                self.width[name] = float(words[1])
            elif words[0] == "WIREEXTENSION":
                self.extension[name] = float(words[1])
            elif words[0] == "SPACING" and len(words) >= 2:
                spacings.append(float(words[1]))
            elif words[0] == "SPACINGTABLE" and "WIDTH" in words:
                first = words.index("WIDTH")
                values = [word for word in words[first + 2:] if word not in ("PRL", "WIDTH")]
                if values:
                    spacings.append(float(values[0]))
        if kind in ("ROUTING", "CUT"):
            self.order.append(name)
            self.kind[name] = kind
            if spacings:
                self.spacing[name] = min(spacings)

    def _via(self, name, statements):
        shapes = []
        layer = None
        rule = {}
        for words in statements:
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [float(word) for word in words[1:] if word not in ("(", ")", "MASK")][-4:]
                shapes.append((layer,) + tuple(values))
            elif words[0] == "POLYGON":
                values = [float(word) for word in words[1:] if word not in ("(", ")")]
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif words[0] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                rule[words[0]] = words[1:]
        if rule:
            self.via_rules[name] = rule
        else:
            self.vias[name] = shapes


# DEF READER

class Layout:
    """Placement and every drawn shape of a DEF, by net, in database units.

    A net's shapes are tuples:
      ('W', layer, x1, y1, x2, y2, width, ext1, ext2, mask, style[, rule])
      ('V', via signature, x, y, orient, mask)
      ('R', layer, x1, y1, x2, y2, mask)
      ('P', layer, points, mask)
    Wire endpoints are sorted, so a segment written either way gives one
    tuple. The rule of a wire (its non-default rule, or '' where it takes
    the layer's default) is kept only when keep_rule is set.
    """

    SKIPPED_BLOCKS = ("PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "BLOCKAGES", "STYLES", "SLOTS")
    HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE")

    def __init__(self, path, technology, keep_rule=False, error_limit=20):
        self.path = path
        self.technology = technology
        self.keep_rule = keep_rule
        self.error_limit = error_limit
        self.dbu = None
        self.design = None
        self.components = {}
        self.nets = {}
        self.net_rule = {}
        self.rules = {}
        self.vias = {}
        self.errors = []
        self.error_count = 0
        self.counts = collections.Counter()
        self.routing = {name for name in technology.order if technology.kind[name] == "ROUTING"}
        self._read()

    def error(self, line, message):
        self.error_count += 1
        if len(self.errors) < self.error_limit:
            self.errors.append("%s:%d: %s" % (self.path, line, message))
        elif len(self.errors) == self.error_limit:
            self.errors.append("%s: further errors not listed" % self.path)

    def dbu_of(self, microns):
        return int(round(microns * self.dbu))

    # File sections

    def _read(self):
        section = None
        handler = None
        statement = []
        start = 0
        ended = False
        handlers = {"VIAS": self._via_statement, "NONDEFAULTRULES": self._rule_statement,
                    "COMPONENTS": self._component_statement, "PINS": self._pin_statement,
                    "SPECIALNETS": self._special_net_statement, "NETS": self._net_statement,
                    "FILLS": self._fill_statement}
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                tokens = QUOTED.findall(line) if '"' in line else line.split()
                if not tokens:
                    continue
                if tokens[0].startswith("#"):
                    continue
                if section is None:
                    keyword = tokens[0]
                    if keyword == "END" and len(tokens) > 1 and tokens[1] == "DESIGN":
                        ended = True
                        break
                    if keyword in handlers:
                        section = keyword
                        handler = handlers[keyword]
                        if len(tokens) > 1 and tokens[1].isdigit():
                            self.counts[section + " declared"] = int(tokens[1])
                        if not self.dbu:
                            self.error(number, "no UNITS DISTANCE MICRONS ahead of %s" % keyword)
                            handler = None
                    elif keyword in self.SKIPPED_BLOCKS:
                        section = keyword
                        handler = None
                    elif keyword == "UNITS":
                        self.dbu = int(float(tokens[3]))
                    elif keyword == "DESIGN":
                        self.design = tokens[1]
                    elif keyword not in self.HEADER:
                        self.error(number, "unknown statement %s" % keyword)
                    continue
                if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                    if statement:
                        self.error(start, "statement not closed by ';' before END %s" % section)
                        statement = []
                    section = None
                    continue
                if handler is None:
                    continue
                if not statement:
                    start = number
                if tokens[-1] == ";" and tokens.count(";") == 1:
                    statement.extend(tokens)
                    self._dispatch(handler, statement, start)
                    statement = []
                    continue
                for token in tokens:
                    if token == ";":
                        statement.append(token)
                        self._dispatch(handler, statement, start)
                        statement = []
                        start = number
                    else:
                        statement.append(token)
        if section is not None:
            self.error(number, "section %s has no END" % section)
        if not ended:
            self.error(number, "no END DESIGN")
        if self.dbu is None:
            self.error(1, "no UNITS DISTANCE MICRONS")
        for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES"):
            declared = self.counts.get(section + " declared")
            if declared is not None and declared != self.counts[section]:
                self.error(number, "%s declares %d statements, %d read" % (section, declared, self.counts[section]))

    def _dispatch(self, handler, tokens, line):
        try:
            if tokens[0] != "-":
                raise ParseError("statement does not begin with '-'")
            handler(tokens)
        except ParseError as fault:
            self.error(line, str(fault))
        except (IndexError, ValueError, KeyError) as fault:
            self.error(line, "cannot read statement (%s: %s) near '%s'"
                       % (type(fault).__name__, fault, " ".join(tokens[:12])))

    # Geometry helpers

    def _point(self, tokens, i, x=None, y=None):
        if tokens[i] != "(":
            raise ParseError("expected '(' at '%s'" % tokens[i])
        x = x if tokens[i + 1] == "*" else int(tokens[i + 1])
        y = y if tokens[i + 2] == "*" else int(tokens[i + 2])
        if x is None or y is None:
            raise ParseError("'*' with no previous point")
        if tokens[i + 3] != ")":
            raise ParseError("expected ')' at '%s'" % tokens[i + 3])
        return x, y, i + 4

    def _points(self, tokens, i):
        points = []
        x = y = None
        while tokens[i] == "(":
            x, y, i = self._point(tokens, i, x, y)
            points.append((x, y))
        return points, i

    def _layer(self, name):
        if name not in self.technology.kind:
            raise ParseError("layer %s is not a routing or cut layer of the technology LEF" % name)
        return name

    def wire_style(self, layer, rule):
        """Width and default end extension of regular wiring."""
        if rule:
            if rule not in self.rules:
                raise ParseError("non-default rule %s is not defined" % rule)
            entry = self.rules[rule].get(layer)
            if entry and "WIDTH" in entry:
                width = entry["WIDTH"]
                return width, entry.get("WIREEXT", width / 2)
        if layer not in self.technology.width:
            raise ParseError("layer %s has no default width" % layer)
        width = self.dbu_of(self.technology.width[layer])
        if layer in self.technology.extension:
            return width, self.dbu_of(self.technology.extension[layer])
        return width, width / 2

    def _add_via(self, shapes, name, x, y, orient, mask, columns=1, rows=1, step_x=0, step_y=0):
        via = self.vias.get(name)
        if via is None:
            via = self._lef_via(name)
        for column in range(columns):
            for row in range(rows):
                shapes.append(("V", via.signature, x + column * step_x, y + row * step_y, orient, mask))
        return via

    def _lef_via(self, name):
        technology = self.technology
        if name in technology.vias:
            shapes = [(layer,) + tuple(self.dbu_of(value) for value in box) for layer, *box in technology.vias[name]]
        elif name in technology.via_rules:
            shapes = self._rule_via_shapes(name, technology.via_rules[name], self.dbu_of)
        else:
            raise ParseError("via %s is defined neither in the DEF nor in the technology LEF" % name)
        via = Via(name, shapes, technology.order)
        self.vias[name] = via
        return via

    @staticmethod
    def _rule_via_shapes(name, rule, scale):
        try:
            cut_size = [scale(float(value)) for value in rule["CUTSIZE"][:2]]
            bottom_layer, cut_layer, top_layer = rule["LAYERS"][:3]
            cut_spacing = [scale(float(value)) for value in rule["CUTSPACING"][:2]]
            enclosure = [scale(float(value)) for value in rule["ENCLOSURE"][:4]]
        except (KeyError, ValueError) as fault:
            raise ParseError("via %s lacks a via-rule parameter (%s)" % (name, fault))
        rows_columns = [int(value) for value in rule.get("ROWCOL", ["1", "1"])[:2]]
        origin = [scale(float(value)) for value in rule.get("ORIGIN", ["0", "0"])[:2]]
        offset = [scale(float(value)) for value in rule.get("OFFSET", ["0", "0", "0", "0"])[:4]]
        bottom, cuts, top = generated_via(cut_size, cut_spacing, enclosure, rows_columns, origin, offset)
        return [(bottom_layer,) + bottom, (cut_layer,) + cuts, (top_layer,) + top]

    # VIAS and NONDEFAULTRULES

    def _via_statement(self, tokens):
        self.counts["VIAS"] += 1
        name = tokens[1]
        i = 2
        rule = {}
        shapes = []
        while tokens[i] == "+":
            keyword = tokens[i + 1]
            i += 2
            if keyword in ("RECT", "POLYGON"):
                layer = self._layer(tokens[i])
                i += 1
                if tokens[i] == "+" and tokens[i + 1] == "MASK":
                    i += 3
                points, i = self._points(tokens, i)
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif keyword in ("VIARULE", "PATTERN"):
                rule[keyword] = [tokens[i]]
                i += 1
            elif keyword in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
                rule[keyword] = tokens[i:i + 2]
                i += 2
            elif keyword in ("ENCLOSURE", "OFFSET"):
                rule[keyword] = tokens[i:i + 4]
                i += 4
            elif keyword == "LAYERS":
                rule[keyword] = [self._layer(name) for name in tokens[i:i + 3]]
                i += 3
            else:
                raise ParseError("via %s: unknown keyword %s" % (name, keyword))
        if tokens[i] != ";":
            raise ParseError("via %s: unexpected '%s'" % (name, tokens[i]))
        if rule:
            shapes = self._rule_via_shapes(name, rule, lambda value: value)
        self.vias[name] = Via(name, shapes, self.technology.order)

    def _rule_statement(self, tokens):
        self.counts["NONDEFAULTRULES"] += 1
        name = tokens[1]
        layers = {}
        i = 2
        while tokens[i] == "+":
            keyword = tokens[i + 1]
            i += 2
            if keyword == "HARDSPACING":
                continue
            if keyword == "LAYER":
                layer = tokens[i]
                entry = layers.setdefault(layer, {})
                i += 1
                while tokens[i] in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"):
                    entry[tokens[i]] = int(tokens[i + 1])
                    i += 2
            elif keyword in ("VIA", "VIARULE"):
                i += 1
            elif keyword == "MINCUTS":
                i += 2
            elif keyword == "PROPERTY":
                while tokens[i] not in ("+", ";"):
                    i += 1
            else:
                raise ParseError("rule %s: unknown keyword %s" % (name, keyword))
        if tokens[i] != ";":
            raise ParseError("rule %s: unexpected '%s'" % (name, tokens[i]))
        self.rules[name] = layers

    # COMPONENTS

    def _component_statement(self, tokens):
        self.counts["COMPONENTS"] += 1
        name, master = tokens[1], tokens[2]
        location = None
        mask_shift = None
        i = 3
        while tokens[i] == "+":
            keyword = tokens[i + 1]
            i += 2
            if keyword in ("PLACED", "FIXED", "COVER"):
                x, y, i = self._point(tokens, i)
                if tokens[i] not in ORIENTATIONS:
                    raise ParseError("component %s: bad orientation %s" % (name, tokens[i]))
                location = (x, y, tokens[i])
                i += 1
            elif keyword == "UNPLACED":
                location = None
            elif keyword in ("EEQMASTER", "SOURCE", "WEIGHT", "REGION"):
                i += 1
            elif keyword == "MASKSHIFT":
                mask_shift = tokens[i]
                i += 1
            elif keyword == "GENERATE":
                i += 2
            elif keyword == "HALO":
                i += 5 if tokens[i] == "SOFT" else 4
            elif keyword == "ROUTEHALO":
                i += 3
            elif keyword == "PROPERTY":
                while tokens[i] not in ("+", ";"):
                    i += 1
            else:
                raise ParseError("component %s: unknown keyword %s" % (name, keyword))
        if tokens[i] != ";":
            raise ParseError("component %s: unexpected '%s'" % (name, tokens[i]))
        self.components[name] = (master, location, mask_shift)

    # PINS

    def _pin_statement(self, tokens):
        self.counts["PINS"] += 1
        name = tokens[1]
        net = name
        ports = [[[], None]]
        i = 2
        while tokens[i] == "+":
            keyword = tokens[i + 1]
            i += 2
            shapes = ports[-1][0]
            if keyword == "NET":
                net = tokens[i]
                i += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword in ("DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAMODEL"):
                i += 1
            elif keyword.startswith("ANTENNA"):
                i += 1
                if tokens[i] == "LAYER":
                    i += 2
            elif keyword == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif keyword in ("LAYER", "POLYGON"):
                layer = self._layer(tokens[i])
                i += 1
                mask = 0
                while tokens[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    if tokens[i] == "MASK":
                        mask = int(tokens[i + 1])
                    i += 2
                points, i = self._points(tokens, i)
                if keyword == "LAYER":
                    if len(points) != 2:
                        raise ParseError("pin %s: LAYER needs two points" % name)
                    shapes.append(("R", layer) + points[0] + points[1] + (mask,))
                else:
                    shapes.append(("P", layer, tuple(points), mask))
            elif keyword == "VIA":
                via = tokens[i]
                i += 1
                mask = 0
                if tokens[i] == "MASK":
                    mask = int(tokens[i + 1])
                    i += 2
                x, y, i = self._point(tokens, i)
                shapes.append(("V", via, x, y, mask))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, i = self._point(tokens, i)
                if tokens[i] not in ORIENTATIONS:
                    raise ParseError("pin %s: bad orientation %s" % (name, tokens[i]))
                ports[-1][1] = (x, y, tokens[i])
                i += 1
            elif keyword == "UNPLACED":
                pass
            elif keyword == "PROPERTY":
                while tokens[i] not in ("+", ";"):
                    i += 1
            else:
                raise ParseError("pin %s: unknown keyword %s" % (name, keyword))
        if tokens[i] != ";":
            raise ParseError("pin %s: unexpected '%s'" % (name, tokens[i]))

        # Pin shapes are drawn about the placement point of their port.
        target = self.nets.setdefault(net, [])
        for shapes, place in ports:
            if place is None:
                continue
            px, py, orient = place
            transform = TRANSFORMS[orient]
            for shape in shapes:
                if shape[0] == "R":
                    box = transform_box(orient, shape[2], shape[3], shape[4], shape[5], px, py)
                    target.append(("R", shape[1]) + box + (shape[6],))
                elif shape[0] == "P":
                    points = tuple((px + x, py + y) for x, y in (transform(*point) for point in shape[2]))
                    target.append(("P", shape[1], points, shape[3]))
                else:
                    x, y = transform(shape[2], shape[3])
                    self._add_via(target, shape[1], px + x, py + y, orient, shape[4])

    # FILLS

    def _fill_statement(self, tokens):
        self.counts["FILLS"] += 1
        target = self.nets.setdefault("(fill)", [])
        i = 1
        keyword = tokens[i]
        mask = 0
        if keyword == "LAYER":
            layer = self._layer(tokens[i + 1])
            i += 2
            while tokens[i] == "+":
                if tokens[i + 1] == "MASK":
                    mask = int(tokens[i + 2])
                    i += 3
                elif tokens[i + 1] == "OPC":
                    i += 2
                else:
                    raise ParseError("fill: unknown keyword %s" % tokens[i + 1])
            while tokens[i] in ("RECT", "POLYGON"):
                kind = tokens[i]
                points, i = self._points(tokens, i + 1)
                if kind == "RECT":
                    target.append(("R", layer) + points[0] + points[1] + (mask,))
                else:
                    target.append(("P", layer, tuple(points), mask))
        elif keyword == "VIA":
            name = tokens[i + 1]
            i += 2
            while tokens[i] == "+":
                if tokens[i + 1] == "MASK":
                    mask = int(tokens[i + 2])
                    i += 3
                elif tokens[i + 1] == "OPC":
                    i += 2
                else:
                    raise ParseError("fill: unknown keyword %s" % tokens[i + 1])
            points, i = self._points(tokens, i)
            for x, y in points:
                self._add_via(target, name, x, y, "N", mask)
        else:
            raise ParseError("fill: unknown keyword %s" % keyword)
        if tokens[i] != ";":
            raise ParseError("fill: unexpected '%s'" % tokens[i])

    # NETS and SPECIALNETS

    def _net_statement(self, tokens):
        self.counts["NETS"] += 1
        self._wiring(tokens, special=False)

    def _special_net_statement(self, tokens):
        self.counts["SPECIALNETS"] += 1
        self._wiring(tokens, special=True)

    def _wiring(self, tokens, special):
        name = tokens[1]
        shapes = self.nets.setdefault(name, [])
        i = 2
        while tokens[i] == "(":
            while tokens[i] != ")":
                i += 1
            i += 1
        rule = ""

        # DEF allows the rule after the wiring, so it is looked for first.
        if "NONDEFAULTRULE" in tokens:
            rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
            self.net_rule[name] = rule

        while tokens[i] == "+":
            keyword = tokens[i + 1]
            i += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                if keyword == "SHIELD":
                    i += 1
                if special and tokens[i] == "+":
                    i = self._special_shapes(tokens, i, shapes)
                else:
                    i = self._route(tokens, i, shapes, special, rule)
            elif keyword in ("RECT", "POLYGON", "VIA", "SHAPE", "MASK") and special:
                i = self._special_shapes(tokens, i - 2, shapes)
            elif keyword in ("USE", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "XTALK",
                             "SHIELDNET", "FREQUENCY", "VOLTAGE", "NONDEFAULTRULE"):
                i += 1
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while tokens[i] not in ("+", ";"):
                    i += 1
            else:
                raise ParseError("net %s: keyword %s is not read" % (name, keyword))
        if tokens[i] != ";":
            raise ParseError("net %s: unexpected '%s'" % (name, tokens[i]))

    def _special_shapes(self, tokens, i, shapes):
        """+ [SHAPE s] [+ MASK n] + RECT | POLYGON | VIA of special wiring."""
        mask = 0
        while tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "MASK"):
            if tokens[i + 1] == "MASK":
                mask = int(tokens[i + 2])
            i += 3
        if tokens[i] != "+" or tokens[i + 1] not in ("RECT", "POLYGON", "VIA"):
            raise ParseError("special wiring: expected RECT, POLYGON or VIA at '%s'" % " ".join(tokens[i:i + 3]))
        keyword = tokens[i + 1]
        i += 2
        if keyword == "VIA":
            name = tokens[i]
            i += 1
            orient = "N"
            if tokens[i] in ORIENTATIONS:
                orient = tokens[i]
                i += 1
            points, i = self._points(tokens, i)
            for x, y in points:
                self._add_via(shapes, name, x, y, orient, mask)
            return i
        layer = self._layer(tokens[i])
        i += 1
        if tokens[i] == "+" and tokens[i + 1] == "MASK":
            mask = int(tokens[i + 2])
            i += 3
        points, i = self._points(tokens, i)
        if keyword == "RECT":
            if len(points) != 2:
                raise ParseError("special RECT needs two points")
            box = (min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                   max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))
            shapes.append(("R", layer) + box + (mask,))
        else:
            shapes.append(("P", layer, tuple(points), mask))
        return i

    def _route(self, tokens, i, shapes, special, net_rule):
        """Routing statements from a layer name through their NEW statements."""
        keep_rule = self.keep_rule
        while True:
            layer = tokens[i]
            if layer not in self.routing:
                raise ParseError("wiring on %s, which is not a routing layer" % layer)
            i += 1
            style = None
            rule = net_rule
            if special:
                width = int(tokens[i])
                extension = 0
                i += 1
                while tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "STYLE"):
                    if tokens[i + 1] == "STYLE":
                        style = tokens[i + 2]
                    i += 3
            else:
                while tokens[i] in ("TAPER", "TAPERRULE", "STYLE"):
                    if tokens[i] == "TAPER":
                        rule = ""
                        i += 1
                    elif tokens[i] == "TAPERRULE":
                        rule = tokens[i + 1]
                        i += 2
                    else:
                        style = tokens[i + 1]
                        i += 2
                width, extension = self.wire_style(layer, rule)
            x = y = None
            previous_extension = extension
            mask = 0
            while True:
                token = tokens[i]
                if token == "(":
                    new_x = x if tokens[i + 1] == "*" else int(tokens[i + 1])
                    new_y = y if tokens[i + 2] == "*" else int(tokens[i + 2])
                    if new_x is None or new_y is None:
                        raise ParseError("'*' with no previous point")
                    if tokens[i + 3] == ")":
                        point_extension = extension
                        i += 4
                    elif tokens[i + 4] == ")":
                        point_extension = int(tokens[i + 3])
                        i += 5
                    else:
                        raise ParseError("bad point at '%s'" % " ".join(tokens[i:i + 5]))
                    if x is not None:
                        if (new_x, new_y) < (x, y):
                            wire = ("W", layer, new_x, new_y, x, y, width, point_extension, previous_extension,
                                    mask, style)
                        else:
                            wire = ("W", layer, x, y, new_x, new_y, width, previous_extension, point_extension,
                                    mask, style)
                        shapes.append(wire + (rule,) if keep_rule else wire)
                    x, y, previous_extension = new_x, new_y, point_extension
                    mask = 0
                elif token == "MASK":
                    mask = int(tokens[i + 1])
                    i += 2
                elif token == "RECT":
                    if x is None or tokens[i + 1] != "(" or tokens[i + 6] != ")":
                        raise ParseError("RECT without a point or its four values")
                    x1, y1, x2, y2 = (int(value) for value in tokens[i + 2:i + 6])
                    shapes.append(("R", layer, x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2),
                                   mask))
                    mask = 0
                    i += 7
                elif token == "VIRTUAL":
                    x, y, i = self._point(tokens, i + 1, x, y)
                    previous_extension = extension
                elif token in ("NEW", "+", ";"):
                    break
                else:
                    if x is None:
                        raise ParseError("via %s without a point" % token)
                    i += 1
                    orient = "N"
                    if tokens[i] in ORIENTATIONS:
                        orient = tokens[i]
                        i += 1
                    columns = rows = 1
                    step_x = step_y = 0
                    if special and tokens[i] == "DO":
                        if tokens[i + 2] != "BY" or tokens[i + 4] != "STEP":
                            raise ParseError("bad via array at '%s'" % " ".join(tokens[i:i + 7]))
                        columns, rows = int(tokens[i + 1]), int(tokens[i + 3])
                        step_x, step_y = int(tokens[i + 5]), int(tokens[i + 6])
                        i += 7
                    via = self._add_via(shapes, token, x, y, orient, mask, columns, rows, step_x, step_y)
                    if layer == via.bottom:
                        layer = via.top
                    elif layer == via.top:
                        layer = via.bottom
                    else:
                        raise ParseError("via %s does not land on %s" % (token, layer))
                    if not special:
                        width, extension = self.wire_style(layer, rule)
                    previous_extension = extension
                    mask = 0
            if tokens[i] != "NEW":
                return i
            i += 1


# COMPARISON

def shape_layers(shape, via_layers):
    kind = shape[0]
    if kind == "V":
        return via_layers[shape[1]]
    return (shape[1],)


def wire_length(shape):
    return math.hypot(shape[4] - shape[2], shape[5] - shape[3])


def layout_layers(layout):
    """Layers that hold a shape of the layout."""
    layers = set()
    for shapes in layout.nets.values():
        layers.update(shape[1] for shape in shapes if shape[0] != "V")
    for via in layout.vias.values():
        layers.update((via.bottom, via.cut, via.top))
    return layers


def shape_counts(layout):
    counts = collections.Counter()
    for shapes in layout.nets.values():
        counts.update(shape[0] for shape in shapes)
    return counts


def compare(start, final, technology):
    via_layers = {}
    for layout in (start, final):
        for via in layout.vias.values():
            via_layers[via.signature] = (via.bottom, via.cut, via.top)

    by_layer = collections.defaultdict(lambda: {"wire added": 0.0, "wire removed": 0.0, "vias added": 0,
                                                "vias removed": 0, "shapes added": 0, "shapes removed": 0,
                                                "nets": set()})
    changed_nets = []
    used = set()
    for layout in (start, final):
        used |= layout_layers(layout)

    for name in sorted(set(start.nets) | set(final.nets)):
        before = start.nets.get(name, [])
        after = final.nets.get(name, [])
        if before == after:
            continue
        count_before = collections.Counter(before)
        count_after = collections.Counter(after)
        added = count_after - count_before
        removed = count_before - count_after
        if not added and not removed:
            continue
        changed_nets.append(name)
        for difference, sign in ((added, "added"), (removed, "removed")):
            for shape, count in difference.items():
                for layer in shape_layers(shape, via_layers):
                    entry = by_layer[layer]
                    entry["nets"].add(name)
                    if shape[0] == "W":
                        entry["wire " + sign] += count * wire_length(shape) / start.dbu
                    elif shape[0] == "V":
                        entry["vias " + sign] += count
                    else:
                        entry["shapes " + sign] += count

    components = {"moved": [], "remastered": [], "added": [], "removed": []}
    for name, before in start.components.items():
        after = final.components.get(name)
        if after is None:
            components["removed"].append(name)
        elif after[0] != before[0]:
            components["remastered"].append(name)
        elif after != before:
            components["moved"].append(name)
    components["added"] = [name for name in final.components if name not in start.components]

    order = [layer for layer in technology.order if layer in used]
    if order:
        first = technology.order.index(order[0])
        last = technology.order.index(order[-1])
        order = technology.order[first:last + 1]
    return order, by_layer, changed_nets, components


def main():
    parser = argparse.ArgumentParser(description="Mask layers changed between two DEFs of one block.")
    parser.add_argument("start", help="DEF of the released layout")
    parser.add_argument("final", help="DEF of the changed layout")
    parser.add_argument("--hold", nargs="+", default=[], metavar="LAYER",
                        help="masks that must not change (base, or a routing or cut layer)")
    parser.add_argument("--list", action="store_true", help="name the changed nets and components")
    parser.add_argument("--lef", default=default_lef(), help="technology LEF (default: the kit's)")
    args = parser.parse_args()

    began = time.time()
    if not args.lef or not os.path.exists(args.lef):
        print("MASKS CHANGED: not measured  MASK CHECK FAIL: no technology LEF (%s)" % args.lef)
        return 1
    try:
        technology = Technology(args.lef)
    except (ParseError, IndexError, ValueError) as fault:
        print("MASKS CHANGED: not measured  MASK CHECK FAIL: technology LEF not read (%s)" % fault)
        return 1
    unknown = [layer for layer in args.hold if layer != "base" and layer not in technology.kind]
    if unknown:
        print("MASKS CHANGED: not measured  MASK CHECK FAIL: --hold names no layer %s" % " ".join(unknown))
        return 1

    layouts = []
    for path in (args.start, args.final):
        if not os.path.exists(path):
            print("MASKS CHANGED: not measured  MASK CHECK FAIL: no file %s" % path)
            return 1
        layouts.append(Layout(path, technology))
    start, final = layouts

    errors = start.errors + final.errors
    error_count = start.error_count + final.error_count
    if start.dbu != final.dbu:
        errors.append("database units differ: %s and %s" % (start.dbu, final.dbu))
        error_count += 1
    if start.design != final.design:
        errors.append("designs differ: %s and %s" % (start.design, final.design))
        error_count += 1
    if errors:
        for error in errors:
            print("error: " + error)
        print("MASKS CHANGED: not measured  MASK CHECK FAIL: %d faults in reading the DEFs" % error_count)
        return 1

    for label, layout in (("start", start), ("final", final)):
        counts = shape_counts(layout)
        print("%-6s %s: %d components, %d pins, %d nets, %d special nets, %d wire segments, %d vias, %d other shapes"
              % (label, layout.path, layout.counts["COMPONENTS"], layout.counts["PINS"], layout.counts["NETS"],
                 layout.counts["SPECIALNETS"], counts["W"], counts["V"], counts["R"] + counts["P"]))
    print()

    order, by_layer, changed_nets, components = compare(start, final, technology)

    print("Base layers: components by instance name (moved covers location, orientation and mask shift)")
    for kind in ("moved", "remastered", "added", "removed"):
        print("  %-11s %d" % (kind, len(components[kind])))
    if args.list:
        for kind in ("moved", "remastered", "added", "removed"):
            for name in sorted(components[kind]):
                print("    %s %s" % (kind, name))
    print()

    heading = "%-6s %12s %12s %8s %8s %8s %8s %8s"
    print(heading % ("layer", "wire added", "removed", "vias", "vias", "shapes", "shapes", "nets"))
    print(heading % ("", "um", "um", "added", "removed", "added", "removed", "changed"))
    changed = ["base"] if any(components.values()) else []
    for layer in order:
        entry = by_layer[layer]
        print("%-6s %12.3f %12.3f %8d %8d %8d %8d %8d"
              % (layer, entry["wire added"], entry["wire removed"], entry["vias added"], entry["vias removed"],
                 entry["shapes added"], entry["shapes removed"], len(entry["nets"])))
        if entry["nets"]:
            changed.append(layer)
    print("Shapes are RECT patches, polygons, block pin shapes and fill.")
    print()
    print("nets with changed routing: %d" % len(changed_nets))
    if args.list:
        for name in changed_nets:
            print("  " + name)
    print("run time: %.1f s" % (time.time() - began))

    held = [layer for layer in changed if layer in args.hold]
    verdict = "MASK CHECK FAIL: %s" % " ".join(held) if held else "MASK CHECK PASS"
    print("MASKS CHANGED: %s  %s" % (" ".join(changed) if changed else "none", verdict))
    return 1 if held else 0


if __name__ == "__main__":
    sys.exit(main())
