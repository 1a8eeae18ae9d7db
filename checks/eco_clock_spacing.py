#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys
import traceback

TOKEN = re.compile(r'"[^"]*"|\S+')
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ONE_VALUE = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK", "FREQUENCY", "SHIELDNET"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
DEFAULT = ""
MISSES_LISTED = 50


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None


def integer(text, where):
    try:
        return int(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not an integer") from None


# TECHNOLOGY LEF
def read_lef(path):
    """{layer: (width, spacing)} of the routing layers, the cut layers and {via: [(layer, box)]}, in microns."""
    # Quoted LEF58 properties hold semicolons of their own, so they go with the comments.
    text = re.sub(r'"[^"]*"|#[^\n]*', lambda match: '""' if match[0].startswith('"') else "", read_text(path))
    layers, cuts = {}, set()
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match[1], match[2]
        statements = [TOKEN.findall(part) for part in body.split(";")]
        kind = next((words[1] for words in statements if words[:1] == ["TYPE"] and len(words) == 2), None)
        if kind == "CUT":
            cuts.add(name)
        if kind != "ROUTING":
            continue
        width = next((number(words[1], name) for words in statements if words[:1] == ["WIDTH"] and len(words) == 2), None)
        spacing = next((number(words[1], name) for words in statements if words[:1] == ["SPACING"] and len(words) == 2), None)
        if spacing is None:
            # No plain SPACING, as on M8 and M9: the table's first entry is the narrow-wire spacing.
            table = next((words for words in statements if words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]), None)
            if table and "WIDTH" in table and table.index("WIDTH") + 2 < len(table):
                spacing = number(table[table.index("WIDTH") + 2], name)
        if width is None or spacing is None:
            raise Unreadable(f"{path}: routing layer {name} has no readable WIDTH or SPACING")
        layers[name] = (width, spacing)
    if not layers:
        raise Unreadable(f"{path}: no routing layer")

    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n;]*\n(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, shapes, layer = match[1], [], None
        for words in (TOKEN.findall(part) for part in match[2].split(";")):
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer is not None:
                values = words[3:] if words[1] == "MASK" else words[1:]
                if len(values) != 4:
                    raise Unreadable(f"{path}: via {name} has an unreadable RECT")
                x1, y1, x2, y2 = (number(value, name) for value in values)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words and words[0] not in ("RESISTANCE", "PROPERTY"):
                # A via by rule or with a polygon is marked, and fails only where a net uses it.
                shapes = None
                break
        vias[name] = shapes
    return layers, cuts, vias


# DEF SECTIONS
def section_lines(lines, name, required):
    """The lines between a section's header and its END, and the count that the header declares."""
    header = [index for index, line in enumerate(lines) if re.match(rf"\s*{name}\s+\d+\s*;\s*$", line)]
    if len(header) > 1 or (required and not header):
        raise Unreadable(f"{len(header)} {name} sections, one expected")
    if not header:
        return [], 0
    start = header[0]
    for end in range(start + 1, len(lines)):
        if re.fullmatch(rf"\s*END\s+{name}\s*", lines[end]):
            return lines[start + 1:end], int(lines[start].split()[1])
    raise Unreadable(f"{name} has no END")


def statements(lines, name):
    """Token lists of a section's statements, each without its semicolon, one at a time."""
    current = []
    for line in lines:
        line = re.sub(r"(^|\s)#[^\"]*$", "", line)
        if line.count('"') % 2:
            raise Unreadable(f"{name}: a quoted string runs over a line: {line.strip()[:80]}")
        for token in TOKEN.findall(line):
            if token == ";":
                if current:
                    yield current
                current = []
            else:
                current.append(token)
    if current:
        raise Unreadable(f"{name}: the last statement has no semicolon")


def read_rules(lines):
    """{rule: {layer: (width, spacing, extension)}} in database units, spacing and extension None where not given."""
    rules = {}
    for words in statements(lines, "NONDEFAULTRULES"):
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"NONDEFAULTRULES: not a rule: {' '.join(words[:8])}")
        layers, index = {}, 2
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise Unreadable(f"rule {words[1]}: unexpected '{words[index]}'")
            keyword = words[index + 1]
            index += 2
            if keyword == "LAYER":
                layer, values = words[index], {}
                index += 1
                while index < len(words) and words[index] in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"):
                    values[words[index]] = integer(words[index + 1], f"rule {words[1]}") if index + 1 < len(words) else None
                    index += 2
                if values.get("WIDTH") is None:
                    raise Unreadable(f"rule {words[1]}: layer {layer} has no WIDTH")
                layers[layer] = (values["WIDTH"], values.get("SPACING"), values.get("WIREEXT"))
            elif keyword == "HARDSPACING":
                pass
            elif keyword in ("VIA", "VIARULE"):
                index += 1
            elif keyword == "MINCUTS":
                index += 2
            elif keyword == "PROPERTY":
                index += 2
            else:
                raise Unreadable(f"rule {words[1]}: unknown attribute + {keyword}")
        rules[words[1]] = layers
    return rules


