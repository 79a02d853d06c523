#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: trace the scan chains and simulate shift mode
# ============================================================================

import argparse
import fnmatch
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_models import BENCH_MODELS, KIT_MODELS, Netlist, NetlistError, write_models  # noqa: E402

CHAINS = 15
CORE_CLOCK = "clk"
REGISTER_CLOCK = "reg_clk"
BALANCE_LIMIT = 0.05
TAIL_EDGES = 256

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")


class CheckFailure(Exception):
    pass


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------


class Connectivity:
    def __init__(self, netlist, modules):
        self.netlist = netlist
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (master, pins) in netlist.cells.items():
            directions = modules[master]["directions"]
            for pin, net in pins.items():
                if net is None or isinstance(net, tuple):
                    continue
                net = netlist.aliases.get(net, net)
                if directions.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def pin_net(self, cell, pin):
        net = self.netlist.cells[cell][1].get(pin)
        return self.netlist.aliases.get(net, net)

    def reach(self, net):
        """Scan inputs and output ports that a net reaches through buffers
        and inverters, each with the number of inverters passed."""
        flops, ports = [], []
        stack, seen = [(net, 0)], set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.netlist.ports.get(current) == "output":
                ports.append((current, inversions))
            for cell, pin in self.loads.get(current, ()):
                master = self.netlist.cells[cell][0]
                if pin == "SI" and SCAN_FLOP.match(master):
                    flops.append((cell, inversions))
                elif pin == "A" and BUFFER.match(master):
                    stack.append((self.pin_net(cell, "Y"), inversions))
                elif pin == "A" and INVERTER.match(master):
                    stack.append((self.pin_net(cell, "Y"), inversions + 1))
        return flops, ports

    def clock_source(self, net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if self.netlist.ports.get(net) == "input":
                return net
            if net not in self.driver:
                return None
            cell, pin = self.driver[net]
            master = self.netlist.cells[cell][0]
            if CLOCK_GATE.match(master):
                net = self.pin_net(cell, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net(cell, "A")
            else:
                return None
        return None


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------


def trace_chains(connectivity, count):
    chains = []
    faults = []
    used = set()
    for index in range(count):
        members = []
        inversions = 0
        net = "scan_in[%d]" % index
        target = "scan_out[%d]" % index
        ended = False
        while True:
            flops, ports = connectivity.reach(net)
            if len(flops) > 1:
                faults.append("chain %d forks at net %s into %d scan inputs" % (index, net, len(flops)))
                break
            if flops:
                flop, passed = flops[0]
                if flop in used:
                    faults.append("chain %d runs into %s a second time" % (index, flop))
                    break
                used.add(flop)
                members.append(flop)
                inversions += passed + 1
                net = connectivity.pin_net(flop, "QN")
                continue
            ending = [passed for port, passed in ports if port == target]
            if ending:
                inversions += ending[0]
                ended = True
            else:
                where = "scan_in[%d]" % index if not members else members[-1]
                faults.append("chain %d stops after %s, reaching no scan input and not %s" % (index, where, target))
            break
        chains.append({"index": index, "flops": members, "inverting": inversions % 2 == 1, "ended": ended})
    return chains, faults, used


def chain_figures(connectivity, chains, used, first_stage):
    faults = []
    scan_flops = [name for name, (master, pins) in connectivity.netlist.cells.items() if SCAN_FLOP.match(master)]
    left = sorted(set(scan_flops) - used)
    if left:
        faults.append("%d scan flops in no chain, such as %s" % (len(left), left[0]))
    plain = sorted(name for name, (master, pins) in connectivity.netlist.cells.items() if PLAIN_FLOP.match(master))
    if plain:
        faults.append("%d flops or latches without scan, such as %s" % (len(plain), plain[0]))

    for chain in chains:
        wanted = REGISTER_CLOCK if chain["index"] == CHAINS else CORE_CLOCK
        clocks = defaultdict(int)
        for flop in chain["flops"]:
            clocks[connectivity.clock_source(connectivity.pin_net(flop, "CLK"))] += 1
        chain["clocks"] = dict(clocks)
        strangers = {clock: number for clock, number in clocks.items() if clock != wanted}
        if strangers:
            faults.append("chain %d holds %s" % (chain["index"], ", ".join(
                "%d flops of %s" % (number, clock or "no port") for clock, number in sorted(strangers.items(), key=str))))

    lengths = [len(chain["flops"]) for chain in chains[:CHAINS]]
    spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
    if spread > BALANCE_LIMIT:
        faults.append("core chains from %d to %d flops, %.1f%% apart" % (min(lengths), max(lengths), 100 * spread))

    stages = [name for name in scan_flops if fnmatch.fnmatchcase(name, first_stage)]
    if not stages:
        faults.append("no flop matches the first-stage pattern %s" % first_stage)
    for chain in chains:
        if chain["flops"] and chain["flops"][-1] in stages:
            faults.append("chain %d ends on %s" % (chain["index"], chain["flops"][-1]))
    return {"scan_flops": len(scan_flops), "spread": spread, "lengths": lengths, "stages": len(stages)}, faults


# Flops that a change added must sit in the chains in the number given.
def member_figures(connectivity, chains, members):
    faults = []
    lines = []
    places = {}
    for chain in chains:
        for place, flop in enumerate(chain["flops"], 1):
            places[flop] = (chain["index"], place)
    flops = [name for name, (master, pins) in connectivity.netlist.cells.items()
             if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master)]
    for pattern, count in members:
        found = sorted(name for name in flops if fnmatch.fnmatchcase(name, pattern))
        if len(found) != count:
            faults.append("%d flops match %s, %d expected" % (len(found), pattern, count))
        outside = [name for name in found if name not in places]
        if outside:
            faults.append("%d flops of %s in no chain, such as %s" % (len(outside), pattern, outside[0]))
        spots = defaultdict(list)
        for name in found:
            if name in places:
                spots[places[name][0]].append(places[name][1])
        where = "; ".join("%d in chain %d at places %d to %d" % (len(spot), index, min(spot), max(spot))
                          for index, spot in sorted(spots.items()))
        lines.append("%s: %d flops, %s" % (pattern, len(found), where or "in no chain"))
    return lines, faults


def member_argument(text):
    pattern, _, count = text.rpartition("=")
    if not pattern or not count.isdigit():
        raise argparse.ArgumentTypeError("expected PATTERN=COUNT, not %r" % text)
    return pattern, int(count)


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------


def port_buses(ports):
    buses = {}
    for port, direction in ports.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        low, high, _ = buses.get(name, (bit, bit, direction))
        if bit is not None:
            low, high = min(low, bit), max(high, bit)
        buses[name] = (low, high, direction)
    return buses


def write_bench(out_dir, netlist, edges, pattern_file, chains):
    connections = []
    for name, (low, high, direction) in sorted(port_buses(netlist.ports).items()):
        if name in (CORE_CLOCK, REGISTER_CLOCK):
            connections.append(".%s(clock)" % name)
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(".%s(%s)" % (name, name))
        elif direction == "input":
            connections.append(".%s('0)" % name)
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        "  localparam int EDGES = %d;" % edges,
        "",
        "  logic clock = 1'b0;",
        "  logic [%d:0] scan_in = '0;" % (chains - 1),
        "  logic [%d:0] pattern [0:EDGES-1];" % (chains - 1),
        "  wire  [%d:0] scan_out;" % (chains - 1),
        "",
        "  %s dut (" % netlist.top,
        ",\n".join("    " + connection for connection in connections),
        "  );",
        "",
        "  always #5 clock = ~clock;",
        "",
        "  initial begin",
        "    $readmemh(\"%s\", pattern);" % pattern_file,
        "    scan_in = pattern[0];",
        "    for (int cycle = 1; cycle <= EDGES; cycle++) begin",
        "      @(negedge clock);",
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
        "      if (cycle < EDGES) begin",
        "        scan_in = pattern[cycle];",
        "      end",
        "    end",
        "    $display(\"SHIFT END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path = os.path.join(out_dir, "scan_shift_tb.sv")
    with open(path, "w") as output:
        output.write("\n".join(lines))
    return path


def simulate(arguments, netlist, chains):
    files, _ = write_models(netlist, arguments.kit, arguments.models, arguments.out)
    count = len(chains)
    longest = max(len(chain["flops"]) for chain in chains)
    edges = longest + TAIL_EDGES
    generator = random.Random(arguments.seed)
    pattern = [generator.getrandbits(count) for _ in range(edges)]
    pattern_file = os.path.abspath(os.path.join(arguments.out, "pattern.hex"))
    with open(pattern_file, "w") as output:
        output.write("\n".join("%0*x" % ((count + 3) // 4, word) for word in pattern) + "\n")
    bench = write_bench(arguments.out, netlist, edges, pattern_file, count)
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as output:
        output.write("\n".join(files + [os.path.abspath(netlist.path), bench]) + "\n")

    command = shlex.split(arguments.sim) + ["-f", file_list, "--top", "scan_shift_tb"]
    log_path = os.path.join(arguments.out, "sim.log")
    with open(os.path.join(arguments.out, "sim.cmd"), "w") as output:
        output.write(" ".join(shlex.quote(word) for word in command) + "\n")
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckFailure("the simulation ran past %d s" % arguments.timeout)
    except OSError as error:
        raise CheckFailure("the simulator did not start: %s" % error)
    with open(log_path, "w") as output:
        output.write(run.stdout)
    if run.returncode != 0:
        raise CheckFailure("the simulator exited with %d, see %s" % (run.returncode, log_path))

    samples = {}
    finished = False
    for line in run.stdout.splitlines():
        match = re.match(r"^SHIFT (\d+) ([01xzXZ]{%d})$" % count, line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2).lower()[::-1]
        elif line.strip() == "SHIFT END":
            finished = True
    if not finished or sorted(samples) != list(range(1, edges + 1)):
        raise CheckFailure("the simulation printed %d of %d samples%s, see %s"
                           % (len(samples), edges, "" if finished else " and no end", log_path))
    return compare(chains, pattern, samples, edges)


def compare(chains, pattern, samples, edges):
    faults = []
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        polarity = 1 if chain["inverting"] else 0
        wrong = []
        known = [cycle for cycle in range(1, edges + 1) if samples[cycle][index] in "01"]
        chain["first_known"] = known[0] if known else None
        for cycle in range(length, edges + 1):
            expected = str(((pattern[cycle - length] >> index) & 1) ^ polarity)
            if samples[cycle][index] != expected:
                wrong.append(cycle)
        early = samples[1][index] not in "01" and chain["first_known"] != length
        chain["mismatches"] = len(wrong)
        if wrong:
            faults.append("scan_out[%d] differs at %d of %d edges from edge %d on"
                          % (index, len(wrong), edges - length + 1, wrong[0]))
        elif early:
            faults.append("scan_out[%d] is known from edge %s, not %d" % (index, chain["first_known"], length))
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def report(chains, figures):
    print("chain  flops  clock      inverting  first known  mismatches")
    for chain in chains:
        clocks = "+".join(sorted(str(clock) for clock in chain.get("clocks", {}))) or "-"
        print("%5d  %5d  %-9s  %-9s  %11s  %10s" % (
            chain["index"], len(chain["flops"]), clocks, "yes" if chain["inverting"] else "no",
            chain.get("first_known", "-"), chain.get("mismatches", "-")))
    if figures:
        print("core chains %d to %d flops, %.2f%% apart; %d first stages of synchronizers"
              % (min(figures["lengths"]), max(figures["lengths"]), 100 * figures["spread"], figures["stages"]))


def main():
    parser = argparse.ArgumentParser(description="scan chain trace and shift simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, given a file list and a top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--first-stage", required=True, help="name pattern of the first stage of a synchronizer")
    parser.add_argument("--chains", type=int, default=CHAINS + 1)
    parser.add_argument("--member", type=member_argument, action="append", default=[],
                        help="PATTERN=COUNT: exactly COUNT flops match PATTERN, each in a chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_MODELS))
    parser.add_argument("--models", default=BENCH_MODELS)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    chains, figures = [], {}
    try:
        if not os.path.exists(arguments.netlist):
            raise CheckFailure("%s is missing" % arguments.netlist)
        netlist = Netlist(arguments.netlist)
        _, modules = write_models(netlist, arguments.kit, arguments.models, arguments.out)
        connectivity = Connectivity(netlist, modules)
        chains, faults, used = trace_chains(connectivity, arguments.chains)
        figures, more = chain_figures(connectivity, chains, used, arguments.first_stage)
        faults += more
        member_lines, more = member_figures(connectivity, chains, arguments.member)
        faults += more
        if all(chain["ended"] for chain in chains):
            faults += simulate(arguments, netlist, chains)
        else:
            faults.append("not simulated, because a chain is broken")
    except (CheckFailure, NetlistError, OSError) as error:
        report(chains, figures)
        print("SCAN-SHIFT FAIL: %s" % error)
        return 1

    report(chains, figures)
    for line in member_lines:
        print("members %s" % line)
    for fault in faults:
        print("fault: %s" % fault)
    lengths = [len(chain["flops"]) for chain in chains]
    summary = ("%d chains, %d of %d scan flops; core chains %d to %d flops (%.2f%% apart, limit %.0f%%), "
               "chain %d %d flops; %d synchronizer first stages, none at a chain end"
               % (len(chains), sum(lengths), figures["scan_flops"], min(figures["lengths"]), max(figures["lengths"]),
                  100 * figures["spread"], 100 * BALANCE_LIMIT, CHAINS, lengths[CHAINS], figures["stages"]))
    if member_lines:
        summary += "; " + "; ".join(member_lines)
    if faults:
        print("SCAN-SHIFT FAIL: %d faults; %s" % (len(faults), faults[0]))
        return 1
    print("SCAN-SHIFT PASS: %s; %d shift edges, every scan_out matched from its chain length on"
          % (summary, max(lengths) + TAIL_EDGES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
