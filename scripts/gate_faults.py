#!/usr/bin/env python3
"""Bad inputs that the scan shift and reset runs must reject"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import trace_module  # noqa: E402

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def read_cases(path):
    cases = []
    with open(path) as table:
        for line in table:
            if line.strip() and not line.startswith("#"):
                name, check, level, edit, expected = re.split(r"\s{2,}", line.strip())
                cases.append({"name": name, "check": check, "level": level, "edit": edit.split(),
                              "expected": expected})
    return cases


class Netlist:
    """A netlist's text with edits on the pins of named instances."""

    def __init__(self, path, top):
        with open(path) as source:
            self.text = source.read()
        self.path = path
        self.top = top
        self.chains = None

    def instance(self, reference):
        """Resolve chain:position to the flop's name."""
        found = re.fullmatch(r"(\d+):(\d+)", reference)
        if not found:
            return reference
        if self.chains is None:
            _, self.chains = trace_module(self.path, self.top, {})
        chain = self.chains[int(found.group(1))]
        return chain.flops[int(found.group(2))]

    def block(self, name):
        pattern = re.compile(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", re.M | re.S)
        found = pattern.search(self.text)
        if not found:
            raise SystemExit(f"no instance {name} in {self.path}")
        return found

    def pin(self, name, pin):
        found = re.search(r"\." + pin + r"\(([^()]*)\)", self.block(name).group(1))
        if not found:
            raise SystemExit(f"instance {name} has no pin {pin}")
        return found.group(1)

    def connect(self, name, pin, net):
        found = self.block(name)
        body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", found.group(1), count=1)
        self.text = self.text[:found.start(1)] + body + self.text[found.end(1):]

    def apply(self, edit):
        if edit[0] == "swap-si":
            first, second = self.instance(edit[1]), self.instance(edit[2])
            first_net, second_net = self.pin(first, "SI"), self.pin(second, "SI")
            self.connect(first, "SI", second_net)
            self.connect(second, "SI", first_net)
            return f"{first} and {second} trade scan inputs"
        if edit[0] == "tie":
            name = self.instance(edit[1])
            old = self.pin(name, edit[2])
            self.connect(name, edit[2], edit[3])
            return f"{name} pin {edit[2]} tied to {edit[3]} instead of {old}"
        raise SystemExit(f"no edit named {edit[0]}")

    def write(self, path):
        with open(path, "w") as out:
            out.write(self.text)


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--port-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="simulation command")
    parser.add_argument("--only", nargs="*", help="run only these cases")
    arguments = parser.parse_args()
    cases = [case for case in read_cases(arguments.cases)
             if not arguments.only or case["name"] in arguments.only]
    caught = 0
    for case in cases:
        start = time.time()
        folder = os.path.join(arguments.out, case["name"])
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        level = case["level"]
        netlists = {"rseq_port": arguments.port_netlist, "rseq_top": arguments.top_netlist}
        print(f"fault {case['name']}: {case['check']} of {level}")

        # Make the bad input
        if case["edit"][0] == "patch":
            rtl = os.path.join(folder, "rtl")
            shutil.copytree(arguments.rtl, rtl)
            with open(case["edit"][1]) as patch:
                applied = subprocess.run(["patch", "-p1", "-d", rtl], stdin=patch,
                                         capture_output=True, text=True)
            if applied.returncode != 0:
                print(f"  {case['edit'][1]} does not apply to {arguments.rtl}:\n{applied.stdout}")
                print(f"FAULT NOT CAUGHT {case['name']}: the bad input could not be made")
                continue
            print(f"  {case['edit'][1]} applied to a copy of {arguments.rtl}")
            command = [sys.executable, os.path.join(SCRIPTS, "reset_sim.py"), "--level", level,
                       "--rtl", rtl]
        else:
            netlist = Netlist(netlists[level], level)
            print(f"  {netlist.apply(case['edit'])}")
            netlists[level] = os.path.join(folder, f"faulty_{level}.v")
            netlist.write(netlists[level])
            reports = {"rseq_port": arguments.port_report, "rseq_top": arguments.top_report}
            command = [sys.executable, os.path.join(SCRIPTS, "scan_shift.py"), "--level", level,
                       "--netlist", netlists[level], "--report", reports[level]]
            if level == "rseq_top":
                command += ["--port-netlist", netlists["rseq_port"], "--port-report", arguments.port_report]
        command += ["--out", os.path.join(folder, "run"), "--run", arguments.run]

        # Run the check, which must fail and say why
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(folder, "check.log"), "w") as log:
            log.write(output)
        failures = [line for line in output.splitlines() if "FAIL" in line]
        for line in failures[:8]:
            print(f"  caught: {line.strip()}")
        if len(failures) > 8:
            print(f"  and {len(failures) - 8} more lines in {folder}/check.log")
        expected = re.search(case["expected"], output, re.M) is not None
        seconds = time.time() - start
        if result.returncode != 0 and expected:
            caught += 1
            print(f"FAULT CAUGHT {case['name']} in {seconds:.0f} s")
        else:
            state = "passed" if result.returncode == 0 else f"failed without /{case['expected']}/"
            print(f"FAULT NOT CAUGHT {case['name']}: the check {state}, log in {folder}/check.log")
    print(f"{caught} of {len(cases)} faults caught")
    return 0 if cases and caught == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
