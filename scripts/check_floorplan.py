#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed layout against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

SPARE_PREFIX = "spare_"
SPARE_SHARE = 1.0
SPARE_TOLERANCE = 0.2
PARK_MASTER = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_make_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    # Settings that depend on the level are exported by make, so the
    # environment takes precedence over the file's text.
    for name in settings:
        if name in os.environ:
            settings[name] = os.environ[name]
    return settings


def read_pin_order(path):
    order = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            edge, port = line.split()
            order.append((edge, port))
    return order


def read_lef_masters(paths):
    """Size, class and pin directions of every master."""
    masters = {}
    for path in paths:
        name = pin = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE" and name is None:
                masters["site " + site] = {"size": (float(words[1]), float(words[3]))}
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


class Layout:
    """The parts of a DEF that the checks read."""

    def __init__(self, path, row_height):
        self.row_height = row_height
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routed_layers = defaultdict(set)
        self.special_layers = defaultdict(set)
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x, y, count, step = (int(value) for value in row.groups())
            self.rows.append((x / self.units, y / self.units,
                              (x + count * step) / self.units, y / self.units + self.row_height))

        section = self._section(text, "COMPONENTS")
        for statement in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = None
            orientation = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units)
                orientation = place.group(4)
            self.components[unescape(name)] = {"master": master, "location": location, "orient": orientation}

        section = self._section(text, "PINS")
        for statement in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+\+ NET", statement)
            if not match:
                continue
            layer = re.search(r"\+ LAYER (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            if re.search(r"\+ USE (POWER|GROUND)", statement):
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[unescape(match.group(1))] = {
                "layer": layer.group(1) if layer else None,
                "direction": direction.group(1) if direction else None,
                "location": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
            }

        section = self._section(text, "NETS")
        for statement in section.split(";"):
            match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, rest = match.groups()
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", rest.split("+")[0])]
            self.nets[unescape(name)] = connections
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest):
                self.routed_layers[layer].add(unescape(name))

        section = self._section(text, "SPECIALNETS")
        for statement in section.split(";"):
            match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
            if match:
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", match.group(2)):
                    self.special_layers[layer].add(match.group(1))

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------


def box_of(component, masters):
    x, y = component["location"]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clipped_area(box, window):
    return area((max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3])))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print("%-4s  %-28s %s" % ("PASS" if good else "FAIL", name, detail))
        if good:
            self.passed += 1
        else:
            self.failed += 1


def is_macro(component, masters):
    return masters[component["master"]]["class"].startswith("BLOCK")


def is_cell(component, masters):
    return masters[component["master"]]["class"].startswith("CORE")


def is_physical(component, masters):
    return masters[component["master"]]["class"] in ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


def check_outline(report, layout, floorplan, masters, settings):
    core = layout.core()
    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height
    aspect = width / height
    target = float(settings["CORE_ASPECT_RATIO"])
    report.item("outline aspect", abs(aspect / target - 1.0) <= 0.01,
                "core %.3f x %.3f um, %.3f:1 (target %.1f:1 within 1%%)" % (width, height, aspect, target))

    used = 0.0
    for name, component in floorplan.components.items():
        if name.startswith(SPARE_PREFIX):
            continue
        width_master, height_master = masters[component["master"]]["size"]
        used += width_master * height_master
    utilization = 100.0 * used / core_area
    die = layout.die
    frozen_die = [float(value) for value in settings["DIE_AREA"].split()]
    frozen_core = [float(value) for value in settings["CORE_AREA"].split()]
    same = all(abs(a - b) < 0.0005 for a, b in zip(list(die) + list(core), frozen_die + frozen_core))
    report.item("frozen outline", same,
                "die %.3f x %.3f um, core %.3f x %.3f um (DIE_AREA %s, CORE_AREA %s)" %
                (die[2] - die[0], die[3] - die[1], width, height, settings["DIE_AREA"], settings["CORE_AREA"]))
    target = float(settings["CORE_UTILIZATION"])
    report.item("starting utilization", abs(utilization - target) <= 0.5,
                "%.2f%% of the core with scan flops and macros, without spare cells (target %.0f%% within 0.5)"
                % (utilization, target))

    placed = sum(area(box_of(component, masters)) for component in layout.components.values()
                 if component["location"] is not None)
    report.item("placed utilization", placed / core_area <= 0.70,
                "%.2f%% with taps, repair buffers, scan buffers and spare cells (at most 70%%)"
                % (100.0 * placed / core_area))

    # Spare cells, tie cells included, are judged against the other placed
    # cells, taps and fill left out.
    spares = [component for name, component in layout.components.items()
              if name.startswith(SPARE_PREFIX) and component["location"] is not None]
    others = sum(1 for name, component in layout.components.items()
                 if not name.startswith(SPARE_PREFIX) and component["location"] is not None
                 and is_cell(component, masters) and not is_physical(component, masters))
    spare_area = sum(area(box_of(component, masters)) for component in spares)
    share = 100.0 * len(spares) / others if others else 0.0
    report.item("spare cells", abs(share - SPARE_SHARE) <= SPARE_TOLERANCE,
                "%d cells, %.1f um2, %.2f%% of the core; %.2f%% of the %d other placed cells (target %.0f%% within %.1f)"
                % (len(spares), spare_area, 100.0 * spare_area / core_area, share, others, SPARE_SHARE,
                   SPARE_TOLERANCE))


