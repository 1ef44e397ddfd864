#!/usr/bin/env python3
"""Held-net route of a metal-only ECO"""

import argparse
import re
import sys
from collections import defaultdict

HELD_SHAPE = "COREWIRE"
UPPER_LAYERS = {"M7", "M8", "M9", "V6", "V7", "V8"}


class RouteError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF views

def skip_block(words, index, name):
    index += 1
    while not (words[index] == "END" and words[index + 1] == name):
        index += 1
    return index + 2


class Library:
    """Layer widths, via shapes and pin shapes from the LEF views, in database units."""

    def __init__(self, paths, units):
        self.units = units
        self.width = {}
        self.spacing = {}
        self.layer_order = []
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def dbu(self, text):
        return int(round(float(text) * self.units))

    def read(self, path):
        words = []
        with open(path) as lef:
            for line in lef:
                line = line.split("#")[0]
                words.extend(line.replace(";", " ; ").split())
        index = 0
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                index = self.read_layer(words, index)
            elif word == "VIA":
                index = self.read_via(words, index)
            elif word == "MACRO":
                index = self.read_macro(words, index)
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                index = skip_block(words, index, words[index + 1])
            elif word in ("PROPERTYDEFINITIONS", "UNITS"):
                index = skip_block(words, index, word)
            else:
                index += 1

    def read_layer(self, words, index):
        name = words[index + 1]
        index += 2
        while not (words[index] == "END" and words[index + 1] == name):
            if words[index] == "WIDTH" and name not in self.width:
                self.width[name] = self.dbu(words[index + 1])
            if words[index] == "SPACING" and words[index + 2] == ";" and name not in self.spacing:
                self.spacing[name] = self.dbu(words[index + 1])
            index += 1
        if name not in self.layer_order:
            self.layer_order.append(name)
        return index + 2

    def read_via(self, words, index):
        name = words[index + 1]
        index += 2
        shapes = defaultdict(list)
        layer = None
        while not (words[index] == "END" and words[index + 1] == name):
            if words[index] == "LAYER":
                layer = words[index + 1]
                index += 2
                continue
            if words[index] == "RECT" and layer:
                shapes[layer].append(tuple(self.dbu(value) for value in words[index + 1:index + 5]))
                index += 5
                continue
            index += 1
        self.vias[name] = dict(shapes)
        return index + 2

    def read_macro(self, words, index):
        name = words[index + 1]
        index += 2
        macro = {"size": (0, 0), "pins": defaultdict(list)}
        pin = None
        layer = None
        while not (words[index] == "END" and words[index + 1] == name):
            word = words[index]
            if word == "SIZE":
                macro["size"] = (self.dbu(words[index + 1]), self.dbu(words[index + 3]))
                index += 4
                continue
            if word == "PIN":
                pin = words[index + 1]
                index += 2
                continue
            if word == "OBS":
                pin = None
            if word == "END" and pin and words[index + 1] == pin:
                pin = None
                index += 2
                continue
            if word == "LAYER":
                layer = words[index + 1]
                index += 2
                continue
            if word == "RECT" and pin:
                macro["pins"][pin].append((layer, tuple(self.dbu(value) for value in words[index + 1:index + 5])))
                index += 5
                continue
            if word == "POLYGON" and pin:
                raise RouteError(f"pin {name}/{pin} has a polygon, which is not read")
            index += 1
        self.macros[name] = macro
        return index + 2


# DEF text

class Design:
    """A DEF file split into its header, special nets and nets."""

    SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().splitlines()
        self.spans = {}
        for number, line in enumerate(self.lines):
            words = line.split()
            if len(words) >= 2 and words[0] in self.SECTIONS and words[-1] == ";" and words[0] not in self.spans:
                self.spans[words[0]] = [number, None]
            elif len(words) == 2 and words[0] == "END" and words[1] in self.spans and self.spans[words[1]][1] is None:
                self.spans[words[1]][1] = number
        for section in ("COMPONENTS", "SPECIALNETS", "NETS"):
            if section not in self.spans or self.spans[section][1] is None:
                raise RouteError(f"{path}: no complete {section} section")
        self.units = 1000
        for line in self.lines[:self.spans["COMPONENTS"][0]]:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                self.units = int(match.group(1))

    def section(self, name):
        start, end = self.spans[name]
        return self.lines[start + 1:end]

    def header(self):
        return self.lines[:self.spans["SPECIALNETS"][0]]

    def statements(self, name):
        statement = []
        for line in self.section(name):
            if not statement and not line.strip():
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []
        if statement:
            raise RouteError(f"{self.path}: {name} ends inside a statement")

    def nets(self):
        return [parse_net(text) for text in self.statements("NETS")]

    def components(self):
        placed = {}
        for text in self.statements("COMPONENTS"):
            words = text.split()
            name, master = plain(words[1]), words[2]
            if "(" not in words:
                continue
            at = words.index("(")
            placed[name] = (master, int(words[at + 1]), int(words[at + 2]), words[at + 4])
        return placed

    def block_vias(self):
        vias = {}
        if "VIAS" not in self.spans:
            return vias
        for text in self.statements("VIAS"):
            words = text.split()
            name = words[1]
            if "LAYERS" in words:
                at = words.index("LAYERS")
                vias[name] = {words[at + 1]: [], words[at + 2]: [], words[at + 3]: []}
            else:
                layers = defaultdict(list)
                for at, word in enumerate(words):
                    if word == "RECT":
                        layers[words[at + 1]].append(tuple(int(value) for value in
                                                           (words[at + 3], words[at + 4], words[at + 7], words[at + 8])))
                vias[name] = dict(layers)
        return vias


