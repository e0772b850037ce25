#!/usr/bin/env python3
"""Scan shift through every chain of a netlist"""

import argparse
import os
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_cells import write_wrappers  # noqa: E402
from scan_chains import trace_chains  # noqa: E402

KIT = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
BENCHES = {"rseq_port": "port_gate_tb", "rseq_top": "top_gate_tb"}


def snapshot(netlists, out):
    """Copy the netlists, so that a flow run that rewrites them meanwhile changes nothing."""
    os.makedirs(out, exist_ok=True)
    copies = []
    for name, path in netlists:
        if not os.path.isfile(path):
            raise SystemExit(f"no netlist {path}")
        copy = os.path.join(out, f"{name}.v")
        shutil.copyfile(path, copy)
        print(f"netlist {path} copied to {copy}")
        copies.append(copy)
    return copies


def simulate(run, kind, bench, mode, out, plusargs, sources, wrappers=None):
    """Run a bench through the simulation command and return whether it passed."""
    environment = dict(os.environ)
    if wrappers:
        environment["CELL_WRAPPERS"] = wrappers
    command = shlex.split(run) + [kind, bench, mode, out] + plusargs + ["--"] + sources
    return subprocess.run(command, env=environment).returncode == 0


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(BENCHES))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port-netlist", help="the partition's netlist, for the top's black boxes")
    parser.add_argument("--report", action="append", default=[], help="the flow's chain report")
    parser.add_argument("--port-report", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="simulation command")
    arguments = parser.parse_args()
    start = time.time()
    netlists = [(arguments.level, arguments.netlist)]
    if arguments.level == "rseq_top":
        if not arguments.port_netlist:
            raise SystemExit("the top needs --port-netlist")
        netlists.append(("rseq_port", arguments.port_netlist))

    # Copy, wrap the cells, trace
    sources = snapshot(netlists, arguments.out)
    wrappers = os.path.join(arguments.out, "cells.v")
    write_wrappers(os.environ.get("CELL_MODELS", KIT), sources, wrappers)
    table = os.path.join(arguments.out, "chains.mem")
    boxes = {"rseq_port": sources[1]} if arguments.level == "rseq_top" else {}
    traced = trace_chains(sources[0], arguments.level, boxes, arguments.report,
                          {"rseq_port": arguments.port_report}, table)

    # Shift, even after a failed trace, to measure what the chains do
    shifted = simulate(arguments.run, "gates", BENCHES[arguments.level], "shift", arguments.out,
                       [f"+chains={table}"], sources, wrappers)

    seconds = time.time() - start
    verdict = "PASS" if traced and shifted else "FAIL"
    print(f"scan shift {arguments.level}: trace {'passed' if traced else 'failed'}, "
          f"shift {'passed' if shifted else 'failed'}, {seconds:.0f} s in all")
    print(f"SCAN SHIFT {verdict} {arguments.level}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