def tlb_position(name):
    bank = re.search(r"bank[^0-9]*([0-9]+)", name)
    way = re.search(r"way[^0-9]*([0-9]+)", name)
    return (int(bank.group(1)), int(way.group(1))) if bank and way else None


def check_macros(report, layout, masters, settings):
    core = layout.core()
    halo = float(settings["MACRO_ROWS_HALO"])
    gap = float(settings.get("MACRO_GAP", 0.0))
    way_gap = float(settings.get("WAY_GAP", gap))
    macros = {name: component for name, component in layout.components.items() if is_macro(component, masters)}
    # Where the TLB ways share the parked store's master, the name alone
    # tells them apart.
    tlb_master = settings.get("TLB_MACRO", "fakeram7_128x64")
    park_placement = settings.get("PARK_PLACEMENT", "corner")
    tlb = {}
    park = []
    for name, component in macros.items():
        if component["master"] == tlb_master and (tlb_master != PARK_MASTER or tlb_position(name)):
            tlb[tlb_position(name)] = name
        elif component["master"] == PARK_MASTER:
            park.append(name)
    report.item("macro count", len(tlb) == 8 and None not in tlb and len(park) == 2,
                "%d TLB SRAMs by bank and way, %d parked-store SRAMs" % (len(tlb), len(park)))
    if len(tlb) != 8 or None in tlb or len(park) != 2:
        return {}

    boxes = {name: box_of(component, masters) for name, component in macros.items()}
    faults = []
    for (bank, way), name in sorted(tlb.items()):
        wanted = "FN" if bank < 2 else "N"
        if macros[name]["orient"] != wanted:
            faults.append("%s is %s, not %s" % (name, macros[name]["orient"], wanted))
        if way == 0 and abs(boxes[name][3] - core[3]) > 0.001:
            faults.append("%s is not flush with the north edge" % name)
        if way == 1 and abs(boxes[name][3] + way_gap - boxes[tlb[(bank, 0)]][1]) > 0.001:
            faults.append("%s is not %.2f um below way 0" % (name, way_gap))
        if bank > 0 and boxes[name][0] <= boxes[tlb[(bank - 1, way)]][2]:
            faults.append("bank %d is not east of bank %d" % (bank, bank - 1))
    if park_placement == "column":
        park.sort(key=lambda name: -boxes[name][3])
        upper, lower = park
        if macros[upper]["orient"] != "N" or macros[lower]["orient"] != "N":
            faults.append("parked SRAMs are %s and %s, not R0" % (macros[upper]["orient"], macros[lower]["orient"]))
        if abs(boxes[upper][2] - core[2]) > 0.001 or abs(boxes[upper][3] - core[3]) > 0.001:
            faults.append("the parked column does not start at the north-east corner")
        if abs(boxes[lower][0] - boxes[upper][0]) > 0.001 or abs(boxes[lower][3] + gap - boxes[upper][1]) > 0.001:
            faults.append("the lower parked SRAM is not %.2f um below the upper one" % gap)
        west = upper
        placement = "parked pair stacked at the east edge facing west"
    else:
        park.sort(key=lambda name: boxes[name][0])
        west, east = park
        if macros[west]["orient"] != "FN" or macros[east]["orient"] != "N":
            faults.append("parked SRAMs are %s and %s, not MY and R0" % (macros[west]["orient"], macros[east]["orient"]))
        if abs(boxes[east][2] - core[2]) > 0.001 or abs(boxes[east][3] - core[3]) > 0.001:
            faults.append("the parked pair is not in the north-east corner")
        placement = "parked pair facing at the north-east"
    if boxes[west][0] < max(box[2] for name, box in boxes.items() if name in tlb.values()) + gap - 0.001:
        faults.append("the parked pair is not %.2f um east of the TLB banks" % gap)
    report.item("macro band", not faults, "; ".join(faults) or
                "banks 0 to 3 west to east (0 and 1 mirrored), way 0 above way 1, %s, "
                "no two macros closer than %.2f um" % (placement, gap))

    # Each pin edge needs a channel of at least 10 um with no macro in it.
    channels = {}
    for name in list(tlb.values()) + park:
        box = boxes[name]
        if macros[name]["orient"] == "N":
            channels[name] = (box[0] - 10.0, box[1], box[0], box[3])
        else:
            channels[name] = (box[2], box[1], box[2] + 10.0, box[3])
    faults = []
    for name, channel in channels.items():
        if channel[0] < core[0] - 0.001 or channel[2] > core[2] + 0.001:
            faults.append("%s faces the core edge" % name)
        for other, box in boxes.items():
            if overlap(channel, box):
                faults.append("%s blocks the channel of %s" % (other, name))
    report.item("pin channels", not faults, "; ".join(faults) or
                "every pin edge faces a channel of 10 um or more")

    inside = []
    for name, component in layout.components.items():
        if component["location"] is None or not is_cell(component, masters) or is_physical(component, masters):
            continue
        box = box_of(component, masters)
        for macro, macro_box in boxes.items():
            keep_out = (macro_box[0] - halo + 0.001, macro_box[1] - halo + 0.001,
                        macro_box[2] + halo - 0.001, macro_box[3] + halo - 0.001)
            if overlap(box, keep_out):
                inside.append("%s in the halo of %s" % (name, macro))
    report.item("keep-outs", not inside, ", ".join(inside[:3]) if inside else
                "no cell within %.2f um of a macro" % halo)
    return {"tlb": tlb, "park": park, "boxes": boxes}


