#!/usr/bin/env python3
"""Power of a level's own cells by group and by unit"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import cell_name, read_kit_pins, read_modules  # noqa: E402
from scan_shift import KIT  # noqa: E402

SRAM = re.compile(r"^fake")
BUFFER = re.compile(r"^(BUF|HB|INV)")
CLOCK_CELL = re.compile(r"^(ICG|CKINV|CKBUF)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|TIE)")

# Units of each level, by the first names of a register's instance
UNITS = {
    "rseq_top": [
        (r"u_ingress[01]\.", "ingress stages"),
        (r"u_stamper[01]\.", "stamper"),
        (r"u_seq_table\.", "sequence table"),
        (r"u_cell_alloc\.g_pipe\[\d\]\.u_slots\.", "slot tables"),
        (r"u_cell_alloc\.g_ack_queue", "ACK queues"),
        (r"u_cell_alloc\.", "cell allocation and sweep"),
        (r"u_replay_store\.", "replay store data paths"),
        (r"u_desc_store\.", "descriptors"),
        (r"u_spray\.", "spray"),
        (r"u_nack_arb\.", "NACK arbiter"),
        (r"u_pipe_bus\.(source_|repeat_|trunk_|g_repeat)", "pipe bus trunk"),
        (r"u_pipe_bus\.", "pipe bus return repeaters"),
        (r"u_reg_block\.u_counters\.", "counters"),
        (r"u_reg_block\.", "register block"),
        (r"u_core_reset\.|g_tx_reset|u_ingress_port_reset|u_core_clock_mux|u_cfg_clock_mux", "clock and reset"),
    ],
    "rseq_port": [
        (r"u_lane_rx[01]\.", "lane receive"),
        (r"u_eb[01]\.", "elastic buffers"),
        (r"u_deskew\.", "deskew"),
        (r"u_flit_parser\.", "flit parser"),
        (r"u_tx_buffer\.", "transmit buffer"),
        (r"u_tx_gearbox\.", "gearbox and CRC"),
        (r"u_tx_output_stage\.", "output stage"),
        (r"word_", "pipe word register"),
        (r"u_rx[01]_|enable_|session_|nack_ready", "clock, reset and controls"),
    ],
}


def read_power(path):
    """Read an instance table, the timer's or the sign-off's (.tsv), in watts."""
    power = {}
    with open(path) as table:
        if path.endswith(".tsv"):
            for line in list(table)[1:]:
                words = line.rstrip("\n").split("\t")
                power[words[0]] = tuple(float(word) for word in words[2:5])
            return power
        for line in table:
            words = line.split()
            if len(words) == 5 and words[4] != "(Watts)":
                try:
                    values = tuple(float(word) for word in words[:3])
                except ValueError:
                    continue
                power[words[4].replace("\\", "")] = values
    if not power:
        raise SystemExit(f"no instance rows in {path}")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--netlist", required=True, help="the netlist that was reported")
    parser.add_argument("--synth", required=True, help="the synthesized netlist, to tell the flow's cells")
    parser.add_argument("--instances", required=True, help="the timer's or the sign-off's instance table")
    parser.add_argument("--clock-pins", required=True, help="the registers' table at rest data pins")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    top = modules[arguments.level]
    synthesized = {name for _, name, _ in read_modules(arguments.synth)[arguments.level].instances}
    kit = read_kit_pins(KIT)
    power = read_power(arguments.instances)
    clock_only = read_power(arguments.clock_pins)

    # Connect the netlist: each net's driver and loads, with the pin names
    masters = {}
    drivers = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for cell, name, pins in top.instances:
        masters[name] = cell
        directions = kit.get(cell_name(cell))
        for pin, bits in pins.items():
            if directions is not None:
                output = directions.get(pin) == "output"
            elif SRAM.match(cell):
                output = pin.startswith("rd_out")
            else:
                output = modules[cell].directions.get(pin) == "output" if cell in modules else False
            for bit in bits:
                if output:
                    drivers[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))
                    inputs[name].append(bit)
    outputs = collections.defaultdict(list)
    for bit, (name, pin) in drivers.items():
        outputs[name].append(bit)

    # Mark the clock network: cells that drive register clock pins, through buffers and gates
    clock_nets = {bit for bit, members in loads.items()
                  if any(pin in ("CLK", "clk") or pin.endswith("_clk") for _, pin in members)}
    clock_cells = set()
    frontier = list(clock_nets)
    while frontier:
        bit = frontier.pop()
        name = drivers.get(bit, (None, None))[0]
        if name is None or name in clock_cells:
            continue
        cell = masters[name]
        if BUFFER.match(cell) or CLOCK_CELL.match(cell) or "clock_mux" in name:
            clock_cells.add(name)
            for source in inputs[name]:
                if any(pin in ("A", "CLK") for member, pin in loads[source] if member == name):
                    frontier.append(source)

    # Place each cell in a unit: a register by its name, other cells by the
    # registers, macros or pins that they feed
    patterns = [(re.compile(pattern), unit) for pattern, unit in UNITS[arguments.level]]

    def unit_of_name(name):
        for pattern, unit in patterns:
            if pattern.match(name):
                return unit
        return None

    def unit_of_load(name, pin):
        cell = masters[name]
        if SEQUENTIAL.match(cell) and not CLOCK_CELL.match(cell):
            return unit_of_name(name)
        if SRAM.match(cell) or cell == "rseq_port":
            if cell == "rseq_port" and pin.startswith("pipe_"):
                return f"pipe bus leg {name[-1]}"
            if cell == "rseq_port":
                return "partition interface"
            return unit_of_name(name)
        return None

    units = {}
    for name, cell in masters.items():
        if name in clock_cells:
            units[name] = "clock tree"
        elif SRAM.match(cell):
            units[name] = unit_of_name(name) or "other macros"
        elif SEQUENTIAL.match(cell):
            units[name] = unit_of_name(name) or "other registers"
    port_unit = "ports"
    cache = {}

    def forward(name):
        if name in cache:
            return cache[name]
        cache[name] = None
        seen = {name}
        queue = collections.deque([name])
        found = collections.Counter()
        steps = 0
        while queue and steps < 2000:
            current = queue.popleft()
            steps += 1
            for bit in outputs[current]:
                if bit in top.directions and top.directions[bit] == "output":
                    found[port_unit] += 1
                for member, pin in loads[bit]:
                    unit = unit_of_load(member, pin)
                    if unit:
                        found[unit] += 1
                    elif member not in seen and not SEQUENTIAL.match(masters[member]):
                        seen.add(member)
                        queue.append(member)
            if found and steps > 50:
                break
        cache[name] = found.most_common(1)[0][0] if found else "not assigned"
        return cache[name]

    # Cells that feed nothing of a unit take the unit of what drives them
    def backward(name):
        seen = {name}
        queue = collections.deque([name])
        while queue:
            current = queue.popleft()
            for bit in inputs[current]:
                driver = drivers.get(bit, (None, None))[0]
                if driver is None:
                    if bit in top.directions:
                        return port_unit
                    continue
                unit = units.get(driver) or cache.get(driver)
                if unit and unit not in ("not assigned", "clock tree"):
                    return unit
                if driver not in seen:
                    seen.add(driver)
                    queue.append(driver)
        return "not assigned"

    for name, cell in masters.items():
        if PHYSICAL.match(cell):
            units[name] = "fill, taps and tie cells"
        elif name not in units:
            units[name] = forward(name)
    for name, unit in list(units.items()):
        if unit == "not assigned":
            units[name] = backward(name)

    # Split each cell's power into the groups
    groups = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    cells_of = collections.Counter()
    rows = []
    for name, cell in masters.items():
        if name not in power:
            continue
        internal, switching, leakage = power[name]
        dynamic = internal + switching
        if SRAM.match(cell):
            groups["SRAM views"] += dynamic + leakage
            by_unit[units[name]]["SRAM views"] += dynamic + leakage
            cells_of[units[name]] += 1
            continue
        if name in clock_cells:
            group = "clock network"
        elif SEQUENTIAL.match(cell):
            clock_part = sum(clock_only.get(name, (0.0, 0.0, 0.0))[:1])
            groups["clock network"] += clock_part
            by_unit[units[name]]["clock network"] += clock_part
            dynamic -= clock_part
            group = "registers"
        elif BUFFER.match(cell) and name not in synthesized:
            group = "repeaters"
        else:
            group = "combinational"
        groups[group] += dynamic
        groups["leakage"] += leakage
        by_unit[units[name]][group] += dynamic
        by_unit[units[name]]["leakage"] += leakage
        cells_of[units[name]] += 1
        rows.append((switching, name, cell, units[name], outputs[name]))

    columns = ["clock network", "registers", "combinational", "repeaters", "leakage"]
    with open(arguments.out, "w") as out:
        out.write(f"# Generated by scripts/power_breakdown.py from {arguments.instances}\n")
        own = sum(value for group, value in groups.items() if group != "SRAM views")
        out.write(f"standard cells {own * 1e3:.3f} mW, SRAM views {groups['SRAM views'] * 1e3:.3f} mW\n\n")
        out.write("group mW\n")
        for group in columns + ["SRAM views"]:
            out.write(f"{group:<16} {groups[group] * 1e3:8.3f}\n")
        out.write("\nunit cells " + " ".join(column.replace(" ", "_") for column in columns)
                  + " total_mW SRAM_views_mW\n")
        ordered = sorted(by_unit, key=lambda unit: -sum(value for group, value in by_unit[unit].items()
                                                        if group != "SRAM views"))
        for unit in ordered:
            values = [by_unit[unit][column] * 1e3 for column in columns]
            out.write(f"{unit:<28} {cells_of[unit]:6d} " + " ".join(f"{value:7.3f}" for value in values)
                      + f" {sum(values):8.3f} {by_unit[unit]['SRAM views'] * 1e3:8.3f}\n")
        out.write("\nten largest nets by switching power\n")
        for switching, name, cell, unit, nets in sorted(rows, reverse=True)[:10]:
            out.write(f"{switching * 1e6:8.2f} uW {nets[0] if nets else '-'} driven by {name} ({cell}), {unit}\n")
    print(f"power_breakdown: {len(rows)} cells, standard cells {own * 1e3:.3f} mW, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