# Net statements

class Segment:
    def __init__(self, layer, start, end, taper):
        self.layer, self.start, self.end, self.taper = layer, start, end, taper


class Via:
    def __init__(self, name, layer, x, y):
        self.name, self.layer, self.x, self.y = name, layer, x, y


class Patch:
    def __init__(self, layer, x, y, offsets, taper):
        self.layer, self.x, self.y, self.offsets, self.taper = layer, x, y, offsets, taper


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.options = []
        self.rule = None
        self.wiring = []


def tokens_of(text):
    words = text.split()
    if words[-1] != ";":
        words[-1] = words[-1].rstrip(";")
        words.append(";")
    return words


def parse_net(text):
    words = tokens_of(text)
    if words[0] != "-":
        raise RouteError(f"unparsed net statement: {text[:80]}")
    net = Net(words[1])
    index = 2
    while words[index] == "(":
        net.pins.append((words[index + 1], words[index + 2]))
        if words[index + 3] != ")":
            raise RouteError(f"net {net.name}: unparsed connection")
        index += 4
    while words[index] != ";":
        if words[index] != "+":
            raise RouteError(f"net {net.name}: unparsed word {words[index]}")
        key = words[index + 1]
        if key in ("ROUTED", "FIXED"):
            first = len(net.wiring)
            index = parse_wiring(net, words, index + 2)
            for element in net.wiring[first:]:
                element.status = key
            continue
        if key in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE"):
            net.options.append((key, words[index + 2]))
            if key == "NONDEFAULTRULE":
                net.rule = words[index + 2]
            index += 3
            continue
        raise RouteError(f"net {net.name}: unsupported + {key}")
    return net


def parse_wiring(net, words, index):
    while True:
        layer = words[index]
        index += 1
        taper = False
        if words[index] == "TAPER":
            taper = True
            index += 1
        if words[index] in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
            raise RouteError(f"net {net.name}: unsupported {words[index]} in its wiring")
        point = None
        while words[index] not in ("NEW", "+", ";"):
            if words[index] == "(":
                x = words[index + 1]
                y = words[index + 2]
                x = point[0] if x == "*" else int(x)
                y = point[1] if y == "*" else int(y)
                if words[index + 3] == ")":
                    ext = None
                    index += 4
                else:
                    ext = int(words[index + 3])
                    index += 5
                new_point = (x, y, ext)
                if point is not None and (point[0], point[1]) != (x, y):
                    net.wiring.append(Segment(layer, point, new_point, taper))
                elif point is not None:
                    raise RouteError(f"net {net.name}: repeated point {x} {y}")
                point = new_point
            elif words[index] == "RECT":
                offsets = tuple(int(value) for value in words[index + 2:index + 6])
                net.wiring.append(Patch(layer, point[0], point[1], offsets, taper))
                index += 7
            elif words[index] in ("MASK", "VIRTUAL", "STYLE"):
                raise RouteError(f"net {net.name}: unsupported {words[index]} in its wiring")
            else:
                # the path goes on in the via's other layer, which resolve_vias sets
                net.wiring.append(Via(words[index], layer, point[0], point[1]))
                layer = None
                index += 1
        if words[index] == "NEW":
            index += 1
            continue
        return index


# Geometry

class Geometry:
    def __init__(self, library, block_vias):
        self.library = library
        self.block_vias = block_vias

    def via_layers(self, name):
        shapes = self.via_shapes(name)
        order = self.library.layer_order
        layers = sorted(shapes, key=order.index)
        if len(layers) != 3:
            raise RouteError(f"via {name} has {len(layers)} layers")
        return layers[0], layers[1], layers[2]

    def via_shapes(self, name):
        if name in self.library.vias:
            return self.library.vias[name]
        if name in self.block_vias:
            return self.block_vias[name]
        raise RouteError(f"via {name} is in neither the LEF views nor the DEF")

    def width(self, layer, rule, taper, rules):
        if rule and not taper and layer in rules.get(rule, {}):
            return rules[rule][layer]
        return self.library.width[layer]

    def segment_box(self, segment, width):
        (x1, y1, e1), (x2, y2, e2) = segment.start, segment.end
        half = width // 2
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            (low, low_ext), (high, high_ext) = sorted([(x1, e1), (x2, e2)])
            return (low - low_ext, y1 - half, high + high_ext, y1 + half)
        if x1 == x2:
            (low, low_ext), (high, high_ext) = sorted([(y1, e1), (y2, e2)])
            return (x1 - half, low - low_ext, x1 + half, high + high_ext)
        raise RouteError(f"diagonal segment on {segment.layer} at {x1} {y1}")


