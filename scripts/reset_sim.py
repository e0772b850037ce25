#!/usr/bin/env python3
"""Four-state reset run: every output known after reset"""

import argparse
import glob
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_cells import write_wrappers  # noqa: E402
from scan_shift import BENCHES, KIT, simulate, snapshot  # noqa: E402


def rtl_sources(level, directory):
    """List a level's RTL in compile order, as the flow reads it."""
    common = sorted(glob.glob(os.path.join(directory, "common", "*.sv")))
    if level == "rseq_port":
        common = [path for path in common if not os.path.basename(path).startswith("sram_")]
    sources = [os.path.join(directory, "rseq_pkg.sv")] + common
    sources += sorted(glob.glob(os.path.join(directory, "port", "*.sv")))
    if level == "rseq_top":
        sources += sorted(glob.glob(os.path.join(directory, "top", "*.sv")))
    return sources


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(BENCHES))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="RTL folder")
    source.add_argument("--netlist")
    parser.add_argument("--port-netlist", help="the partition's netlist, for the top's black boxes")
    parser.add_argument("--cycles", type=int, default=1000, help="core cycles watched after the resets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="simulation command")
    arguments = parser.parse_args()
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    plusargs = [f"+cycles={arguments.cycles}"]

    if arguments.rtl:
        sources = rtl_sources(arguments.level, arguments.rtl)
        passed = simulate(arguments.run, "rtl", BENCHES[arguments.level], "reset", arguments.out,
                          plusargs, sources)
    else:
        netlists = [(arguments.level, arguments.netlist)]
        if arguments.level == "rseq_top":
            if not arguments.port_netlist:
                raise SystemExit("the top needs --port-netlist")
            netlists.append(("rseq_port", arguments.port_netlist))
        sources = snapshot(netlists, arguments.out)
        wrappers = os.path.join(arguments.out, "cells.v")
        write_wrappers(os.environ.get("CELL_MODELS", KIT), sources, wrappers)
        passed = simulate(arguments.run, "gates", BENCHES[arguments.level], "reset", arguments.out,
                          plusargs, sources, wrappers)

    kind = "RTL" if arguments.rtl else "netlist"
    verdict = "PASS" if passed else "FAIL"
    print(f"reset run of the {arguments.level} {kind}: {time.time() - start:.0f} s in all")
    print(f"RESET SIM {verdict} {arguments.level} {kind}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
