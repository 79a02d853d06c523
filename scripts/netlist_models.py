#!/usr/bin/env python3
# ============================================================================
# netlist_models.py: gate netlist reader and simulation cell models
# ============================================================================

import argparse
import glob
import os
import re
import sys

KIT_MODELS = "platforms/asap7/verilog/stdcell"
BENCH_MODELS = "tb/models"
VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t)_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},.;:=#]))")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise NetlistError("unreadable text at line %d: %r" % (line, text[position:position + 40]))
            return
        position = match.end()
        escaped, word, number, symbol = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif word:
            yield ("name", word)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    """One flat module: ports, and cells with the net on each pin."""

    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        self._parse(list(tokens(open(path).read())))

    def _parse(self, items):
        statements = []
        current = []
        for item in items:
            if item == ("symbol", ";"):
                statements.append(current)
                current = []
            elif item == ("name", "endmodule"):
                if current:
                    raise NetlistError("statement without ';' before endmodule")
                statements.append([item])
            else:
                current.append(item)
        if current:
            raise NetlistError("text after the last statement")

        modules = 0
        for statement in statements:
            kind, value = statement[0]
            if kind != "name":
                raise NetlistError("statement starts with %r" % value)
            if value == "module":
                modules += 1
                self.top = statement[1][1]
            elif value in ("input", "output", "inout"):
                self._declare_ports(value, statement[1:])
            elif value in ("wire", "endmodule", "supply0", "supply1"):
                continue
            elif value == "assign":
                self._assign(statement[1:])
            else:
                self._instance(statement)
        if modules != 1:
            raise NetlistError("%d modules where one flat module was expected" % modules)

    def _declare_ports(self, direction, rest):
        width = None
        if rest and rest[0] == ("symbol", "["):
            if len(rest) < 5 or rest[2] != ("symbol", ":") or rest[4] != ("symbol", "]"):
                raise NetlistError("unreadable range in %s declaration" % direction)
            width = (int(rest[1][1]), int(rest[3][1]))
            rest = rest[5:]
        for kind, value in rest:
            if kind == "name":
                if width is None:
                    self.ports[value] = direction
                else:
                    low, high = sorted(width)
                    for bit in range(low, high + 1):
                        self.ports["%s[%d]" % (value, bit)] = direction
            elif value != ",":
                raise NetlistError("unreadable %s declaration" % direction)

    @classmethod
    def _net(cls, items):
        if not items:
            return None
        if items[0] == ("symbol", "{") and items[-1] == ("symbol", "}"):
            parts = [[]]
            for item in items[1:-1]:
                if item == ("symbol", ","):
                    parts.append([])
                else:
                    parts[-1].append(item)
            return tuple(cls._net(part) for part in parts)
        if len(items) == 1 and items[0][0] in ("name", "number"):
            return items[0][1]
        if (len(items) == 4 and items[0][0] == "name" and items[1] == ("symbol", "[")
                and items[2][0] == "number" and items[3] == ("symbol", "]")):
            return "%s[%s]" % (items[0][1], items[2][1])
        raise NetlistError("unreadable connection %s" % " ".join(value for kind, value in items))

    def _assign(self, rest):
        split = rest.index(("symbol", "=")) if ("symbol", "=") in rest else -1
        if split < 1:
            raise NetlistError("unreadable assign")
        self.aliases[self._net(rest[:split])] = self._net(rest[split + 1:])

    def _instance(self, statement):
        if len(statement) < 4 or statement[1][0] != "name" or statement[2] != ("symbol", "("):
            raise NetlistError("unreadable statement: %s" % " ".join(value for kind, value in statement[:6]))
        master, name = statement[0][1], statement[1][1]
        if statement[-1] != ("symbol", ")"):
            raise NetlistError("instance %s is not closed" % name)
        body = statement[3:-1]
        pins = {}
        position = 0
        while position < len(body):
            if body[position] != ("symbol", ".") or body[position + 1][0] != "name" or body[position + 2] != ("symbol", "("):
                raise NetlistError("instance %s: positional or unreadable connection" % name)
            pin = body[position + 1][1]
            depth = 1
            end = position + 3
            while depth:
                if end >= len(body):
                    raise NetlistError("instance %s: pin %s is not closed" % (name, pin))
                if body[end] == ("symbol", "("):
                    depth += 1
                elif body[end] == ("symbol", ")"):
                    depth -= 1
                end += 1
            pins[pin] = self._net(body[position + 3:end - 1])
            position = end
            if position < len(body):
                if body[position] != ("symbol", ","):
                    raise NetlistError("instance %s: missing ',' after pin %s" % (name, pin))
                position += 1
        if name in self.cells:
            raise NetlistError("instance %s appears twice" % name)
        self.cells[name] = (master, pins)

    def masters(self):
        counts = {}
        for master, pins in self.cells.values():
            counts[master] = counts.get(master, 0) + 1
        return counts


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------