def resolve_vias(net, geometry):
    """Give each via its bottom and top layer, and each path after a via its layer."""
    layer = None
    for element in net.wiring:
        if isinstance(element, Via):
            bottom, cut, top = geometry.via_layers(element.name)
            element.bottom, element.cut, element.top = bottom, cut, top
            if element.layer is None:
                element.layer = layer
            if element.layer not in (bottom, top):
                raise RouteError(f"net {net.name}: via {element.name} at {element.x} {element.y} "
                                 f"does not touch {element.layer}")
            layer = top if element.layer == bottom else bottom
        else:
            if element.layer is None:
                element.layer = layer
            layer = element.layer


def read_rules(design, field="WIDTH"):
    """Read one value of each layer of the non-default rules, WIDTH or SPACING."""
    rules = defaultdict(dict)
    rule = None
    in_rules = False
    for line in design.header():
        words = line.split()
        if words[:1] == ["NONDEFAULTRULES"]:
            in_rules = True
        elif words[:2] == ["END", "NONDEFAULTRULES"]:
            in_rules = False
        elif in_rules and len(words) >= 2 and words[0] == "-":
            rule = words[1]
        elif in_rules and words[:2] == ["+", "LAYER"] and field in words[3:-1]:
            rules[rule][words[2]] = int(words[words.index(field, 3) + 1])
    return rules


def wire_shapes(wiring, rule, geometry, rules):
    """Rectangles of a regular wiring by layer, and its vias."""
    boxes = defaultdict(list)
    vias = []
    for element in wiring:
        if isinstance(element, Segment):
            width = geometry.width(element.layer, rule, element.taper, rules)
            boxes[element.layer].append(geometry.segment_box(element, width))
        elif isinstance(element, Patch):
            dx1, dy1, dx2, dy2 = element.offsets
            boxes[element.layer].append((element.x + dx1, element.y + dy1, element.x + dx2, element.y + dy2))
        else:
            vias.append((element.name, element.x, element.y))
    return boxes, vias


def held_path(layer, box):
    """Write a rectangle as a special path whose ends stop at the rectangle's edges."""
    xl, yl, xh, yh = box
    across_y = yh - yl
    across_x = xh - xl
    if across_y % 2 == 0 and (across_y <= across_x or across_x % 2):
        y = (yl + yh) // 2
        return f"{layer} {across_y} + SHAPE {HELD_SHAPE} ( {xl} {y} ) ( {xh} {y} )"
    if across_x % 2 == 0:
        x = (xl + xh) // 2
        return f"{layer} {across_x} + SHAPE {HELD_SHAPE} ( {x} {yl} ) ( {x} {yh} )"
    raise RouteError(f"a rectangle on {layer} at {xl} {yl} is odd in both directions")


def held_statement(net, geometry, rules):
    boxes, vias = wire_shapes(net.wiring, net.rule, geometry, rules)
    parts = [f"- {net.name}"] + [f"( {inst} {pin} )" for inst, pin in net.pins]
    use = [value for key, value in net.options if key == "USE"]
    parts.append(f"+ USE {use[0] if use else 'SIGNAL'}")
    paths = []
    for layer in sorted(boxes):
        for box in boxes[layer]:
            paths.append(held_path(layer, box))
    for element in net.wiring:
        if isinstance(element, Via):
            paths.append(f"{element.bottom} 0 + SHAPE {HELD_SHAPE} ( {element.x} {element.y} ) {element.name}")
    lines = ["    " + " ".join(parts)]
    for number, path in enumerate(paths):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + path)
    lines[-1] += " ;"
    return lines


def regular_statement(net, wiring=None, status=None):
    """Write a net with its wiring, each element under its own status unless one is given."""
    wiring = net.wiring if wiring is None else wiring
    parts = [f"- {net.name}"] + [f"( {inst} {pin} )" for inst, pin in net.pins]
    for key, value in net.options:
        parts.append(f"+ {key} {value}")
    lines = ["    " + " ".join(parts)]
    for group in ("FIXED", "ROUTED"):
        paths = [path_text(element) for element in wiring if (status or element.status) == group]
        for number, path in enumerate(paths):
            lines.append((f"      + {group} " if number == 0 else "      NEW ") + path)
    lines[-1] += " ;"
    return lines


def path_text(element):
    taper = " TAPER" if getattr(element, "taper", False) else ""
    if isinstance(element, Segment):
        return f"{element.layer}{taper} {point_text(element.start)} {point_text(element.end)}"
    if isinstance(element, Patch):
        return f"{element.layer}{taper} ( {element.x} {element.y} ) RECT ( {' '.join(map(str, element.offsets))} )"
    return f"{element.bottom} ( {element.x} {element.y} ) {element.name}"


def point_text(point):
    x, y, ext = point
    return f"( {x} {y} )" if ext is None else f"( {x} {y} {ext} )"


# Pin shapes and the wire graph

ORIENTATIONS = {"N", "S", "FN", "FS"}


def pin_boxes(library, components, inst, pin):
    if inst == "PIN":
        raise RouteError(f"port {pin} on a changed net is not handled")
    if plain(inst) not in components:
        raise RouteError(f"no component {inst}")
    master, x, y, orient = components[plain(inst)]
    if orient not in ORIENTATIONS:
        raise RouteError(f"component {inst} has orientation {orient}, which is not handled")
    if master not in library.macros:
        raise RouteError(f"no LEF macro {master}")
    width, height = library.macros[master]["size"]
    boxes = []
    for layer, (xl, yl, xh, yh) in library.macros[master]["pins"].get(pin, []):
        if orient in ("S", "FN"):
            xl, xh = width - xh, width - xl
        if orient in ("S", "FS"):
            yl, yh = height - yh, height - yl
        boxes.append((layer, (x + xl, y + yl, x + xh, y + yh)))
    if not boxes:
        raise RouteError(f"no shapes for pin {inst}/{pin} of {master}")
    return boxes


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