def check_pin_edges(report, layout, masters, band):
    """Each SRAM faces the core's centre line, where the crossbar and RS sit,
    unless it straddles that line, and its logic never lies behind it."""
    if not band:
        report.item("macro pin edges", False, "macro band not found")
        return
    core = layout.core()
    centre_line = (core[0] + core[2]) / 2.0
    where = {}
    for name, component in layout.components.items():
        if component["location"] is not None and is_cell(component, masters):
            box = box_of(component, masters)
            where[name] = (box[0] + box[2]) / 2.0
    neighbours = defaultdict(list)
    for connections in layout.nets.values():
        if len(connections) > 64:
            continue
        macros_here = [inst for inst, pin in connections if inst in band["boxes"] and pin not in ("VDD", "VSS", "clk")]
        for inst, pin in connections:
            if inst in where:
                for macro in macros_here:
                    neighbours[macro].append(where[inst])
    faults = []
    for macro, box in band["boxes"].items():
        facing_west = layout.components[macro]["orient"] == "N"
        pin_edge, far_edge = (box[0], box[2]) if facing_west else (box[2], box[0])
        straddles = box[0] < centre_line < box[2]
        if macro in band["tlb"].values() and not straddles and abs(pin_edge - centre_line) > abs(far_edge - centre_line):
            faults.append("%s turns its pins away from the centre line" % macro)
        if not neighbours[macro]:
            faults.append("%s has no placed logic" % macro)
            continue
        centre = sum(neighbours[macro]) / len(neighbours[macro])
        if (centre > far_edge) if facing_west else (centre < far_edge):
            faults.append("%s: logic centre at x %.1f um lies behind it" % (macro, centre))
    report.item("macro pin edges", not faults, "; ".join(faults) or
                "TLB SRAMs face the centre line, and no SRAM has its logic behind it")