def transform(box, orientation):
    x1, y1, x2, y2 = box
    corners = {
        "N": ((x1, y1), (x2, y2)), "S": ((-x1, -y1), (-x2, -y2)),
        "W": ((-y1, x1), (-y2, x2)), "E": ((y1, -x1), (y2, -x2)),
        "FN": ((-x1, y1), (-x2, y2)), "FS": ((x1, -y1), (x2, -y2)),
        "FW": ((y1, x1), (y2, x2)), "FE": ((-y1, -x1), (-y2, -x2)),
    }[orientation]
    (a, b), (c, d) = corners
    return min(a, c), min(b, d), max(a, c), max(b, d)


def read_vias(lines):
    """{via: [(layer, box)]} in database units from the DEF's VIAS section, cuts included."""
    vias = {}
    for words in statements(lines, "VIAS"):
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"VIAS: not a via: {' '.join(words[:8])}")
        name, shapes, generated, index = words[1], [], {}, 2
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise Unreadable(f"via {name}: unexpected '{words[index]}'")
            keyword = words[index + 1]
            index += 2
            if keyword in ("RECT", "POLYGON"):
                layer = words[index]
                index += 1
                if words[index:index + 2] == ["+", "MASK"]:
                    index += 3
                points = []
                while index < len(words) and words[index] == "(":
                    if words[index + 3] != ")":
                        raise Unreadable(f"via {name}: unreadable point")
                    points.append((integer(words[index + 1], name), integer(words[index + 2], name)))
                    index += 4
                if len(points) < 2:
                    raise Unreadable(f"via {name}: a shape with {len(points)} points")
                # A polygon is taken by its bounding box, which can only bring shapes closer.
                xs, ys = [x for x, _ in points], [y for _, y in points]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword in ("VIARULE", "PATTERN"):
                generated[keyword] = words[index]
                index += 1
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                generated[keyword] = [integer(value, name) for value in words[index:index + 2]]
                index += 2
            elif keyword == "LAYERS":
                generated[keyword] = words[index:index + 3]
                index += 3
            elif keyword in ("ENCLOSURE", "OFFSET"):
                generated[keyword] = [integer(value, name) for value in words[index:index + 4]]
                index += 4
            else:
                raise Unreadable(f"via {name}: unknown attribute + {keyword}")
        if generated:
            if not {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"} <= generated.keys():
                raise Unreadable(f"via {name}: a via by rule without its cut size, layers, spacing or enclosure")
            rows, columns = generated.get("ROWCOL", [1, 1])
            cut_x, cut_y = generated["CUTSIZE"]
            space_x, space_y = generated["CUTSPACING"]
            origin_x, origin_y = generated.get("ORIGIN", [0, 0])
            offsets = generated.get("OFFSET", [0, 0, 0, 0])
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            bottom, cut, top = generated["LAYERS"]
            enclosure = generated["ENCLOSURE"]
            # Doubled coordinates keep the centred array exact.
            for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offsets[0:2]), (top, enclosure[2:4], offsets[2:4]),
                                                (cut, (0, 0), (0, 0))):
                box = (-span_x - 2 * ex, -span_y - 2 * ey, span_x + 2 * ex, span_y + 2 * ey)
                shapes.append((layer, tuple(value / 2 + shift for value, shift in
                                            zip(box, (origin_x + dx, origin_y + dy, origin_x + dx, origin_y + dy)))))
        vias[name] = shapes
    return vias