def read_modules(paths):
    """Module name, its port order and its port directions, for each file."""
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            name, header, body = match.groups()
            directions = {}
            order = []
            for part in (header or "").split(","):
                declared = re.match(r"\s*(input|output|inout)\b.*?(\w+)\s*$", part, re.S)
                if declared:
                    directions[declared.group(2)] = declared.group(1)
                    order.append(declared.group(2))
                elif part.strip():
                    order.append(part.strip())
            for declared in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", declared.group(2))
                for port in re.findall(r"\w+", names):
                    directions[port] = declared.group(1)
            modules[name] = {"file": path, "order": order, "directions": directions}
    return modules


def model_files(kit_dir, bench_dir):
    kit = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    empty = os.path.join(kit_dir, "empty.v")
    bench = sorted(glob.glob(os.path.join(bench_dir, "*.sv")))
    if not kit or not os.path.exists(empty) or not bench:
        raise NetlistError("cell models missing under %s or %s" % (kit_dir, bench_dir))
    return kit + [empty], bench


def write_models(netlist, kit_dir, bench_dir, out_dir):
    """Write the Vt wrappers and the file list of the cell models that the
    netlist needs. Returns the file list and the module table."""
    kit, bench = model_files(kit_dir, bench_dir)
    modules = read_modules(kit + bench)
    wrappers = []
    missing = []
    for master in sorted(netlist.masters()):
        if master in modules:
            continue
        match = VT_SUFFIX.match(master)
        base = match.group(1) + "_R" if match else None
        if base not in modules:
            missing.append(master)
            continue
        ports = modules[base]["order"]
        directions = modules[base]["directions"]
        lines = ["module %s (%s);" % (master, ", ".join(ports))]
        lines += ["  %s %s;" % (directions[port], port) for port in ports]
        lines.append("  %s base (%s);" % (base, ", ".join(".%s(%s)" % (port, port) for port in ports)))
        lines.append("endmodule")
        wrappers.append("\n".join(lines))
        modules[master] = modules[base]
    if missing:
        raise NetlistError("no model for %s" % ", ".join(missing))

    os.makedirs(out_dir, exist_ok=True)
    vt_map = os.path.join(out_dir, "vt_map.v")
    with open(vt_map, "w") as output:
        output.write("// Cells of other Vt flavours on the kit's RVT models\n\n")
        output.write("\n\n".join(wrappers) + "\n")
    files = kit + bench + [vt_map]
    return files, modules


def main():
    parser = argparse.ArgumentParser(description="cell models of a gate netlist for simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for vt_map.v and files.f")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_MODELS))
    parser.add_argument("--models", default=BENCH_MODELS)
    parser.add_argument("--extra", nargs="*", default=[], help="files after the netlist, such as a testbench")
    arguments = parser.parse_args()
    try:
        if not os.path.exists(arguments.netlist):
            raise NetlistError("%s is missing" % arguments.netlist)
        netlist = Netlist(arguments.netlist)
        files, modules = write_models(netlist, arguments.kit, arguments.models, arguments.out)
        for path in arguments.extra:
            if not os.path.exists(path):
                raise NetlistError("%s is missing" % path)
    except (NetlistError, OSError) as error:
        print("MODELS FAIL: %s" % error)
        return 1
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as output:
        output.write("\n".join(files + [os.path.abspath(arguments.netlist)] + arguments.extra) + "\n")
    print("models: %d cells of %d masters, file list %s" % (len(netlist.cells), len(netlist.masters()), file_list))
    return 0


if __name__ == "__main__":
    sys.exit(main())