def check_channel_density(report, layout, masters, band, settings):
    if not band:
        report.item("channel density", False, "macro band not found")
        return
    limit = float(settings["CHANNEL_MAX_DENSITY"]) + 15.0
    boxes = band["boxes"]
    short = {name: re.sub(r"\.u_macro$", "", name).split(".")[-1] for name in boxes}
    for (bank, way), name in band["tlb"].items():
        short[name] = "bank%d" % bank
    columns = sorted({(box[0], box[2], short[name]) for name, box in boxes.items()})
    top = max(box[3] for box in boxes.values())
    bottom = min(box[1] for box in boxes.values())
    channels = []
    for left, right in zip(columns, columns[1:]):
        if right[0] - left[1] > 1.0:
            channels.append(("%s|%s" % (left[2], right[2]), (left[1], bottom, right[0], top)))
    densities = []
    faults = []
    for label, window in channels:
        used = 0.0
        for component in layout.components.values():
            if component["location"] is not None and is_cell(component, masters):
                used += clipped_area(box_of(component, masters), window)
        density = 100.0 * used / area(window)
        densities.append("%s %.0f%%" % (label, density))
        if density > limit:
            faults.append(label)
    report.item("channel density", not faults,
                "%s (at most %.0f%% before hold buffers)" % (", ".join(densities), limit))


def check_pins(report, layout, order):
    die = layout.die
    listed = [port for edge, port in order]
    missing = sorted(set(layout.pins) - set(listed))
    unknown = sorted(set(listed) - set(layout.pins))
    report.item("pin list", not missing and not unknown and len(listed) == len(set(listed)),
                "%d ports listed%s%s" % (len(listed),
                                         ", not in the order file: " + " ".join(missing[:4]) if missing else "",
                                         ", not in the design: " + " ".join(unknown[:4]) if unknown else ""))
    layers = {"south": ("M5", "M7"), "west": ("M4", "M6")}
    for edge in ("south", "west"):
        ports = [port for side, port in order if side == edge and port in layout.pins]
        faults = []
        previous = None
        for index, port in enumerate(ports):
            pin = layout.pins[port]
            if pin["location"] is None:
                faults.append("%s unplaced" % port)
                continue
            x, y = pin["location"]
            on_edge = abs(y - die[1]) < 0.2 if edge == "south" else abs(x - die[0]) < 0.2
            if not on_edge:
                faults.append("%s off the %s edge" % (port, edge))
            if pin["layer"] != layers[edge][index % 2]:
                faults.append("%s on %s" % (port, pin["layer"]))
            position = x if edge == "south" else y
            if previous is not None and position <= previous:
                faults.append("%s out of order" % port)
            previous = position
        report.item("pins %s" % edge, not faults, "; ".join(faults[:4]) or
                    "%d pins in committed order on %s and %s" % (len(ports), *layers[edge]))