# NETS
class Net:
    def __init__(self, name):
        self.name = name
        self.clock = False
        self.rule = DEFAULT
        self.wired = False
        self.paths = []
        self.shapes = []


def read_net(words):
    """A net with its wiring as token lists, one for each path."""
    if words[0] != "-" or len(words) < 2:
        raise Unreadable(f"not a net: {' '.join(words[:8])}")
    if words[1] == "MUSTJOIN":
        raise Unreadable("a MUSTJOIN net, which the check does not read")
    net = Net(words[1])
    index = 2
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index) if ")" in words[index:] else -1
            if end < 0 or end - index not in (3, 5):
                raise Unreadable(f"net {net.name}: unreadable connection")
            index = end + 1
        elif word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            index += 2
            if keyword in ONE_VALUE:
                if index >= len(words):
                    raise Unreadable(f"net {net.name}: + {keyword} without a value")
                if keyword == "USE":
                    net.clock = words[index] == "CLOCK"
                elif keyword == "NONDEFAULTRULE":
                    net.rule = words[index]
                index += 1
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while index + 1 < len(words) and words[index] != "+":
                    index += 2
            elif keyword in WIRING:
                end = index
                while end < len(words) and words[end] != "+":
                    end += 1
                path = []
                for token in words[index:end]:
                    if token == "NEW":
                        net.paths.append(path)
                        path = []
                    else:
                        path.append(token)
                net.paths.append(path)
                net.wired = True
                index = end
            else:
                raise Unreadable(f"net {net.name}: unknown attribute + {keyword}")
        else:
            raise Unreadable(f"net {net.name}: unexpected '{word}'")
    return net


