#!/usr/bin/env python3
"""Scan chains traced from a netlist"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import cell_name, read_modules  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(CK)?INV[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL][A-Za-z0-9]*_ASAP7_75t_R$")


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.parity = 0
        self.flops = []
        self.cells = 0
        self.error = None


class Tracer:
    def __init__(self, module, boxes):
        self.module = module
        self.boxes = boxes
        self.alias = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = {}
        self.outputs = {}
        self.scan_flops = []
        for cell, name, pins in module.instances:
            model = cell_name(cell)
            if SCAN_FLOP.match(model):
                self.scan_flops.append(name)
                self.load(pins.get("SI"), ("flop", name, pins["QN"][0]))
            elif BUFFER.match(model) or INVERTER.match(model):
                self.load(pins.get("A"), ("cell", name, pins["Y"][0], int(bool(INVERTER.match(model)))))
            elif cell in boxes:
                inputs = pins.get("scan_in", [])
                outputs = pins.get("scan_out", [])
                width = len(inputs)
                for position, bit in enumerate(inputs):
                    chain = width - 1 - position
                    self.load([bit], ("box", name, outputs[position], cell, chain))
        for position, bit in enumerate(module.bits("scan_out")):
            self.load([bit], ("port", len(module.bits("scan_out")) - 1 - position))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.alias[left] = right

    def load(self, nets, entry):
        if nets:
            self.loads.setdefault(self.find(nets[0]), []).append(entry)

    def sinks(self, net):
        """Chain elements reached from a net through buffers and inverters."""
        found = []
        pending = [(self.find(net), 0, 0)]
        seen = set()
        while pending:
            net, parity, cells = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for entry in self.loads.get(net, []):
                if entry[0] == "cell":
                    pending.append((self.find(entry[2]), parity ^ entry[3], cells + 1))
                else:
                    found.append((entry, parity, cells))
        return found

    def trace(self, index):
        chain = Chain(index)
        net = f"scan_in[{index}]"
        on_chain = set()
        while True:
            sinks = self.sinks(net)
            if not sinks:
                last = chain.flops[-1] if chain.flops else f"scan_in[{index}]"
                chain.error = f"cut after {last}"
                return chain
            if len(sinks) > 1:
                names = ", ".join(entry[1] if entry[0] != "port" else f"scan_out[{entry[1]}]"
                                  for entry, _, _ in sinks[:3])
                chain.error = f"forks after {len(chain.flops)} flops into {names}"
                return chain
            entry, parity, cells = sinks[0]
            chain.parity ^= parity
            chain.cells += cells
            kind = entry[0]
            if kind == "port":
                if entry[1] != index:
                    chain.error = f"ends on scan_out[{entry[1]}]"
                return chain
            if entry[1] in on_chain:
                chain.error = f"loops back to {entry[1]}"
                return chain
            on_chain.add(entry[1])
            if kind == "flop":
                chain.flops.append(entry[1])
                chain.length += 1
                chain.parity ^= 1
                net = entry[2]
            else:
                inner = self.boxes[entry[3]][entry[4]]
                if inner.error:
                    chain.error = f"runs through {entry[1]} chain {entry[4]}, which {inner.error}"
                    return chain
                chain.flops.append(f"{entry[1]}/{inner.flops[0]}")
                chain.flops.append(f"{entry[1]}/{inner.flops[-1]}")
                chain.length += inner.length
                chain.parity ^= inner.parity
                chain.cells += inner.cells
                net = entry[2]


def read_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            found = re.match(r"\s*chain\s+(\d+)\s+\S+\s+(\d+)\s+flops", line)
            if found:
                lengths[int(found.group(1))] = int(found.group(2))
    return lengths


def trace_module(path, top, boxes):
    modules = read_modules(path)
    if top not in modules:
        raise SystemExit(f"no module {top} in {path}")
    tracer = Tracer(modules[top], boxes)
    count = len(tracer.module.bits("scan_in"))
    chains = [tracer.trace(index) for index in range(count)]
    return tracer, chains


def trace_chains(netlist, top, boxes, reports, box_reports, out):
    """Trace, check and tabulate a level's chains; return True when they hold."""
    failures = []

    # Trace the boxes first
    traced = {}
    for name, path in boxes.items():
        print(f"tracing {name} in {path}")
        tracer, chains = trace_module(path, name, {})
        traced[name] = chains
        failures += check(name, tracer, chains, box_reports.get(name, []))

    print(f"tracing {top} in {netlist}")
    tracer, chains = trace_module(netlist, top, traced)
    failures += check(top, tracer, chains, reports)

    # Write the table: one line a chain, then a readable copy
    with open(out, "w") as table:
        for chain in chains:
            table.write(f"{chain.length} {chain.parity}\n")
    with open(os.path.splitext(out)[0] + ".txt", "w") as listing:
        listing.write("chain length parity buffers first last\n")
        for chain in chains:
            first = chain.flops[0] if chain.flops else "-"
            last = chain.flops[-1] if chain.flops else "-"
            listing.write(f"{chain.index} {chain.length} {chain.parity} {chain.cells} {first} {last}\n")

    if failures:
        for failure in failures:
            print(f"TRACE FAIL {failure}")
        print(f"TRACE FAIL {len(failures)} faults in the chains of {top}")
        return False
    total = sum(chain.length for chain in chains)
    print(f"TRACE PASS {len(chains)} chains of {top}, {total} flops")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--box", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a black box of the netlist and the netlist that defines it")
    parser.add_argument("--report", action="append", default=[],
                        help="chain report of the flow to check the traced lengths against")
    parser.add_argument("--box-report", action="append", default=[], metavar="MODULE=REPORT")
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    arguments = parser.parse_args()
    boxes = dict(entry.split("=", 1) for entry in arguments.box)
    box_reports = {}
    for entry in arguments.box_report:
        name, path = entry.split("=", 1)
        box_reports.setdefault(name, []).append(path)
    held = trace_chains(arguments.netlist, arguments.top, boxes, arguments.report, box_reports,
                        arguments.out)
    return 0 if held else 1


def check(level, tracer, chains, reports):
    failures = []
    for chain in chains:
        state = chain.error or "ok"
        kind = "inverting" if chain.parity else "non-inverting"
        print(f"  {level} chain {chain.index:2d}: {chain.length:5d} flops, {kind}, "
              f"{chain.cells} buffers, {state}")
        if chain.error:
            failures.append(f"{level} chain {chain.index} {chain.error}")

    # Every scan flop on exactly one chain
    chained = {flop for chain in chains for flop in chain.flops if "/" not in flop}
    missing = [flop for flop in tracer.scan_flops if flop not in chained]
    if missing:
        failures.append(f"{level}: {len(missing)} scan flops on no chain, first {missing[0]}")

    # The flow's report against the trace
    for path in reports:
        for index, length in sorted(read_report(path).items()):
            if index >= len(chains):
                failures.append(f"{level} chain {index} is in {path} but not in the netlist")
            elif not chains[index].error and chains[index].length != length:
                failures.append(f"{level} chain {index} holds {chains[index].length} flops, "
                                f"the report says {length}")
    return failures


if __name__ == "__main__":
    sys.exit(main())
