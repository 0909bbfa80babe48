#!/usr/bin/env python3
"""Launch and capture edges of the phase crossings between clk_sdram and clk_capture.

The crossing list bounds each clk_sdram to clk_capture transfer by the 4.4 ns from a falling
edge of clk_sdram to the next clk_capture edge. The inventory does not see clock edges, so this
check requires every source of such a crossing to be a falling-edge flop and every destination a
rising-edge one.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("crossings", help="JSON written by tools/cdc/crossings.py --json")
    parser.add_argument("netlist", help="yosys JSON that the crossings were found in")
    parser.add_argument("--source", default="sdram", help="launching domain")
    parser.add_argument("--destination", default="capture", help="capturing domain")
    args = parser.parse_args()

    try:
        with open(args.crossings) as handle:
            crossings = json.load(handle)["crossings"]
        with open(args.netlist) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        print("phase_check: FAIL cannot read inputs: %s" % error)
        return 1
    cells = {}
    for module in modules.values():
        for name, cell in module.get("cells", {}).items():
            cells[name] = cell

    def edge(name):
        cell = cells.get(name)
        if cell is None:
            return "missing"
        if cell["type"] != "TRELLIS_FF":
            return cell["type"]
        return "falling" if cell.get("parameters", {}).get("CLKMUX", "CLK").strip() == "INV" else "rising"

    problems = []
    checked = 0
    print("phase_check: %s, %s to %s" % (args.crossings, args.source, args.destination))
    for crossing in crossings:
        if crossing.get("method") != "phase":
            continue
        if (crossing["from"], crossing["to"]) != (args.source, args.destination):
            problems.append("phase crossing %s -> %s is not between the checked domains: %s"
                            % (crossing["from"], crossing["to"], crossing["destination"]))
            continue
        checked += 1
        endpoints = crossing["endpoints"]
        sources = [source["cell"] for source in endpoints["sources"]]
        destinations = [entry["cell"] for entry in endpoints["cells"]]
        wrong = [name for name in sources if edge(name) != "falling"]
        wrong += [name for name in destinations if edge(name) != "rising"]
        print("  %-24s %3d sources, %3d destinations, %s"
              % (crossing["destination"], len(sources), len(destinations),
                 "wrong edges" if wrong else "falling to rising"))
        for name in wrong:
            problems.append("%s -> %s: %s is a %s cell"
                            % (",".join(crossing["sources"])[:60], crossing["destination"], name,
                               edge(name)))
        if not sources or not destinations:
            problems.append("%s: crossing without source or destination cells" % crossing["destination"])
    if checked == 0:
        problems.append("no phase crossing from %s to %s found" % (args.source, args.destination))

    for problem in problems:
        print("phase_check: FAIL " + problem)
    if problems:
        return 1
    print("phase_check: passed, %d phase crossings launched on falling edges" % checked)
    return 0


if __name__ == "__main__":
    sys.exit(main())