class Geometry:
    def __init__(self, units, layers, cuts, lef_vias, rules, def_vias):
        self.width = {layer: round(width * units) for layer, (width, _) in layers.items()}
        self.spacing = {layer: round(spacing * units) for layer, (_, spacing) in layers.items()}
        self.rules = rules
        self.vias = {}
        for name, shapes in lef_vias.items():
            self.vias[name] = None if shapes is None else [
                (layer, tuple(round(value * units) for value in box)) for layer, box in shapes]
        self.vias.update(def_vias)
        self.cuts = cuts

    def rule_values(self, rule, layer):
        width, spacing = self.width[layer], self.spacing[layer]
        extension = None
        if rule != DEFAULT and layer in self.rules[rule]:
            rule_width, rule_spacing, extension = self.rules[rule][layer]
            width = rule_width
            spacing = rule_spacing if rule_spacing is not None else spacing
        return width, spacing, width / 2 if extension is None else extension

    def via_layers(self, name, where):
        shapes = self.vias.get(name)
        if shapes is None:
            raise Unreadable(f"{where}: via {name} is {'not defined' if name not in self.vias else 'not made of rectangles'}")
        metals = [layer for layer, _ in shapes if layer in self.width]
        if len(set(metals)) != 2 or any(layer not in self.width and layer not in self.cuts for layer, _ in shapes):
            raise Unreadable(f"{where}: via {name} does not join two routing layers")
        return shapes, set(metals)

    def shapes(self, net):
        """(layer, x1, y1, x2, y2, spacing) of every metal shape of the net, from every path."""
        found = []
        for path in net.paths:
            found += self.path_shapes(net, path)
        return found

    def path_shapes(self, net, path):
        where = f"net {net.name}"
        if not path or path[0] not in self.width:
            raise Unreadable(f"{where}: a path that does not start with a routing layer: {' '.join(path[:6])}")
        layer, index, rule = path[0], 1, net.rule
        if index < len(path) and path[index] == "TAPER":
            rule, index = DEFAULT, index + 1
        elif index < len(path) and path[index] == "TAPERRULE":
            rule = path[index + 1] if index + 1 < len(path) else None
            if rule not in self.rules:
                raise Unreadable(f"{where}: TAPERRULE names no rule of the DEF")
            index += 2
        if index < len(path) and path[index] == "STYLE":
            raise Unreadable(f"{where}: a STYLE path, whose shape the check does not draw")

        found, point, extension = [], None, None
        while index < len(path):
            word = path[index]
            if word == "MASK":
                integer(path[index + 1] if index + 1 < len(path) else "", where)
                index += 2
            elif word in ("(", "VIRTUAL"):
                virtual_point = word == "VIRTUAL"
                index += virtual_point
                end = path.index(")", index) if ")" in path[index:] else -1
                if path[index] != "(" or end - index not in (3, 4) or (virtual_point and end - index != 3):
                    raise Unreadable(f"{where}: unreadable point in {' '.join(path[:12])}")
                x, y = path[index + 1], path[index + 2]
                if "*" in (x, y) and point is None:
                    raise Unreadable(f"{where}: '*' without a point before it")
                new = (point[0] if x == "*" else integer(x, where), point[1] if y == "*" else integer(y, where))
                new_extension = integer(path[index + 3], where) if end - index == 4 else None
                index = end + 1
                # The step to a virtual point has no metal, the step out of it has.
                if point is not None and not virtual_point:
                    found.append(self.segment(layer, rule, point, extension, new, new_extension, where))
                point, extension = new, new_extension
            elif word == "RECT":
                if point is None or path[index + 1:index + 2] != ["("] or path[index + 6:index + 7] != [")"]:
                    raise Unreadable(f"{where}: unreadable RECT in {' '.join(path[:12])}")
                dx1, dy1, dx2, dy2 = (integer(value, where) for value in path[index + 2:index + 6])
                spacing = self.rule_values(rule, layer)[1]
                found.append((layer, point[0] + min(dx1, dx2), point[1] + min(dy1, dy2),
                              point[0] + max(dx1, dx2), point[1] + max(dy1, dy2), spacing))
                index += 7
            else:
                if point is None:
                    raise Unreadable(f"{where}: '{word}' before any point")
                shapes, metals = self.via_layers(word, where)
                index += 1
                orientation = "N"
                if index < len(path) and path[index] in ORIENTATIONS:
                    orientation = path[index]
                    index += 1
                if layer not in metals:
                    raise Unreadable(f"{where}: via {word} does not touch {layer}")
                for shape_layer, box in shapes:
                    if shape_layer not in self.width:
                        continue
                    x1, y1, x2, y2 = transform(box, orientation)
                    spacing = self.rule_values(rule, shape_layer)[1]
                    found.append((shape_layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2, spacing))
                layer = (metals - {layer}).pop()
                extension = None
        return found

    def segment(self, layer, rule, start, start_extension, end, end_extension, where):
        width, spacing, extension = self.rule_values(rule, layer)
        first = extension if start_extension is None else start_extension
        second = extension if end_extension is None else end_extension
        if start[1] == end[1]:
            (x1, e1), (x2, e2) = sorted([(start[0], first), (end[0], second)])
            return layer, x1 - e1, start[1] - width / 2, x2 + e2, start[1] + width / 2, spacing
        if start[0] == end[0]:
            (y1, e1), (y2, e2) = sorted([(start[1], first), (end[1], second)])
            return layer, start[0] - width / 2, y1 - e1, start[0] + width / 2, y2 + e2, spacing
        raise Unreadable(f"{where}: diagonal segment from {start} to {end}")