def check_layers(report, layout, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    number = lambda layer: int(layer[1:])
    faults = []
    if top != "M7":
        faults.append("MAX_ROUTING_LAYER is %s" % top)
    high_pins = [name for name, pin in layout.pins.items() if pin["layer"] and number(pin["layer"]) > 7]
    if high_pins:
        faults.append("pins above M7: %s" % " ".join(high_pins[:4]))
    high_wires = sorted(net for layer, nets in layout.routed_layers.items() if number(layer) > 7 for net in nets)
    if high_wires:
        faults.append("signal wires above M7: %s" % " ".join(high_wires[:4]))
    foreign = sorted(net for layer in ("M8", "M9") for net in layout.special_layers.get(layer, ())
                     if net not in ("VDD", "VSS"))
    if foreign:
        faults.append("M8 and M9 carry %s" % " ".join(foreign))
    report.item("routing layers", not faults, "; ".join(faults) or
                "signals on M1 to M7, M8 and M9 for VDD and VSS alone")


def check_chains(report, layout, masters, settings):
    components = layout.components
    flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    plain = sorted(name for name, component in components.items()
                   if re.match(r"DFF|DFFH|DFFL", component["master"]))
    report.item("scan flops", bool(flops) and not plain,
                "%d scan flops, %d plain flops left%s" % (len(flops), len(plain),
                                                            " (" + " ".join(plain[:3]) + ")" if plain else ""))

    net_of = {}
    driver = {}
    port_net = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                port_net[pin] = net
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = (inst, pin)
            elif inst in components and pin in masters[components[inst]["master"]]["outputs"]:
                driver[net] = (inst, pin)

    def source(net, through=("ICG", "BUF", "INV", "HB")):
        seen = set()
        while net and net not in seen:
            seen.add(net)
            inst, pin = driver.get(net, (None, None))
            if inst == "PIN":
                return pin
            if inst is None:
                return None
            master = components[inst]["master"]
            if not master.startswith(through):
                return None
            net = net_of.get((inst, "CLK" if master.startswith("ICG") else "A"))
        return None

    loose_enable = sorted(name for name in flops if source(net_of.get((name, "SE")), ("BUF", "INV", "HB")) != "scan_en")
    report.item("scan enable", not loose_enable,
                "%s" % ("every SE pin hangs on the scan_en tree" if not loose_enable else
                        "%d SE pins off scan_en, such as %s" % (len(loose_enable), loose_enable[0])))

    loads = defaultdict(list)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            loads[net].append((inst, pin))

    def downstream(net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        inputs, ports, queue, visited = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, ()):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI" and inst in flops:
                    inputs.append(inst)
                elif pin == "A" and inst in components and components[inst]["master"].startswith(("BUF", "INV", "HB")):
                    queue.append(net_of.get((inst, "Y")))
        return inputs, ports

    pattern = settings.get("SYNC_FIRST_STAGE", "*first_stage*").replace("*", ".*")
    chains = []
    faults = []
    seen = set()
    for index in range(16):
        members = []
        net = port_net.get("scan_in[%d]" % index)
        ports = []
        while net is not None:
            following, ports = downstream(net)
            if len(following) != 1:
                if len(following) > 1:
                    faults.append("chain %d forks at net %s" % (index, net))
                break
            flop = following[0]
            if flop in seen:
                faults.append("chain %d loops at %s" % (index, flop))
                break
            seen.add(flop)
            members.append(flop)
            net = net_of.get((flop, "QN"))
        reaches = "scan_out[%d]" % index in ports
        if not members or not reaches:
            faults.append("chain %d does not run from scan_in to scan_out" % index)
        elif re.fullmatch(pattern, members[-1]):
            faults.append("chain %d ends on %s" % (index, members[-1]))
        clocks = {source(net_of.get((flop, "CLK"))) for flop in members}
        wanted = {"reg_clk"} if index == 15 else {"clk"}
        if members and clocks != wanted:
            faults.append("chain %d holds flops of %s" % (index, " ".join(sorted(str(clock) for clock in clocks))))
        chains.append(members)
    left = flops - seen
    if left:
        faults.append("%d flops in no chain, such as %s" % (len(left), sorted(left)[0]))
    lengths = [len(chain) for chain in chains[:15]]
    if lengths and min(lengths) > 0 and max(lengths) > 1.05 * min(lengths):
        faults.append("core chains from %d to %d flops" % (min(lengths), max(lengths)))
    report.item("scan chains", not faults, "; ".join(faults[:4]) or
                "16 chains, core chains %d to %d flops, chain 15 %d reg_clk flops"
                % (min(lengths), max(lengths), len(chains[15])))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the netlist with scan flops, before taps")
    parser.add_argument("--config", required=True, help="layout settings (config.mk)")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--platform", required=True)
    arguments = parser.parse_args()

    for path in (arguments.placed, arguments.floorplan, arguments.config, arguments.pin_order):
        if not os.path.exists(path):
            print("FAIL  %-28s %s is missing" % ("inputs", path))
            print("0 passed, 1 failed")
            return 1

    settings = read_make_settings(arguments.config)
    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(arguments.platform, "lef", name + ".lef") for name in ("fakeram7_128x64", "fakeram_256x64")]
    masters = read_lef_masters(lefs)
    row_height = masters["site asap7sc7p5t"]["size"][1]
    layout = Layout(arguments.placed, row_height)
    floorplan = Layout(arguments.floorplan, row_height)

    report = Report()
    check_outline(report, layout, floorplan, masters, settings)
    band = check_macros(report, layout, masters, settings)
    check_pin_edges(report, layout, masters, band)
    check_channel_density(report, layout, masters, band, settings)
    check_pins(report, layout, read_pin_order(arguments.pin_order))
    check_layers(report, layout, settings)
    check_chains(report, layout, masters, settings)
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
