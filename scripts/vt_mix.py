#!/usr/bin/env python3
# ============================================================================
# vt_mix.py: share of each threshold flavour in a netlist
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_models import PHYSICAL, VT_SUFFIX, Netlist, NetlistError  # noqa: E402

FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
MACROS = re.compile(r"^fakeram\w*$")


def main():
    parser = argparse.ArgumentParser(description="Vt mix of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="largest SLVT share, in percent of cells")
    arguments = parser.parse_args()

    try:
        if not os.path.exists(arguments.netlist):
            raise NetlistError("%s is missing" % arguments.netlist)
        netlist = Netlist(arguments.netlist)
    except (NetlistError, OSError) as error:
        print("VT-MIX FAIL: %s" % error)
        return 1

    counts = {flavour: 0 for flavour, _ in FLAVOURS}
    macros = physical = 0
    unknown = []
    for master, number in netlist.masters().items():
        if MACROS.match(master):
            macros += number
        elif PHYSICAL.match(master):
            physical += number
        elif VT_SUFFIX.match(master):
            counts[VT_SUFFIX.match(master).group(2)] += number
        else:
            unknown.append(master)
    cells = sum(counts.values())
    if unknown or not cells:
        print("VT-MIX FAIL: %s" % ("no flavour known for %s" % ", ".join(sorted(unknown)) if unknown else "no cells"))
        return 1

    print("flavour  cells    share")
    for flavour, name in FLAVOURS:
        print("%-7s  %6d  %6.2f%%" % (name, counts[flavour], 100.0 * counts[flavour] / cells))
    print("counted  %6d  (every instance but %d macros and %d tap, fill and decap cells)" % (cells, macros, physical))

    share = 100.0 * counts["SL"] / cells
    verdict = "PASS" if share <= arguments.slvt_limit else "FAIL"
    print("VT-MIX %s: SLVT %d of %d cells, %.2f%% (limit %.0f%%); LVT %.2f%%, RVT %.2f%%"
          % (verdict, counts["SL"], cells, share, arguments.slvt_limit,
             100.0 * counts["L"] / cells, 100.0 * counts["R"] / cells))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