class WireGraph:
    """Nodes are (layer, x, y) points of a wiring; edges are its segments and vias."""

    def __init__(self, wiring):
        self.edges = {}
        self.adjacent = defaultdict(set)
        self.patches = defaultdict(list)
        nodes_on = defaultdict(set)
        for element in wiring:
            if isinstance(element, Segment):
                nodes_on[element.layer].add(element.start[:2])
                nodes_on[element.layer].add(element.end[:2])
            elif isinstance(element, Via):
                nodes_on[element.bottom].add((element.x, element.y))
                nodes_on[element.top].add((element.x, element.y))
            else:
                nodes_on[element.layer].add((element.x, element.y))
        for element in wiring:
            if isinstance(element, Segment):
                self.add_segment(element, nodes_on[element.layer])
            elif isinstance(element, Via):
                self.add_edge((element.bottom, element.x, element.y), (element.top, element.x, element.y), element)
            else:
                self.patches[(element.layer, element.x, element.y)].append(element)
                self.adjacent[(element.layer, element.x, element.y)]

    def add_segment(self, segment, points):
        (x1, y1, e1), (x2, y2, e2) = segment.start, segment.end
        if y1 == y2:
            cuts = sorted({x for x, y in points if y == y1 and min(x1, x2) < x < max(x1, x2)} | {x1, x2})
            ends = [(x, y1) for x in cuts]
        else:
            cuts = sorted({y for x, y in points if x == x1 and min(y1, y2) < y < max(y1, y2)} | {y1, y2})
            ends = [(x1, y) for y in cuts]
        extension = {(x1, y1): e1, (x2, y2): e2}
        for first, second in zip(ends, ends[1:]):
            piece = Segment(segment.layer, (*first, extension.get(first)), (*second, extension.get(second)),
                            segment.taper)
            piece.status = segment.status
            self.add_edge((segment.layer, *first), (segment.layer, *second), piece)

    def add_edge(self, first, second, element):
        key = len(self.edges)
        self.edges[key] = (first, second, element)
        self.adjacent[first].add(key)
        self.adjacent[second].add(key)

    def attach_pins(self, pins):
        """Join each pin to the nodes that lie on its shapes."""
        self.pin_nodes = {}
        for name, boxes in pins.items():
            touching = {node for node in self.adjacent
                        for layer, box in boxes if node[0] == layer and inside(node[1:], box)}
            self.pin_nodes[name] = touching
        return self.pin_nodes

    def components(self, pins):
        """Group the pins by the wiring that joins them."""
        parent = {}

        def find(item):
            while parent.setdefault(item, item) != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        for first, second, _ in self.edges.values():
            parent[find(first)] = find(second)
        for name, nodes in self.pin_nodes.items():
            for node in nodes:
                parent[find(("pin", name))] = find(node)
        groups = defaultdict(list)
        for name in pins:
            groups[find(("pin", name))].append(name)
        return list(groups.values())

    def cut(self, removed, kept):
        """Take away the branches that led only to the removed pins."""
        kept_nodes = set().union(*[self.pin_nodes[name] for name in kept]) if kept else set()
        queue = [node for name in removed for node in self.pin_nodes[name]]
        taken = []
        while queue:
            node = queue.pop()
            if node in kept_nodes or node not in self.adjacent:
                continue
            if len(self.adjacent[node]) > 1:
                continue
            for key in list(self.adjacent[node]):
                first, second, element = self.edges.pop(key)
                other = second if first == node else first
                self.adjacent[other].discard(key)
                taken.append(element)
                queue.append(other)
            del self.adjacent[node]
            taken.extend(self.patches.pop(node, []))
        return taken

    def wiring(self):
        elements = [element for _, _, element in self.edges.values()]
        for node, patches in self.patches.items():
            elements.extend(patches)
        return elements


# Changed-net list

def read_changed(path):
    changed = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or fields[1] not in ("new", "touched"):
                raise RouteError(f"{path}:{number}: unparsed line")
            added = [tuple(pin.rsplit("/", 1)) for pin in fields[2].split()]
            removed = [tuple(pin.rsplit("/", 1)) for pin in fields[3].split()]
            changed[fields[0]] = (fields[1], added, removed)
    if not changed:
        raise RouteError(f"{path}: no changed nets")
    return changed


# Prepare

