#!/usr/bin/env python3
# ============================================================================
# metal_wires.py: cuts and splices routed wires in a DEF
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict


# ----------------------------------------------------------------------------
# LEF pins
# ----------------------------------------------------------------------------
def read_lef_pins(paths, units):
    """Pin rectangles of every macro, in database units relative to its origin."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0, 0), "pins": defaultdict(list)}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer:
                x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
                macro["pins"][pin].append((layer, x1, y1, x2, y2))
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin, layer = None, None
                elif words[1] in macros:
                    macro = None
    return macros


def place_rect(rect, origin, orientation, size):
    layer, x1, y1, x2, y2 = rect
    x, y = origin
    width, height = size
    if orientation == "N":
        box = (x + x1, y + y1, x + x2, y + y2)
    elif orientation == "S":
        box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    elif orientation == "FN":
        box = (x + width - x2, y + y1, x + width - x1, y + y2)
    elif orientation == "FS":
        box = (x + x1, y + height - y2, x + x2, y + height - y1)
    else:
        raise SystemExit("metal_wires: orientation %s is not handled" % orientation)
    return (layer,) + box


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
class Def:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.units = 1000
        self.components = {}
        self.vias = {}
        self.nets = {}
        self.net_order = []
        self._scan()

    def _scan(self):
        section = None
        index = 0
        lines = self.lines
        while index < len(lines):
            line = lines[index]
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
            if words and words[0] in ("COMPONENTS", "NETS", "VIAS", "SPECIALNETS", "PINS") and len(words) >= 2:
                section = words[0]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == section:
                if section == "NETS":
                    self.nets_end = index
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"]:
                text = line
                while not text.rstrip().endswith(";"):
                    index += 1
                    text += " " + lines[index]
                match = re.search(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    self.components[match.group(1).replace("\\", "")] = (match.group(2), (int(match.group(3)), int(match.group(4))),
                                                       match.group(5))
            elif section == "VIAS" and words[:1] == ["-"]:
                name = words[1]
                text = line
                while not text.rstrip().endswith(";"):
                    index += 1
                    text += " " + lines[index]
                layers = []
                for layer in re.findall(r"\+ RECT (\S+)", text):
                    if layer not in layers:
                        layers.append(layer)
                layers_match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                if layers_match:
                    layers = [layers_match.group(1), layers_match.group(2), layers_match.group(3)]
                self.vias[name] = layers
            elif section == "NETS" and words[:1] == ["-"]:
                start = index
                while not lines[index].rstrip().endswith(";"):
                    index += 1
                self.nets[words[1].replace("\\", "")] = (start, index)
                self.net_order.append(words[1].replace("\\", ""))
            index += 1

    def net_text(self, name):
        start, end = self.nets[name]
        return self.lines[start:end + 1]


def split_net(lines):
    """Header (name, pins, properties) and the routed elements of a net, one string each."""
    text = " ".join(line.strip() for line in lines)
    text = text.rstrip()
    if text.endswith(";"):
        text = text[:-1].rstrip()
    routed = text.find("+ ROUTED ")
    if routed < 0:
        return text, [], ""
    header = text[:routed].rstrip()
    body = text[routed + len("+ ROUTED "):]
    # Properties after the wiring are kept apart
    tail = ""
    tail_match = re.search(r" \+ (?!RECT)(?:SOURCE|USE|WEIGHT|PROPERTY|SHIELDNET|NONDEFAULTRULE)\b", body)
    if tail_match:
        tail = body[tail_match.start():]
        body = body[:tail_match.start()]
    elements = [element.strip() for element in re.split(r"\bNEW\b", body) if element.strip()]
    return header, elements, tail


POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")


def parse_element(element, vias, tech_vias):
    """One routed element as (kind, layer, geometry). Only the forms that the router writes are read."""
    words = element.split()
    layer = words[0]
    rest = element[len(layer):].strip()
    for keyword in ("MASK", "TAPER", "STYLE", "VIRTUAL", "TAPERRULE"):
        if re.search(r"\b%s\b" % keyword, rest):
            raise SystemExit("metal_wires: unread routing form '%s'" % element)
    points = []
    last = None
    for match in POINT.finditer(rest):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        points.append((x, y))
        last = (x, y)
    leftover = POINT.sub(" ", rest)
    rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", leftover)
    leftover = re.sub(r"RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)", " ", leftover).split()
    if rect and len(points) == 1 and not leftover:
        return ("patch", layer, points[0])
    if len(points) == 2 and not leftover:
        return ("wire", layer, (points[0], points[1]))
    if len(points) == 1 and len(leftover) == 1:
        name = leftover[0]
        layers = vias.get(name) or tech_vias.get(name)
        if not layers:
            raise SystemExit("metal_wires: via %s has no layers" % name)
        return ("via", (layers[0], layers[-1]), points[0])
    raise SystemExit("metal_wires: unread routing element '%s'" % element)


def read_tech_vias(lef_path):
    vias = {}
    name = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["VIA"]:
            name = words[1]
            vias[name] = []
        elif name and words[:1] == ["LAYER"]:
            vias[name].append(words[1])
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return vias


# ----------------------------------------------------------------------------
# Wire graph of one net
# ----------------------------------------------------------------------------
def on_segment(point, segment):
    (x1, y1), (x2, y2) = segment
    x, y = point
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def build_graph(parsed):
    """Splits wires at every node that lies on them. Returns pieces (element index, kind, nodes)."""
    nodes_by_layer = defaultdict(set)
    for kind, layer, geometry in parsed:
        if kind == "wire":
            for point in geometry:
                nodes_by_layer[layer].add(point)
        elif kind == "via":
            nodes_by_layer[layer[0]].add(geometry)
            nodes_by_layer[layer[1]].add(geometry)
        else:
            nodes_by_layer[layer].add(geometry)
    pieces = []
    for index, (kind, layer, geometry) in enumerate(parsed):
        if kind == "wire":
            inner = sorted(point for point in nodes_by_layer[layer] if on_segment(point, geometry))
            for first, second in zip(inner, inner[1:]):
                pieces.append((index, "wire", layer, ((layer,) + first, (layer,) + second)))
        elif kind == "via":
            pieces.append((index, "via", layer, ((layer[0],) + geometry, (layer[1],) + geometry)))
        else:
            pieces.append((index, "patch", layer, ((layer,) + geometry,)))
    return pieces


def inside(node, rects):
    layer, x, y = node
    return any(rect[0] == layer and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4] for rect in rects)


def touches(piece, rects):
    index, kind, layer, nodes = piece
    if kind == "wire":
        (_, x1, y1), (_, x2, y2) = nodes
        box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        return any(rect[0] == layer and box[0] <= rect[3] and rect[1] <= box[2] and box[1] <= rect[4]
                   and rect[2] <= box[3] for rect in rects)
    return any(inside(node, rects) for node in nodes)


def cut_net(lines, removed_rects, kept_pins, vias, tech_vias, layers):
    """Removes the wires that touch pins which left the net and those that
    led only to them. Returns the new lines, the count of removed pieces and
    the kept pins that the cut parted from the rest of the net."""
    header, elements, tail = split_net(lines)
    if not elements:
        return lines, 0, []
    parsed = [parse_element(element, vias, tech_vias) for element in elements]
    pieces = build_graph(parsed)
    at_node = defaultdict(set)
    for number, piece in enumerate(pieces):
        for node in piece[3]:
            at_node[node].add(number)
    kept_rects = [rect for rects in kept_pins.values() for rect in rects]

    # Shapes on a pin that left go first, then what led only to them
    removed = set(number for number, piece in enumerate(pieces) if touches(piece, removed_rects))
    frontier = [node for number in removed for node in pieces[number][3]]
    seen = set()
    while frontier:
        node = frontier.pop()
        if node in seen:
            continue
        seen.add(node)
        if inside(node, kept_rects):
            continue
        live = [number for number in at_node[node] if number not in removed]
        carrying = [number for number in live if pieces[number][1] != "patch"]
        if len(carrying) > 1:
            continue
        for number in live:
            removed.add(number)
            for other in pieces[number][3]:
                if other != node:
                    frontier.append(other)
    if not removed:
        return lines, 0, []

    # Where the cut parts the net, the part that reaches most pins stays and
    # the pins of the others are routed again.
    parent = {}

    def root(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for number, piece in enumerate(pieces):
        if number in removed:
            continue
        first = root(piece[3][0])
        for node in piece[3][1:]:
            parent[root(node)] = first
    pin_parts = {}
    for pin, rects in kept_pins.items():
        pin_parts[pin] = set(root(piece[3][0]) for number, piece in enumerate(pieces)
                             if number not in removed and touches(piece, rects))
    counts = defaultdict(int)
    for parts in pin_parts.values():
        for part in parts:
            counts[part] += 1
    main = max(counts, key=lambda part: counts[part]) if counts else None
    reconnect = sorted(pin for pin, parts in pin_parts.items() if main not in parts)
    for number, piece in enumerate(pieces):
        if number not in removed and root(piece[3][0]) != main:
            removed.add(number)

    for number in removed:
        index, kind, layer, nodes = pieces[number]
        for name in ([layer] if kind != "via" else list(layer) + vias.get(elements[index].split()[-1], [])
                     + tech_vias.get(elements[index].split()[-1], [])):
            if name not in layers:
                raise SystemExit("metal_wires: the cut would remove a shape on %s: %s" % (name, elements[index]))

    # Elements are written again from the pieces that are left
    kept_text = []
    written_patch = set()
    for number, (index, kind, layer, nodes) in enumerate(pieces):
        if number in removed:
            continue
        if kind == "wire":
            (_, x1, y1), (_, x2, y2) = nodes
            kept_text.append("%s ( %d %d ) ( %d %d )" % (layer, x1, y1, x2, y2))
        elif kind == "via":
            kept_text.append(elements[index])
        elif index not in written_patch:
            kept_text.append(elements[index])
            written_patch.add(index)
    if not kept_text:
        out = [header + (" " + tail if tail else "") + " ;"]
        return out, len(removed), reconnect
    out = [header, "      + ROUTED " + kept_text[0]]
    out += ["      NEW " + text for text in kept_text[1:]]
    if tail:
        out.append("      " + tail)
    out[-1] += " ;"
    return out, len(removed), reconnect


def pin_rects(definition, macros, inst, pin):
    if inst not in definition.components:
        raise SystemExit("metal_wires: instance %s is not in the DEF" % inst)
    master, origin, orientation = definition.components[inst]
    macro = macros.get(master)
    if macro is None or pin not in macro["pins"]:
        raise SystemExit("metal_wires: pin %s of %s (%s) is not in the LEF" % (pin, inst, master))
    return [place_rect(rect, origin, orientation, macro["size"]) for rect in macro["pins"][pin]]


def net_pins(header):
    return [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", header)]


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def command_cut(args):
    definition = Def(args.def_in)
    macros = read_lef_pins(args.lef, definition.units)
    tech_vias = read_tech_vias(args.lef[0])
    removals = defaultdict(list)
    for line in open(args.removed):
        words = line.split()
        if len(words) == 3:
            removals[words[0].replace("\\", "")].append((words[1].replace("\\", ""), words[2]))
        elif words:
            raise SystemExit("metal_wires: unread line in %s: %s" % (args.removed, line.strip()))
    replaced = {}
    total = 0
    reconnect = []
    for net, pins in removals.items():
        if net not in definition.nets:
            raise SystemExit("metal_wires: net %s is not in the DEF" % net)
        lines = definition.net_text(net)
        header = split_net(lines)[0]
        removed_rects = []
        for inst, pin in pins:
            removed_rects += pin_rects(definition, macros, inst, pin)
        kept_pins = {}
        for inst, pin in net_pins(header):
            if inst == "PIN":
                raise SystemExit("metal_wires: net %s reaches a port, which the cut does not handle" % net)
            if (inst, pin) not in pins:
                kept_pins[(inst, pin)] = pin_rects(definition, macros, inst, pin)
        new_lines, count, parted = cut_net(lines, removed_rects, kept_pins, definition.vias, tech_vias,
                                           args.layers)
        if count == 0:
            raise SystemExit("metal_wires: no wire of %s reaches %s" % (net, " ".join("/".join(p) for p in pins)))
        replaced[net] = new_lines
        total += count
        reconnect += [(net,) + pin for pin in parted]
        print("cut: %s loses %d pieces to %s%s" % (net, count, " ".join("/".join(p) for p in pins),
                                                   ", parts %d pins" % len(parted) if parted else ""))
    write_replaced(definition, replaced, args.def_out)
    with open(args.reconnect, "w") as handle:
        for line in reconnect:
            handle.write(" ".join(line) + "\n")
    print("cut: %d pins to route again where the cut parted a net" % len(reconnect))
    print("cut: %d nets, %d pieces" % (len(replaced), total))


def write_replaced(definition, replaced, path):
    starts = {definition.nets[name][0]: name for name in replaced}
    out = []
    index = 0
    lines = definition.lines
    while index < len(lines):
        if index in starts:
            name = starts[index]
            out += replaced[name]
            index = definition.nets[name][1] + 1
            continue
        out.append(lines[index])
        index += 1
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def drop_repeats(old_elements, new_elements, vias, tech_vias):
    """New wiring where it repeats the old at the pin it starts from: equal vias
    and patches are dropped, and wires are cut back to where the old ones end."""
    old_parsed = [parse_element(element, vias, tech_vias) for element in old_elements]
    old_text = set(" ".join(element.split()) for element in old_elements)
    old_wires = [(layer, geometry) for kind, layer, geometry in old_parsed if kind == "wire"]
    kept = []
    for element in new_elements:
        kind, layer, geometry = parse_element(element, vias, tech_vias)
        if kind != "wire":
            if " ".join(element.split()) not in old_text:
                kept.append(element)
            continue
        (x1, y1), (x2, y2) = geometry
        horizontal = y1 == y2
        low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
        pieces = [(low, high)]
        for old_layer, ((a1, b1), (a2, b2)) in old_wires:
            if old_layer != layer:
                continue
            if horizontal and b1 == b2 == y1:
                covered = (min(a1, a2), max(a1, a2))
            elif not horizontal and a1 == a2 == x1:
                covered = (min(b1, b2), max(b1, b2))
            else:
                continue
            left = []
            for start, end in pieces:
                if covered[1] <= start or covered[0] >= end:
                    left.append((start, end))
                    continue
                if start < covered[0]:
                    left.append((start, covered[0]))
                if end > covered[1]:
                    left.append((covered[1], end))
            pieces = left
        for start, end in pieces:
            if start == end:
                continue
            if horizontal:
                kept.append("%s ( %d %d ) ( %d %d )" % (layer, start, y1, end, y1))
            else:
                kept.append("%s ( %d %d ) ( %d %d )" % (layer, x1, start, x1, end))
    return kept


def element_layers(element, vias, tech_vias):
    name = element.split()[-1]
    layers = [element.split()[0]]
    layers += vias.get(name, []) + tech_vias.get(name, [])
    return layers


def command_splice(args):
    """The routed session's wires replace those of each changed net. Wires
    on the held layers must be the same before and after."""
    definition = Def(args.def_in)
    routed = Def(args.routed)
    tech_vias = read_tech_vias(args.tech_lef)
    names = [line.split()[0].replace("\\", "") for line in open(args.nets) if line.split()]
    replaced = {}
    kept_total = 0
    old_total = 0
    for name in names:
        if name not in routed.nets or name not in definition.nets:
            raise SystemExit("metal_wires: net %s is missing from a DEF" % name)
        _, new_elements, _ = split_net(routed.net_text(name))
        header, old_elements, tail = split_net(definition.net_text(name))
        if not new_elements:
            raise SystemExit("metal_wires: the router left %s without wires" % name)

        def canonical(elements, table):
            out = []
            for element in elements:
                kind, layer, geometry = parse_element(element, table, tech_vias)
                if kind == "wire":
                    geometry = tuple(sorted(geometry))
                out.append((kind, layer, geometry, element.split()[-1] if kind == "via" else ""))
            return out

        old_set = canonical(old_elements, definition.vias)
        new_set = canonical(new_elements, routed.vias)
        old_held = sorted(item for item, element in zip(old_set, old_elements)
                          if any(layer not in args.layers for layer in element_layers(element, definition.vias, tech_vias)))
        new_held = sorted(item for item, element in zip(new_set, new_elements)
                          if any(layer not in args.layers for layer in element_layers(element, routed.vias, tech_vias)))
        if old_held != new_held:
            raise SystemExit("metal_wires: the router changed %s on held layers" % name)
        kept = len(set(old_set) & set(new_set))
        kept_total += kept
        old_total += len(old_set)
        lines = [header, "      + ROUTED " + new_elements[0]] + ["      NEW " + text for text in new_elements[1:]]
        if tail:
            lines.append("      " + tail)
        lines[-1] += " ;"
        replaced[name] = lines
        print("splice: %s keeps %d of %d old elements, %d in all" % (name, kept, len(old_set), len(new_set)))
    write_replaced(definition, replaced, args.def_out)
    print("splice: %d nets, %d of %d old elements kept" % (len(replaced), kept_total, old_total))


def command_cells(args):
    start = Def(args.start).components
    final = Def(args.final).components
    problems = []
    for name in sorted(set(start) | set(final)):
        if name not in final:
            problems.append("removed %s" % name)
        elif name not in start:
            problems.append("added %s" % name)
        elif start[name] != final[name]:
            problems.append("changed %s: %s to %s" % (name, start[name], final[name]))
    for problem in problems[:20]:
        print("cells: " + problem)
    if problems:
        raise SystemExit("metal_wires: %d cells differ between the layouts" % len(problems))
    print("cells: %d cells, the same masters, places and orientations in both layouts" % len(start))


def command_names(args):
    text = open(args.netlist).read()
    for line in open(args.map):
        words = line.split()
        if not words:
            continue
        spare, register = words
        pattern = re.compile(r"(?<![\\\w$])%s(?![\w$])" % re.escape(spare))
        if len(pattern.findall(text)) != 1:
            raise SystemExit("metal_wires: %s is not named once in %s" % (spare, args.netlist))
        text = pattern.sub(lambda match: "\\%s " % register, text)
    with open(args.out, "w") as handle:
        handle.write(text)


def command_blockers(args):
    """The used spares nearest to the violations that a route left."""
    used = []
    for line in open(args.used):
        words = line.split()
        if len(words) >= 5:
            used.append((words[0], float(words[-2]), float(words[-1])))
    names = []
    for match in re.finditer(r"bbox = \(\s*(-?[\d.]+), (-?[\d.]+)\s*\) - \(\s*(-?[\d.]+), (-?[\d.]+)\s*\)",
                             open(args.drc).read()):
        x = (float(match.group(1)) + float(match.group(3))) / 2
        y = (float(match.group(2)) + float(match.group(4))) / 2
        if not used:
            break
        name, distance = min(((item[0], abs(item[1] - x) + abs(item[2] - y)) for item in used),
                             key=lambda pair: pair[1])
        if distance <= args.reach and name not in names:
            names.append(name)
    if not names:
        raise SystemExit("metal_wires: no used spare lies within %.1f um of a violation" % args.reach)
    print("\n".join(names))


def main():
    parser = argparse.ArgumentParser(description="Cut and splice routed wires of a DEF.")
    sub = parser.add_subparsers(dest="command", required=True)
    cut = sub.add_parser("cut", help="remove the wires that led only to pins that left their nets")
    cut.add_argument("--def", dest="def_in", required=True)
    cut.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    cut.add_argument("--removed", required=True, help="lines of NET INSTANCE PIN, the pins that left each net")
    cut.add_argument("--layers", nargs="+", required=True, help="layers that the cut may remove shapes from")
    cut.add_argument("--reconnect", required=True, help="file for the kept pins that the cut parted, NET INSTANCE PIN")
    cut.add_argument("--out", dest="def_out", required=True)
    names = sub.add_parser("names", help="give spare flops the register names of a map, in a netlist copy")
    names.add_argument("--netlist", required=True)
    names.add_argument("--map", required=True, help="lines of SPARE REGISTER, the register's full netlist name")
    names.add_argument("--out", required=True)
    blockers = sub.add_parser("blockers", help="name the used spares nearest to a route's violations")
    blockers.add_argument("--drc", required=True)
    blockers.add_argument("--used", required=True, help="the connections' list of used spares, places in um")
    blockers.add_argument("--reach", type=float, default=2.0)
    cells = sub.add_parser("cells", help="fail unless two DEFs place the same cells, masters and orientations")
    cells.add_argument("--start", required=True)
    cells.add_argument("--final", required=True)
    splice = sub.add_parser("splice", help="append the wires of routed nets to the same nets of a DEF")
    splice.add_argument("--def", dest="def_in", required=True)
    splice.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
    splice.add_argument("--nets", required=True, help="names of the nets to take, one a line")
    splice.add_argument("--tech-lef", required=True, help="technology LEF, for its vias")
    splice.add_argument("--layers", nargs="+", required=True, help="layers that the new wires may use")
    splice.add_argument("--out", dest="def_out", required=True)
    args = parser.parse_args()
    if args.command == "cut":
        command_cut(args)
    elif args.command == "blockers":
        command_blockers(args)
    elif args.command == "names":
        command_names(args)
    elif args.command == "cells":
        command_cells(args)
    else:
        command_splice(args)


if __name__ == "__main__":
    main()
