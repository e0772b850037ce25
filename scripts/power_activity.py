#!/usr/bin/env python3
"""Workload run on a level's netlist with an activity dump"""

import argparse
import glob
import os
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_cells import write_wrappers  # noqa: E402
from scan_shift import KIT, snapshot  # noqa: E402


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["rseq_port", "rseq_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port-netlist", help="the partition's netlist, for the top's copies")
    parser.add_argument("--rtl", default="rtl", help="RTL folder of the top around a partition netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="simulation command")
    arguments = parser.parse_args()
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)

    # Take the partition as a netlist, and the top as RTL or netlist
    netlists = [("rseq_port", arguments.port_netlist or arguments.netlist)]
    if arguments.level == "rseq_top":
        if not arguments.port_netlist:
            raise SystemExit("the top needs --port-netlist")
        netlists.append(("rseq_top", arguments.netlist))
    sources = snapshot(netlists, arguments.out)
    wrappers = os.path.join(arguments.out, "cells.v")
    write_wrappers(os.environ.get("CELL_MODELS", KIT), sources, wrappers)

    # List the top's RTL around a partition netlist, then the cell models and the bench
    files = os.path.join(arguments.out, "files.f")
    with open(files, "w") as out:
        out.write(os.path.join(arguments.rtl, "rseq_pkg.sv") + "\n")
        if arguments.level == "rseq_port":
            for folder in ("common", "top"):
                for path in sorted(glob.glob(os.path.join(arguments.rtl, folder, "*.sv"))):
                    out.write(path + "\n")
        for path in sources:
            out.write(path + "\n")
        for model in sorted(glob.glob(os.path.join(os.environ.get("CELL_MODELS", KIT), "*.v"))):
            out.write(f"-v {model}\n")
        out.write(wrappers + "\n")
        out.write("tb/models/ICGx1_ASAP7_75t_R.sv\n")
        with open("tb/bench.f") as bench:
            out.write(bench.read())
        out.write("tb/power_dump.sv\n")

    # Run the workload and dump the level's own nets
    vcd = os.path.join(arguments.out, "activity.vcd")
    log = os.path.join(arguments.out, "workload.log")
    plusargs = ["+test=workload", f"+power_vcd={vcd}"]
    if arguments.level == "rseq_port":
        plusargs.append("+power_port")
    print(f"power_activity: workload run on {', '.join(path for _, path in netlists)}")
    status = subprocess.run(shlex.split(arguments.run) + [files, log] + plusargs).returncode
    with open(log) as text:
        lines = text.read().splitlines()
    verdict = lines[-1] if lines else "no output"
    seconds = time.time() - start
    if status != 0 or verdict != "BENCH PASS" or not os.path.isfile(vcd):
        print(f"power_activity: FAIL, exit {status}, last line '{verdict}', {seconds:.0f} s")
        return 1
    print(f"power_activity: PASS, {os.path.getsize(vcd) / 1e6:.0f} MB of activity in {vcd}, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