def prepare(arguments):
    print(f"eco_route: reading {arguments.def_file}")
    design = Design(arguments.def_file)
    library = Library(arguments.lef, design.units)
    geometry = Geometry(library, design.block_vias())
    rules = read_rules(design)
    # The list gives database names, which the DEF may escape
    changed = {plain(name): row for name, row in read_changed(arguments.changed).items()}
    print(f"eco_route: {len(changed)} changed nets in {arguments.changed}")

    nets = design.nets()
    names = {plain(net.name) for net in nets}
    missing = sorted(set(changed) - names)
    if missing:
        raise RouteError(f"changed nets not in {arguments.def_file}: {' '.join(missing[:5])}")
    components = design.components()

    # Hold the unchanged nets, and cut the touched ones back
    held_lines = []
    held_rules = []
    keep_out = []
    route_lines = []
    summary = []
    rule_spacing = read_rules(design, "SPACING")
    region = changed_region(nets, changed, components, design.units)
    for net in nets:
        resolve_vias(net, geometry)
        if plain(net.name) not in changed:
            held_lines.extend(held_statement(net, geometry, rules))
            if net.rule:
                held_rules.append((net.name, net.rule))
                keep_out.extend(rule_keep_out(net, geometry, rules, rule_spacing, library, region))
            continue
        kind, added, removed = changed[plain(net.name)]
        current = {(plain(inst), pin) for inst, pin in net.pins}
        for inst, pin in added:
            if (plain(inst), pin) not in current:
                raise RouteError(f"net {net.name}: added pin {inst}/{pin} is not on it in {arguments.def_file}")
        for inst, pin in removed:
            if (plain(inst), pin) in current:
                raise RouteError(f"net {net.name}: removed pin {inst}/{pin} is still on it")
        if kind == "new":
            if net.wiring:
                raise RouteError(f"new net {net.name} already has wiring")
            route_lines.extend(regular_statement(net, []))
            summary.append(f"{net.name}\tnew\t{len(net.pins)} pins")
            continue
        # Fixed wiring keeps the router off the old wire, which it would
        # otherwise trim where a pin shape already covers it
        wiring, note = cut_branches(net, added, removed, library, components)
        route_lines.extend(regular_statement(net, wiring, "FIXED"))
        summary.append(f"{net.name}\ttouched\t{note}")

    # Write the scratch layout and the held nets under a rule
    base_special = design.section("SPECIALNETS")
    base_count = sum(1 for _ in design.statements("SPECIALNETS"))
    count_held = sum(1 for line in held_lines if line.startswith("    - "))
    count_route = sum(1 for line in route_lines if line.startswith("    - "))
    header = design.header()
    if keep_out:
        header = with_blockages(header, keep_out)
    with open(arguments.out, "w") as out:
        for line in header:
            out.write(line + "\n")
        out.write(f"SPECIALNETS {base_count + count_held} ;\n")
        for line in base_special:
            out.write(line + "\n")
        for line in held_lines:
            out.write(line + "\n")
        out.write("END SPECIALNETS\n")
        out.write(f"NETS {count_route} ;\n")
        for line in route_lines:
            out.write(line + "\n")
        out.write("END NETS\nEND DESIGN\n")
    with open(arguments.held_rules, "w") as out:
        out.write("# Held nets whose rule the special wiring of the scratch layout does not carry\n")
        for name, rule in held_rules:
            out.write(f"{name}\t{rule}\n")
    print(f"eco_route: {count_held} nets held as special wiring, {len(held_rules)} of them under a rule, "
          f"{count_route} left to route")
    print(f"eco_route: {len(keep_out)} routing blockages within ({region[0]} {region[1]}) ({region[2]} {region[3]}) "
          f"keep new wire at the rule's spacing from those")
    for line in summary:
        print("  " + line)
    print(f"eco_route: wrote {arguments.out}")


def changed_region(nets, changed, components, units, margin_um=20):
    """The box of every instance on a changed net, removed pins included, with a margin."""
    xs, ys = [], []
    for net in nets:
        if plain(net.name) not in changed:
            continue
        _, added, removed = changed[plain(net.name)]
        for inst, _ in list(net.pins) + list(removed):
            if plain(inst) in components:
                _, x, y, _ = components[plain(inst)]
                xs.append(x)
                ys.append(y)
    if not xs:
        raise RouteError("no placed instance on the changed nets")
    margin = margin_um * units
    return (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)


def rule_keep_out(net, geometry, rules, rule_spacing, library, region):
    """Blockages that widen a held net's shapes by what its rule's spacing adds to the layer's own.

    Special wiring carries no rule, so the router would keep only the
    layer's spacing from a held clock wire. A new wire kept at that spacing
    from the blockage keeps the rule's spacing from the wire itself.
    """
    boxes, _ = wire_shapes(net.wiring, net.rule, geometry, rules)
    lines = []
    for layer in sorted(boxes):
        spacing = rule_spacing.get(net.rule, {}).get(layer)
        if spacing is None or layer not in library.spacing:
            raise RouteError(f"net {net.name}: no spacing of rule {net.rule} or of the LEF on {layer}")
        grow = spacing - library.spacing[layer]
        if grow <= 0:
            continue
        for xl, yl, xh, yh in boxes[layer]:
            if xh < region[0] or xl > region[2] or yh < region[1] or yl > region[3]:
                continue
            lines.append(f"    - LAYER {layer} RECT ( {xl - grow} {yl - grow} ) ( {xh + grow} {yh + grow} ) ;")
    return lines