def read_def(path, lef, wanted):
    """Units, geometry and every net, with the shapes of the wanted nets and the clock nets."""
    lines = read_text(path).splitlines()
    units = [re.fullmatch(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;\s*", line) for line in lines[:200]]
    units = [match for match in units if match]
    if len(units) != 1:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS line")
    rule_lines, _ = section_lines(lines, "NONDEFAULTRULES", False)
    via_lines, _ = section_lines(lines, "VIAS", False)
    net_lines, declared = section_lines(lines, "NETS", True)
    layers, cuts, lef_vias = lef
    geometry = Geometry(int(units[0][1]), layers, cuts, lef_vias, read_rules(rule_lines), read_vias(via_lines))
    nets = {}
    for words in statements(net_lines, "NETS"):
        net = read_net(words)
        if net.name in nets:
            raise Unreadable(f"net {net.name} appears twice")
        if net.rule != DEFAULT and net.rule not in geometry.rules:
            raise Unreadable(f"net {net.name}: rule {net.rule} is not in NONDEFAULTRULES")
        # Every net's wiring is drawn, so that a word the check cannot read fails in any net.
        shapes = geometry.shapes(net)
        if net.clock or net.name in wanted:
            net.shapes = shapes
        net.paths = None
        nets[net.name] = net
    if len(nets) != declared:
        raise Unreadable(f"NETS declares {declared} nets and holds {len(nets)}")
    return int(units[0][1]), geometry, nets


# MEASUREMENT
def measure(rerouted, clocks, bin_size):
    """Pairs of a rerouted shape and a clock shape of another net on the same layer, within the layer's largest spacing."""
    reach = collections.defaultdict(float)
    for shapes in (rerouted, clocks):
        for _, shape in shapes:
            reach[shape[0]] = max(reach[shape[0]], shape[5])
    grid = collections.defaultdict(list)
    for number_, (name, shape) in enumerate(clocks):
        layer, x1, y1, x2, y2, _ = shape
        margin = reach[layer]
        for column in range(int((x1 - margin) // bin_size), int((x2 + margin) // bin_size) + 1):
            for row in range(int((y1 - margin) // bin_size), int((y2 + margin) // bin_size) + 1):
                grid[layer, column, row].append(number_)

    counts = collections.defaultdict(lambda: [0, 0, 0, 0])
    # Only the first misses are kept for the report, as a broken round can have millions.
    for _, shape in clocks:
        counts[shape[0]][1] += 1
    misses = []
    for name, shape in rerouted:
        layer, x1, y1, x2, y2, spacing = shape
        counts[layer][0] += 1
        margin = reach[layer]
        seen = set()
        for column in range(int(x1 // bin_size), int(x2 // bin_size) + 1):
            for row in range(int(y1 // bin_size), int(y2 // bin_size) + 1):
                for other in grid.get((layer, column, row), ()):
                    if other in seen:
                        continue
                    seen.add(other)
                    clock_name, (_, cx1, cy1, cx2, cy2, clock_spacing) = clocks[other]
                    if clock_name == name:
                        continue
                    dx = max(0, cx1 - x2, x1 - cx2)
                    dy = max(0, cy1 - y2, y1 - cy2)
                    if dx > margin or dy > margin:
                        continue
                    counts[layer][2] += 1
                    required = max(spacing, clock_spacing)
                    if dx * dx + dy * dy < required * required:
                        counts[layer][3] += 1
                        if len(misses) < MISSES_LISTED:
                            distance = (dx * dx + dy * dy) ** 0.5
                            misses.append((layer, name, shape, clock_name, clocks[other][1], distance, required))
    return counts, misses


def main():
    parser = argparse.ArgumentParser(description="Measures the wires of an ECO round's rerouted nets against the clock wires.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the round")
    parser.add_argument("--nets", required=True, help="file with the names of the rerouted nets")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    try:
        names = [line.strip() for line in read_text(arguments.nets).splitlines() if line.strip()]
        if not names:
            raise Unreadable(f"{arguments.nets}: no net")
        names = list(dict.fromkeys(names))
        units, geometry, nets = read_def(arguments.def_file, read_lef(arguments.lef), set(names))
        missing = [name for name in names if name not in nets]
        if missing:
            raise Unreadable(f"{len(missing)} rerouted nets are not in the DEF, {missing[:5]}")
        unwired = [name for name in names if not nets[name].wired]
        if unwired:
            raise Unreadable(f"{len(unwired)} rerouted nets have no wires, {unwired[:5]}")
        clocks = [net for net in nets.values() if net.clock]
        if not clocks:
            raise Unreadable("no net of USE CLOCK")
        clock_shapes = [(net.name, shape) for net in clocks for shape in net.shapes]
        rerouted_shapes = [(name, shape) for name in names for shape in nets[name].shapes]
    except Exception as error:
        # A crash fails as unreadable too, so that it never reads as a spacing miss.
        if isinstance(error, Unreadable):
            message = f"FAIL eco clock spacing: {error}"
        elif isinstance(error, IndexError):
            message = "FAIL eco clock spacing: a statement ends early"
        else:
            traceback.print_exc()
            message = f"FAIL eco clock spacing: {type(error).__name__}: {error}"
        print(message, file=sys.stderr)
        arguments.report.write_text(message + "\n")
        return 2

    counts, misses = measure(rerouted_shapes, clock_shapes, 2 * units)
    ruled = [net for net in clocks if net.rule != DEFAULT]
    rules = sorted({net.rule for net in ruled})

    def microns(value):
        return f"{value / units:.3f}"

    named = f"{rules[0]}" + (f" and {len(rules) - 1} more" if len(rules) > 1 else "") if rules else "none"
    lines = [
        f"ECO clock spacing in {arguments.def_file}",
        f"{len(set(names))} rerouted nets from {arguments.nets}, {len(clocks)} clock nets, {len(ruled)} of them with "
        f"a non-default rule ({named})",
        "Each pair is held to the larger spacing of its two shapes: the rule's on a clock wire, the LEF's on a",
        "tapered clock wire or a clock net without a rule. Vias count by their metal shapes.",
        "",
        f"{'layer':<6} {'LEF':>6} {'rules':>12} {'rerouted':>9} {'clock':>7} {'pairs':>8} {'misses':>7}",
    ]
    for layer in sorted(counts, key=lambda name: list(geometry.width).index(name)):
        rerouted_count, clock_count, pairs, missed = counts[layer]
        spacings = ",".join(microns(value) for value in sorted({geometry.rule_values(rule, layer)[1] for rule in rules}))
        lines.append(f"{layer:<6} {microns(geometry.spacing[layer]):>6} {spacings or '-':>12} {rerouted_count:>9} "
                     f"{clock_count:>7} {pairs:>8} {missed:>7}")
    total_pairs = sum(count[2] for count in counts.values())
    total_misses = sum(count[3] for count in counts.values())
    lines += ["", f"{'ok  ' if not total_misses else 'FAIL'} {total_pairs} pairs measured within each layer's largest spacing, "
              f"{total_misses} below their required spacing"]
    for layer, name, shape, clock_name, clock_shape, distance, required in misses:
        box = " ".join(microns(value) for value in shape[1:5])
        clock_box = " ".join(microns(value) for value in clock_shape[1:5])
        lines.append(f"     {layer} {name} ({box}) to {clock_name} ({clock_box}): "
                     f"{microns(distance)} um, {microns(required)} required")
    if total_misses > len(misses):
        lines.append(f"     and {total_misses - len(misses)} more")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    arguments.report.write_text(text)
    return 1 if total_misses else 0


if __name__ == "__main__":
    sys.exit(main())
