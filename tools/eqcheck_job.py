#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py: writes an eqcheck job for a netlist
# ============================================================================

import argparse
import os
import re
import shutil
import sys

TOP = "maluku_vtlb"
CLOCKS = ["clk", "reg_clk"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
CELL_LIBRARIES = [
    "asap7sc7p5t_SEQ_{}_SS_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_{}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_{}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_{}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_{}_SS_nldm_211120.lib.gz",
]
MACRO_LIBRARIES = ["fakeram7_128x64.lib", "fakeram_256x64.lib"]
X_CONSTANT = re.compile(r"\d+'[bBhH][0-9a-fA-F_zZ]*[xX]")


def libraries():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    names = [pattern.format(flavour) for flavour in FLAVOURS for pattern in CELL_LIBRARIES]
    return [os.path.realpath(os.path.join(folder, name)) for name in names + MACRO_LIBRARIES]


def drop_output_ports(text, ports):
    """Turns the named output ports of the top into plain wires."""
    for port in ports:
        text = re.sub(r"(\(|,)(\s*)%s(\s*)(?=[,)])" % re.escape(port), r"\1\2\3", text, count=1)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), re.M)
        if wire.search(text):
            text = declaration.sub("", text, count=1)
        else:
            text = declaration.sub(r"\1wire\2%s;" % port, text, count=1)
    # A port list can now hold an empty slot between two commas.
    header_end = text.index(";")
    header = re.sub(r",\s*,", ",", text[:header_end])
    header = re.sub(r",\s*\)", ")", header)
    header = re.sub(r"\(\s*,", "(", header)
    return header + text[header_end:]


def x_sites(text):
    """Lists the reference cells that take an x constant, with their outputs."""
    sites = []
    for statement in text.split(";"):
        if not X_CONSTANT.search(statement):
            continue
        cell = re.search(r"\\\$(\w+)\s*#\(.*?\)\s*(\S+)\s*\(", statement, re.S)
        output = re.search(r"\.Y\(\s*([^()]*?)\s*\)", statement)
        if cell and output:
            sites.append("%-6s %-10s %s" % (cell.group(1), cell.group(2), output.group(1)))
        else:
            sites.append(statement.strip().splitlines()[0])
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="reference written by synthesis")
    parser.add_argument("--netlist", required=True, help="netlist to prove")
    parser.add_argument("--stages", help="folder of synthesis stages, used as hints")
    parser.add_argument("--work", required=True, help="folder of the job; inputs go to its in/")
    parser.add_argument("--scan", action="store_true",
                        help="hold scan_en low and leave scan_out out of the comparison")
    parser.add_argument("--wall", type=int, default=600, help="time budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    # eqcheck refuses paths through a link and inputs in its own folder.
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    shutil.copy(arguments.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
    sites = []
    for source_path, name in [(arguments.reference, "reference.v"), (arguments.netlist, "netlist.v")]:
        with open(source_path) as source:
            text = source.read()
        if arguments.scan:
            text = drop_output_ports(text, ["scan_out"])
        if name == "reference.v":
            sites = x_sites(text)
        with open(os.path.join(inputs, name), "w") as target:
            target.write(text)

    # An x of the reference is left free: the netlist must match for every
    # value it can take, so the proof is complete. An x that reaches logic
    # then ends the proof as a difference or without an answer, never as a
    # pass. Those left after the RTL's guarded reads are defaults of enabled
    # register muxes, which the enable masks; x_sites.txt lists them.
    with open(os.path.join(work, "x_sites.txt"), "w") as listing:
        listing.write("".join(site + "\n" for site in sites))
    print("reference x: %d cells, left free (x_sites.txt)" % len(sites))

    hints = []
    if arguments.stages:
        shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    def quoted(items):
        return "[" + ", ".join("'%s'" % item for item in items) + "]"

    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        "verilog_design1_top: '%s'" % TOP,
        "verilog_design2_top: '%s'" % TOP,
        "liberty_files: %s" % quoted(libraries()),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: %s" % quoted(CLOCKS),
        # Two clocks: glitches and crossings are left to sign-off.
        "control_rule: off",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: difference.vcd",
        "budget_wall_s: %d" % arguments.wall,
        "threads: %d" % arguments.threads,
    ]
    if hints:
        lines.append("hints: %s" % quoted(hints))
    if arguments.scan:
        lines.append("constants: {scan_en: 0}")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(os.path.join(work, "job.yaml"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