def with_blockages(header, lines):
    """Add routing blockages to the BLOCKAGES section of a DEF header, or give it one."""
    header = list(header)
    for number, line in enumerate(header):
        words = line.split()
        if words[:1] == ["BLOCKAGES"] and words[-1] == ";":
            end = header.index("END BLOCKAGES", number)
            header[number] = f"BLOCKAGES {int(words[1]) + len(lines)} ;"
            return header[:end] + lines + header[end:]
    return header + [f"BLOCKAGES {len(lines)} ;"] + lines + ["END BLOCKAGES"]


def cut_branches(net, added, removed, library, components):
    """Cut a touched net's wiring back from each removed pin to where it still serves another pin."""
    if not removed:
        return net.wiring, "keeps its wiring"
    graph = WireGraph(net.wiring)
    pins = {}
    # A pin that the net gains has no wire yet, so it stays out of the cut
    gained = {(plain(inst), pin) for inst, pin in added}
    kept = [(inst, pin) for inst, pin in net.pins if (plain(inst), pin) not in gained]
    for inst, pin in kept + list(removed):
        pins[f"{plain(inst)}/{pin}"] = pin_boxes(library, components, inst, pin)
    graph.attach_pins(pins)
    groups = graph.components(pins)
    if len(groups) != 1:
        sizes = ", ".join(str(len(group)) for group in groups)
        raise RouteError(f"net {net.name}: its wiring joins its pins in {len(groups)} groups ({sizes}), "
                         f"so the branches to cut can't be told")
    removed_names = [f"{plain(inst)}/{pin}" for inst, pin in removed]
    kept_names = [f"{plain(inst)}/{pin}" for inst, pin in kept]
    for name in removed_names:
        if not graph.pin_nodes[name]:
            raise RouteError(f"net {net.name}: no wiring reaches removed pin {name}")
    taken = graph.cut(removed_names, kept_names)
    upper = sorted({layer for element in taken for layer in element_layers(element)} & UPPER_LAYERS)
    if upper:
        raise RouteError(f"net {net.name}: the branches to cut reach {' '.join(upper)}, which must stay as they are")
    wiring = graph.wiring()
    for name in removed_names:
        left = [node for node in graph.pin_nodes[name] if node in graph.adjacent]
        if left:
            raise RouteError(f"net {net.name}: its wiring runs on through removed pin {name} at {left[0]}")
    kept_graph = WireGraph(wiring)
    kept_graph.attach_pins({name: pins[name] for name in kept_names})
    groups = kept_graph.components(kept_names)
    if len(groups) != 1:
        raise RouteError(f"net {net.name}: the cut left its pins in {len(groups)} groups")
    length = sum(centre_length(element) for element in taken) / library.units
    return wiring, f"{len(removed_names)} pins removed, {len(taken)} wiring elements cut, {length:.2f} um of wire"


# Splice

def normalized(design, section):
    statements = {}
    for text in design.statements(section):
        words = text.split()
        statements[words[1]] = " ".join(words)
    return statements


def same_held(before, after):
    """Compare two statements of a held net: its wiring word for word, its pins as sets."""
    def split(text):
        words = text.split()
        at = words.index("+") if "+" in words else len(words)
        pins = {(words[index + 1], words[index + 2]) for index in range(2, at, 4)}
        return pins, words[at:]

    pins_before, wiring_before = split(before)
    pins_after, wiring_after = split(after)
    if wiring_before != wiring_after:
        return False
    if pins_before == pins_after:
        return True
    # The writer gives a pin that every instance of its master connects as ( * pin )
    every = {pin for inst, pin in pins_after if inst == "*"}
    named_after = {(inst, pin) for inst, pin in pins_after if inst != "*"}
    named_before = {(inst, pin) for inst, pin in pins_before if pin not in every or inst == "PIN"}
    return named_after == named_before and all(any(pin == wanted for _, pin in pins_before) for wanted in every)


def element_layers(element):
    if isinstance(element, Via):
        return {element.bottom, element.cut, element.top}
    return {element.layer}


def held_rule_shapes(design, listed):
    """Rectangles of the held nets that had a non-default rule, from their special wiring."""
    shapes = {}
    for text in design.statements("SPECIALNETS"):
        words = text.split()
        if words[1] not in listed:
            continue
        boxes = defaultdict(list)
        for index, word in enumerate(words):
            if word == "SHAPE" and words[index + 2] == "(" and words[index + 6] == "(":
                layer, width = words[index - 3], int(words[index - 2])
                x1, y1, x2, y2 = (int(words[at]) for at in (index + 3, index + 4, index + 7, index + 8))
                half = width // 2
                if y1 == y2:
                    boxes[layer].append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
                else:
                    boxes[layer].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
        shapes[words[1]] = boxes
    missing = sorted(set(listed) - set(shapes))
    if missing:
        raise RouteError(f"held nets under a rule are not in SPECIALNETS: {' '.join(missing[:5])}")
    return shapes


def gap(first, second):
    dx = max(0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0, max(first[1], second[1]) - min(first[3], second[3]))
    return (dx * dx + dy * dy) ** 0.5


def centre_length(element):
    if not isinstance(element, Segment):
        return 0
    return abs(element.end[0] - element.start[0]) + abs(element.end[1] - element.start[1])


def splice(arguments):
    print(f"eco_route: reading {arguments.scratch} and {arguments.routed}")
    scratch = Design(arguments.scratch)
    routed = Design(arguments.routed)
    library = Library(arguments.lef, routed.units)
    block_vias = scratch.block_vias()
    new_vias = sorted(set(routed.block_vias()) - set(block_vias))
    geometry = Geometry(library, {**routed.block_vias(), **block_vias})

    # Placement and blockages as they were
    for section in ("COMPONENTS", "BLOCKAGES"):
        if section not in scratch.spans:
            continue
        if section not in routed.spans or (sorted(" ".join(text.split()) for text in scratch.statements(section))
                                           != sorted(" ".join(text.split()) for text in routed.statements(section))):
            raise RouteError(f"{section} of {arguments.routed} differ from {arguments.scratch}")

    # Held nets as they were
    held_before = normalized(scratch, "SPECIALNETS")
    held_after = normalized(routed, "SPECIALNETS")
    if set(held_before) != set(held_after):
        lost = sorted(set(held_before) - set(held_after))[:5]
        gained = sorted(set(held_after) - set(held_before))[:5]
        raise RouteError(f"held nets differ (lost {lost}, gained {gained})")
    moved = [name for name in held_before if not same_held(held_before[name], held_after[name])]
    if moved:
        raise RouteError(f"{len(moved)} held nets came back changed, the first {moved[0]}")
    print(f"eco_route: {len(held_before)} held nets came back unchanged")

    before = {net.name: net for net in scratch.nets()}
    after = {net.name: net for net in routed.nets()}
    if set(before) != set(after):
        raise RouteError(f"changed nets differ between {arguments.scratch} and {arguments.routed}")
    components = routed.components()
    listed = {}
    for line in open(arguments.held_rules):
        if line.strip() and not line.startswith("#"):
            name, rule = line.rstrip("\n").split("\t")
            listed[name] = rule
    rule_shapes = held_rule_shapes(scratch, listed)
    rule_spacing = read_rules(scratch, "SPACING")
    widths = read_rules(scratch)
    faults = []
    rows = []
    for name in sorted(before):
        old, net = before[name], after[name]
        for item in (old, net):
            resolve_vias(item, geometry)
        if {(plain(inst), pin) for inst, pin in old.pins} != {(plain(inst), pin) for inst, pin in net.pins}:
            faults.append(f"{name}: its pins changed in the route")
            continue
        added = [element for element in net.wiring if element.status == "ROUTED"]
        upper = sorted({layer for element in added for layer in element_layers(element)} & UPPER_LAYERS)
        if upper:
            faults.append(f"{name}: new wiring on {' '.join(upper)}")
        used = {element.name for element in net.wiring if isinstance(element, Via)}
        if used & set(new_vias):
            faults.append(f"{name}: uses vias that the route made ({' '.join(sorted(used & set(new_vias)))})")
        kept = sorted(path_text(element) for element in old.wiring)
        fixed = sorted(path_text(element) for element in net.wiring if element.status == "FIXED")
        if kept != fixed:
            faults.append(f"{name}: its held wire came back changed ({len(kept)} elements before, {len(fixed)} after)")
        # The route saw the held nets without their rule, so keep new wire at the rule's spacing
        new_boxes, _ = wire_shapes(added, net.rule, geometry, widths)
        for held, rule in listed.items():
            for layer, boxes in new_boxes.items():
                spacing = rule_spacing.get(rule, {}).get(layer)
                if not spacing:
                    continue
                near = [(box, other) for box in boxes for other in rule_shapes[held].get(layer, [])
                        if gap(box, other) < spacing]
                if near:
                    box, other = near[0]
                    faults.append(f"{name}: new wire on {layer} at {box[0]} {box[1]} lies {gap(box, other):.0f} from "
                                  f"{held}, whose rule {rule} asks for {spacing}")
        pins = {f"{plain(inst)}/{pin}": pin_boxes(library, components, inst, pin) for inst, pin in net.pins}
        graph = WireGraph(net.wiring)
        graph.attach_pins(pins)
        groups = graph.components(pins)
        if len(groups) != 1:
            faults.append(f"{name}: its wiring joins its {len(pins)} pins in {len(groups)} groups")
        layers = sorted({element.layer for element in added if not isinstance(element, Via)},
                        key=library.layer_order.index)
        rows.append((name, "touched" if old.wiring else "new", len(pins),
                     sum(centre_length(element) for element in old.wiring) / routed.units,
                     sum(centre_length(element) for element in added) / routed.units,
                     sum(1 for element in added if isinstance(element, Via)), " ".join(layers) or "-"))
    if faults:
        for fault in faults:
            print(f"  {fault}")
        raise RouteError(f"{len(faults)} faults in the changed nets of {arguments.routed}")

    # Wiring of each changed net, old and new, for the database
    with open(arguments.out, "w") as out:
        out.write(f"# Wiring of the changed nets, written by scripts/eco_route.py splice from {arguments.routed}\n")
        for line in routed.lines[:routed.spans["COMPONENTS"][0]]:
            if line.split()[:1] in (["VERSION"], ["DIVIDERCHAR"], ["BUSBITCHARS"], ["DESIGN"], ["UNITS"]):
                out.write(line + "\n")
        out.write(f"NETS {len(after)} ;\n")
        for name in sorted(after):
            for line in regular_statement(after[name], status="ROUTED"):
                out.write(line + "\n")
        out.write("END NETS\nEND DESIGN\n")
    with open(arguments.summary, "w") as out:
        out.write("# net\tkind\tpins\told wire (um)\tadded wire (um)\tadded vias\tadded layers\n")
        for row in rows:
            out.write("\t".join(f"{value:.2f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    print(f"eco_route: {'net':<24} {'kind':<8} {'pins':>4} {'old um':>8} {'added um':>9} {'vias':>5}  layers")
    for name, kind, count, old_length, added_length, vias, layers in rows:
        print(f"eco_route: {name:<24} {kind:<8} {count:>4} {old_length:>8.2f} {added_length:>9.2f} {vias:>5}  {layers}")
    total = sum(row[4] for row in rows)
    print(f"eco_route: {total:.2f} um of wire added to {len(rows)} nets, none of it on M7 to M9")
    print(f"eco_route: wrote {arguments.out} and {arguments.summary}")


def compare(arguments):
    """Compare the wiring of the listed nets in two DEF files shape by shape."""
    first = Design(arguments.first)
    second = Design(arguments.second)
    library = Library(arguments.lef, first.units)
    geometry = Geometry(library, {**first.block_vias(), **second.block_vias()})
    wanted = None
    if arguments.nets:
        wanted = {plain(line.split("\t")[0]) for line in open(arguments.nets)
                  if line.strip() and not line.startswith("#")}
    shapes = []
    for design in (first, second):
        nets = {}
        rules = read_rules(design) or read_rules(first)
        for text in design.statements("NETS"):
            name = plain(text.split()[1])
            if wanted is not None and name not in wanted:
                continue
            net = parse_net(text)
            resolve_vias(net, geometry)
            boxes, vias = wire_shapes(net.wiring, net.rule, geometry, rules)
            nets[name] = ({layer: sorted(items) for layer, items in boxes.items()}, sorted(vias))
        shapes.append(nets)
    names = set(shapes[0]) | set(shapes[1])
    if wanted is not None:
        names |= wanted
    differ = [name for name in sorted(names) if shapes[0].get(name) != shapes[1].get(name)]
    for name in differ[:10]:
        print(f"  {name}: wiring differs")
    if differ:
        raise RouteError(f"{len(differ)} of {len(names)} nets differ between {arguments.first} and {arguments.second}")
    print(f"eco_route: the wiring of {len(names)} nets is the same in {arguments.first} and {arguments.second}")


def read_violations(path):
    """Read a rule check report into a list of violations, each its type, sources and box."""
    violations = []
    current = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                current = [line.split(":", 1)[1].strip(), "", ""]
                violations.append(current)
            elif line.startswith("srcs:") and current:
                current[1] = " ".join(sorted(line.split(":", 1)[1].split()))
            elif line.startswith("bbox") and current:
                current[2] = line.split("=", 1)[1].strip()
            elif line:
                raise RouteError(f"{path}: unparsed line {line}")
    return [tuple(violation) for violation in violations]


def drc(arguments):
    """Find the violations of the ECO's check that the base layout's check of the same box lacks."""
    base = read_violations(arguments.base)
    eco = read_violations(arguments.eco)
    left = list(base)
    added = []
    for violation in eco:
        if violation in left:
            left.remove(violation)
        else:
            added.append(violation)
    print(f"eco_route: {len(base)} violations in the base layout's box, {len(eco)} in the ECO's")
    for kind, sources, box in added[:20]:
        print(f"  new: {kind}, {sources}, {box}")
    if added:
        raise RouteError(f"{len(added)} violations are new in {arguments.eco}")
    print(f"eco_route: no new violation in {arguments.eco}")


def main():
    parser = argparse.ArgumentParser(description="Route the changed nets of a metal-only ECO around held wiring")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="write the DEF in which every unchanged net is held")
    step.add_argument("--def", dest="def_file", required=True, help="DEF of the rewired layout")
    step.add_argument("--changed", required=True, help="changed-net list")
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--held-rules", required=True, help="list of held nets under a non-default rule")
    step = commands.add_parser("splice", help="check the route and write the changed nets' wiring")
    step.add_argument("--scratch", required=True, help="DEF that the route started from")
    step.add_argument("--routed", required=True, help="DEF that the route wrote")
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--out", required=True, help="wiring of the changed nets")
    step.add_argument("--summary", required=True, help="table of the added wire by net")
    step.add_argument("--held-rules", required=True, help="list of held nets under a non-default rule, from prepare")
    step = commands.add_parser("compare", help="compare the wiring of nets in two DEF files")
    step.add_argument("--first", required=True)
    step.add_argument("--second", required=True)
    step.add_argument("--nets", help="changed-net list whose nets are compared; all nets without it")
    step.add_argument("--lef", nargs="+", required=True)
    step = commands.add_parser("drc", help="compare the rule check of the ECO's layout with the base layout's")
    step.add_argument("--base", required=True, help="report of the base layout")
    step.add_argument("--eco", required=True, help="report of the ECO's layout over the same box")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    try:
        {"prepare": prepare, "splice": splice, "compare": compare, "drc": drc}[arguments.command](arguments)
    except RouteError as error:
        sys.exit(f"eco_route: FAIL, {error}")


if __name__ == "__main__":
    main()
